#!/usr/bin/env bash
# The well check's cases: each must give its verdict and print its text.
set -u
cd "$(dirname "$0")"
check=../../../scripts/check_wells.py
work=${WELLS_CASES_WORK:-../../../build/checks/wells_cases}
mkdir -p "$work"
klayout -b -r make_cases.py -rd out="$work" || { echo "cannot write the case layouts"; exit 1; }

# verdict | layout | text the output must contain
cases=(
  "PASS|good.gds|n-wells that touch no tap: 0"
  "PASS|good_block.gds|tap instances (*TAPCELL*): 1"
  "FAIL|bad_gap.gds|n-well 2.500,0.135 to 3.500,0.270 um"
  "FAIL|bad_no_tap.gds|has no instance of a cell named *TAPCELL*"
  "FAIL|bad_no_well.gds|has no n-well"
  "FAIL|missing.gds|cannot read"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r verdict file text <<< "$entry"
  output=$(klayout -b -r "$check" -rd gds="$work/$file" 2>&1)
  code=$?
  got=PASS
  [[ $code -ne 0 ]] && got=FAIL
  last=$(tail -n 1 <<< "$output")
  if [[ $got != "$verdict" || $last != "WELLS $verdict" || $output != *"$text"* ]]; then
    echo "case $file: wanted $verdict with '$text', got $got (exit $code)"
    echo "$output" | tail -n 5
    failed=$((failed + 1))
  else
    echo "case $file: $verdict as wanted"
  fi
done
echo "${#cases[@]} cases, $failed wrong"
[[ $failed -eq 0 ]]
