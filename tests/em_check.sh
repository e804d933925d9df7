#!/bin/bash
# The supply EM check must pass the hand-made grid in tests/data and fail on each
# spoilt copy of it, with the reason it gives for that copy. In the junction case
# a rail segment beside a cell's pin stub carries 118% of the rail's derated
# limit, which the stub must not hide. A piece inside a cell's own pin is listed
# and not judged, but it must never hide a rail piece that is over.
cd "$(dirname "$0")/.."
python=${PYTHON_EXE:-python3}
lef=${TECH_LEF:-$FLOW_HOME/platforms/ihp-sg13g2/lef/sg13g2_tech.lef}
folder=build/checks/tests/em
rm -rf "$folder"
mkdir -p "$folder"

# SPOILT INPUTS
make_case() {
  mkdir -p "$folder/$1"
  cp tests/data/em/*.csv "$folder/$1/"
}
make_case over
sed -i 's/^\(Metal5,100.0000,100.0000,Metal5,.*\),1.500e-03$/\1,2.000e-03/' "$folder/over/VDD.current.csv"
make_case junction
sed -i 's/^\(Metal1,30.1000,.*\),2.000e-04$/\1,2.500e-04/' "$folder/junction/VDD.current.csv"
make_case unreadable
sed -i 's/^\(Metal5,120.0000,140.0000,Metal5,170.0000\),140.0000,/\1,1 40,/' "$folder/unreadable/VSS.current.csv"
make_case short_row
echo "Metal5,100.0000,100.0000,Metal5,150.0000" >> "$folder/short_row/VDD.current.csv"
make_case header
sed -i '1s/,Current$/,Current,Width/' "$folder/header/VDD.current.csv"
make_case missing
rm "$folder/missing/VSS.current.csv"
make_case empty
head -1 tests/data/em/VSS.current.csv > "$folder/empty/VSS.current.csv"
make_case off_shape
echo "Metal5,30.0000,120.0000,Metal5,60.0000,120.0000,1.000e-04" >> "$folder/off_shape/VDD.current.csv"
make_case extra_net
head -2 tests/data/em/VDD.current.csv > "$folder/extra_net/IOVDD.current.csv"
make_case rail_over
echo "Metal1,100.0000,150.0000,Metal1,140.0000,150.0000,3.000e-04" >> "$folder/rail_over/VDD.current.csv"
make_case in_pin_only
sed -i 's/^\(Metal1,30.2000,150.0000,Metal1,30.2000,149.4000\),1.000e-04$/\1,3.000e-04/' "$folder/in_pin_only/VDD.current.csv"
make_case in_pin_and_rail
sed -i 's/^\(Metal1,30.2000,150.0000,Metal1,30.2000,149.4000\),1.000e-04$/\1,3.000e-04/' "$folder/in_pin_and_rail/VDD.current.csv"
echo "Metal1,100.0000,150.0000,Metal1,140.0000,150.0000,3.000e-04" >> "$folder/in_pin_and_rail/VDD.current.csv"
make_case narrow_grid
sed -i 's/^\(Metal1,60.1300,150.2200,Metal1,60.1300,150.7000\),1.000e-04$/\1,2.000e-04/' "$folder/narrow_grid/VDD.current.csv"
make_case pad_over
sed -i 's/^\(TopMetal2,135.0000,-80.0000,TopMetal2,135.0000,-40.0000\),3.800e-02$/\1,1.000e-01/' "$folder/pad_over/VSS.current.csv"
grep -v '^B ' tests/data/em_shapes.txt > "$folder/no_pad_shapes.txt"
sed 's/\t1.0001e-05$/\t3.0e-04/' tests/data/em_instances.tsv > "$folder/big_cell.tsv"
sed '1s/total_w/total/' tests/data/em_instances.tsv > "$folder/bad_instances.tsv"
echo "not a database" > "$folder/routed.odb"
digest=$(sha256sum "$folder/routed.odb" | cut -d' ' -f1)
printf '{"name": "truckee_ddc", "version": "test", "verdict": "PARTIAL", "inputs": {"base/6_final.odb": "%s"}}\n' \
  "$digest" > "$folder/same_report.json"
printf '{"name": "truckee_ddc", "version": "test", "verdict": "PARTIAL", "inputs": {"base/6_final.odb": "%s"}}\n' \
  "$(printf '0%.0s' $(seq 64))" > "$folder/other_report.json"
make_case no_limit
awk '/^LAYER TopVia1/ { inside = 1 } /^END TopVia1/ { inside = 0 }
     !(inside && /DCCURRENTDENSITY/)' "$lef" > "$folder/no_limit/tech.lef"

run() {
  local name=$1 expected=$2 status=$3
  shift 3
  "$python" scripts/check_supply_em.py --shapes tests/data/em_shapes.txt --instances tests/data/em_instances.tsv \
    --report "$folder/$name.txt" "$@" \
    > "$folder/$name.log" 2>&1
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
run good "PASS supply EM" 0 --ir tests/data/em --lef "$lef"
run over "1 segments over the derated limit" 1 --ir "$folder/over" --lef "$lef"
run junction "1 segments over the derated limit" 1 --ir "$folder/junction" --lef "$lef"
run rail_over "1 segments over the derated limit, 0 inside cell pins" 1 --ir "$folder/rail_over" --lef "$lef"
run in_pin_only "0 segments over the derated limit, 1 inside cell pins" 0 --ir "$folder/in_pin_only" --lef "$lef"
run in_pin_and_rail "1 segments over the derated limit, 1 inside cell pins" 1 --ir "$folder/in_pin_and_rail" --lef "$lef"
run narrow_grid "1 segments over the derated limit, 0 inside cell pins" 1 --ir "$folder/narrow_grid" --lef "$lef"
run pad_over "pad_vss_south1 .* OVER" 1 --ir "$folder/pad_over" --lef "$lef"
run big_cell "sg13g2_buf_2  *1  *1 " 0 --ir "$folder/in_pin_only" --lef "$lef" --instances "$folder/big_cell.tsv"
run bad_instances "bad_instances.tsv has columns" 1 \
  --ir tests/data/em --lef "$lef" --instances "$folder/bad_instances.tsv"
run same_database "the one that sign-off analysed" 0 --ir tests/data/em --lef "$lef" --odb "$folder/routed.odb" \
  --signoff-report "$folder/same_report.json"
run other_database "is not the one that sign-off analysed" 1 --ir tests/data/em --lef "$lef" \
  --odb "$folder/routed.odb" --signoff-report "$folder/other_report.json"
run no_pad "VDD: no block pin" 1 --ir tests/data/em --lef "$lef" --shapes "$folder/no_pad_shapes.txt"
run unreadable "unreadable row" 1 --ir "$folder/unreadable" --lef "$lef"
run short_row "unreadable row" 1 --ir "$folder/short_row" --lef "$lef"
run header "has columns" 1 --ir "$folder/header" --lef "$lef"
run missing "VSS.current.csv is missing" 1 --ir "$folder/missing" --lef "$lef"
run empty "holds no rows" 1 --ir "$folder/empty" --lef "$lef"
run off_shape "no Metal5 supply shape" 1 --ir "$folder/off_shape" --lef "$lef"
run extra_net "IOVDD: .* no TopMetal2 supply shape" 1 --ir "$folder/extra_net" --lef "$lef"
run no_limit "TopVia1 carries current but has no DC current limit" 1 \
  --ir "$folder/no_limit" --lef "$folder/no_limit/tech.lef"
run no_database "database build/checks/tests/em/none.odb is missing" 1 \
  --ir tests/data/em --lef "$lef" --odb "$folder/none.odb" --shapes ""
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
