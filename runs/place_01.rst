place_01: first placement of both levels
========================================

The full RTL was synthesized with hierarchy kept, scan flops swapped in at the floorplan and chains
stitched after global placement, then both levels were placed on their scripted floorplans with the
clocks of the specification (``make place``, 4 threads, about 5 minutes for both levels). The top was
placed with each partition as a macro, from an abstract of the placed partition whose clock tree was
estimated in the abstract session only.

Placed timing (``make partition-timing``, ``make top-timing``):

.. code-block:: text

   rof_partition   bc_clk  10.246   core_clk 0.940
   rof_top         bc_clk  12.462   core_clk 0.803   hclk 6.801   link_clk 3.711

   0.940  18  u_derandomizer/read_pointer[0]$_DFFE_PN0P_/Q -> u_derandomizer/frag_data[53]$_DFFE_PP_/D
   0.984   1  u_latency_buffer/bank[0].u_sram/u_macro/B_DOUT[17] -> u_latency_buffer/read_row[17]$_DFF_P_/D
   0.803  18  u_clock_reset/part_ready_sample[3]$_DFF_PN0_/Q -> u_event_builder/credit[1]$_DFF_PN1_/D

No endpoint fails at either level, and the worst core_clk paths keep 0.8 to 0.9 ns. The partition's
SRAM read path is the next limit (0.98 ns with ideal clocks), as the plan expected. The architecture
leaves about 0.9 ns for it with balanced clocks, so the SRAM clock pins must stay on the branch of
their capture flops when the tree is built.

Floorplan. The partition measured 63.1% at the floorplan on 984.96 x 1746 um, and the die 56.1% on
4160 x 2080 um. ``make check-floorplan`` and ``make check-floorplan-top`` passed (utilization, halos,
pin sides, SRAM orientation, chains, routing layers).

Early sign-off (``signoff run --early`` on each 3_place.odb) gave SIGNOFF PARTIAL at both levels,
with lock, constrained, exceptions and sdc passed.

Not run: clock tree, hold, global and detailed routing, IR drop. The layout pictures are
rof_partition_place.png and rof_top_place.png in this folder.
