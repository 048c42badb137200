#!/usr/bin/env bash
# The route violation report reader of the repair rounds
# (flow/slice/repair.tcl): each case must give its count and names, or fail.
set -u
cd "$(dirname "$0")"

# report | wanted: a count and names, or FAIL with text the error must hold
cases=(
  "two.rpt|2 {net708 VDD {u_log\\/wr_data\\[3\\]} net12} {{137.6070 27.2530 137.6100 27.2870} {4.0500 100.1000 4.1220 100.1360}}"
  "none.rpt|0 {} {}"
  "unpaired.rpt|FAIL|2 violations but 1 boxes, the report is not read"
  "missing.rpt|FAIL|missing.rpt is missing"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r file wanted text <<< "$entry"
  output=$(tclsh read_report.tcl "$file" 2>&1)
  code=$?
  if [[ $wanted == FAIL ]]; then
    ok=$([[ $code -ne 0 && $output == *"$text"* ]] && echo 1 || echo 0)
  else
    ok=$([[ $code -eq 0 && $output == "$wanted" ]] && echo 1 || echo 0)
  fi
  if [[ $ok == 1 ]]; then
    echo "case $file: as wanted"
  else
    echo "case $file: wanted '$wanted${text:+ $text}', got (exit $code) '$output'"
    failed=$((failed + 1))
  fi
done
echo "${#cases[@]} cases, $failed wrong"
[[ $failed -eq 0 ]]
