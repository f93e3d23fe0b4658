Release build: make signoff on a clean checkout
===============================================

The release build is ``make signoff`` in a fresh clone of the repository, with ``build/`` linked to an
empty folder, ``SIGNOFF_CORES=6`` and the flow at its pinned 4 threads. Both levels were built from the
committed sources: the partition from synthesis to its ECO variant and views, the top on those views.
The clone was then brought to each later commit with ``git pull``, and ``make signoff`` was run again
in it. The partition's stages were reused each time, since the content stamps of their inputs did not
change, and the top was built again from global routing, where its changes lay.

.. code-block:: text

   git clone REPOSITORY release && cd release && ln -s EMPTY_FOLDER build
   SIGNOFF_CORES=6 make signoff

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

Top
---

The top needed three builds before its release run passed, each from global routing:

.. list-table::
   :header-rows: 1

   * - Build
     - Commit
     - Top release run
     - Cause and fix
   * - 1
     - acb8b67
     - FAIL electrical: slew 2.695 ns against 2.507 at ``u_event_builder/frag_data_sample[225]/D``
     - The partition drives its outputs for the 10 fF of its port budgets, and a 200 um top wire
       from ``u_part3/frag_data[33]`` hung on it. A buffer now stands beside each partition output
       (352), dont_touch, so that repair keeps it (f27aceb).
   * - 2
     - f27aceb
     - FAIL electrical: slew 0.607 ns against 0.595 at the FIFO SRAM's ``B_MEN``, 0.599 at ``B_ADDR[0]``
     - A ``sg13g2_buf_2`` from placement drove them, which repair had judged inside the limit. A buffer
       now stands beside each FIFO SRAM input that is not tied (100 more), as with the partition
       outputs (0632112).
   * - 3
     - 0632112
     - FAIL grid: 904 supply pins on no net
     - ``global_connect`` leaves a dont_touch cell unconnected, so the 452 buffers had no supply. Each
       buffer's supplies are now joined before it is marked dont_touch (f5579a5).
   * - 4
     - f5579a5
     - SIGNOFF PASS, 31 checks
     -

In build 1 every other check of the top's release run passed, up to the mutants, which were not
waited for. In build 2 the run was stopped after its electrical check.

Verdicts
--------

.. list-table::
   :header-rows: 1

   * - Level
     - Run
     - Verdict
     - Minutes
   * - rof_partition
     - full, ``--record``
     - SIGNOFF PASS, 29 checks
     - 20
   * - rof_partition
     - ``--release``
     - SIGNOFF PASS, 30 checks
     - 10
   * - rof_top
     - figure checks, ``--record``
     - SIGNOFF PARTIAL (its purpose), the eight checks passed
     - 4
   * - rof_top
     - ``--release``
     - SIGNOFF PASS, 31 checks
     - 21
   * - rof_top
     - full, with the kit's extra DRC rules
     - not finished: stopped after 14 minutes at the session's six-hour mark, since the extra rules alone took 106 minutes on route_04, with 26 checks passed
       and drc, mutants, levels, goals and record still running
     -

At the release the partition's bench is its own (the extra bench does not count): 30 of 30
mutants over all modules and 20 of 20 in control logic, 100% of lines and 98.7% of branches. The
top's bench catches 28 of 30 and 17 of 20, with 98.5% of lines and 96.2% of branches. The top's DRC
ran the kit's 590 main rules on its GDS with the partitions and the FIFO SRAMs as black boxes (0
markers); the extra rules are left out at a release of over 10,000 cells, and the full run that
holds them was not finished. The partition's full run, which ran them, gave 0 markers.

Own checks of this build, from ``make signoff``'s logs:

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make partition-clock-report``
     - PASS, insertion within 3.4 ns and skew within 0.6 ns
   * - ``make antenna-strict``
     - PASS, 0 markers on the partition's GDS and on the top's with the partitions merged (route_04: 10
       markers on one partition net at 200.7, seen to fail there)
   * - ``make reset-gating-report``
     - PASS at slow and fast
   * - ``make flat-timing``
     - PASS: func slow setup +0.417 ns, hold +0.273 ns; shift slow +5.160 / +0.273; func fast
       +3.090 / +0.092; shift fast +7.234 / +0.092
   * - ``make clock-tree-flat``
     - PASS: insertion into the partitions at most 3.376 ns (bc_clk) and 3.140 ns (core_clk), trunks
       1.273 to 1.379 ns against 1.4, skew in a partition 0.473 and 0.398 ns, bc_clk across the
       block 0.542 ns and core_clk 0.652 ns
   * - ``make scan-shift``, ``reset-x``, ``handoff-check``, ``check-layout``, ``check-tm2``,
       ``check-floorplan-top``, ``check-scan-balance-selftest``, ``netlist-stop-restart``
     - not finished: scan-shift was running and the rest were queued behind it at the session's six-hour mark, so they
       have not been run on this build. On route_04 all passed but ``handoff-check``, which was
       written after it and fails on the top's Liberty views (README). The top's chain balance was
       checked on the scratch placement of the same stitching and in the flow's log of this build
       (core_clk 3053 to 3635 flops).


Figures
-------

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
     - +0.453 / +2.585 / +3.095
     - +5.160 / +6.476 / +7.234
     - +0.273 / +0.173 / +0.081

.. list-table::
   :header-rows: 1

   * - Figure
     - rof_partition
     - rof_top
   * - Power on the workload (mW)
     - 46.85 (its own 1 MHz workload)
     - 232.2
   * - Static IR drop
     - 0.049%
     - 0.050% and 0.046%
   * - Cell area (um2)
     - 539,369
     - 466,734
   * - Wire length (um)
     - 1,910,170
     - 1,903,943
   * - Clock-pin slew at typical (ps)
     - 119
     - 82
   * - Cells over all levels
     -
     - 92,130

The layout pictures runs/rof_top_route.png and runs/rof_partition_route.png are this build's (``make pictures`` in the
clone).

The top's setup slack at the slow corner fell from +0.974 ns (route_04) to +0.453 ns: the scan chains
were stitched again by flop count, which moved the placement, and the pin buffers stand on the paths
out of the partitions. The recorded figures are in runs/signoff.csv.

