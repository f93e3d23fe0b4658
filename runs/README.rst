Runs
====

Each row is one run that decided something. Slack is at the slow corner (1.08 V, 125 C) with the 5%
derates and the specification's uncertainty. Placed figures use ideal clocks and placement parasitics.
The top's figures rest on an abstract of the placed partition, so they are estimates.

.. list-table::
   :header-rows: 1

   * - Run
     - Level
     - Stage reached
     - WNS core_clk (ns)
     - TNS (ns)
     - Worst hold (ns)
     - Overflow
     - DRC
     - Cell area (um2)
     - Record
   * - place_01
     - rof_partition
     - 3_place
     - +0.940
     - 0
     - not run
     - not run
     - not run
     - 446,987 at floorplan
     - place_01.rst
   * - place_01
     - rof_top
     - 3_place
     - +0.803
     - 0
     - not run
     - not run
     - not run
     - 382,786 at floorplan
     - place_01.rst
