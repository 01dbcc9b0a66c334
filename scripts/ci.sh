#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"

step() {
  local name=$1
  shift
  local start=$SECONDS
  if "$@" >"$log_dir/$name.log" 2>&1; then
    echo pass >"$log_dir/$name.status"
    echo "== $name: pass ($((SECONDS - start)) s)"
  else
    echo FAIL >"$log_dir/$name.status"
    echo "== $name: FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
    tail -n 25 "$log_dir/$name.log" | sed 's/^/   | /'
  fi
}

signoff_step() {
  local log=$1
  shift
  signoff run "$@" >"$log_dir/$log.out" 2>&1
  local status=$?
  cat "$log_dir/$log.out"
  [ $status -eq 0 ] || return 1
  grep -Eq '^SIGNOFF (PASS|OPEN|PARTIAL)' "$log_dir/$log.out"
}

rm -f "$log_dir"/*.status

# The top's function checks take longest and run beside the slice's
# checks and the flow, each at a fixed number of jobs or threads.
step ecmp_top-function signoff_step ecmp_top-function signoff/ecmp_top.toml \
    --only lock,design,bench,coverage,mutants -j "${CI_TOP_JOBS:-7}" &
step ecmp_slice-function signoff_step ecmp_slice-function signoff/ecmp_slice.toml \
    --only lock,design,bench,coverage,mutants -j "${CI_SLICE_JOBS:-4}"

# The flow runs at full size through detailed routing, the ECO stage and
# GDS at both levels; the route gates fail on router markers or negative
# slack after the ECO that signoff/pending does not list.
for target in ${CI_FLOW_TARGETS:-route-slice eco-slice final-slice route-top eco-top final-top handoff}; do
  step "flow-$target" make "$target"
done

for check in route-gate-slice route-gate-top; do
  step "$check" make "$check"
done

for level in ecmp_slice ecmp_top; do
  step "$level-early" signoff_step "$level-early" signoff/$level.toml --early build/$level/place/$level.def &
done
for check in check-floorplan check-floorplan-bad equiv-final-slice equiv-final-top scan-sim-slice scan-sim-top \
    reset-check-slice reset-check-top flat-timing route-gate-bad; do
  step "$check" make "$check"
done
wait

passed=$(grep -l '^pass' "$log_dir"/*.status | wc -l)
failed=$(grep -l '^FAIL' "$log_dir"/*.status | wc -l)
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $passed -gt 0 ]
