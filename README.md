# Leyte-ROF

Leyte-ROF is the readout formatter of a calorimeter front-end trigger ASIC in IHP SG13G2. It serves 48
towers: it writes every crossing's tower energies into a 512-crossing latency buffer, reads a window of
1 to 5 crossings on each Level-1 accept, keeps the towers that pass their thresholds, and sends one
framed, CRC-protected record per accept to the DAQ link. Four hardened partitions (`rof_partition`,
four 512x32 two-port SRAMs each) stand in a row under the top (`rof_top`: trigger, event builder,
output FIFO on two 256x32 SRAMs, AHB-Lite slave, clock and reset control). Four clocks are
asynchronous to each other: bc_clk 40.08 MHz, core_clk 117.5 MHz, link_clk 80 MHz and hclk 50 MHz.

![Routed top level of release 1.1's fifth build: the top's cells in blue, clock nets in black, the partitions drawn as their abstracts](runs/rof_top_route.png)

**Release 1.1 is not declared yet.** Its sources add spare-cell islands to both levels (42 in the
partition, 55 in the top), a metal-only ECO stage that uses them, and content stamps for the
partition's ECO stage and views. Its release build must be `make signoff` in a fresh clone with an
empty build folder, ended with every step passed in one go. Four such runs stopped or failed
(runs/release_1_1.rst); the fourth signed the partition off but its top failed the clocks check
(two flops hung 1.1 mm from a tree buffer) and the spares' share (2.09%). Commit 0efb3e7 fixes both,
and its fresh-clone run (the fifth build) passed the partition's sign-off in full and under `--release` (28 and 29 checks), the top's under
`--release` (30 checks; lock not applicable without the lock beside the clone) and the flat checks,
but its top full run (26 checks passed, `drc` and `goals` to come) and most of the layout checks
were still running when the session's stop ended it after six hours, so it did not end in one go.
runs/release_1_1.rst records each run.

**Release 1.0 is the sources of commit 7782f22**, signed off at both levels (runs/release_1_0.rst).
To rebuild it, check out that commit in a fresh clone, link `build/` to an empty folder and run
`SIGNOFF_CORES=6 make signoff`. Its records stay in runs/. The RTL is frozen at commit 57d6df7 (see
"RTL freeze"), and both releases are built from it.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with the 5% derates and the specification's
uncertainty, from the signoff command's extraction unless the row says otherwise. "Release build"
is the `make signoff` of runs/release_1_0.rst, on the sources of commit 7782f22 (its sixth top
build), which has no spare cells. "1.1 build 5" is the fifth `make signoff` of
runs/release_1_1.rst (commit 0efb3e7, fresh clone), with spares; its partition's layout is the
fourth build's (89a3f47) byte for byte.

