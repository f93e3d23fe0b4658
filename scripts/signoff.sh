#!/usr/bin/env bash
# Full build and sign-off
set -u
cd "$(dirname "$0")/.."

logs=build/signoff_runs
mkdir -p "$logs"
threads=${SIGNOFF_CORES:-8}
step_label=signoff
step_logs=$logs
step_tail=15
source scripts/steps.sh

# Run a step of the signoff command and show its verdict line
signoff_step() {
  step "$@"
  grep -h '^SIGNOFF ' "$logs/$1.log" || true
}

# Build both levels to GDS and the hand-off views
# The flow runs at 4 threads, the Makefile's default, at which its results repeat exactly; the
# recorded layouts were built at it. SIGNOFF_CORES sets the threads of the checks that follow.
step build make partition-eco top-final handoff NUM_CORES=4

# Run the signoff command on the partition, then on the top
signoff_step signoff-partition signoff run signoff/rof_partition.toml -j $threads
signoff_step signoff-top signoff run signoff/rof_top.toml -j $threads

# Run the project's own checks on the layouts
step partition-clock make partition-clock-report NUM_CORES=$threads \
  CLOCK_ODB=build/flow/rof_partition/results/ihp-sg13g2/rof_partition/eco/6_final.odb \
  CLOCK_SPEF=build/flow/rof_partition/results/ihp-sg13g2/rof_partition/eco/6_final.spef
for target in $(make -s list-layout-checks); do
  step "$target" make "$target" NUM_CORES=$threads
done

steps_summary
