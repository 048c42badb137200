#!/usr/bin/env bash
# Runs the CI steps in two groups side by side and ends with the count.
set -uo pipefail
cd "$(dirname "$0")/.."
mkdir -p build/ci
rm -f build/ci/*.result

step() {
  local name=$1
  shift
  local log="build/ci/${name// /_}.log"
  if "$@" > "$log" 2>&1; then
    echo "pass" > "build/ci/${name// /_}.result"
  else
    echo "FAIL" > "build/ci/${name// /_}.result"
  fi
  echo "--- $name: $(cat "build/ci/${name// /_}.result")"
  tail -n 12 "$log"
}

# A signoff run passes here on PASS or PARTIAL, the verdicts of --only and --early.
signoff_step() {
  signoff run "$@" | tee /dev/stderr | tail -n 1 | grep -Eq '^SIGNOFF (PASS|PARTIAL)'
}

# FUNCTION, on 4 cores
function_group() {
  step "lock" signoff lock
  step "bench wpf_slice" signoff_step signoff/wpf_slice.toml --only lock,design,bench -j 4 --out build/signoff/ci_slice_bench
  step "bench and mutants wpf_top" signoff_step signoff/wpf_top.toml --only lock,design,bench,coverage,mutants -j 4 --out build/signoff/ci_top_bench
  step "scan input proof cases" make check-scan-inputs-cases
  step "well check cases" make check-wells-cases
  step "route report cases" make check-route-report-cases
}

# FLOW THROUGH GLOBAL PLACEMENT, on 8 cores
flow_group() {
  step "wpf_slice placement" make slice-place NUM_CORES=8
  step "wpf_slice floorplan targets" scripts/check_floorplan.sh build/wpf_slice/place.odb
  step "early wpf_slice" signoff_step signoff/wpf_slice.toml --early build/wpf_slice/place.odb -j 4 --out build/signoff/ci_slice_early
  step "wpf_top synthesis" make top-synth NUM_CORES=8
  step "early wpf_top" signoff_step signoff/wpf_top.toml --early build/wpf_top/synth.v -j 4 --out build/signoff/ci_top_early
}

function_group &
function_pid=$!
flow_group &
flow_pid=$!
wait $function_pid $flow_pid

passed=$(grep -l pass build/ci/*.result | wc -l)
failed=$(grep -l FAIL build/ci/*.result | wc -l)
for result in $(grep -l FAIL build/ci/*.result); do
  echo "failed: $(basename "$result" .result)"
done
echo "$passed passed, $failed failed"
[[ $failed -eq 0 ]]
