metal-03: the released patch, three corner-spacing markers
==========================================================

metal-03 ran the patch as released (``metal/netlist.patch``: the seed
OA211's A2 and, for ID bit 0, a spare INV and OR2, for bit 1 a spare AND2)
on ``spare-01``'s final database. Three gates went on spares 9.4 to 15.9 um
from their centroids, 13 nets changed, 71,959 nets were held as special
wiring, and the router left 0 markers on the 13 nets. Equivalence and the
frozen check passed in a run of their own:

::

   PASS  equiv        6 of 6 items passed, 57 s
   PASS  frozen       6 of 6 items passed, 93 s

with cells added, removed, resized and moved all 0 and 13 nets rerouted.
The own checks passed 10 of 10. The full sign-off run stopped on routing:

::

   FAIL  routing      4 of 6 items passed, 1045 s
           fail rules/Corner_Spacing/M2: 1 ... _051292_ and _051309_ at 70.482 3.375 um
           fail rules/Corner_Spacing/M3: 2 ... _051292_ and spare_08_tiehi_2_net at 96.831 19.811 um,
                spare_49_tiehi_2_net and spare_49_tiehi_3_net at 83.367 101.113 um

Each marker is a corner of a new wire too near a corner of a held net's
wire. In the scratch session the held nets are special wiring, and the
router keeps corner spacing only among its own wires, so it saw none of
them. The run was stopped after the routing result, since the database
had to change.

The mend (``metal-04``): after the splice, ``flow/metal_check.tcl`` reads
the spliced DEF with every net an ordinary routed net and runs the
router's own check in a box around each changed net. It found exactly
these three markers. Blocking the marker itself did not serve: grown by
50 nm it covered the access of pin B of ``_108439_`` (a short with the
blockage), and at its own size the router moved the corner by 36 nm and
kept the marker. What serves is to copy the held net's wiring next to the
marker into a blockage on that layer for the next round, since the router
keeps its end-of-line and corner rules to a blockage. In trial rounds on
this database that cleared two markers in the second round, moved one
elsewhere (``spare_49_tiehi_2_net`` and ``net4785``), and cleared that in
the third. ``flow/metal.sh`` runs up to three such rounds.
