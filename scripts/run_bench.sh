#!/usr/bin/env bash
# Build and run the rof_top testbench
set -u

cd "$(dirname "$0")/.."
out=${ROF_TB_OUT:-build/tb}
jobs=4
period=8.510
runs=(workload random_1mhz stop_restart resets ahb model_cases r1_r2_r4 r3_bursts r5_refill r6_core_stop
      r7_stop_offsets r8_r10_loss drain_restart rejoin_after_run power_on_late_link)

# A run named TEST:SEED starts from random values in every flop without reset, drawn from SEED.
# These runs go through a list of start seeds when named alone.
random_start_runs=" power_on_late_link "
start_seeds=($(seq 1 24))

# Pick the runs named on the command line, else all of them
if [ $# -gt 0 ]; then
  runs=("$@")
fi

entries=()
for run in "${runs[@]}"; do
  if [[ $run != *:* && $random_start_runs == *" $run "* ]]; then
    for start_seed in "${start_seeds[@]}"; do
      entries+=("$run:$start_seed")
    done
  else
    entries+=("$run")
  fi
done

now() {
  date +%s.%N
}

seconds_since() {
  awk -v start="$1" -v stop="$(now)" 'BEGIN { printf "%.1f", stop - start }'
}

# Collect the kit's SRAM models, the design and the bench
sram_models=${PDK_ROOT:?PDK_ROOT is not set}/ihp-sg13g2/libs.ref/sg13g2_sram/verilog
sources=(
  "$sram_models/RM_IHPSG13_2P_512x32_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_2P_256x32_c2_bm_bist.v"
  "$sram_models/RM_IHPSG13_2P_core_behavioral_bm_bist_ideal.v"
)

# Model the kit's clock gate, whose own model needs timing checks that Verilator does not run
mkdir -p "$out/models"
cat > "$out/models/sg13g2_slgcp_1.v" <<'MODEL'
// Clock gate cell for simulation
module sg13g2_slgcp_1 (output GCLK, input GATE, input CLK, input SCE);
  reg enable_latched;
  always @(*) if (!CLK) enable_latched = GATE | SCE;
  assign GCLK = CLK & enable_latched;
endmodule
MODEL
sources+=("$out/models/sg13g2_slgcp_1.v")

# Take other design sources from ROF_TB_DUT when it is set, for example a netlist
if [ -n "${ROF_TB_DUT:-}" ]; then
  read -r -a design <<< "$ROF_TB_DUT"
  sources+=("${design[@]}")
else
  sources+=(rtl/common/*.sv rtl/partition/*.sv rtl/top/*.sv)
fi
sources+=(tb/rof_tb_pkg.sv tb/rof_tb.sv)
for file in "${sources[@]}"; do
  if [ ! -f "$file" ]; then
    echo "run_bench: missing source $file"
    exit 1
  fi
done

# Build the bench
echo "run_bench: building with verilator -j $jobs"
start=$(now)
if ! verilator --binary --timing -j "$jobs" --threads 1 +define+FUNCTIONAL -Wno-fatal -Wno-lint -Wno-style \
     --top-module rof_tb --Mdir "$out/obj" -o rof_tb "${sources[@]}" > "$out/build.log" 2>&1; then
  tail -n 40 "$out/build.log"
  echo "run_bench: build failed, see $out/build.log"
  exit 1
fi
echo "run_bench: built in $(seconds_since "$start") s"

# Run each entry and judge it by its last line
failed=0
total_start=$(now)
for run in "${entries[@]}"; do
  test=${run%%:*}
  options=()
  log="$out/$test.log"
  if [[ $run == *:* ]]; then
    start_seed=${run#*:}
    options=("+seed=$start_seed" "+verilator+rand+reset+2" "+verilator+seed+$start_seed")
    log="$out/${test}_seed$start_seed.log"
  fi
  start=$(now)
  "$out/obj/rof_tb" "+test=$test" "+period_ns=$period" "${options[@]}" > "$log" 2>&1
  status=$?
  last=$(grep -v '^- ' "$log" | tail -n 1)
  if [ $status -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -q "BENCH FAIL\|%Error\|Assertion failed" "$log"; then
    verdict=pass
  else
    verdict=FAIL
    failed=$((failed + 1))
  fi
  figure=$(grep '^FIGURE' "$log" | head -n 1)
  printf 'run_bench: %-21s %-4s %5s s  %s\n' "$run" "$verdict" "$(seconds_since "$start")" "$figure"
  if [ "$verdict" = FAIL ]; then
    grep "ERROR\|BENCH FAIL\|%Error" "$log" | head -n 8 | sed 's/^/    /'
  fi
done
echo "run_bench: ${#entries[@]} runs, $failed failed, $(seconds_since "$total_start") s in total"
[ $failed -eq 0 ]
