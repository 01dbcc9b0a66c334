#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."

log_dir=build/signoff_all
mkdir -p "$log_dir"
levels=${SIGNOFF_LEVELS-ecmp_slice ecmp_top}
checks=${SIGNOFF_CHECKS-scan-sim-slice scan-sim-top reset-check-slice reset-check-top flat-timing check-floorplan}
verdicts=()

# memory and kernel log
# A step killed with signal 9 can have met the kernel's out-of-memory
# killer or a time-out. The machine's memory is sampled every 10 s while
# the runs go, and the kernel's kill messages are kept for each level.
memory_log=$log_dir/memory.log
echo "time used_mb available_mb largest_process largest_rss_mb" >"$memory_log"
(
  while true; do
    read -r used available < <(free -m | awk '/^Mem:/ {print $3, $7}')
    read -r rss name < <(ps -eo rss=,comm= --sort=-rss | head -n 1)
    echo "$(date -u +%H:%M:%S) $used $available $name $((rss / 1024))" >>"$memory_log"
    sleep 10
  done
) &
sampler=$!
trap 'kill $sampler 2>/dev/null' EXIT
kernel_kills() {
  dmesg 2>&1 | grep -i -E 'out of memory|oom-kill|killed process' || echo "no out-of-memory kill in the kernel log"
}

# whole sign-off runs, one level at a time
# SIGNOFF_ARGS passes options to every run, such as --only for a short trial.
for level in $levels; do
  out=build/signoff_all/$level
  echo "== signoff run signoff/$level.toml ${SIGNOFF_ARGS:-}"
  signoff run "signoff/$level.toml" --out "$out" ${SIGNOFF_ARGS:-} >"$log_dir/$level.log" 2>&1
  status=$?
  tail -n 5 "$log_dir/$level.log"
  kernel_kills >"$log_dir/$level.kernel.log"
  echo "peak memory so far: $(awk 'NR > 1 && $2 > peak {peak = $2} END {print peak + 0}' "$memory_log") MB used"
  verdict=$(grep -Eo '^SIGNOFF (PASS|OPEN|PARTIAL|FAIL|ERROR)' "$log_dir/$level.log" | tail -n 1)
  if [ -z "$verdict" ]; then
    verdict="SIGNOFF ERROR (no verdict line, exit $status)"
  elif [ "$verdict" = "SIGNOFF PASS" ] && [ $status -ne 0 ]; then
    verdict="SIGNOFF ERROR (PASS with exit $status)"
  fi
  verdicts+=("$level: $verdict")
done

# the project's own checks
# Flat timing gives its own verdict line, OPEN where signoff/pending lists
# the miss; the other checks pass or fail.
for check in $checks; do
  echo "== make $check"
  make --no-print-directory "$check" >"$log_dir/$check.log" 2>&1
  status=$?
  tail -n 3 "$log_dir/$check.log"
  if [ "$check" = flat-timing ]; then
    verdict=$(grep -Eo '^FLAT TIMING (PASS|OPEN|FAIL)' "$log_dir/$check.log" | tail -n 1)
    verdict=${verdict#FLAT TIMING }
    if [ -z "$verdict" ]; then
      verdict="FAIL (no verdict line, exit $status)"
    elif [ "$verdict" != FAIL ] && [ $status -ne 0 ]; then
      verdict="FAIL (exit $status)"
    fi
  elif [ $status -eq 0 ]; then
    verdict=PASS
  else
    verdict="FAIL (exit $status)"
  fi
  verdicts+=("$check: $verdict")
done

echo "== verdicts, logs in $log_dir"
failed=0
for line in "${verdicts[@]}"; do
  echo "$line"
  case $line in
    *": SIGNOFF PASS" | *": PASS") ;;
    *) failed=$((failed + 1)) ;;
  esac
done
[ $failed -eq 0 ]
