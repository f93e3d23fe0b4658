#!/usr/bin/env bash
# Continuous integration steps
set -u
cd "$(dirname "$0")/.."

ci=build/ci
mkdir -p "$ci"
ci_results=build/flow/ci/results/ihp-sg13g2
partition_gp=$ci_results/rof_partition/base/3_3_place_gp.odb
top_netlist=$ci_results/rof_top/base/1_2_yosys.v
top_synth=$ci_results/rof_top/base/1_synth.odb
partition_views=$ci_results/rof_partition/base
step_label=ci
step_logs=$ci
step_tail=25
source scripts/steps.sh

# Check the model and its cases
step model python3 -m pytest -q -p no:cacheprovider tests

# Check the lock, the design files and every bench run at both levels
step signoff-partition-function signoff run signoff/rof_partition.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_rof_partition
step signoff-top-function signoff run signoff/rof_top.toml --only lock,design,bench,mutants,coverage \
  --out build/signoff/ci_rof_top

# Run every entry of the top's bench runner, the random-start seeds included
step top-bench env ROF_TB_OUT=build/ci/tb bash scripts/run_bench.sh

# Place the partition through global placement with its checks, then synthesize the top on its views
step flow make --no-print-directory ci-top-synth NUM_CORES=8

# Show that the project's own checks reject their bad inputs
step steps-selftest make --no-print-directory steps-selftest
step antenna-strict-selftest make --no-print-directory antenna-strict-selftest
step floorplan-selftest make --no-print-directory check-floorplan-selftest FLOORPLAN_ODB=$partition_gp
step checks-selftest make --no-print-directory ci-checks-selftest CHECKS_ODB=$partition_gp
step reset-free make --no-print-directory check-reset-free ODB="$partition_gp $top_synth"
step reset-free-selftest make --no-print-directory check-reset-free-selftest ODB="$partition_gp $top_synth"

# Hold each level's constraints to the specification's limits before routing
step early-partition signoff run signoff/rof_partition.toml --early $partition_gp
step early-top signoff run signoff/rof_top.toml --early $top_netlist -D views=$partition_views

steps_summary
