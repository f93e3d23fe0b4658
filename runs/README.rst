Runs
====

Each row is one run that decided something. Slack is at the slow corner (1.08 V, 125 C) with the 5%
derates and the specification's uncertainty. Placed figures use ideal clocks and placement parasitics.
The top's figures rest on an abstract of the placed partition, so they are estimates. Routed figures
come from the project's own extraction with the platform's nominal rules, not from sign-off.

.. csv-table::
   :header: Run, Level, Commit, Stage reached, WNS core_clk (ns), TNS (ns), Worst hold slow (ns), Overflow, DRC, Cell area (um2), Record

   place_01, rof_partition, eae5f74, 3_place, +0.940, 0, not run, not run, not run, "446,987 at floorplan", place_01.rst
   place_01, rof_top, eae5f74, 3_place, +0.803, 0, not run, not run, not run, "382,786 at floorplan", place_01.rst
   route_01 run 1, rof_partition, work tree, 5_1_grt failed, +0.836 (CTS estimate), 0, +0.032 (estimate), 2787, not run, , route_01.rst
   route_01 run 5, rof_partition, work tree, 5_1_grt failed, +0.335 (CTS estimate), 0, +0.077 (estimate), 167, not run, , route_01.rst
   route_01 run 7, rof_partition, work tree, 5_route, +0.932, 0, -0.675, 0, 0, , route_01.rst
   route_01 run 9, rof_partition, 9966cb7, 5_route, +0.932, 0, -0.262, 0, 0, "530,817", route_01.rst
   place_02, rof_partition, 9966cb7, 3_place, +0.970, 0, not run, not run, not run, , place_02.rst
   place_02, rof_top, 9966cb7, 3_place, +1.092, 0, not run, not run, not run, , place_02.rst
   eco_01, rof_partition, work tree, 5_route copy, +0.048 (before; see record), 0, -0.158 (before), 0, failed (incremental route), , eco_01.rst
