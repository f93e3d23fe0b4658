# Leyte-ROF

Leyte-ROF is the readout formatter of a calorimeter front-end trigger ASIC in IHP SG13G2. It serves 48
towers: it writes every crossing's tower energies into a 512-crossing latency buffer, reads a window of
1 to 5 crossings on each Level-1 accept, keeps the towers that pass their thresholds, and sends one
framed, CRC-protected record per accept to the DAQ link. Four hardened partitions (`rof_partition`,
four 512x32 two-port SRAMs each) stand in a row under the top (`rof_top`: trigger, event builder,
output FIFO on two 256x32 SRAMs, AHB-Lite slave, clock and reset control). Four clocks are
asynchronous to each other: bc_clk 40.08 MHz, core_clk 117.5 MHz, link_clk 80 MHz and hclk 50 MHz.

![Routed top level, the partitions drawn as their abstracts](runs/rof_top_route.png)

**Both levels are signed off: SIGNOFF PASS for `rof_partition` (run 6) and for `rof_top` (run 4)**,
with `signoff/pending` empty (runs/route_04.rst). Both are built by `make` to GDS, the top on the
partition's final (ECO) views and GDS, at commit 3e2cfb8. The release bars (`signoff run --release`)
were not run; one of them is not met (below). The RTL is
frozen at commit 57d6df7 (see "RTL freeze").

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with the 5% derates and the specification's
uncertainty, from the signoff command's extraction unless the row says otherwise. The commit is the
one that holds the sources of the run; runs are recorded in `runs/`.

| Target (the specification's) | Limit | Result | Commit, run |
|---|---|---|---|
| Setup, partition, every mode and corner | WNS >= 0 | +0.411 ns (func, slow); +3.383 ns fast | 3e2cfb8, route_04 partition route 6 (ECO variant), signoff run 6 (PASS) |
| Hold, partition | WNS >= 0 | +0.071 ns (fast), +0.193 ns (slow) | 3e2cfb8, route_04 partition route 6 (ECO variant), signoff run 6 (PASS) |
| Setup, top (partitions by their Liberty views) | WNS >= 0 | +0.974 ns (func, slow); +4.870 ns (shift, slow) | 3e2cfb8, route_04 top route 4, signoff runs 3 and 4 (PASS) |
| Hold, top | WNS >= 0 | +0.076 ns (fast), +0.338 ns (slow) | 3e2cfb8, route_04 top route 4, signoff runs 3 and 4 (PASS) |
| Flat timing across both levels | WNS >= 0 | setup +0.411 ns (func, slow), hold +0.107 ns (fast), both modes | route_04, `make flat-timing` |
| Insertion into the partitions, bc_clk and core_clk | 5.1 ns | at most 3.384 ns (bc_clk), 3.179 ns (core_clk), flat with the 5% late derate | route_04, `make clock-tree-flat` |
| Top trunk, the architecture's share | 1.4 ns | 1.298 to 1.390 ns (route 3 had 1.411 ns on one trunk) | route_04, `make clock-tree-flat` |
| Partition's own tree | 3.4 ns | at most 1.994 ns | route_04, `make clock-tree-flat` |
| Insertion, link_clk and hclk | 3.0 ns | 1.180 ns and 0.701 ns | route_04, `make clock-tree-flat` |
| Skew within a partition, every sink | 0.6 ns | 0.469 ns (bc_clk), 0.398 ns (core_clk) | route_04, `make clock-tree-flat` |
| Skew across the block | 0.8 ns | 0.562 ns (bc_clk), 0.656 ns (core_clk) | route_04, `make clock-tree-flat` |
| Clock-pin slew at typical | 150 ps, sign-off's own bar (`clock_slew_ps` in `signoff help limits`); the specification sets no clock slew limit | 119 ps flat; sign-off's clocks check passes at both levels | route_04, `make clock-tree-flat` |
| Static IR drop | 3% per rail, shared as 1.5% in a partition and 1.5% in the top (`ir_drop_pct` in each level's locked limits) | partition 0.05%, top 0.048% (VSS) and 0.045% (VDD) | route_04, partition signoff run 6, top signoff run 4 |
| DRC, LVS | 0, clean | 0 and clean at both levels (partition run 6; top runs 3 and 4, 862 rules, partitions as black boxes) | route_04 |
| Event rate, full occupancy, window 5 | at least 1000 kHz | 1680 kHz (bench run workload) | 57d6df7, signoff bench |
| Zero loss at 1 MHz, latency 480 | 0 lost | 0 lost (bench run random_1mhz) | 57d6df7, signoff bench |
| Stop and restart on the final netlists of both levels | within 40,000 core cycles | pass, 35,163 cycles | route_04, `make netlist-stop-restart` |
| Scan shift through every chain | pass | 4 chains in the partition (421 to 1212 flops), 8 at the top (98 to 4129), no mismatch | route_04, `make scan-shift` |
| No control output unknown after reset | pass | pass at both levels, four-state Icarus | route_04, `make reset-x` |
| Starting utilization of the die | 56% | 56.1% on 4160 x 2080 um (8.65 mm2) | route_04, `make check-layout` |
| Partition utilization | about 63% | 63.2% by the netlist's cells, 68.7% with buffers and diodes | route_04, `make check-layout` |
| Channels between partitions | at most 40 um | 39.84 um | route_04, `make check-layout` |
| TM2.bR in straps and rings | 5.0 um between wide TopMetal2 | 10.0 um | route_04, `make check-tm2` |
| Partition cells, planned 19,000 | at most 38,000 | 18,998 logic cells, 20,848 with buffers | route_02, signoff size |
| Mutants caught | 26 of 30, 14 of 20 | partition 28 of 30 with its extra bench (22 of 30 by the top's bench alone); top passes | signoff mutants |
| Coverage of lines and branches | 90% | partition 100% and 98.7%; top passes | signoff coverage |


## What is closed and what is open

Closed: the specification and interface pages, the reference model and its cases, the full RTL
(frozen), the testbench with twelve runs at the top and four at the partition, the per-mode
constraints of both levels, and both levels routed to GDS with 0 router violations and 0 antenna
nets. Sign-off runs pass timing in both modes at every corner at both levels, equivalence, the RTL
comparison, crossings, DRC, LVS, IR drop, power, the gate-level runs and the clock checks. The project's
own checks pass on the final layouts: flat timing, the scan shift, the four-state reset run, the
stop and restart run on the netlists, utilization, channels and TM2.bR.

Open, or weaknesses found and listed:

- At a release an extra bench does not count: the partition's mutants by the top's bench alone
  are 22 of 30 (73.3%), because the top hides the partition's refill, tag and pending-command
  logic. Parity errors cannot be made from any port, so their two mutants survive.
- Sign-off's DRC takes the partitions as black boxes that passed in their own runs, and checks no
  density (its note); the antenna check cannot see the partitions' inputs, which have no
  ANTENNAGATEAREA in their abstract, so the top puts a diode beside each of them.
- The stricter antenna deck that the sign-off command's notes give finds one net inside the
  partition at a cumulative ratio of 200.7 against 200 (runs/route_04.rst); the notes let up to
  220 stand.
- The top trunks meet their 1.4 ns share by 10 ps at the longest (1.390 ns, route_04).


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

