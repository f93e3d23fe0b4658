# Leyte-ROF

Leyte-ROF is the readout formatter of a calorimeter front-end trigger ASIC in IHP SG13G2. It serves 48
towers: it writes every crossing's tower energies into a 512-crossing latency buffer, reads a window of
1 to 5 crossings on each Level-1 accept, keeps the towers that pass their thresholds, and sends one
framed, CRC-protected record per accept to the DAQ link. Four hardened partitions (`rof_partition`,
four 512x32 two-port SRAMs each) stand in a row under the top (`rof_top`: trigger, event builder,
output FIFO on two 256x32 SRAMs, AHB-Lite slave, clock and reset control). Four clocks are
asynchronous to each other: bc_clk 40.08 MHz, core_clk 117.5 MHz, link_clk 80 MHz and hclk 50 MHz.

![Routed top level of release 1.1: the top's cells in blue, clock nets in black, the partitions drawn as their abstracts](runs/rof_top_route.png)

**Release 1.1 is the sources of commit 957d8cc, signed off at both levels.** Against release 1.0
it adds spare-cell islands to both levels (42 in the partition, 56 in the top), a metal-only ECO
stage that uses them, content stamps for the partition's ECO stage and views, and four repairs of
the top's RTL made after the freeze for runs that failed on the frozen RTL (see "RTL freeze"). Its
`make signoff` (runs/release_1_1.rst, attempt 8) ran in the working clone with the lock beside it
and ended with every step passed: both levels pass `signoff run` in full (partition 29 checks, top
31) and under `--release` (partition 30, top 31), and so do the flat checks (`reset-gating-report`,
`flat-timing`, `clock-tree-flat`) and all 14 layout checks. Its layouts were built by the same
targets from an empty `build/` folder in attempt 7 (commit 4184a68), and the content stamps reused
them, since 957d8cc changes only the top's testbench.

**Release 1.0 is the sources of commit 7782f22**, signed off at both levels (runs/release_1_0.rst).
To rebuild it, check out that commit in a fresh clone, link `build/` to an empty folder and run
`SIGNOFF_CORES=6 make signoff`. Its records stay in runs/. The RTL is frozen at commit 57d6df7 (see
"RTL freeze"), release 1.0 is built from it, and release 1.1 from it with the four repairs.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with the 5% derates and the specification's
uncertainty, from the signoff command's extraction unless the row says otherwise. "1.1 build" is
the `make signoff` of release 1.1 (commit 957d8cc, attempt 8 of runs/release_1_1.rst, on the
layouts that attempt 7 built at 4184a68). "Release
build" is the `make signoff` of runs/release_1_0.rst (commit 7782f22), and "1.1 build 5" the fifth
build of release 1.1 (commit 0efb3e7, whose partition layout the 1.1 build repeats); a row that
names them has not been measured again on the 1.1 build.

| Target (the specification's unless said) | Limit | Result | Run |
|---|---|---|---|
| Sign-off, partition | SIGNOFF PASS in full and under `--release` | both PASS (29 and 30 checks, lock included) | 1.1 build |
| Sign-off, top | SIGNOFF PASS in full and under `--release` | both PASS (31 checks each, lock included) | 1.1 build |
| Setup, partition, every mode and corner | WNS >= 0 | +0.394 ns (func, slow); +2.930 typ; +3.336 fast; shift +5.917 slow | 1.1 build |
| Hold, partition | WNS >= 0 | +0.064 ns (fast), +0.122 typ, +0.200 slow | 1.1 build |
| Setup, top (partitions by their Liberty views) | WNS >= 0 | +0.706 ns (func, slow; `part_ready_sample[3]` to `rd_seq[2]`); +2.658 typ; +3.096 fast; shift +4.688 slow | 1.1 build, its recording run of the top |
| Hold, top | WNS >= 0 | +0.069 ns (fast; scan path `frag_data_sample[73]` to `frag_data_sample[127]`/SCD), +0.141 typ, +0.185 slow | 1.1 build, its recording run of the top |
| Mutants caught, partition by its own bench (the bench that counts at a release) | 26 of 30, 14 of 20 | 30 of 30, 20 of 20 | 1.1 build |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 16 of 20 at the release and in the full run (survivors listed under the open items) | 1.1 build |
| Coverage of lines and branches, partition | 90% | 100% and 98.7% | 1.1 build |
| Static IR drop | 3% per rail, shared as 1.5% in a partition and 1.5% in the top (`ir_drop_pct` in each level's locked limits) | partition 0.040% and 0.049%, top 0.105% and 0.048% (VDD and VSS) | 1.1 build |
| Die outline, fixed at RTL freeze (locked goal) | 8,652,800 um2 top, 1,719,741 um2 partition | 4160 x 2080 um, 984.96 x 1746 um | 1.1 build |
| Power on the workload | recorded | partition 46.85 mW (its own 1 MHz workload), top 236.8 mW | 1.1 build |
| Stricter antenna deck of the sign-off command's notes, both GDS | no marker | partition 0, top 0 (partitions merged) | 1.1 build, `make antenna-strict` |
| Flat timing across both levels | WNS >= 0 | setup +0.394 ns (func, slow), hold +0.064 ns (fast), both modes | 1.1 build, `make flat-timing` |
| Insertion into the partitions, bc_clk and core_clk | 5.1 ns | at most 3.257 ns (bc_clk), 3.093 ns (core_clk), flat with the 5% late derate | 1.1 build, `make clock-tree-flat` |
| Top trunk, the architecture's share | 1.4 ns | 1.214 to 1.265 ns | 1.1 build, `make clock-tree-flat` |
| Skew within a partition, every sink | 0.6 ns | 0.470 ns (bc_clk), 0.464 ns (core_clk) | 1.1 build, `make clock-tree-flat` |
| Skew across the block | 0.8 ns | 0.488 ns (bc_clk), 0.628 ns (core_clk) | 1.1 build, `make clock-tree-flat` |
| Clock-pin slew at typical | 150 ps, sign-off's own bar (`clock_slew_ps` in `signoff help limits`); the specification sets no clock slew limit | partition 119 ps; sign-off's clocks check passes at both levels | release build |
| Event rate, full occupancy, window 5 | at least 1000 kHz | 1680 kHz (top bench, run workload) | 1.1 build, sign-off's bench |
| Zero loss at 1 MHz, latency 480 | 0 lost | 0 lost (top bench, run random_1mhz) | 1.1 build, sign-off's bench |
| Stop and restart on the final netlists of both levels | within 40,000 core cycles | pass at seeds 1 to 10, 33,782 to 36,795 cycles, 0 bad records | 1.1 build, `make netlist-stop-restart` |
| Scan chains of the top, by flop count | longest within 10% of a clock's flops over its chains | core_clk 3058 to 3635 flops against a mean of 3404 (6.8% over); bc_clk 2232, link_clk 388 and hclk 100 in one chain each | 1.1 build, `make scan-shift` (every chain shifted without a mismatch) and `make check-floorplan-top` |
| Starting utilization of the die | 56% | 56.6% on 4160 x 2080 um (8.65 mm2), within the check's 2 points | 1.1 build, `make check-layout` |
| Channels between partitions | at most 40 um | 39.84 um | 1.1 build, `make check-layout` |
| TM2.bR in straps and rings | 5.0 um between wide TopMetal2 | 10.0 um | 1.1 build, `make check-tm2` |
| Insertion of link_clk and hclk | 3.0 ns | at most 1.184 ns (link_clk), 0.711 ns (hclk), flat with the 5% late derate | 1.1 build, `make clock-tree-flat` |
| Recovery and removal of every reset flop, in one cycle | slack >= 0 | worst recovery +3.185 ns (core_clk, slow), worst removal +0.314 ns (fast), every reset domain of both levels. Not timed: the flops whose asynchronous control is a reset pin itself (both stages of the top's four `rof_reset_sync`, and `u_ahb_slave/reset_hold` and `reset_level`), which the pin releases at any phase; the integration notes give why each is safe | 1.1 build, `make reset-gating-report` |
| Enables of the partition clock gates | slack >= 0 | setup +3.507 ns, hold +1.369 ns (worst of slow and fast) | 1.1 build, `make reset-gating-report` |
| Cells of the whole block | about 87,000 (the plan's) | 92,031 standard cells over all levels (`all_levels_cells` of the top's run) | 1.1 build |
| SRAM macros | 18 | 18: four `RM_IHPSG13_2P_512x32_c2_bm_bist` in each partition, two `RM_IHPSG13_2P_256x32_c2_bm_bist` in the top (sign-off's macros check) | 1.1 build |
| Spare cells: every logic cell within reach of an island | 200 um | partition 193.2 um, top 194.7 um, on the final layouts | 1.1 build, `make check-spares` |
| Spare cells: share of the standard-cell area | about 1 to 2% (`make check-spares` holds it to 1.0 to 2.0%) | partition 1.31% (42 islands, 7,010.8 um2); top 1.78% (56 islands, 8,839.8 um2) | 1.1 build, `make check-spares` |
| Core utilization with and without the spares | reported | partition 69.08% and 68.66%; top 89.07% and 88.97% with the partitions as macros | 1.1 build, `make check-spares` |
| Metal-only change with spares, signed off against the release | frozen base layers, pins and outline; equivalence; slack | PASS: 0 cells added, removed, resized or moved, 83 nets rerouted; equivalence and slack (+0.394 ns setup, +0.064 ns hold) pass | 1.1 build 4's partition (its ECO variant's `6_final.def` is build 5's byte for byte), runs/release_1_1.rst |
| Hand-off views read back: LEF, GDS, and each Liberty's port slacks against the block's own timing | 30 ps | both levels pass at slow, typ and fast: largest difference 28 ps (partition, `frag_data[28]` setup, slow), 29 ps (top, `scan_out[1]` hold, slow) | 1.1 build, `make handoff-check` |

## What is closed and what is open

Closed: the specification and interface pages, the reference model and its cases, the full RTL
(frozen, with four repairs after the freeze), the testbenches (fifteen runs at the top, twelve of
them in sign-off's bench and three in an extra bench of the top's configuration, and seven at the
partition), the per-mode
constraints of both levels, and both levels built by `make` to GDS and signed off in full and under
the release bars. The partition's own testbench is its bench in sign-off, with a parity run through an SRAM
model that can invert a stored bit. The partition's ECO selects its cells from the misses that it
times on the database, and gives a diode to every net within 10% of its antenna limits, so that the
stricter antenna deck finds nothing at either level. The top's scan chains are balanced by flop count.

Open, or weaknesses found and listed:

- With the spares in, the partition's detailed routing took 76 to 98 minutes against release 1.0's
  50, much of it on its last 16 to 90 violations, all at the east end of the channel between SRAM
  banks 2 and 3 near (672, 920) um. A trace of the routed database and the router's reports (read
  only, no routing run) found there a pocket of about 16 x 12 um where a VSS strap on TopMetal1
  (x 675.3 to 679.3 um) has via stacks down to Metal1 at every VSS rail, the global route's guides use 16
  to 17 of the 17 Metal3 tracks in each g-cell, and the rows are 96% full once the channel-mouth
  buffers and diodes are legalized into them (57% after placement), with twice the pins of the
  lower channel at the same place. From the router's 14th iteration every violation left is a
  Metal2 short on the pins of four `u_derandomizer` gates there. No spare cell is near. Why release
  1.0 routed in 50 minutes was not established, since its layout is no longer on disk. Keeping the
  mouth buffers and the derandomizer cells out of the channels' east ends (a placement blockage)
  would likely end it, and was not tried.
- The spare-cell review (doc/design_review.rst, S1 to S9) leaves open: reset registers in the
  partition's SRAM channels have no reset net within reach, a used spare flop is not yet accepted
  by the clock and scan checks, a partition change is not carried into the top's views, and the
  jumper-only antenna repair of the ECO stage has not been seen to insert a jumper.
- The top's tree builder can hang a register far out on an inner net of the tree (two flops 1.1 mm
  from their buffer on the fourth build of 1.1). The top's clock stage now moves such sinks to a
  nearby leaf; the partition's clock stage has no such step, and its clocks check passes. It also
  hung both output FIFO SRAM clock pins near the core_clk root on the 1.1 build (1.41 ns against
  3.44 ns in the clock stage's estimate), which the balancing step closed in 15 of its 24 passes
  with a chain of `sg13g2_buf_4` in front of each; hanging them on a leaf near them would be
  simpler, and was not tried.
- The hand-off views are nominal (no derates), hold one setup and hold figure per input (at the slew
  that the constraints' `sg13g2_buf_4` gives), and carry one delay table per output arc, which is
  why each has an early view for min analysis. The flow's own views of the partition, which the
  top's flow and sign-off's top timing read, are written at an ideal input slew; flat timing, which
  passes, is the arbiter at the top.
- Sign-off's DRC takes the partitions as black boxes that passed in their own runs, and checks no
  density (its note). The antenna check cannot see the partitions' inputs, which have no
  ANTENNAGATEAREA in their abstract, so the top puts a diode beside each of them.
- The top's pin buffers beside each partition output and FIFO SRAM input (452) are dont_touch, so
  repair cannot size them. Those beside the partition inputs (744) and the input ports (552) are not,
  since repair stops on a net whose loads are dont_touch (RSZ-3006, RSZ-3009); repair after global
  routing removes no buffer instead.
- The top's flow repair still chases the flow-only path `test_mode` to `hreadyout`, which sign-off's
  modes hold by case analysis.
- Sign-off's bench holds twelve runs at most, so the top's runs `drain_restart`,
  `rejoin_after_run` and `power_on_late_link` are an extra bench in signoff/rof_top.toml: they count
  for coverage and mutants outside a release only, and the release's mutant pass does not run them.
  CI runs every entry of `scripts/run_bench.sh`, `power_on_late_link` from 24 random start states.
  Sign-off runs the bench from zero start values, at which `power_on_late_link` cannot fail.
- Mutants that survived the top's release run (28 of 30 and 16 of 20 caught, 1.1 build):
  `bc_gate_request` that never closes the bc gate of a stopped partition (the partition's bc reset
  is held for as long as the gate is closed and every partition output is on core_clk, so it shows
  only in power and on the partition's clock pin, which sign-off's bench may not probe); the event
  builder's `delivered_base` never loaded at the core release (equivalent unless the output FIFO
  pointers start undefined, which only random start values give, while sign-off's bench starts
  from zero); and four in the partition copies that the top's ports cannot reach. Of those four,
  the `PARITY_ERRORS` clear needs a parity error, which no port of the top can make; the read
  strobe taken on writes changes only `hrdata` of a write response, which the interface page leaves
  undefined; and the two in `rof_packer` are equivalent by reading of the RTL (not proved), since
  the store being packed does not change from `window_ready` until its release, and `SIZE` always
  comes just before `ROOM` with the bitmap already fixed. The partition's own bench caught all of
  its own draw (30 of 30, 20 of 20). The bench's check of every `PART_STATUS` answer (no partition
  shown ready while it drains or is stopped) catches the `part_running` mutant of partition 2,
  which reads `PART_ABANDON` as running, in run `ahb`, whose drain sweep restarts partition 2
  during drains that time out. That catch rests on where the polls fall in an abandon of 1 to about
  13 core cycles.
- `hreadyout` is defined from the first `hclk` edge at power-on, and an `hresetn` pulse shorter than
  two `hclk` edges (the specification's minimum is 16) can leave it high after the pin rises until
  the slave's reset ends.
- In `PART_HOLD`, `PART_CLOSE`, `PART_OPEN` and `PART_RELEASE` (the changeover of a stop or restart)
  `PART_STATUS` shows the partition neither ready, draining nor stopped.
- The event builder takes a delivered pointer more than 256 words behind the committed one at the
  core release as undefined; this rests on the builder never holding more than 256 words, and on the
  random start states of `power_on_late_link`, not on a proof.
- Documents: the design review and the "RTL freeze" section keep the history of their findings on
  purpose.

## Tools

`signoff` (the project's sign-off command) is required, as are OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with read_slang, Verilator, Icarus Verilog, OpenSTA (`sta`), KLayout with its
Python module (`$PYTHON_EXE`), Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Using the repository

The test command is `make ci` (CI calls it through `.ci/run`). It checks the model, runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels, takes the partition through
global placement with its checks, synthesizes the top, runs the project's own checks and their
self-tests, and runs `signoff run --early` at both levels, in about 11 to 15 minutes (766 s at commit 0efb3e7, 873 s at c16cdbb, 670 s at 1ee1e2e, 557 s at 0a1c7d0 and 517 s at 208d724, each in a clean clone).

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
| `make bridge-handshake` | the AHB bridge's request and acknowledge crossings and clock skew at the slow corner, flat, and the wait states of a bridge transfer that they give (a report for the interface page, not part of sign-off) |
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

