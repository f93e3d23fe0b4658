place_02: both levels placed again on the routed partition's floorplan
======================================================================

After the fixes of the RTL (output FIFO publication, AHB responses) and the 70 um SRAM channels of
route_01, both levels were placed again from a clean build (``make place NUM_CORES=8``, 3 minutes 55
seconds).

.. code-block:: text

   rof_partition   bc_clk  10.149   core_clk 0.970
   rof_top         bc_clk  12.357   core_clk 1.092   hclk 7.196   link_clk 3.039

   0.970   1  u_latency_buffer/bank[2].u_sram/u_macro/B_DOUT[31] -> u_latency_buffer/read_row[95]$_DFF_P_/D

The partition's worst path is now the SRAM read into its capture flops, with 0.97 ns, as the plan
expected. Cells at synthesis: partition 19,049 without buffers (20,877 with), top 16,135 (17,522).
The floorplan check passed at both levels: partition 63.1%, die 56.1%, channels 70.0 um inside the
SRAM pairs and 39.8 um between partitions.
