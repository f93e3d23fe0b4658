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
designed floorplans. Clock trees, routing, GDS and the full sign-off run are still to come.

## Targets and results

| Target (the specification's) | Limit | Result | Source |
|---|---|---|---|
| core_clk at the slow corner, placed, partition | 8.510 ns, WNS >= 0 | WNS +0.940 ns (ideal clocks) | runs/place_01.rst |
| core_clk at the slow corner, placed, top | 8.510 ns, WNS >= 0 | WNS +0.803 ns (estimate, partition abstract) | runs/place_01.rst |
| bc_clk, link_clk, hclk, placed | 24.95, 12.5, 20 ns | WNS +10.25 (partition), +12.46, +3.71, +6.80 ns (top) | runs/place_01.rst |
| Event rate at full occupancy, window 5 | at least 1000 kHz | 1680 kHz (bench run workload) | signoff bench |
| Zero loss at 1 MHz, latency 480 | 0 lost | 0 lost (bench run random_1mhz) | signoff bench |
| Partition cells, planned 19,000 | at most 38,000 | 19,042 without buffers, DERAND_DEPTH 24 | doc/specification.rst |
| Top's own cells, planned 11,000 | at most 22,000 | 16,194 without buffers | doc/specification.rst |
| Starting utilization of the die | 56% | 56.1% on 4160 x 2080 um | runs/place_01.rst |
| Partition utilization | about 63% | 63.1% on 984.96 x 1746 um | runs/place_01.rst |
| Channels between partitions | at most 40 um | 39.84 um | runs/place_01.rst |
| Insertion delay, skew, hold, IR drop, DRC, LVS | see doc/specification.rst | not run yet | |
| Stop and restart test on the routed netlist | pass | not run yet (passes on RTL) | |

## What is closed and what is open

Closed: the specification and interface pages, the reference model and its cases, the full RTL, the
testbench with twelve runs, the per-mode constraints of both levels, and placement of both levels
within timing with ideal clocks. Open: clock trees, routing, GDS, views of the partition from its
routed database, the full `signoff run` at both levels, scan shift simulation on the routed
netlists, the four-state reset simulation, flat timing, and coverage. The items that the sign-off
command does not pass yet are listed in `signoff/pending`.

## Tools

`signoff` (the project's sign-off command) is required, as are OpenROAD with OpenROAD-flow-scripts
in `$FLOW_HOME`, Yosys with read_slang, Verilator, KLayout with its Python module (`$PYTHON_EXE`),
Python 3 with pytest, and the IHP SG13G2 kit in `$PDK_ROOT`.

## Using the repository

The test command is `make ci` (CI calls it through `.ci/run`). It checks the model, runs
`signoff run --only lock,design,bench,mutants` at both levels, takes the partition through global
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
