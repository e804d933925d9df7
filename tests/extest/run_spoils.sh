#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
PYTHON=${PYTHON_EXE:-python3}
WORK=${EXTEST_SPOILS_WORK:-build/scansim/extest_spoils}
NETLIST=${1:-}
rm -rf $WORK
mkdir -p $WORK
misses=0

# A spoil must fail on the pin or register that it spoiled, not by a crash
expect_fail() {
  local name=$1 reason=$2
  shift 2
  $PYTHON tests/extest/extest_sim --work $WORK/$name "$@" >$WORK/$name.log 2>&1
  if [ $? -ne 0 ] && grep -q "EXTEST MISS .*$reason" $WORK/$name.log; then
    printf '%-16s fail  as expected: %s\n' "$name" "$(grep -m1 "EXTEST MISS .*$reason" $WORK/$name.log | cut -c13-)"
  else
    printf '%-16s MISS, no fail on %s (see %s)\n' "$name" "$reason" "$WORK/$name.log"
    misses=$((misses + 1))
  fi
}

# Copy of one RTL file with one string replaced, which must occur exactly once
spoil_rtl() {
  local name=$1 file=$2 old=$3 new=$4
  mkdir -p $WORK/$name
  $PYTHON - "$file" $WORK/$name/$(basename $file) "$old" "$new" <<'PY'
import sys
source, target, old, new = sys.argv[1:]
text = open(source).read()
if text.count(old) != 1:
    sys.exit(f"'{old}' occurs {text.count(old)} times in {source}")
open(target, "w").write(text.replace(old, new))
PY
  if [ $? -ne 0 ]; then
    echo "$name not run"
    misses=$((misses + 1))
    return 1
  fi
}

# ing_v1 and ing_v5 crossed at the boundary register
spoil_rtl crossed_inputs rtl/truckee_ddc.v "ing_v5_core, ing_v1_core" "ing_v1_core, ing_v5_core" &&
  expect_fail crossed_inputs "input cell 13 " --rtl --replace rtl/truckee_ddc.v=$WORK/crossed_inputs/truckee_ddc.v

# A wrong IDCODE, and a bypass stage that captures 1
spoil_rtl wrong_idcode rtl/tap_controller.v "32'h1DDC0001" "32'h1DDC0003" &&
  expect_fail wrong_idcode "IDCODE after reset is" --rtl --replace rtl/tap_controller.v=$WORK/wrong_idcode/tap_controller.v
spoil_rtl bypass_one rtl/tap_controller.v "bypass <= 1'b0;" "bypass <= 1'b1;" &&
  expect_fail bypass_one "BYPASS is" --rtl --replace rtl/tap_controller.v=$WORK/bypass_one/tap_controller.v

# Netlist copies with one pin of egr_data[0] and egr_data[1] crossed at the pads
cross_pads() {
  local name=$1 pin=$2 reason=$3
  $PYTHON - "$NETLIST" $WORK/$name.v $pin <<'PY' || { echo "$name not run: pads not found"; misses=$((misses + 1)); return; }
import re, sys
source, target, pin = sys.argv[1:]
text = open(source).read()
drivers = {}
for pad in ("pad_egr_data_0", "pad_egr_data_1"):
    match = re.search(r"\b" + pad + r"\s*\((.*?)\);", text, flags=re.S)
    drivers[pad] = (match, re.search(r"\." + pin + r"\((.*?)\)", match.group(1)).group(1))
for pad, other in (("pad_egr_data_0", "pad_egr_data_1"), ("pad_egr_data_1", "pad_egr_data_0")):
    match, driver = drivers[pad]
    swapped = match.group(0).replace(f".{pin}({driver})", f".{pin}({drivers[other][1]})")
    text = text.replace(match.group(0), swapped)
open(target, "w").write(text)
PY
  [ -f $WORK/$name.v ] && expect_fail $name "$reason" --netlist $WORK/$name.v
}

if [ -n "$NETLIST" ] && [ -f "$NETLIST" ]; then
  cross_pads crossed_pads c2p "output 0 "
  cross_pads crossed_enables c2p_en "cell order: output cell 19 drives egr_data\[1\]"
else
  echo "crossed_pads and crossed_enables not run: no netlist at '$NETLIST'"
  misses=$((misses + 2))
fi

echo "extest spoils: $misses misses"
[ $misses -eq 0 ]
