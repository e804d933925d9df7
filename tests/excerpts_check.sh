#!/bin/bash
# scripts/write_excerpts.sh must write its four excerpts from a complete set of
# reports, and must stop, writing nothing, when a report or its verdict is missing.
cd "$(dirname "$0")/.."
folder=build/checks/tests/excerpts
rm -rf "$folder"
mkdir -p "$folder"
modes="func shift capture bist bscan"

make_case() {
  local dir=$folder/$1/checks
  mkdir -p "$dir/ir_bist" "$folder/$1/runs"
  printf 'VDD Metal1: 2 segments, 0 over\n     1.0%%  a\n     0.9%%  b\n     0.8%%  c\nPASS supply EM: 0 segments over\n' > "$dir/supply_em.txt"
  printf 'rail\nPASS IR per rail: 0 of 2 rails over\n' > "$dir/ir_per_rail.txt"
  printf 'rail\nPASS IR per rail: 0 of 2 rails over\n' > "$dir/ir_bist/ir_per_rail.txt"
  printf 'figure BIST workload\npower_mw 1 2\n' > "$dir/ir_bist/beside_workload.txt"
  for corner in slow fast; do
    printf '== group tracker grant loop\nsetup 1.0 ns a -> b\n' > "$dir/margins_$corner.txt"
    for mode in $modes; do
      printf 'pad dir setup clock hold clock\nirq output 1.0 - - untimed\n' > "$dir/pads_${mode}_$corner.txt"
    done
  done
}

failed=0
run_case() {
  local name=$1 expect=$2
  CHECKS_DIR=$folder/$name/checks RUNS_DIR=$folder/$name/runs \
    bash scripts/write_excerpts.sh t "test case $name" > "$folder/$name.log" 2>&1
  local status=$?
  local written
  written=$(ls "$folder/$name/runs" | wc -l)
  if [ "$expect" = pass ] && { [ $status -ne 0 ] || [ "$written" -ne 4 ]; }; then
    echo "FAIL excerpts case $name: exit $status, $written files, expected 4 files"
    failed=1
  elif [ "$expect" = fail ] && { [ $status -eq 0 ] || [ "$written" -ne 0 ]; }; then
    echo "FAIL excerpts case $name: exit $status, $written files, expected a stop with none"
    failed=1
  else
    echo "ok   excerpts case $name ($expect): $(tail -1 "$folder/$name.log")"
  fi
}

make_case good
run_case good pass
if [ -f "$folder/good/runs/t_power.txt" ] && grep -q '0.8%' "$folder/good/runs/t_power.txt"; then
  echo "FAIL excerpts case good: the third piece of a layer was kept"
  failed=1
fi

make_case no_em
rm "$folder/no_em/checks/supply_em.txt"
run_case no_em fail
make_case no_verdict
sed -i '/^PASS/d' "$folder/no_verdict/checks/supply_em.txt"
run_case no_verdict fail
make_case no_bist
rm "$folder/no_bist/checks/ir_bist/ir_per_rail.txt"
run_case no_bist fail
make_case empty_pads
: > "$folder/empty_pads/checks/pads_bscan_fast.txt"
run_case empty_pads fail
make_case no_margins
sed -i '/group tracker/d' "$folder/no_margins/checks/margins_slow.txt"
run_case no_margins fail

if [ $failed -ne 0 ]; then
  echo "excerpts check: FAIL"
  exit 1
fi
echo "excerpts check: 6 of 6 cases as expected"
