Release build: make signoff on a clean checkout
===============================================

The release build is ``make signoff`` in a fresh clone of the repository, with ``build/`` linked to an
empty folder, ``SIGNOFF_CORES=6`` and the flow at its pinned 4 threads. Both levels were built from the
committed sources: the partition from synthesis to its ECO variant and views, the top on those views.
The clone was then brought to each later commit with ``git pull``, and ``make signoff`` was run again
in it. The partition's stages were reused each time, since the content stamps of their inputs did not
change; the top was built again from the first stage whose inputs had changed. The release is the
sixth top build, on the sources of commit 7782f22.

.. code-block:: text

   git clone REPOSITORY release && cd release && ln -s EMPTY_FOLDER build
   SIGNOFF_CORES=6 make signoff
   git pull && SIGNOFF_CORES=6 make signoff        # for each later build

``make signoff`` (scripts/signoff.sh) runs these, each with its log in ``build/signoff_runs``:

.. code-block:: text

   make partition-eco partition-abstract NUM_CORES=4
   signoff run signoff/rof_partition.toml --record -j 6                 # beside the top's build
   make top-final handoff NUM_CORES=4
   signoff run signoff/rof_top.toml -j 6 --out build/signoff/rof_top_full
   signoff run signoff/rof_partition.toml --release -j 3 --out build/signoff/rof_partition_release
   signoff run signoff/rof_top.toml --record -j 4 --only bench,size,placement,routing,power,slack,constrained,exceptions \
     --out build/signoff/rof_top_record
   signoff run signoff/rof_top.toml --release -j 4
   make partition-clock-report, then every LAYOUT_CHECKS and FLAT_CHECKS target (NUM_CORES=4)

A release run compares its figures with runs/signoff.csv and refuses ``--record``, so the partition's
full run and a run of the top's figure checks record first. The first attempt ran the release runs
with ``--record`` and stopped with ``SIGNOFF ERROR: CI and releases compare figures with the record;
write it in a run of your own``.

A fresh clone with a copied build folder is not enough to reuse the partition: its ECO stage
(make/eco.mk) follows the dates of its scripts, which a clone sets anew, and it started again in
such a trial, which was stopped. ``git pull`` touches only the files that change.

Partition
---------

The partition was built once, at commit f1f97ff, and every later ``make signoff`` reused it. Its
base database came out byte for byte as route_04's (``cmp`` of 6_final.odb). The ECO stage found the
two slew misses at ``u_read_sequencer/_0594_`` that sign-off had found on route_04, resized that cell
to ``sg13g2_nor2_2``, and gave diodes to 14 nets within 10% of their antenna limits (24 diodes).
Its own check afterwards found no miss at either corner.

.. code-block:: text

   ECO: pass 1, u_read_sequencer/_0594_ from sg13g2_nor2_1 to sg13g2_nor2_2
   Antenna margin: round 1, 14 nets within 10% of the limits
   Antenna margin: 24 diodes added, 0 nets left within 10% of the limits
   ECO: after, slow corner, setup WNS 0.417 ns, 0 endpoints failing
   ECO: after, fast corner, hold WNS 0.071 ns, 0 endpoints failing
   ECO: PASS, no misses at either corner

From build 5 on, the partition's timing views for the top are written without a driving cell
(``make partition-abstract``), so their input arcs changed by about 25 ps and the top was built again
from synthesis. The partition's layout did not change.

