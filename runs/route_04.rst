route_04: both levels rebuilt by make, the top on the partition's ECO variant, both signed off
===========================================================================================

Both levels were rebuilt from empty flow folders by ``make partition-eco`` and ``make top-final
handoff``, both with NUM_CORES=4, on the sources of commit 3e2cfb8, so that the top reads the views and the GDS of the partition that sign-off passed, and so that the
databases follow the RTL at its freeze (commit 57d6df7, and 184854d before it, whose initial values
only simulation reads).

Partition (route 6)
-------------------

Synthesis to GDS took 52 minutes on 4 threads, and the sizing ECO 6 more. Synthesis, placement,
the clock tree, global routing, detailed routing and the final database came out byte for byte as
route 5 of runs/route_02.rst (``cmp`` of 1_2_yosys.v, 3_place.odb, 4_cts.odb, 5_1_grt.odb,
5_route.odb and 6_final.odb); the GDS and SPEF differ only in their dates. The ECO variant was
rebuilt from it (``u_read_sequencer/_0594_`` to ``sg13g2_nor2_2``) and its database is not byte for
byte that of ECO 1, so sign-off was run on it again.

.. code-block:: text

   signoff run 6 of the partition (build/signoff/rof_partition, --record)
   SIGNOFF PASS rof_partition: 28 passed
   setup func +0.411 ns slow; hold +0.071 ns fast; power 47.25 mW; cell area 539,238 um2 (runs/signoff.csv, unchanged by the run)

Top (route 4)
-------------

The clock trunks now drop from their gates into the middle of the band between the partitions and
the output FIFO SRAMs (y = 1853.3 um) and run along it. In route 3 they ran along the gate row,
which passes through the FIFO SRAMs east of the centre: the legalizer had moved three buffers of
the trunk to u_part3 by up to 133 um, one wire of that trunk carried 0.171 pF against about
0.06 pF for the others, and that trunk was 1.411 ns (flat, slow corner, 5% late derate). With the
trunk laid out in the band, every buffer stands within a few um of its place. The change is in
flow/rof_top/clock_trunk.tcl, committed in 3e2cfb8 together with the Makefile's renamed placement-ECO
targets, which that commit's message alone names.

Synthesis to GDS took 18.7 minutes on 4 threads: 0 overflow at global routing, detailed routing to
0 violations in 8.3 minutes, four antenna nets repaired. The clock tree stage matched the top's
registers to the partitions' latency with 17 buffers on bc_clk and 4 on core_clk.

.. code-block:: text

   signoff run 3 of the top (build/signoff/rof_top, --record)
   setup func  +0.974 slow  +2.690 typ  +3.162 fast
   setup shift +4.870 slow  +6.396 typ  +7.249 fast
   hold        +0.338 slow  +0.172 typ  +0.076 fast   (partitions by their Liberty views)
   DRC 0 of 862 KLayout rules (93 minutes, the partitions and SRAMs as black boxes that passed in
   their own runs), LVS clean, IR drop 0.048% (VSS), power 233.1 mW, cell area 457,476 um2
   passed     28 checks, levels among them (the partition's run 6 says PASS)
   failed     drc, levels, record: only for the three rows of signoff/pending that nothing failed
              under any more ("remove the row"); the rows were removed for run 4

   signoff run 4 of the top (build/signoff/rof_top, --record), the same layout, signoff/pending empty
   SIGNOFF PASS rof_top: 30 passed; DRC 0 (106 minutes), the same slack, power and area as run 3

Flat checks on the signoff command's netlists and corner parasitics of both levels (partition run 6,
top run 3; run 4 wrote the same layout again):

.. code-block:: text

   make flat-timing     func slow  setup +0.411  hold +0.322
                        shift slow setup +4.870  hold +0.322
                        func fast  setup +3.148  hold +0.107
                        shift fast setup +7.249  hold +0.107   PASS
   make clock-tree-flat slow corner, 5% late derate, every sink, SRAM clock pins included   PASS
                        bc_clk    into partitions 2.822 to 3.384 ns, skew 0.469 in a partition, 0.562 across the block
                        core_clk  into partitions 2.734 to 3.179 ns, skew 0.398 in a partition, 0.656 across the block
                        link_clk  0.911 to 1.180 ns, skew 0.269;  hclk 0.688 to 0.701 ns, skew 0.014
                        trunk 1.298 to 1.390 ns (bc_clk), 1.318 to 1.364 ns (core_clk), budget 1.4
                        partition tree up to 1.994 ns (budget 3.4); worst clock-pin slew 0.199 ns slow,
                        0.119 ns typical
   make scan-shift      PASS: partition 4 chains (421 to 1212 flops), top 8 chains (98 to 4129 flops)
   make reset-x         PASS at both levels
   make netlist-stop-restart  PASS: the stops took 35,163 core cycles
   make check-layout    PASS: die 56.1%, partition 63.2% by the netlist's cells (68.7% counted),
                        channels 39.84 um, band under the FIFO SRAMs 154.69 um
   make check-tm2       PASS: nearest wide TopMetal2 straps 10.0 um apart against TM2.bR's 5.0 um

The stricter copy of the kit's antenna deck that the sign-off command's notes give (it does not take
a driver that only a higher metal joins as the gate's protection) ran on the top's full GDS, the four
partitions merged, in 21 minutes: 10 markers (Ant.b on Metal3 to TopMetal2), all on one net inside
the partition, at a gate of the scan flop ``u_capture/write_crossing[7]`` at (445.1, 121.7) um of
its own frame, with a cumulative Metal1 to Metal3 ratio of
200.7 against the rule's 200; the notes let a ratio up to 220 stand. Sign-off's own antenna check
passes at both levels; at the top it cannot see the partitions' inputs, which have no
ANTENNAGATEAREA in the abstract, and the top puts a diode beside each of them.

The trunks are within the top's 1.4 ns share, the longest (bc_clk to u_part1) by 10 ps. The spread
between trunks of one clock, 92 ps on bc_clk, comes from the routed wires; the trunk buffers and
their spacing are the same on all eight.