| Target (the specification's unless said) | Limit | Result | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS in full and under `--release` | both PASS (29 and 30 checks); with the spares both PASS (28 and 29 checks, lock not applicable in a clone without the lock) | release build; 1.1 builds 4 and 5 |
| Sign-off, top | SIGNOFF PASS in full and under `--release` | release PASS (31 checks); full PASS (31 checks, the kit's extra DRC rules included), run on the same layout built in the working clone, since `make signoff`'s own full run could not end within the session | release build |
| Setup, partition, every mode and corner | WNS >= 0 | +0.417 ns (func, slow); +3.020 typ; +3.387 fast; shift +5.776 slow | release build |
| Hold, partition | WNS >= 0 | +0.071 ns (fast), +0.119 typ, +0.193 slow | release build |
| Setup, top (partitions by their Liberty views) | WNS >= 0 | +0.618 ns (func, slow); +2.944 typ; +3.292 fast; shift +4.629 slow | release build |
| Hold, top | WNS >= 0 | +0.070 ns (fast), +0.152 typ, +0.284 slow | release build |
| Setup and hold with the spares, partition | WNS >= 0 | setup +0.394 ns (func, slow), +2.930 typ, +3.336 fast; hold +0.064 ns (fast); SIGNOFF PASS in full | 1.1 build 5 |
| Setup and hold with the spares, top | WNS >= 0 | setup +0.804 ns (func, slow; `part_ready_sample[3]` to `command_seq[9]`), +2.641 typ, +3.073 fast; hold +0.057 ns (fast) | 1.1 build 5, its recording run of the top |
| Mutants caught, partition by its own bench (the bench that counts at a release) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | release build |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | release build |
| Coverage of lines and branches, partition | 90% | 100% and 98.7% | release build |
| Static IR drop | 3% per rail, shared as 1.5% in a partition and 1.5% in the top (`ir_drop_pct` in each level's locked limits) | partition 0.038% and 0.049%, top 0.045% and 0.059% (VDD and VSS) | release build |
| Die outline, fixed at RTL freeze (locked goal) | 8,652,800 um2 top, 1,719,741 um2 partition | 4160 x 2080 um, 984.96 x 1746 um | release build |
| Power on the workload | recorded | partition 46.85 mW (its own 1 MHz workload), top 231.9 mW | release build |
| Stricter antenna deck of the sign-off command's notes, both GDS | no marker | partition 0, top 0 (partitions merged) | release build, `make antenna-strict` |
| Flat timing across both levels | WNS >= 0 | setup +0.417 ns (func, slow), hold +0.092 ns (fast), both modes | release build, `make flat-timing` |
| Insertion into the partitions, bc_clk and core_clk | 5.1 ns | at most 3.281 ns (bc_clk), 3.062 ns (core_clk), flat with the 5% late derate | release build, `make clock-tree-flat` |
| Top trunk, the architecture's share | 1.4 ns | 1.230 to 1.285 ns (routed at double width and spacing; 1.314 to 1.414 ns at the default rule in build 5) | release build, `make clock-tree-flat` |
| Skew within a partition, every sink | 0.6 ns | 0.473 ns (bc_clk), 0.398 ns (core_clk) | release build, `make clock-tree-flat` |
| Skew across the block | 0.8 ns | 0.507 ns (bc_clk), 0.666 ns (core_clk) | release build, `make clock-tree-flat` |
| Clock-pin slew at typical | 150 ps, sign-off's own bar (`clock_slew_ps` in `signoff help limits`); the specification sets no clock slew limit | partition 119 ps; sign-off's clocks check passes at both levels | release build |
| Event rate, full occupancy, window 5 | at least 1000 kHz | 1680 kHz (top bench, run workload) | release build |
| Zero loss at 1 MHz, latency 480 | 0 lost | 0 lost (top bench, run random_1mhz) | release build |
| Stop and restart on the final netlists of both levels | within 40,000 core cycles | pass, 35,163 cycles, 0 bad records | release build, `make netlist-stop-restart` |
| Scan chains of the top, by flop count | longest within 10% of a clock's flops over its chains | core_clk 3053 to 3635 flops against a mean of 3402 (6.8% over); bc_clk 2232, link_clk 388 and hclk 98 in one chain each | release build, flow log and `make check-floorplan-top` |
| Starting utilization of the die | 56% | 56.1% on 4160 x 2080 um (8.65 mm2) | release build, `make check-layout` |
| Channels between partitions | at most 40 um | 39.84 um | release build, `make check-layout` |
| TM2.bR in straps and rings | 5.0 um between wide TopMetal2 | 10.0 um | release build, `make check-tm2` |
| Insertion of link_clk and hclk | 3.0 ns | at most 1.169 ns (link_clk), 0.772 ns (hclk), flat with the 5% late derate | release build, `make clock-tree-flat` |
| Recovery and removal of every reset flop, in one cycle | slack >= 0 | worst recovery +3.698 ns (core_clk, slow), worst removal +0.316 ns (fast), every reset domain of both levels | release build, `make reset-gating-report` |
| Enables of the partition clock gates | slack >= 0 | setup +4.879 ns, hold +1.190 ns (core_clk gates, worst of slow and fast) | release build, `make reset-gating-report` |
| Cells of the whole block | about 87,000 (the plan's) | 92,130 standard cells over all levels (`all_levels_cells` of the top's run) | release build |
| SRAM macros | 18 | 18: four `RM_IHPSG13_2P_512x32_c2_bm_bist` in each partition, two `RM_IHPSG13_2P_256x32_c2_bm_bist` in the top (sign-off's macros check) | release build |
| Spare cells: every logic cell within reach of an island | 200 um | partition 193.2 um, top 192.3 um, on the final layouts | 1.1 build 5, `make check-spares` |
| Spare cells: share of the standard-cell area | about 1 to 2% (`make check-spares` holds it to 1.0 to 2.0%) | partition 1.31% (42 islands, 7,010.8 um2); top 1.79% (55 islands, 8,681.9 um2); the fourth build's top had 2.09% (61 islands) | 1.1 build 5, `make check-spares` |
| Core utilization with and without the spares | reported | partition 69.08% and 68.66%; top 88.95% and 88.85% with the partitions as macros | 1.1 build 5, `make check-spares` |
| Metal-only change with spares, signed off against the release | frozen base layers, pins and outline; equivalence; slack | PASS: 0 cells added, removed, resized or moved, 83 nets rerouted; equivalence and slack (+0.394 ns setup, +0.064 ns hold) pass | 1.1 build 4's partition (its ECO variant's `6_final.def` is build 5's byte for byte), runs/release_1_1.rst |
| Hand-off views read back: LEF, GDS, and each Liberty's port slacks against the block's own timing | 30 ps | both levels pass at slow, typ and fast: largest difference 29 ps (partition, `frag_last` setup, slow), 27 ps (top, `scan_out[1]` hold, slow) | release build, `make handoff-check` |

## What is closed and what is open

Closed: the specification and interface pages, the reference model and its cases, the full RTL
(frozen, with four repairs after the freeze), the testbenches (fifteen runs at the top, twelve of
them in sign-off's bench and three in an extra bench of the top's configuration, and seven at the
partition), the per-mode
constraints of both levels, and both levels built by `make` to GDS and signed off under the release
bars. The partition's own testbench is its bench in sign-off, with a parity run through an SRAM
model that can invert a stored bit. The partition's ECO selects its cells from the misses that it
times on the database, and gives a diode to every net within 10% of its antenna limits, so that the
stricter antenna deck finds nothing at either level. The top's scan chains are balanced by flop count.

Open, or weaknesses found and listed:

- Release 1.1 is not declared: no `make signoff` of its sources has yet ended with every step
  passed in one go. The fifth run (0efb3e7) was ended by the session's stop, with its top
  full run (the kit's extra DRC rules) and most layout checks still running; nothing had failed.
  It needs about five hours on this machine, so it must start at the beginning of a session.
  The top's full run has therefore still not ended inside a `make signoff`; for release 1.0 it
  passed when run in the working clone on a build whose `6_final.def` is the release build's
  (runs/release_1_0.rst).
- With the spares in, the partition's detailed routing took 98 minutes against release 1.0's 50,
  about an hour of it on its last 14 to 90 violations, all at one channel mouth of
  `u_derandomizer` near (672, 920) um, 144 um from the nearest island; why they persist there was
  not traced.
- The spare-cell review (doc/design_review.rst, S1 to S9) leaves open: reset registers in the
  partition's SRAM channels have no reset net within reach, a used spare flop is not yet accepted
  by the clock and scan checks, a partition change is not carried into the top's views, and the
  jumper-only antenna repair of the ECO stage has not been seen to insert a jumper.
- The top's tree builder can hang a register far out on an inner net of the tree (two flops 1.1 mm
  from their buffer on the fourth build of 1.1). The top's clock stage now moves such sinks to a
  nearby leaf; the partition's clock stage has no such step, and its clocks check passes.
- The hand-off views are nominal (no derates), hold one setup and hold figure per input (at the slew
  that the constraints' `sg13g2_buf_4` gives), and carry one delay table per output arc, which is
  why each has an early view for min analysis. The flow's own views of the partition, which the
  top's flow and sign-off's top timing read, are written at an ideal input slew; flat timing, which
  passes, is the arbiter at the top.
- `u_ahb_slave/in_reset` drives 201 fF from a `sg13g2_sdfrbp_1` with 1.27 ns of slew at the slow
  corner (within its limit), which makes `hreadyout`'s paths from hclk 1.80 to 2.38 ns long.
- Sign-off's DRC takes the partitions as black boxes that passed in their own runs, and checks no
  density (its note). The antenna check cannot see the partitions' inputs, which have no
  ANTENNAGATEAREA in their abstract, so the top puts a diode beside each of them.
- The top's pin buffers beside each partition output and FIFO SRAM input (452) are dont_touch, so
  repair cannot size them. Those beside the partition inputs (744) and the input ports (552) are not,
  since repair stops on a net whose loads are dont_touch (RSZ-3006, RSZ-3009); repair after global
  routing removes no buffer instead.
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
self-tests, and runs `signoff run --early` at both levels, in about 13 to 15 minutes (766 s at commit 0efb3e7, 873 s at c16cdbb).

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
| `make handoff` | GDS, LEF, Liberty with an early view for min analysis, netlist and SPEF at three corners, and an SDC for each mode, of both levels, in `build/handoff` |
| `make handoff-check` | reads every hand-off view back and compares the port slacks through the Liberty views (late for max, early for min) with the block's own timing (30 ps); `make handoff-check-selftest` feeds it four bad views |
| `make reset-gating-report` | recovery and removal of every reset domain, and the partition clock gates' enables, flat at slow and fast |
| `make antenna-strict` | the stricter antenna deck of the sign-off command's notes, on both levels' GDS |
| `make check-floorplan-top` | the top's floorplan, pins and scan chains, with the chains' balance by flop count |
| `make scan-shift` | a shift through every scan chain of both levels' final netlists, in Icarus |
| `make reset-x` | a four-state Icarus run in which no control output may be unknown after reset |
| `make netlist-stop-restart` | the bench's stop and restart run on both levels' final netlists together |
| `make flat-timing` | setup and hold across the hierarchy in OpenSTA, both modes, slow and fast |
| `make clock-tree-flat` | insertion, skew and clock slew over every sink of the block |
| `make check-layout`, `make check-tm2` | utilization, channel widths and the TM2.bR spacing rule |
| `make check-spares` | the spare-cell islands of both final layouts: roles, ties, supplies, dont_touch and placement, every logic cell within 200 um of an island, and the spares' share of the standard-cell area (1 to 2%) |
| `make partition-spare-eco`, `make top-spare-eco` | a metal-only change with the spare cells, from a change file (`SPARE_ECO_CHANGE=FILE`) on the released routed database, as the flow variant `spare_eco`; `signoff/rof_partition_spare_eco.toml` signs the partition's variant off with the frozen check (doc/integration.rst) |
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
freeze needs a reason from a report, a review finding or a failing test. Four were made for release
1.1, each for a top bench run that failed on the frozen RTL and passes after the change:

| Change | Run that failed on the frozen RTL |
|---|---|
| `hreadyout` high from the fall of `hresetn` (three flops in `rof_ahb_slave` in place of one) | `resets` |
| `part_ready` reads 0 and partition accesses end with ERROR from a `STOP` write until the restart is complete | `drain_restart` |
| a stop clears the partition's `RUN` bit until the restart is complete | `rejoin_after_run` |
| the event builder ignores an undefined delivered pointer after power-on until the link restart | `power_on_late_link` (24 random start states) |

