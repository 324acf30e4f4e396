metal-01: first metal patch, constants from free TIEHIs
=======================================================

metal-01 is the first run of the metal revision on ``spare-01``'s final
database (``make metal-layout`` at 4 threads). Its patch tied the seed
OA211's input A2 and the AND4 of ID bit 0 high through two free spare
TIEHIs, and put the spare AND2 of ID bit 1 in front of its OAI22.

The flow ran through: 3 gates on spares (the farthest 15.9 um from its
centroid), 8 nets changed, 71,964 nets held as special wiring, the 8 nets
routed with 0 markers, setup +36.8 ps and hold +7.1 ps at FF in the flow's
final report.

The frozen check on its final database passed 6 of 6 items (base layers,
ports, pins, pin order, outline, clock tree), but counted
``cells_added=2``. The instance lists of the two databases are equal by
name and master. Trial databases with one edit each showed the cause: the
seed's TIEHI alone gave ``cells_added=1``, the AND2 alone 0. A free TIEHI
has an open output and no input, so the netlist that sign-off compares
leaves it out until it drives a pin. The patch therefore takes constants
from the islands' tie nets, which already have a driver
(``flow/spare_map.tcl``: ``rewire INSTANCE PIN 1``). The run's views were
stopped before they finished, and it had no sign-off run.

Not checked: equivalence, which ``metal-02`` then ran.
