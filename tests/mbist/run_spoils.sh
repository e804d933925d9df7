#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."
PYTHON=${PYTHON_EXE:-python3}
WORK=${1:-build/sims/mbist_spoils}
NETLIST=${2:-}
rm -rf $WORK
mkdir -p $WORK
misses=0

# A spoil must fail on the named check, not by a crash
expect_fail() {
  local name=$1 reason=$2
  shift 2
  $PYTHON tests/mbist/mbist_sim --work $WORK/$name "$@" >$WORK/$name.log 2>&1
  if [ $? -ne 0 ] && grep -q "MBIST MISS .*$reason" $WORK/$name.log; then
    printf '%-14s fail  as expected: %s\n' "$name" "$(grep -m1 "MBIST MISS .*$reason" $WORK/$name.log | sed 's/.*MBIST MISS //')"
  else
    printf '%-14s MISS, no fail on %s (see %s)\n' "$name" "$reason" "$WORK/$name.log"
    misses=$((misses + 1))
  fi
}

# Copy of memory_bist.v with one assignment replaced
spoil_bist() {
  local name=$1 pattern=$2 replacement=$3
  mkdir -p $WORK/$name
  $PYTHON - rtl/memory_bist.v $WORK/$name/memory_bist.v "$pattern" "$replacement" <<'PY'
import re, sys
source, target, pattern, replacement = sys.argv[1:]
text, count = re.subn(pattern, replacement, open(source).read())
if count != 1:
    sys.exit(f"{pattern} matches {count} times in {source}")
open(target, "w").write(text)
PY
}

# Fault in bank6, but bank7 expected
expect_fail wrong_index "fail_index is 9, must be 10" --rtl --no-clean --fault 9 --plusarg +expect_index=10

# Read compare taken out, so the fault goes unseen
if spoil_bist no_compare '(wire\s+read_error\s*=)[^;]*;' '\1 1'"'"'b0;' 2>$WORK/no_compare.err; then
  expect_fail no_compare "fail is 0, must be 1" --rtl --no-clean --fault 9 --replace rtl/memory_bist.v=$WORK/no_compare/memory_bist.v
else
  echo "no_compare     not run: $(cat $WORK/no_compare.err)"
  misses=$((misses + 1))
fi

# done never set, so the poll must give up
if spoil_bist no_done 'done <= 1'"'"'b1;' 'done <= 1'"'"'b0;' 2>$WORK/no_done.err; then
  expect_fail no_done "done not seen" --rtl --replace rtl/memory_bist.v=$WORK/no_done/memory_bist.v --plusarg +timeout_us=1500
else
  echo "no_done        not run: $(cat $WORK/no_done.err)"
  misses=$((misses + 1))
fi

# Netlist copy with the BIST fail flag cut from its flop and tied low
if [ -n "$NETLIST" ] && [ -f "$NETLIST" ]; then
  $PYTHON - "$NETLIST" $WORK/fail_cut.v <<'PY' || { echo "fail_cut       not run: no driver of bist_fail found"; misses=$((misses + 1)); }
import re, sys
text = open(sys.argv[1]).read()
drivers = re.findall(r"\.Q\(bist_fail\)", text)
if len(drivers) != 1:
    sys.exit(1)
text = text.replace(".Q(bist_fail)", ".Q(bist_fail_cut)")
top = re.search(r"\bmodule\s+truckee_ddc\b", text).start()
end = text.index("endmodule", top)
text = text[:end] + " assign bist_fail = 1'b0;\n" + text[end:]
open(sys.argv[2], "w").write(text)
PY
  [ -f $WORK/fail_cut.v ] && expect_fail fail_cut "fail is 0, must be 1" --netlist $WORK/fail_cut.v --no-clean --fault 9
else
  echo "fail_cut       not run: no netlist at '$NETLIST'"
  misses=$((misses + 1))
fi

echo "mbist spoils: $misses misses"
[ $misses -eq 0 ]
