#!/usr/bin/env bash
# Full build and sign-off
set -u
cd "$(dirname "$0")/.."

logs=build/signoff_runs
mkdir -p "$logs"
threads=${SIGNOFF_CORES:-8}
passed=0
failed=0
failures=()

# Run one step, keep its log and count the result
step() {
  local name=$1
  shift
  local start=$SECONDS
  echo "signoff: $name started"
  if "$@" > "$logs/$name.log" 2>&1; then
    passed=$((passed + 1))
    echo "signoff: $name passed in $((SECONDS - start)) s"
  else
    failed=$((failed + 1))
    failures+=("$name")
    echo "signoff: $name FAILED in $((SECONDS - start)) s, last lines of $logs/$name.log:"
    tail -n 15 "$logs/$name.log"
  fi
  grep -h '^SIGNOFF ' "$logs/$name.log" || true
}

# Build both levels to GDS and the hand-off views
# The flow runs at 4 threads, the Makefile's default, at which its results repeat exactly; the
# recorded layouts were built at it. SIGNOFF_CORES sets the threads of the checks that follow.
step build make partition-eco top-final handoff NUM_CORES=4

# Run the signoff command on the partition, then on the top
step signoff-partition signoff run signoff/rof_partition.toml -j $threads
step signoff-top signoff run signoff/rof_top.toml -j $threads

# Run the project's own checks on the layouts
step partition-clock make partition-clock-report NUM_CORES=$threads \
  CLOCK_ODB=build/flow/rof_partition/results/ihp-sg13g2/rof_partition/eco/6_final.odb \
  CLOCK_SPEF=build/flow/rof_partition/results/ihp-sg13g2/rof_partition/eco/6_final.spef
for target in $(make -s list-layout-checks); do
  step "$target" make "$target" NUM_CORES=$threads
done

if [ $failed -gt 0 ]; then
  echo "signoff: failed steps: ${failures[*]}"
fi
echo "signoff: $passed passed, $failed failed"
[ $failed -eq 0 ]
