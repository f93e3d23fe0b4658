# Leyte-ROF

Leyte-ROF is the readout formatter of a calorimeter front-end trigger ASIC in IHP SG13G2. It serves 48
towers: it writes every crossing's tower energies into a 512-crossing latency buffer, reads a window of
1 to 5 crossings on each Level-1 accept, keeps the towers that pass their thresholds, and sends one
framed, CRC-protected record per accept to the DAQ link. Four hardened partitions (`rof_partition`,
four 512x32 two-port SRAMs each) stand in a row under the top (`rof_top`: trigger, event builder,
output FIFO on two 256x32 SRAMs, AHB-Lite slave, clock and reset control). Four clocks are
asynchronous to each other: bc_clk 40.08 MHz, core_clk 117.5 MHz, link_clk 80 MHz and hclk 50 MHz.

![Placed top level](runs/rof_top_place.png)

The design is **not signed off**. Both levels are synthesized at full size and placed on their
designed floorplans, and the partition has been routed once in a trial that misses hold at its SRAM
inputs. The top's clock tree and routing, GDS, views from routed databases and the full sign-off run
are still to come.

## Targets and results

Figures are at the slow corner (1.08 V, 125 C) with 5% OCV and the specification's uncertainty. The
commit is the one that holds the sources of the run; runs are recorded in `runs/`.

| Target (the specification's) | Limit | Result | Commit, run |
|---|---|---|---|
| core_clk, partition, placed | 8.510 ns | WNS +0.970 ns, ideal clocks | 9966cb7, place_02 |
| core_clk, top, placed | 8.510 ns | WNS +1.092 ns, estimate on the partition's abstract | 9966cb7, place_02 |
| bc_clk, link_clk, hclk, placed | 24.95, 12.5, 20 ns | WNS +10.15 (partition); +12.36, +3.04, +7.20 ns (top) | 9966cb7, place_02 |
| Setup, partition, routed | WNS >= 0 | +0.932 ns (own extraction, not sign-off); a second session read +0.048 ns, not yet explained | 9966cb7, route_01 run 9; eco_01 |
| Hold, partition, routed | WNS >= 0 | **-0.262 ns slow, -0.092 ns fast** at SRAM inputs (own extraction); the first hold ECO did not route | 9966cb7, route_01 run 9; eco_01 |
| Insertion into a partition, bc_clk and core_clk | 5.1 ns (3.4 ns own tree) | own tree 1.44 and 1.24 ns; top trunk not built | 9966cb7, route_01 run 9 |
| Skew within a partition | 0.6 ns | 0.462 (bc_clk), 0.350 (core_clk) ns, every sink | 9966cb7, route_01 run 9 |
| Event rate, full occupancy, window 5 | at least 1000 kHz | 1680 kHz (bench run workload) | eee8c7d, signoff bench |
| Zero loss at 1 MHz, latency 480 | 0 lost | 0 lost (bench run random_1mhz) | eee8c7d, signoff bench |
| Partition cells, planned 19,000 | at most 38,000 | 19,049 without buffers, DERAND_DEPTH 24 | 9966cb7, place_02 |
| Top's own cells, planned 11,000 | at most 22,000 | 16,135 without buffers | 9966cb7, place_02 |
| Starting utilization of the die | 56% | 56.1% on 4160 x 2080 um | 9966cb7, place_02 |
| Partition utilization | about 63% | 63.1% on 984.96 x 1746 um | 9966cb7, place_02 |
| Channels between partitions | at most 40 um | 39.8 um | 9966cb7, place_02 |
| Mutants caught, partition (with its own bench) | 26 of 30, 14 of 20 | 28 of 30, 20 of 20 | eee8c7d, make ci |
| Mutants caught, top | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 | eee8c7d, make ci |
| Coverage of lines and branches | 90% | partition 100% and 98.0% (its own bench); top 98.5% and 96.2% | 9966cb7, signoff --only coverage |
| Recovery and removal, IR drop, DRC, LVS, link_clk and hclk insertion, skew across the block | see the specification | not run yet | |
| Stop and restart test on the routed netlist | pass | not run yet (passes on RTL) | |

## What is closed and what is open

Closed: the specification and interface pages, the reference model and its cases, the full RTL, the
testbench with twelve runs at the top and four at the partition, the per-mode constraints of both
levels, and placement of both levels within timing with ideal clocks.

Open: hold at the partition's SRAM inputs after routing, the top's clock tree and routing, GDS, views
of the partition from its routed database, the full `signoff run` at both levels, scan shift
simulation on the routed netlists, the four-state reset simulation and flat timing. The
partition's mutant figure rests on its own bench, which is an extra bench and does not count at a
release; the top's bench alone catches 22 of 30 and 17 of 20 there, because the top hides the
partition's refill, tag and pending-command logic. Parity errors cannot be made from any port, so
their two mutants survive.

## Tools

`signoff` (the project's sign-off command) is required, as are OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with read_slang, Verilator, KLayout with its Python module (`$PYTHON_EXE`),
Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Using the repository

The test command is `make ci` (CI calls it through `.ci/run`). It checks the model, runs
`signoff run --only lock,design,bench,mutants,coverage` at both levels, takes the partition through global
placement with its checks, synthesizes the top, runs the project's own checks and their self-tests,
and runs `signoff run --early` at both levels.

Other targets: `make place` (both levels through placement), `make partition-timing`,
`make top-timing`, `make cells`, `make derand-sizing`, `make bench` (all bench runs), `make test`
(model checks), `make pictures`.

Link `build/` to a folder of your own before a long run, for example
`ln -s /var/cache/leyte-rof/build build`. Every result is rebuilt from the committed files.

Documents: `doc/specification.rst` (structure, rules, clocking, resets, floorplan and derived sizes),
`doc/interface.rst` (ports, formats, registers), `doc/design_review.rst` (review findings and the
runs that cover them), `runs/` (records of the runs).
