#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/ci
mkdir -p "$log_dir"
passed=0
failed=0
failures=()

step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "== $name"
  if "$@" >"$log_dir/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "   pass ($((SECONDS - start)) s)"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "   FAIL ($((SECONDS - start)) s), last lines of $log_dir/$name.log:"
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

for level in ecmp_slice ecmp_top; do
  step "$level-function" signoff_step "$level-function" signoff/$level.toml --only lock,design,bench,coverage,mutants -j "${CI_CORES:-12}"
done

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
  step "$level-early" signoff_step "$level-early" signoff/$level.toml --early build/$level/place/$level.def
done

for check in check-floorplan equiv-final-slice equiv-final-top scan-sim-slice scan-sim-top \
    reset-check-slice reset-check-top flat-timing route-gate-bad; do
  step "$check" make "$check"
done

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
