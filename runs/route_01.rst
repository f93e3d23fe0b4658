route_01: first clock tree and routing of the partition
=======================================================

The partition was taken from its placed database through CTS, global route and detailed route in a
work folder of its own (``make partition-route NUM_CORES=8``), in nine runs. Each run's change
followed from the congestion report and the layout of the one before.

Global routing first overflowed at the east ends of the two SRAM channels:

.. code-block:: text

   run 1   Metal4 1644 of 2787 overflows   GRT-0116 Global routing finished with congestion
   run 5   Metal5 102, Metal4 34, Metal3 29 of 167
   run 7   0

The SRAMs block Metal1 to Metal4, so every signal of the two SRAMs that face a channel leaves it at
its east end on Metal3 and Metal5 alone: 200 to 245 nets against about 190 tracks at 60 um. The
channels were widened to 70 um (the capture region gave the 20 um), Metal3 and Metal5 keep more of
their tracks (derates 0.15 and 0.05), and a buffer at each channel mouth keeps the nets from being
routed over the SRAMs, where no vertical track is free. The stock clock tree crossed the SRAMs and
left bc_clk with 0.75 ns of skew. A trunk down the logic column with one tap per region replaced it.

Run 9 reached detailed route with 0 violations and 0 antenna faults in 20 minutes. Its figures:

.. code-block:: text

   setup  +0.932 ns slow, +3.510 ns fast
   hold   -0.262 ns slow (60 endpoints, 59 at SRAM inputs), -0.092 ns fast (43 endpoints)
   bc_clk   insertion 0.982 to 1.444 ns, skew 0.462 ns
   core_clk insertion 0.895 to 1.244 ns, skew 0.350 ns
   29,791 cells, 530,817 um2 of cells, 68.2% of the core with the SRAMs

Insertion and skew are within the specification's 3.4 ns and 0.6 ns for the partition's own tree.
Hold at the SRAM write port is not met. The flow's wire estimate at CTS is slower than the
extraction, so hold repair believed it was met (+0.036 ns) while the routed database misses by
0.675 ns (run 7). Delay cells in front of every timed SRAM input cut that to 0.262 ns (run 9). The
next step is a hold ECO on the routed database with extracted parasitics and an incremental route.

Not run: sign-off extraction, the fast-corner repair after routing, IR drop, DRC and LVS of a GDS,
clock slew. The routed layout is rof_partition_route.png in this folder.
