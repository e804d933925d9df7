#!/bin/bash
# The BSDL check must pass the committed BSDL against the EXTEST simulation's
# cell list, and fail on spoiled copies and on missing files.
cd "$(dirname "$0")/.."
cells=${1:-build/scansim/extest/boundary_cells.tsv}
bsdl=doc/truckee_ddc.bsd
folder=${HANDOFF_DIR:-build/handoff}/tests
python=${PYTHON_EXE:-python3}
rm -rf "$folder"
mkdir -p "$folder"

# SPOILED COPIES
# Each sed must change its line, or the case would test nothing.
spoil() {
  local name=$1
  shift
  sed "$@" "$bsdl" > "$folder/$name.bsd"
  if cmp -s "$bsdl" "$folder/$name.bsd"; then
    echo "FAIL $name: the spoil did not change $bsdl"
    failed=$((failed + 1))
    return 1
  fi
}

run() {
  local name=$1 expected=$2 status=$3 file=$4 list=$5
  "$python" scripts/check_bsdl.py --bsdl "$file" --cells "$list" > "$folder/$name.log" 2>&1
  local result=$?
  if [ $result -eq "$status" ] && grep -q -- "$expected" "$folder/$name.log"; then
    echo "PASS $name: exit $result with '$expected'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $result, expected $status with '$expected' (see $folder/$name.log)"
    failed=$((failed + 1))
  fi
}

passed=0
failed=0

run good "PASS bsdl-check: 72 cells" 0 "$bsdl" "$cells"

spoil swapped_cells -e 's/" 18 (BC_1, egr_data(0),/" 18 (BC_1, egr_data(1),/' \
  -e 's/" 20 (BC_1, egr_data(1),/" 20 (BC_1, egr_data(0),/' \
  && run swapped_cells "MISS cell 18: port egr_data(1) in the BSDL, egr_data(0) simulated" 1 \
    "$folder/swapped_cells.bsd" "$cells"

spoil wrong_control -e 's/egr_data(0),  output3,  X, 19, 0, Z/egr_data(0),  output3,  X, 21, 0, Z/' \
  && run wrong_control "MISS cell 18: control cell 21 in the BSDL, 19 simulated" 1 \
    "$folder/wrong_control.bsd" "$cells"

spoil broken_syntax -e '/" 40 (BC_1/s/" &$/"/' \
  && run broken_syntax "FAIL bsdl-check: UrJTAG rejects" 1 "$folder/broken_syntax.bsd" "$cells"

run missing_cells "FAIL bsdl-check: the EXTEST simulation's cell list" 1 "$bsdl" "$folder/none.tsv"
run missing_bsdl "FAIL bsdl-check: $folder/none.bsd is missing" 1 "$folder/none.bsd" "$cells"

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
