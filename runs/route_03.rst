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