Top
---

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Result
     - Cause and fix
   * - 1
     - acb8b67
     - top release run: FAIL electrical, slew 2.695 ns against 2.507 at
       ``u_event_builder/frag_data_sample[225]/D``
     - The partition drives its outputs for the 10 fF of its port budgets, and a 200 um top wire
       from ``u_part3/frag_data[33]`` hung on it. A buffer now stands beside each partition output
       (352), dont_touch, so that repair keeps it (f27aceb).
   * - 2
     - f27aceb
     - top release run: FAIL electrical, slew 0.607 ns against 0.595 at the FIFO SRAM's ``B_MEN``
     - A ``sg13g2_buf_2`` from placement drove them, which repair had judged inside the limit. A buffer
       now stands beside each FIFO SRAM input that is not tied (100 more), as with the partition
       outputs (0632112).
   * - 3
     - 0632112
     - top release run: FAIL grid, 904 supply pins on no net
     - ``global_connect`` leaves a dont_touch cell unconnected, so the 452 buffers had no supply. Each
       buffer's supplies are now joined before it is marked dont_touch (f5579a5).
   * - 4
     - f5579a5
     - both release runs PASS; own checks all pass but ``make handoff-check``, which fails on the
       top's Liberty views at 12 port figures (slow), up to 0.441 ns at ``hreadyout`` hold
     - One delay table served ``hreadyout``'s paths of 1.80 and 2.38 ns; ``daq_ready`` and
       ``hwdata[29]`` reached their first buffer over long wires, folded into a pin capacitance; the
       scan inputs of the partitions were driven over 237 fF of wire (0.76 ns of slew) while the
       partition's view holds one slew; and the views counted the constraints' driving cell into every
       input arc. Now a buffer stands beside every input port and every partition input, the views
       are written without a driving cell at the slew that it gives, and each view has an early
       view for min analysis (c1309e2).
   * - 5
     - c1309e2
     - both release runs PASS; ``make handoff-check`` passes; ``make clock-tree-flat`` FAILS: the
       bc_clk trunk to u_part1 takes 1.414 ns against its 1.4 ns share
     - The eight trunks have the same buffers at the same spacing, but the router gave their wires
       0.24 to 0.29 fF/um, so they took 1.314 to 1.414 ns (bc_clk). The trunks are now routed at
       double width and spacing (7782f22).
   * - 6
     - 7782f22
     - both release runs PASS, the partition's full run PASS, every own check PASS; ``make signoff``
       ends with "10 passed, 1 failed", the failed step being the top's full run, which was
       stopped (below)
     -

In build 5 the trunk buffers stood where the CTS stage put them (compared in 4_cts, 5_1_grt and
6_final); the difference between the trunks lay in their wires' capacitance (0.1059 pF for the
second stage to u_part1 against 0.0753 pF to u_part2). In build 6 the trunks take 1.230 to 1.285 ns.

The top's full run (the kit's extra DRC rules, about two hours at the top) did not finish in any
build of ``make signoff``: in build 4 it was stopped at a session's end, in build 5 when build 6
began, and in build 6 it was stopped at its start, since it could not end within the session. It was
run instead on the same layout built in the working clone at the same sources (``make top-final``,
then ``signoff run signoff/rof_top.toml -j 5``): that build's ``6_final.def`` and ``6_final.v`` are
byte for byte the release build's, and its GDS differs only in the dates of its library and
structure records (checked record by record). It gave SIGNOFF PASS, 31 checks, in 141 minutes (its DRC with the kit's extra rules took 8484 s, 0 markers); the record check compared it with the release build's record.

Verdicts (build 6)
------------------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Minutes
   * - rof_partition
     - full, ``--record``
     - SIGNOFF PASS, 29 checks
     - 25
   * - rof_partition
     - ``--release``
     - SIGNOFF PASS, 30 checks
     - 18
   * - rof_top
     - figure checks, ``--record``
     - SIGNOFF PARTIAL (its purpose), the eight checks passed
     - 7
   * - rof_top
     - ``--release``
     - SIGNOFF PASS, 31 checks
     - 31
   * - rof_top
     - full, with the kit's extra DRC rules
     - SIGNOFF PASS, 31 checks, run on the trial build of the same layout (above)
     -

The partition's stages were reused (0 s); the top was built from its clock tree stage, since the
trunk routing rule is set there: 35 minutes to the hand-off views, at 4 threads, beside the
partition's full run. The runs took longer than in build 4 because two other runs shared the
machine's 15 cores (a full run of the top on the trial build, and the partition's full run).

At the release the partition's bench is its own (the extra bench does not count): 30 of 30
mutants over all modules and 20 of 20 in control logic, 100% of lines and 98.7% of branches. The
top's bench catches 28 of 30 and 17 of 20, with 98.5% of lines and 96.2% of branches; its two
survivors are listed by the run (``rof_partition_regs.sv:63`` and ``rof_clock_reset_ctrl.sv:195``).
The top's DRC ran the kit's main rules on its GDS with the partitions and the FIFO SRAMs as black
boxes (0 markers); the extra rules are left out at a release of over 10,000 cells.

Own checks (build 6)
--------------------

