# Leyte-ROF

Leyte-ROF is the readout formatter of a calorimeter front-end trigger ASIC in IHP SG13G2. It serves 48
towers: it writes every crossing's tower energies into a 512-crossing latency buffer, reads a window of
1 to 5 crossings on each Level-1 accept, keeps the towers that pass their thresholds, and sends one
framed, CRC-protected record per accept to the DAQ link. Four hardened partitions (`rof_partition`,
four 512x32 two-port SRAMs each) stand in a row under the top (`rof_top`: trigger, event builder,
output FIFO on two 256x32 SRAMs, AHB-Lite slave, clock and reset control). Four clocks are
asynchronous to each other: bc_clk 40.08 MHz, core_clk 117.5 MHz, link_clk 80 MHz and hclk 50 MHz.

![Routed top level, the partitions drawn as their abstracts](runs/rof_top_route.png)

**Both levels pass the release bars: `signoff run --release` gives SIGNOFF PASS for `rof_partition`
and for `rof_top`** in the release build, one `make signoff` in a clean clone at commit f5579a5
(runs/release_1_0.rst), with `signoff/pending` and `tb/pending` empty. Release 1.0 is not declared
yet: the top's full run (the kit's extra DRC rules) and the project's own checks of that build are
recorded in runs/release_1_0.rst as they end, and the hand-off check of the top's Liberty views is
a known miss (below). The RTL is frozen at commit 57d6df7 (see "RTL freeze").

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with the 5% derates and the specification's
uncertainty, from the signoff command's extraction unless the row says otherwise. "Release build"
is the `make signoff` of runs/release_1_0.rst, on the sources of commit f5579a5; earlier figures
name their run.

