#!/usr/bin/env bash
set -u
cd "$(dirname "$0")"
check=../../../scripts/check_scan_inputs.py

# verdict | top netlist | slice netlist | text the output must contain
cases=(
  "PASS|good_top.v|good_slice.v|reach 10 SI pins"
  "PASS|good_top.v|good_slice.v|come from 10 chain-end scan flops"
  "PASS|good_top.v|good_slice.v|scan_out[3]: u_slice1/chain1_flop/QN (SDFHx1_ASAP7_75t_R) via u_slice1/scan_out[1]; buf x1 > slice > buf x1; 2 buffers, 0 inverters; inverts SI"
  "PASS|good_top.v|good_slice.v|scan_out[9]: chain9_flop/QN (SDFLx1_ASAP7_75t_R); inv x1; 0 buffers, 1 inverter; keeps SI"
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
  "FAIL|bad_so_gate_top.v|good_slice.v|scan_out[8] is driven, through buf x1, by scan_out_gate_8/Y (AND2x2_ASAP7_75t_R)"
  "FAIL|bad_so_flop_top.v|good_slice.v|scan_out[9] is driven by chain9_shadow/QN (DFFHQNx1_ASAP7_75t_R)"
  "FAIL|bad_so_bypass_top.v|good_slice.v|scan_out[9] is driven, through inv x2 > buf x1, by port scan_in[9]"
  "FAIL|bad_so_shared_top.v|good_slice.v|scan_out[9] and scan_out[8] both come from chain8_flop"
  "FAIL|bad_so_open_top.v|good_slice.v|scan_out[9] is driven by nothing"
  "FAIL|good_top.v|bad_so_tie_slice.v|scan_out[1] is driven by scan_out_tie_1/H (TIEHIx1_ASAP7_75t_R)"
  "FAIL|good_top.v|bad_so_tie_slice.v|scan_out[7] comes from u_slice3/scan_out[1], which has no scan flop behind it"
  "FAIL|good_top.v|bad_so_constant_slice.v|scan_out[0] is driven by constant 1'b0"
  "FAIL|good_top.v|bad_so_not_end_slice.v|chain1_flop/QN also reaches chain1_next_flop/SI (SDFHx1_ASAP7_75t_R)"
  "FAIL|good_top.v|bad_no_scan_out_slice.v|wpf_slice has no scan_out port"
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
