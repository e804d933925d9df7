#!/bin/bash
cd "$(dirname "$0")/.."
set -o pipefail
python=${PYTHON_EXE:-python3}
folder=${IR_BIST_FOLDER:-build/checks/ir_bist}
workload_out=${SIGNOFF_OUT:-build/signoff/truckee_ddc}
final_odb=${FINAL_ODB:-build/flow/results/ihp-sg13g2/truckee_ddc/base/6_final.odb}
run=${BIST_RUN:-test=zero_lag}
bench_log=${BIST_LOG:-$workload_out/bench/run.$run.log}
memory=${BIST_MEMORY:-all}

# BIST WINDOW
# The start comes from the bench's own line "[T us] BIST register 0x02 after N us",
# so a bench change that moves the MBIST instruction moves the window with it.
# March C- takes 10 cycles a word, one SRAM after another in bist_en order.
if [ -n "$BIST_FROM_NS$BIST_TO_NS" ]; then
  from_ns=$BIST_FROM_NS
  to_ns=$BIST_TO_NS
  window="given by hand"
else
  if [ ! -f "$bench_log" ]; then
    echo "FAIL IR with BIST activity: bench log $bench_log is missing"
    exit 1
  fi
  window=$(awk -v memory="$memory" -v period_ns="${BIST_PERIOD_NS:-9.708}" '
    /BIST register 0x02 after/ {
      done = $1; sub(/^\[/, "", done)
      for (i = 1; i <= NF; i++) if ($i == "after") after = $(i + 1)
      found = 1
    }
    END {
      if (!found) exit 1
      split("context_ram staging_lo_ram staging_hi_ram bank0_ram bank1_ram bank2_ram bank3_ram bank4_ram " \
            "bank5_ram bank6_ram bank7_ram transposer_lo_ram transposer_hi_ram", names, " ")
      split("512 512 512 1024 1024 1024 1024 1024 1024 1024 1024 256 256", words, " ")
      start_us = done - after
      first = 1; last = 13
      if (memory != "all") { first = memory + 1; last = memory + 1 }
      if (first < 1 || last > 13 || memory !~ /^(all|[0-9]+)$/) exit 2
      begin_us = start_us
      for (m = 1; m < first; m++) begin_us += 10 * words[m] * period_ns / 1000
      end_us = begin_us
      for (m = first; m <= last; m++) end_us += 10 * words[m] * period_ns / 1000
      label = (memory == "all") ? "all 13 SRAMs" : "u_" names[first]
      # 5 us kept clear of each end, for the TAP scan and the poll
      printf "%d %d %s from %.1f to %.1f us (BIST start %.1f us)\n", (begin_us + 5) * 1000, (end_us - 5) * 1000, \
        label, begin_us, end_us, start_us
    }' "$bench_log")
  if [ $? -ne 0 ] || [ -z "$window" ]; then
    echo "FAIL IR with BIST activity: no BIST done line in $bench_log, or memory '$memory' is not 0 to 12"
    exit 1
  fi
  read -r from_ns to_ns window <<< "$window"
fi
if ! [[ $from_ns =~ ^[0-9]+$ && $to_ns =~ ^[0-9]+$ ]] || [ "$to_ns" -le "$from_ns" ]; then
  echo "FAIL IR with BIST activity: window $from_ns to $to_ns ns is not a span"
  exit 1
fi
echo "BIST window on $run: $from_ns to $to_ns ns, $window"

mkdir -p "$folder"
config=$folder/truckee_ddc_bist.toml
# The sign-off configuration less its own [power] table, which names the
# workload run's full-load window
awk '/^\[power\]/ { skip = 1; next } /^\[/ { skip = 0 } !skip' signoff/truckee_ddc.toml > "$config"
cat >> "$config" <<EOF

[power]
workload = "$run"
mode = "bist"
from_ns = $from_ns
to_ns = $to_ns
EOF
if ! signoff validate "$config"; then
  echo "FAIL IR with BIST activity: $config is not a valid configuration"
  exit 1
fi
if [ ! -f "$final_odb" ]; then
  echo "FAIL IR with BIST activity: routed database $final_odb is missing"
  exit 1
fi

# SIGN-OFF POWER AND IR
# Only power and ir run. The verdict is then PARTIAL at best, so the report is
# read for the figures and the ir check's own status.
signoff run "$config" -j "${SIGNOFF_JOBS:-2}" --only power,ir --out "$folder/signoff" > "$folder/signoff.log" 2>&1
tail -3 "$folder/signoff.log"
"$python" scripts/report_ir_per_rail.py --report-json "$folder/signoff/report.json" --ir "$folder/signoff/ir" \
  --run "$run, mode bist, $from_ns to $to_ns ns ($window)" --report "$folder/ir_per_rail.txt" || status=1

# BESIDE THE WORKLOAD
"$python" - "$folder/signoff/report.json" "$workload_out/report.json" <<'EOF' | tee "$folder/beside_workload.txt" || status=1
import json
import sys

names = ["power_mw", "macro_power_mw", "clock_power_mw", "ir_drop_mv", "ir_drop_pct"]
columns = []
for label, path in zip(["BIST", "workload"], sys.argv[1:]):
    try:
        with open(path) as handle:
            report = json.load(handle)
    except (OSError, ValueError):
        columns.append((label, None, "no report"))
        continue
    figures = {}
    for check in ("power", "ir"):
        for name, value in (report.get("checks", {}).get(check, {}).get("figures") or {}).items():
            figures[name] = value.get("value") if isinstance(value, dict) else value
    figures.update(report.get("figures") or {})
    status = report.get("checks", {}).get("ir", {}).get("status", "not run")
    columns.append((label, figures, status))
print(f"{'figure':16s}" + "".join(f"{label:>14s}" for label, figures, status in columns))
for name in names:
    cells = []
    for label, figures, status in columns:
        value = figures.get(name) if figures else None
        cells.append(f"{value:14.3f}" if isinstance(value, (int, float)) else f"{'-':>14s}")
    print(f"{name:16s}" + "".join(cells))
print(f"{'ir check':16s}" + "".join(f"{status:>14s}" for label, figures, status in columns))
print("SRAM power is the kit's typical Liberty for the RM_IHPSG13 macros, so macro_power_mw is an estimate.")
print("That Liberty counts BIST-port power on A_BIST_MEN alone, whatever A_BIST_EN is, so every SRAM")
print("whose A_BIST_MEN is high in the window counts as accessed in every cycle.")
sys.exit(0 if columns[0][1] and columns[0][2] == "pass" else 1)
EOF
exit ${status:-0}
