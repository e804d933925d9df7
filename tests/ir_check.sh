#!/bin/bash
# The IR report per rail must pass the hand-made tables in tests/data/ir and fail
# on each spoilt copy of them, with the reason it gives for that copy.
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
folder=build/checks/tests/ir
rm -rf "$folder"
mkdir -p "$folder"

# SPOILT INPUTS
make_case() {
  mkdir -p "$folder/$1"
  cp tests/data/ir/* "$folder/$1/"
}
make_case over
sed -i 's/,1.188000$/,1.175000/' "$folder/over/VDD.voltage.csv"
make_case ground_over
sed -i 's/,0.010000$/,0.020000/' "$folder/ground_over/VSS.voltage.csv"
make_case unreadable
sed -i 's/,0.007500$/,0.0075 V/' "$folder/unreadable/VSS.voltage.csv"
make_case header
sed -i '1s/,Voltage$/,Voltage,Current/' "$folder/header/VDD.voltage.csv"
make_case missing
rm "$folder/missing/VSS.voltage.csv"
make_case empty
head -1 tests/data/ir/VDD.voltage.csv > "$folder/empty/VDD.voltage.csv"
make_case no_figure
sed -i 's/"ir_drop_mv": 12.0//; s/, }/}/g' "$folder/no_figure/report.json"
make_case broken_json
head -c 60 tests/data/ir/report.json > "$folder/broken_json/report.json"
make_case no_report
rm "$folder/no_report/report.json"
make_case sram_worst
sed -i 's/,1.194000$/,1.186000/' "$folder/sram_worst/VDD.voltage.csv"
make_case good

run() {
  local name=$1 expected=$2 status=$3
  "$python" scripts/report_ir_per_rail.py --report-json "$folder/$name/report.json" --ir "$folder/$name" \
    --report "$folder/$name.txt" > "$folder/$name.log" 2>&1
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
run good "PASS IR per rail" 0
run good "Checkout: commit" 0
run sram_worst "u_macro/VDD! (SRAM pin)" 0
run over "1 of 2 rails over" 1
run ground_over "1 of 2 rails over" 1
run unreadable "unreadable row" 1
run header "has columns" 1
run missing "VSS.voltage.csv is missing" 1
run empty "holds no rows" 1
run no_figure "gives no number for ir_drop_mv" 1
run broken_json "cannot be read" 1
run no_report "report.json is missing" 1
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
