eco_01: first hold ECO on the routed partition (failed)
=======================================================

``make partition-hold-eco NUM_CORES=8`` runs flow/rof_partition/eco_hold.tcl on a copy of the trial
route's database (route_01 run 9): extraction with the platform's rules, hold repair at both corners
with a 0.05 ns margin using delay cells only, legalization with the other cells locked, and an
incremental route. Four runs were made within a 40-minute time box.

.. code-block:: text

   Hold ECO: before, slow corner, setup WNS 0.048 ns, TNS 0.000 ns, hold WNS -0.158 ns, TNS -0.172 ns, 2 hold endpoints failing
   Hold ECO: before, fast corner, setup WNS 3.366 ns, TNS 0.000 ns, hold WNS -0.089 ns, TNS -0.248 ns, 11 hold endpoints failing
   [INFO RSZ-0046] Found 29 endpoints with hold violations.
   Hold ECO: 29 cells added or resized (sg13g2_dlygate4sd3_1 29)

The repair itself worked (its own estimate +0.050 ns, 29 delay cells, at most 40 um of movement).
The incremental detailed route never converged. The router first stopped with DRT-1010
("Unsupported non-orthogonal wire") on nets it had not been asked to change, tie nets to off-grid
SRAM pins and port nets. With the wires of those nets removed too, and then the guides of the kept
nets cleared, it still reported about 297,000 violations in its first iteration, as if it read the
routing of the database back as faulty. No 5_eco.odb was written, so there are no routed figures.

The "before" figures of this session disagree with route_01 run 9 (setup +0.048 against +0.932 ns,
hold -0.158 ns at 2 endpoints against -0.262 ns at about 60). This session loaded both corners and
read the constraint file rather than 5_route.sdc, and about 1,000 couplings on clock trunk nets were
dropped (STA-1652). Until a slow-corner-only session settles it, both sets of routed figures are
estimates, and the slow setup margin after routing is uncertain.

Next: test a plain detailed_route on an unchanged copy to see whether the read-back is at fault;
otherwise place the delay cells before detailed routing, or route the changed nets from the DEF with
the other nets made special.