Own checks of this build, from ``make signoff``'s logs (all at 4 threads):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
     - Minutes
   * - ``make partition-clock-report``
     - PASS, insertion within 3.4 ns and skew within 0.6 ns
     - 0.5
   * - ``make antenna-strict``
     - PASS, 0 markers on the partition's GDS and on the top's with the partitions merged (route_04: 10
       markers on one partition net at 200.7, seen to fail there)
     - 34
   * - ``make scan-shift``
     - PASS, every chain of both levels' final netlists shifted through
     - 22
   * - ``make reset-x``
     - PASS
     - 2
   * - ``make handoff-check``
     - PASS at both levels and all three corners (largest view error 29 ps at the partition, 27 ps at
       the top, against 30)
     - 3
   * - ``make handoff-check-selftest``
     - PASS, the four bad views were rejected
     - 0.3
   * - ``make check-layout``, ``make check-tm2``
     - PASS (die utilization 56.1%, channels 39.84 um, nearest TM2.bR pair 10.0 um)
     - 0.3
   * - ``make check-floorplan-top``
     - PASS, eight chains, the balance by flop count held
     - 3
   * - ``make check-scan-balance-selftest``
     - PASS, the two unbalanced copies were rejected
     - 6
   * - ``make netlist-stop-restart``
     - PASS, 35,163 core cycles for the 80 stops, 1682 records, 0 bad, 48 lost events reported
     - 10
   * - ``make reset-gating-report``
     - PASS at slow and fast (worst recovery +3.698 ns, removal +0.316 ns; gate enables setup
       +4.879 ns, hold +1.190 ns)
     - 3
   * - ``make flat-timing``
     - PASS: func slow setup +0.417 ns, hold +0.322 ns; shift slow +4.629 / +0.322; func fast
       +3.243 / +0.092; shift fast +7.196 / +0.092
     - 5
   * - ``make clock-tree-flat``
     - PASS: insertion into the partitions at most 3.281 ns (bc_clk) and 3.062 ns (core_clk), trunks
       1.230 to 1.285 ns against 1.4, skew in a partition 0.473 and 0.398 ns, across the block 0.507
       and 0.666 ns
     - 3

CI (``.ci/run`` in a clean clone with an empty HOME) passed its 12 steps at 7782f22 in 7.5 minutes.

Figures (build 6)
-----------------

Slack in ns, the worst of each mode and corner, from the release runs (max RC at slow, min RC at
fast):

.. list-table::
   :header-rows: 1

   * - Level
     - Setup func slow / typ / fast
     - Setup shift slow / typ / fast
     - Hold slow / typ / fast (both modes)
   * - rof_partition
     - +0.417 / +3.021 / +3.387
     - +5.776 / +6.885 / +7.497
     - +0.193 / +0.119 / +0.071
   * - rof_top
     - +0.618 / +2.944 / +3.292
     - +4.629 / +6.269 / +7.196
     - +0.284 / +0.152 / +0.070

.. list-table::
   :header-rows: 1

   * - Figure
     - rof_partition
     - rof_top
   * - Power on the workload (mW)
     - 46.85 (its own 1 MHz workload)
     - 231.9
   * - Static IR drop, VDD and VSS
     - 0.038% and 0.049%
     - 0.045% and 0.059%
   * - Cell area (um2)
     - 539,369
     - 482,567
   * - Wire length (um)
     - 1,910,170
     - 1,814,430
   * - Cells over all levels
     -
     - 92,130

Flat and clock figures (``make flat-timing``, ``make clock-tree-flat``, slow with the 5% late derate
unless said):

* Flat timing: func slow setup +0.417, hold +0.322; shift slow +4.629 / +0.322; func fast
  +3.243 / +0.092; shift fast +7.196 / +0.092 ns.
* Insertion into the partitions at most 3.281 ns (bc_clk) and 3.062 ns (core_clk), against 5.1;
  trunks 1.256 to 1.285 ns (bc_clk) and 1.230 to 1.247 ns (core_clk), against 1.4; skew in a
  partition 0.473 and 0.398 ns (0.6); across the block 0.507 and 0.666 ns (0.8).
* Top scan chains: core_clk 3053 to 3635 flops, bc_clk 2232, link_clk 388, hclk 98 (as in build 4;
  the stitching did not change).

The layout pictures runs/rof_top_route.png and runs/rof_partition_route.png were of this layout
(``make pictures``; the top's on the trial build, whose ``6_final.def`` is the release build's) up
to commit 7782f22; they now show release 1.1's layouts (runs/release_1_1.rst).

The top's setup slack at the slow corner rose from +0.453 ns (build 4) to +0.618 ns, and hold at the
fast corner fell from +0.081 to +0.070 ns. The top gained 1,296 buffers beside pins (552 input
ports, 744 partition inputs): cell area 482,567 against 466,734 um2. The recorded figures are in
runs/signoff.csv.
