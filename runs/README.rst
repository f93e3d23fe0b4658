Runs
====

Each row is one run that decided something. Slack is at the slow corner (1.08 V, 125 C) with the 5%
derates and the specification's uncertainty. Placed figures use ideal clocks and placement parasitics.
Placed top figures rest on an abstract of the placed partition, so they are estimates. route_01 and
eco_01 figures come from the project's own extraction with the platform's nominal rules; the
routed figures from route_02 on are the signoff command's, with its corner extraction.

.. csv-table::
   :header: Run, Level, Commit, Stage reached, WNS core_clk (ns), TNS (ns), Worst hold (ns), Overflow, DRC, Cell area (um2), Record

   place_01, rof_partition, eae5f74, 3_place, +0.940, 0, not run, not run, not run, "446,987 at floorplan", place_01.rst
   place_01, rof_top, eae5f74, 3_place, +0.803, 0, not run, not run, not run, "382,786 at floorplan", place_01.rst
   route_01 run 1, rof_partition, work tree, 5_1_grt failed, +0.836 (CTS estimate), 0, +0.032 (estimate), 2787, not run, , route_01.rst
   route_01 run 5, rof_partition, work tree, 5_1_grt failed, +0.335 (CTS estimate), 0, +0.077 (estimate), 167, not run, , route_01.rst
   route_01 run 7, rof_partition, work tree, 5_route, +0.932, 0, -0.675, 0, 0, , route_01.rst
   route_01 run 9, rof_partition, 9966cb7, 5_route, +0.932, 0, -0.262, 0, 0, "530,817", route_01.rst
   place_02, rof_partition, 9966cb7, 3_place, +0.970, 0, not run, not run, not run, , place_02.rst
   place_02, rof_top, 9966cb7, 3_place, +1.092, 0, not run, not run, not run, , place_02.rst
   eco_01, rof_partition, work tree, 5_route copy, +0.048 (before; see record), 0, -0.158 (before), 0, failed (incremental route), , eco_01.rst
   route_02 route 2, rof_partition, 0d56327, GDS, -0.158, -0.158, +0.064, 0, 0, "531,820", route_02.rst
   route_02 route 3, rof_partition, 4e99a57, GDS, -0.418, -0.762, met, 0, 0, , route_02.rst
   route_02 route 5, rof_partition, 055c462, GDS, +0.410, 0, +0.072 (fast), 0, 0, "539,234", route_02.rst
   route_02 ECO 1, rof_partition, 853d4c2, "GDS (variant eco), SIGNOFF PASS", +0.411, 0, +0.071 (fast), 0, 0, , route_02.rst
   route_03 route 1, rof_top, 0d56327, 5_1_grt failed, not run, , , 133, not run, , route_03.rst
   route_03 route 2, rof_top, 055c462, GDS, met (sign-off run 1), 0, met, 0, 0 (main deck), , route_03.rst
   route_03 route 3, rof_top, 9f0c748, GDS, +1.038, 0, +0.078 (fast), 0, "main deck 0 on route 2; route 3's full run stopped at a session end, superseded by route_04", "456,697", route_03.rst
   route_04 route 6, rof_partition, 3e2cfb8, "GDS (variant eco), SIGNOFF PASS (run 6)", +0.411, 0, +0.071 (fast), 0, 0, "539,238", route_04.rst
   route_04 route 4, rof_top, 3e2cfb8, "GDS, SIGNOFF PASS (run 4)", +0.974, 0, +0.076 (fast), 0, 0, "457,476", route_04.rst
   release_bars_01, rof_partition, 8031cee, "route_04 layouts, --release: SIGNOFF FAIL (mutants, 22 of 30)", +0.411, 0, +0.071 (fast), 0, 0, "539,238", release_bars_01.rst
   release_bars_01, rof_top, 8031cee, "route_04 layouts, --release: SIGNOFF PASS", +0.974, 0, +0.076 (fast), 0, 0, "457,476", release_bars_01.rst
   release build, rof_partition, f1f97ff, "GDS (variant eco), SIGNOFF PASS in full and under --release", +0.417, 0, +0.071 (fast), 0, 0, "539,369", release_1_0.rst
   release build 4, rof_top, f5579a5, "GDS, SIGNOFF PASS under --release; full run stopped at session end", +0.453, 0, +0.081 (fast), 0, 0, "466,734", release_1_0.rst
   release build 5, rof_top, c1309e2, "GDS, SIGNOFF PASS under --release; make clock-tree-flat FAIL (bc_clk trunk 1.414 ns against 1.4)", +0.454, 0, +0.065 (fast), 0, 0, "482,910", release_1_0.rst
   release build 6, rof_top, 7782f22, "GDS, SIGNOFF PASS under --release, every own check passes (release 1.0); full run PASS on the identical trial layout", +0.618, 0, +0.070 (fast), 0, 0, "482,567", release_1_0.rst
   release 1.1 run 1, rof_partition, 583a3a1, "base GDS; ECO stage FAIL (capacitance 0.3007 pF against 0.3 on a synchronizer flop it did not find)", +0.394 (ECO's own check), 0, +0.064 (fast), 0, not run, , release_1_1.rst
   release 1.1 build 4, rof_partition, ab38719, "GDS (variant eco), SIGNOFF PASS in full (28 checks) and under --release (29), lock not applicable", +0.394, 0, +0.064 (fast), 0, 0, "546,165", release_1_1.rst
   release 1.1 build 4, rof_top, 89a3f47, "GDS; full run FAIL clocks (clock slew 275.8 ps at typ against 150); spares 2.09% of the standard cells (check-spares FAIL); release run not ended at the record", +0.057, 0, +0.069 (fast), 0, not run, "502,233", release_1_1.rst
   spare ECO trial, rof_partition, d736b85, "variant spare_eco; frozen, equiv and slack PASS", +0.394, 0, +0.064 (fast), 0, not run, , release_1_1.rst
   release 1.1 top trial, rof_top, 0efb3e7, "GDS from the clock-tree stage on build 4's partition; full run passed every check reached (clocks 28 of 28) but lvs (no partition run in the copy), stopped in drc; own layout checks all pass", +0.804, 0, +0.057 (fast), 0, not run, "500,301", release_1_1.rst
   release 1.1 build 5, rof_partition, 0efb3e7, "GDS (variant eco), fresh clone: SIGNOFF PASS in full (28 checks) and under --release (29), lock not applicable; layout equal to build 4's", +0.394, 0, +0.064 (fast), 0, 0, "546,165", release_1_1.rst
   release 1.1 build 5, rof_top, 0efb3e7, "GDS, fresh clone: SIGNOFF PASS under --release (30 checks), flat checks pass; full run (26 PASS so far) and layout checks ended by the session's stop", +0.804, 0, +0.057 (fast), 0, 0 (release run), "500,301", release_1_1.rst
   release 1.1 build 6, rof_partition, 836098a, "GDS (variant eco): SIGNOFF PASS in full (29 checks) and under --release (30), lock included; ECO figures equal build 5's", +0.394, 0, +0.064 (fast), 0, 0, "546,165", release_1_1.rst
   release 1.1 build 6, rof_top, 836098a, "GDS with the RTL repairs: SIGNOFF PASS under --release (31 checks); make clock-tree-flat FAIL (core_clk skew across the block 0.875 ns against 0.8, output FIFO SRAM clocks early); full run stopped", +0.915, 0, +0.084 (fast), 0, 0 (release run), "508,798", release_1_1.rst
   release 1.1 build 7, rof_partition, 4184a68, "same layout as build 6: SIGNOFF PASS in full (29) and under --release (30)", +0.394, 0, +0.064 (fast), 0, 0, "546,165", release_1_1.rst
   release 1.1 build 7, rof_top, 4184a68, "GDS: SIGNOFF PASS under --release (31 checks); flat checks pass (clock-tree-flat core_clk skew 0.628 ns); full run 27 PASS and 0 failed, in the extra DRC decks at the record; layout checks pass (netlist-stop-restart run beside it)", +0.706, 0, +0.069 (fast), 0, 0 (release run), "510,289", release_1_1.rst
   release 1.1 build 8, rof_partition, 957d8cc, "layouts of build 7: SIGNOFF PASS in full (29) and under --release (30)", +0.394, 0, +0.064 (fast), 0, 0, "546,165", release_1_1.rst
   release 1.1 build 8, rof_top, 957d8cc, "layouts of build 7 (release 1.1): SIGNOFF PASS in full (31 checks, extra DRC rules included) and under --release (31); flat and layout checks pass; mutants 28 of 30", +0.706, 0, +0.069 (fast), 0, 0, "510,289", release_1_1.rst
