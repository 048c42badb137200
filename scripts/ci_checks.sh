#!/usr/bin/env bash
# Runs each CI step, keeps going after a failure, and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."

passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  echo "=== $name"
  if "$@"; then
    passed=$((passed + 1))
    echo "--- $name: pass"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "--- $name: FAIL"
  fi
}

# A signoff run passes here on PASS or PARTIAL, the verdicts of --only and --early.
signoff_step() {
  local log=$1
  shift
  mkdir -p build/ci
  signoff run "$@" 2>&1 | tee "build/ci/$log.log"
  local verdict
  verdict=$(tail -n 1 "build/ci/$log.log")
  [[ $verdict == "SIGNOFF PASS" || $verdict == "SIGNOFF PARTIAL" ]]
}

# FUNCTION
step "lock" signoff lock
step "bench wpf_top" signoff_step bench_top signoff/wpf_top.toml --only lock,design,bench,mutants --out build/signoff/ci_top_bench
step "bench wpf_slice" signoff_step bench_slice signoff/wpf_slice.toml --only lock,design,bench --out build/signoff/ci_slice_bench

# FLOW THROUGH GLOBAL PLACEMENT
step "wpf_slice placement" make slice-place
step "wpf_slice floorplan targets" scripts/check_floorplan.sh build/wpf_slice/place.odb
step "wpf_top synthesis" make top-synth

# EARLY SIGNOFF
step "early wpf_slice" signoff_step early_slice signoff/wpf_slice.toml --early build/wpf_slice/place.odb --out build/signoff/ci_slice_early
step "early wpf_top" signoff_step early_top signoff/wpf_top.toml --early build/wpf_top/synth.v --out build/signoff/ci_top_early

for name in "${failures[@]}"; do
  echo "failed: $name"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
