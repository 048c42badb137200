#!/usr/bin/env bash
set -u
cd "$(dirname "$0")"
check=../../../scripts/check_scan_inputs.py

# verdict | top netlist | slice netlist | text the output must contain
cases=(
  "PASS|good_top.v|good_slice.v|reach 10 SI pins"
  "FAIL|bad_si_gate_top.v|good_slice.v|scan_in[8] reaches leak_gate/A (AND2x2_ASAP7_75t_R)"
  "FAIL|good_top.v|bad_si_d_slice.v|scan_in[0] reaches chain1_flop/D (SDFHx1_ASAP7_75t_R)"
  "FAIL|good_top.v|bad_se_tie_slice.v|chain0_flop/SE is driven by scan_en_tie/L (TIELOx1_ASAP7_75t_R)"
  "FAIL|good_top.v|bad_se_constant_slice.v|chain1_flop/SE is driven by constant 1'b0"
  "FAIL|bad_se_gate_top.v|good_slice.v|chain8_flop/SE is driven by scan_en_gate_top/Y (AND2x2_ASAP7_75t_R)"
  "FAIL|bad_se_gate_top.v|good_slice.v|test_mode reaches chain8_flop/SE"
  "FAIL|bad_se_inverted_top.v|good_slice.v|u_slice3/scan_en is scan_en inverted, through inv x1"
  "FAIL|bad_short_top.v|good_slice.v|is driven by port test_mode, scan_in_invert_9a/Y (INVx1_ASAP7_75t_R)"
  "FAIL|bad_unknown_cell_top.v|good_slice.v|cannot tell the pin directions of SPAREx1_ASAP7_75t_R"
  "FAIL|good_top.v|bad_statement_slice.v|unknown statement 'always @'"
  "FAIL|bad_assign_top.v|good_slice.v|cannot follow"
  "FAIL|good_top.v|good_top.v|holds no module wpf_slice"
  "FAIL|good_top.v|missing_slice.v|cannot read the netlist missing_slice.v"
)

failed=0
for entry in "${cases[@]}"; do
  IFS='|' read -r verdict top slice text <<< "$entry"
  code=0
  output=$(timeout 300 python3 "$check" --top "$top" --slice "$slice" 2>&1) || code=$?
  last=$(printf '%s\n' "$output" | tail -n 1)
  expected_code=1
  [ "$verdict" = PASS ] && expected_code=0
  if [[ "$last" == "$verdict:"* ]] && [ "$code" -eq "$expected_code" ] && grep -qF -- "$text" <<< "$output"; then
    echo "ok    $verdict $top $slice"
  else
    echo "WRONG $top $slice: expected $verdict with '$text', got exit $code"
    printf '%s\n' "$output" | tail -n 8 | sed 's/^/      /'
    failed=$((failed + 1))
  fi
done

echo "${#cases[@]} cases, $failed wrong"
[ "$failed" -eq 0 ]
