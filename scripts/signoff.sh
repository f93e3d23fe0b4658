#!/usr/bin/env bash
# Full build and sign-off
set -u
cd "$(dirname "$0")/.."

logs=build/signoff_runs
mkdir -p "$logs"
threads=${SIGNOFF_CORES:-6}
step_label=signoff
step_logs=$logs
step_tail=15
source scripts/steps.sh

# Run a step of the signoff command and show its verdict line
signoff_step() {
  step "$@"
  grep -h '^SIGNOFF ' "$logs/$1.log" || true
}

# Run steps in the background as a branch, whose lines are shown when it ends
branches=()
start_branch() {
  local name=$1
  shift
  echo "$step_label: branch $name started"
  (
    passed=0
    failed=0
    failures=()
    "$@"
    steps_summary
  ) > "$logs/$name.branch" 2>&1 &
  branches+=("$!:$name")
}

# Wait for every branch and count each as one step
join_branches() {
  local entry name
  for entry in "${branches[@]}"; do
    name=${entry#*:}
    if wait "${entry%%:*}"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
    sed "s/^/  $name | /" "$logs/$name.branch"
  done
  branches=()
}

# Build both levels to GDS and the hand-off views
# The flow runs at 4 threads, the Makefile's default, at which its results repeat exactly; the
# recorded layouts were built at it. SIGNOFF_CORES sets the threads of the checks that follow.
step build make partition-eco top-final handoff NUM_CORES=4

# Sign off the partition under the release bars, and record its figures
# The release runs record the figures that the full runs are then judged against. The full runs
# add the kit's extra DRC rules and the extra bench.
signoff_step signoff-partition-release signoff run signoff/rof_partition.toml --release --record -j $threads

# The partition's full run and the top's, beside the top's release run
# Both top runs record, from the same layout, so either order gives the same figures.
partition_full() {
  signoff_step signoff-partition-full signoff run signoff/rof_partition.toml -j 3 \
    --out build/signoff/rof_partition_full
}
top_full() {
  signoff_step signoff-top-full signoff run signoff/rof_top.toml --record -j $threads \
    --out build/signoff/rof_top_full
}
start_branch partition-full partition_full
start_branch top-full top_full
signoff_step signoff-top-release signoff run signoff/rof_top.toml --release --record -j 5

# Run the project's own checks of the layouts, which read the top's release run
step partition-clock make partition-clock-report NUM_CORES=4 \
  CLOCK_ODB=build/flow/rof_partition/results/ihp-sg13g2/rof_partition/eco/6_final.odb \
  CLOCK_SPEF=build/flow/rof_partition/results/ihp-sg13g2/rof_partition/eco/6_final.spef
for target in $(make -s list-layout-checks); do
  step "$target" make "$target" NUM_CORES=4
done
join_branches

steps_summary