| Target (the specification's unless said) | Limit | Result | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS in full and under `--release` | both PASS (29 and 30 checks) | release build |
| Sign-off, top | SIGNOFF PASS in full and under `--release` | release PASS (31 checks); the full run was stopped at the session's six-hour mark with 26 checks passed, before its DRC with the kit's extra rules, mutants, levels, goals and record had ended | release build |
| Setup, partition, every mode and corner | WNS >= 0 | +0.417 ns (func, slow); +3.020 typ; +3.387 fast; shift +5.776 slow | release build |
| Hold, partition | WNS >= 0 | +0.071 ns (fast), +0.119 typ, +0.193 slow | release build |
| Setup, top (partitions by their Liberty views) | WNS >= 0 | +0.453 ns (func, slow); +2.585 typ; +3.095 fast; shift +5.160 slow | release build |
| Hold, top | WNS >= 0 | +0.081 ns (fast), +0.173 typ, +0.273 slow | release build |
| Mutants caught, partition by its own bench (the bench that counts at a release) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | release build |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | release build |
| Coverage of lines and branches, partition | 90% | 100% and 98.7% | release build |
| Static IR drop | 3% per rail, shared as 1.5% in a partition and 1.5% in the top (`ir_drop_pct` in each level's locked limits) | partition 0.049%, top 0.050% and 0.046% on its two rails | release build |
| Die outline, fixed at RTL freeze (locked goal) | 8,652,800 um2 top, 1,719,741 um2 partition | 4160 x 2080 um, 984.96 x 1746 um | release build |
| Power on the workload | recorded | partition 46.85 mW (its own 1 MHz workload), top 232.2 mW | release build |
| Stricter antenna deck of the sign-off command's notes, both GDS | no marker | partition 0, top 0 (partitions merged) | release build, `make antenna-strict` |
| Flat timing across both levels | WNS >= 0 | setup +0.417 ns (func, slow), hold +0.092 ns (fast), both modes | release build, `make flat-timing` |
| Insertion into the partitions, bc_clk and core_clk | 5.1 ns | at most 3.376 ns (bc_clk), 3.140 ns (core_clk), flat with the 5% late derate | release build, `make clock-tree-flat` |
| Top trunk, the architecture's share | 1.4 ns | 1.273 to 1.379 ns | release build, `make clock-tree-flat` |
| Skew within a partition, every sink | 0.6 ns | 0.473 ns (bc_clk), 0.398 ns (core_clk) | release build, `make clock-tree-flat` |
| Skew across the block | 0.8 ns | 0.542 ns (bc_clk), 0.652 ns (core_clk) | release build, `make clock-tree-flat` |
| Clock-pin slew at typical | 150 ps, sign-off's own bar (`clock_slew_ps` in `signoff help limits`); the specification sets no clock slew limit | partition 119 ps; sign-off's clocks check passes at both levels | release build |
| Event rate, full occupancy, window 5 | at least 1000 kHz | 1680 kHz (top bench, run workload) | release build |
| Zero loss at 1 MHz, latency 480 | 0 lost | 0 lost (top bench, run random_1mhz) | release build |
| Stop and restart on the final netlists of both levels | within 40,000 core cycles | pass, 35,163 cycles | route_04, `make netlist-stop-restart` |
| Scan chains of the top, by flop count | longest within 10% of a clock's flops over its chains | core_clk 3053 to 3635 flops against a mean of 3402 (6.8% over); bc_clk 2232, link_clk 388 and hclk 98 in one chain each | release build, flow log and `make check-floorplan-top` |
| Starting utilization of the die | 56% | 56.1% on 4160 x 2080 um (8.65 mm2) | route_04, `make check-layout` |
| Channels between partitions | at most 40 um | 39.84 um | route_04, `make check-layout` |
| TM2.bR in straps and rings | 5.0 um between wide TopMetal2 | 10.0 um | route_04, `make check-tm2` |

## What is closed and what is open

Closed: the specification and interface pages, the reference model and its cases, the full RTL
(frozen), the testbenches (twelve runs at the top, seven at the partition), the per-mode
constraints of both levels, and both levels built by `make` to GDS and signed off under the release
bars. The partition's own testbench is its bench in sign-off, with a parity run through an SRAM
model that can invert a stored bit. The partition's ECO selects its cells from the misses that it
times on the database, and gives a diode to every net within 10% of its antenna limits, so that the
stricter antenna deck finds nothing at either level. The top's scan chains are balanced by flop count.

Open, or weaknesses found and listed:

- The hand-off check (`make handoff-check`) fails on the top's Liberty views at up to six ports in the
  route_04 hand-off run: `hreadyout`'s one clock-to-output table stands for paths of 1.61 and 1.89 ns,
  so hold through the view is 0.229 ns optimistic at the slow corner, and `daq_ready` and `ttc_bc0`
  reach their input buffers over 550 and 700 um of wire, which the view folds into a pin
  capacitance (0.12 and 0.10 ns). The partition's views pass. doc/integration.rst gives the figures.
- Sign-off's DRC takes the partitions as black boxes that passed in their own runs, and checks no
  density (its note). The antenna check cannot see the partitions' inputs, which have no
  ANTENNAGATEAREA in their abstract, so the top puts a diode beside each of them.
- The pin buffers of the top (452, beside each partition output and FIFO SRAM input) are dont_touch,
  so repair cannot size them.
- The top's flow repair still chases the flow-only path `test_mode` to `hreadyout`, which sign-off's
  modes hold by case analysis.

## Tools

`signoff` (the project's sign-off command) is required, as are OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA (`sta`), KLayout with its
Python module (`$PYTHON_EXE`), Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Using the repository

The test command is `make ci` (CI calls it through `.ci/run`). It checks the model, runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels, takes the partition through
global placement with its checks, synthesizes the top, runs the project's own checks and their
self-tests, and runs `signoff run --early` at both levels, in about 8 minutes.

`make signoff` rebuilds both levels from the sources to GDS and the hand-off views, and then runs
`signoff run` on each level in full and under the release bars (`--release`), and the project's own
checks of the layouts. The partition's full run and a run of the top's figure checks record
`runs/signoff.csv` first, because a release run compares its figures with the record and cannot
write it. The flow runs at 4 threads, at which its results repeat exactly, and the checks at
`SIGNOFF_CORES` threads (6 unless set). Its logs are in `build/signoff_runs`, and its durations
are in runs/release_1_0.rst.

| Target | What it makes or checks |
|---|---|
| `make partition-final`, `make top-final` | each level's final database and GDS, in stages that restart when their inputs' content changes |
| `make partition-eco` | the scripted ECO on the partition's routed database, as the flow variant `eco` that its sign-off reads: it times both corners with its own extraction, fixes the slew, capacitance, setup and hold misses that it finds and every net within 10% of its antenna limits, and fails on any miss left |
| `make handoff` | GDS, LEF, Liberty, netlist and SPEF at three corners, and an SDC for each mode, of both levels, in `build/handoff` |
| `make handoff-check` | reads every hand-off view back and compares the Liberty's port arcs with the block's own timing (30 ps) |
| `make reset-gating-report` | recovery and removal of every reset domain, and the partition clock gates' enables, flat at slow and fast |
| `make antenna-strict` | the stricter antenna deck of the sign-off command's notes, on both levels' GDS |
| `make check-floorplan-top` | the top's floorplan, pins and scan chains, with the chains' balance by flop count |
| `make scan-shift` | a shift through every scan chain of both levels' final netlists, in Icarus |
| `make reset-x` | a four-state Icarus run in which no control output may be unknown after reset |
| `make netlist-stop-restart` | the bench's stop and restart run on both levels' final netlists together |
| `make flat-timing` | setup and hold across the hierarchy in OpenSTA, both modes, slow and fast |
| `make clock-tree-flat` | insertion, skew and clock slew over every sink of the block |
| `make check-layout`, `make check-tm2` | utilization, channel widths and the TM2.bR spacing rule |
| `make partition-clock-report` | insertion and skew of the partition's own tree |
| `make bench`, `make test`, `make pictures` | the bench on RTL, the model checks, the layout pictures |

Each own check has a `-selftest` target that feeds it a bad input and requires it to fail.

Link `build/` to a folder of your own before a long run, for example
`ln -s /var/cache/leyte-rof/build build`. Every result is rebuilt from the committed files.

Documents: `doc/specification.rst` (structure, rules, clocking, resets, floorplan, derived sizes and
RTL freeze), `doc/interface.rst` (ports, formats, registers), `doc/design_review.rst` (review
findings and the runs that cover them), `doc/integration.rst` (hand-off), `runs/` (records of the
runs).

## RTL freeze

The RTL is frozen at commit 57d6df7. The last changes before it each came from a report: the
output FIFO's publish hold-off (the four-state reset run kept `daq_valid` unknown), a flop for
`hreadyout`'s reset level (no path through logic from `hresetn` could meet the reset bound), the
assertions' start conditions (gate-level runs from a random start), and the builder's age limit
derived from its registered window (sign-off's RTL comparison of the top). An RTL change after the
freeze needs a reason from a report, a review finding or a failing test.

