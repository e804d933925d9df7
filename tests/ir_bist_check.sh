#!/bin/bash
# The BIST IR script must take its window from the bench's BIST line, and refuse
# a window that is not a span, a log without that line, an SRAM that does not
# exist and a missing routed database. Its passing run needs the routed database
# and a sign-off power run, so it is left to 'make ir-bist'.
cd "$(dirname "$0")/.."
folder=build/checks/tests/ir_bist
rm -rf "$folder"
mkdir -p "$folder"

# BENCH LOGS
printf '[9788.100 us] note\n[10800.317 us] BIST register 0x02 after 1012 us\n' > "$folder/bench.log"
printf '[10800.317 us] simulated\n' > "$folder/no_bist.log"

run() {
  local name=$1 expected=$2
  shift 2
  env IR_BIST_FOLDER="$folder/$name" BIST_LOG="$folder/bench.log" FINAL_ODB="$folder/none.odb" "$@" \
    bash scripts/ir_bist.sh > "$folder/$name.log" 2>&1
  local result=$?
  if [ $result -ne 0 ] && grep -q -- "$expected" "$folder/$name.log"; then
    echo "PASS $name: exit $result with '$expected'"
    passed=$((passed + 1))
  else
    echo "FAIL $name: exit $result, expected a failure with '$expected' (see $folder/$name.log)"
    failed=$((failed + 1))
  fi
}

passed=0
failed=0
run whole_window "9793317 to 10777416 ns, all 13 SRAMs"
run first_bank "9942431 to 10031841 ns, u_bank0_ram" BIST_MEMORY=3
run last_sram "u_transposer_hi_ram"  BIST_MEMORY=12
run reversed_window "is not a span" BIST_FROM_NS=10370000 BIST_TO_NS=9385000
run no_bist_line "no BIST done line" BIST_LOG=$folder/no_bist.log
run no_log "bench log $folder/none.log is missing" BIST_LOG=$folder/none.log
run no_memory "memory '13' is not 0 to 12" BIST_MEMORY=13
run no_database "routed database $folder/none.odb is missing"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
