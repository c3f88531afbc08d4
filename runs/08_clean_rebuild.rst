Run 08: make signoff from a clean checkout
==========================================

A fresh clone of the repository, with an empty build folder, ran ``make
signoff THREADS=6 FLOW_THREADS=6``: synthesis, floorplan, scan swap and
stitching, placement, clock trees, routing, GDS, the whole sign-off and the
project's own checks, in one call and about 45 minutes. It reached the same
verdict as run 06::

   SIGNOFF OPEN roe_analyzer (not signed off): 27 passed; open: mutants;
           not applicable: lock, frozen, antenna, rebuilt, levels, faults
   PASS  record       18 of 18 items passed
   own-checks: PASS
   scan_shift: all 16 chains PASS

The record check holds every main figure within 2% of runs/signoff.csv, so
the layout rebuilds to the recorded figures. The own checks gave the figures
of run 07 to the digit. The lock check was not applicable in the clone,
because the locked limits are compared from outside the checkout; it passed
in run 06.
