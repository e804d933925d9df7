#!/bin/bash
# The floorplan check must fail on a placed database with a rotated SRAM, on one
# with a pad on the wrong side, on one with a broken scan chain and on one with
# a supply strap too wide for the kit's slit rule.
cd "$(dirname "$0")/.."
placed=${FLOORPLAN_ODB:-build/flow/results/ihp-sg13g2/truckee_ddc/base/3_place.odb}
folder=build/flow/check_floorplan_test
mkdir -p "$folder"
rm -f "$folder"/*.odb "$folder"/*.log

SPOIL_INPUT=$placed SPOIL_FOLDER=$folder openroad -no_splash -exit tests/spoil_floorplan.tcl \
  > "$folder/spoil.log" 2>&1

passed=0
failed=0
for case in "rotated:FAIL orientation" "wrong_side:FAIL pad sides" "broken_chain:FAIL scan chains" "wide_strap:FAIL top-metal supply shapes"; do
  name=${case%%:*}
  expected=${case#*:}
  FLOORPLAN_ODB=$folder/$name.odb openroad -no_splash -exit scripts/check_floorplan.tcl \
    > "$folder/$name.log" 2>&1
  status=$?
  if [ -f "$folder/$name.odb" ] && [ $status -ne 0 ] && grep -q "^$expected" "$folder/$name.log"; then
    echo "PASS $name: the check failed with '$expected'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $status, see $folder/$name.log"
    failed=$((failed + 1))
  fi
done
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
