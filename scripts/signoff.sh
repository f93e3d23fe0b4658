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

# Wait for the named branches, or for every branch, and count each as one step
join_branches() {
  local entry name left=()
  for entry in "${branches[@]}"; do
    name=${entry#*:}
    if [ $# -gt 0 ] && [[ " $* " != *" $name "* ]]; then
      left+=("$entry")
      continue
    fi
    if wait "${entry%%:*}"; then
      passed=$((passed + 1))
    else
      failed=$((failed + 1))
      failures+=("$name")
    fi
    sed "s/^/  $name | /" "$logs/$name.branch"
  done
  branches=("${left[@]}")
}

# Run a list of make targets as steps
make_steps() {
  local target
  for target in "$@"; do
    step "$target" make "$target" NUM_CORES=4
  done
}

# Build the partition to GDS and its views, and sign it off in full while the top is built
# The flow runs at 4 threads, the Makefile's default, at which its results repeat exactly; the
# recorded layouts were built at it. SIGNOFF_CORES sets the threads of the checks.
# A release run compares its figures with runs/signoff.csv and cannot record them, so each level's
# figures are recorded first: the partition's by its full run, the top's by a run of the checks
# that give them. The full runs add the kit's extra DRC rules and the extra bench.
step build-partition make partition-eco partition-abstract NUM_CORES=4
partition_full() {
  signoff_step signoff-partition-full signoff run signoff/rof_partition.toml --record -j $threads
}
start_branch partition-full partition_full
step build-top make top-final handoff NUM_CORES=4

# Run the own checks that read the layouts alone, beside the rest
layout_checks() {
  step partition-clock make partition-clock-report NUM_CORES=4 \
    CLOCK_ODB=build/flow/rof_partition/results/ihp-sg13g2/rof_partition/eco/6_final.odb \
    CLOCK_SPEF=build/flow/rof_partition/results/ihp-sg13g2/rof_partition/eco/6_final.spef
  make_steps $(make -s list-layout-checks)
}
start_branch layout-checks layout_checks
join_branches partition-full

# The top's full run and the partition's release run, beside the run that records the top's
# figures and the top's release run; the top's full run compares with the record at its end
top_full() {
  signoff_step signoff-top-full signoff run signoff/rof_top.toml -j $threads --out build/signoff/rof_top_full
}
partition_release() {
  signoff_step signoff-partition-release signoff run signoff/rof_partition.toml --release -j 3 \
    --out build/signoff/rof_partition_release
}
start_branch top-full top_full
start_branch partition-release partition_release
step signoff-top-record signoff run signoff/rof_top.toml --record -j 4 \
  --only bench,size,placement,routing,power,slack,constrained,exceptions --out build/signoff/rof_top_record
signoff_step signoff-top-release signoff run signoff/rof_top.toml --release -j 4

# Run the own checks that read sign-off's netlists and parasitics of both levels
make_steps $(make -s list-flat-checks)
join_branches

steps_summary
