route_03: the top routed to GDS on the routed partition, and signed off in full
===========================================================================

The top is built on the LEF and Liberty views of the partition's final database (route 5 of
runs/route_02.rst), one corner a session, and takes the partition's GDS at the merge. Its stages
are those of ``make top-final``. Each run below followed from the one before it.

Clock trunks
------------

The eight partition clock gates stand in one row under the clock pins at the middle of the north
edge, each with its enable flop one row below it. From each gate a trunk of six ``sg13g2_buf_16``
runs along the gate row and down to its partition's clock pin. All eight are laid out to one
length, 1803 um: the two middle partitions' trunks first run away from their pins and back. The
top's own registers and the FIFO SRAMs hang on a tap of their own, and buffers go in front of that
tap until their mean latency is within 0.05 ns of the partitions' registers' (the trunk's arrival
at the partition pin and the partition's own mean from its clock report).

.. code-block:: text

   clock tree stage (placement parasitics), route 2
   bc_clk    16 delay buffers, top registers 3.243 ns, partition registers 3.287 ns
   core_clk   4 delay buffers, top registers 2.901 ns, partition registers 2.881 ns

Runs
----

Route 1 (commit 0d56327) overflowed global routing by 133 in the north-east corner, where the DAQ
pins stood beside the FIFO SRAMs in their 10 um gap to the east edge. The pins moved below the
SRAMs (commit 4e99a57) and global routing reached 0 overflow. Route 1 was built on the views of the
partition's route 3 and stopped at the GDS merge, which had no GDS for the partition cell.

Route 2 (flow at commit 055c462, on the partition's route 5) took 20 minutes from synthesis on 8
threads: 0 overflow, detailed routing 0 violations and 0 antenna nets in 7.7 minutes.

.. code-block:: text

   signoff run 1 of the top
   passed     placement, grid, design, parasitics, slack (every mode and corner), corners, bench,
              coverage, routing, clocks, constrained, exceptions, sdc, gatesim, power, macros,
              IR drop, LVS, mutants
   failed     capacitance at ten pins, up to 1346 fF of 1200 (broadcast nets to the partitions)
              RTL comparison: 429 registers behind candidate_limit[8:4], which synthesis removes
              equivalence: the partitions' scan inputs, tied low in the RTL
              crossings: hresetn into the new hreadyout flop had no entry

Route 2b repaired at 1.4 times the wire capacitance after global routing and still left the same
ten pins over the limit, up to 1460 fF: the broadcast nets to all four partitions are 3 mm long and
extraction gives them about 0.45 fF per um. Route 3 repairs with a 50% capacitance margin, and its
RTL derives the age limit from the registered window.

Route 3 (flow at commit 9f0c748 with the 50% capacitance margin, RTL at 57d6df7) took 19.4 minutes
from synthesis on 8 threads: 0 overflow, detailed routing 0 violations, one antenna net repaired in
the second round. It was run with the flow's stage targets directly, in a folder of its own, on the
partition's route 5 views, since ``make`` would have rebuilt the partition for its RTL change of
commit 184854d, which only simulation reads.

.. code-block:: text

   signoff run 2 of the top (build/signoff/rof_top_run2)
   passed     lock, size, design, structure, placement, antenna, equivalence, bench, grid,
              parasitics, electrical, crossings, slack (every mode and corner), corners, clocks,
              constrained, exceptions, sdc, power, macros, routing, gate-level runs (24 of 24),
              IR drop, RTL comparison, LVS, mutants

Flat checks on the signoff command's netlists and corner parasitics of both levels (partition run 3,
top run 2):

.. code-block:: text

   make flat-timing     func slow  setup +0.410  hold +0.289   (worst: u_part3 read_row to parity_error_row)
                        shift slow setup +5.203  hold +0.289
                        func fast  setup +3.210  hold +0.078
                        shift fast setup +7.349  hold +0.078   PASS
   make clock-tree-flat slow corner, 5% late derate, every sink, SRAM clock pins included
                        bc_clk    into partitions 2.782 to 3.405 ns, skew 0.470 in a partition, 0.623 across the block
                        core_clk  into partitions 2.655 to 3.138 ns, skew 0.400 in a partition, 0.670 across the block
                        link_clk  0.893 to 1.159 ns, skew 0.267;  hclk 0.689 to 0.705 ns, skew 0.016
                        trunk 1.240 to 1.411 ns; FAIL: bc_clk trunk to u_part3 1.411 ns, over the 1.4 ns budget
                        partition tree 1.415 to 1.994 ns (budget 3.4); worst clock-pin slew 0.199 ns slow,
                        0.119 ns typical
   make check-layout    PASS: die 56.1%, partition 63.2% by the netlist's cells (68.7% with buffers
                        and diodes), channels 39.84 um, band under the FIFO SRAMs 154.7 um
   make check-tm2       PASS: nearest wide TopMetal2 straps 10.0 um apart against TM2.bR's 5.0 um
   make reset-x         PASS at both levels: no control output unknown after reset
   make netlist-stop-restart  PASS: 80 stops in 35,163 core cycles, the bench's log as on RTL

The trunk to u_part3 on bc_clk is 11 ps over the top's share of the insertion budget, while the
insertion into the partitions, 3.405 ns at most, is well inside the specification's 5.1 ns. Route 2
had the same trunk at 1.337 ns; the trunk wires are routed by the router like any clock net, and
this one came out longer.
