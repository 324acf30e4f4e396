grade-01: release 1.5, the 1.125 GHz grade and the release build
=================================================================

grade-01 is the first run of the 1.125 GHz speed grade and the release
build of release 1.5. It is a fresh clone of ``2febcf1`` with an empty
``build/`` and one ``make signoff THREADS=8``, which builds release 1.2's
database, release 1.3's ECO on it and the grade side by side, signs off
all three configurations and runs the own checks on all three databases.

The measurement before the run
------------------------------

Release 1.3's routed database (``views-01``'s build), timed at 888 ps with
the SDC's bounds derived from the period by ``scripts/grade_measure.tcl``
in one session with the slow corner alone and the flow's extraction:

.. code-block:: text

   core_clk 941 ps: worst setup slack +16.4 ps (sign-off's figure)
   core_clk 888 ps: worst setup slack -36.6 ps, TNS -1353.5 ps

   slack under +0 ps at 888 ps
     unit             endpoints   worst_ps  path_cells cone_cells    cone_um2   slvt  flops
     top                     10      -29.6          61       1785      212.97    136      0
     u_fetch                  1      -21.5          28          1        0.36      0      1
     u_mac_array             66      -36.6        1130         74       26.97      0     74
     u_output                 1      -16.4          29          2        0.73      0      2
     u_pool                  17      -29.8         180          7        2.55      0      7
     u_regs                   3      -14.0          74          8        2.92      0      8
     u_xbar                   0          -           0          2        0.73      0      2
     total                   98      -36.6        1482       1879      247.23    136     94

   slack under +10 ps at 888 ps (the repair margin)
     total                  131      -36.6        1812       2500      328.21    160    129

   standard cells 69853, SLVT 2226 (3.19%)

``path_cells`` counts the cells of each failing endpoint's worst path
under the endpoint's unit. ``cone_cells`` counts every cell whose output
has slack under the threshold under the unit in its own name, and flat
synthesis leaves the gates under ``top``. The top-level endpoints are the
``descriptors`` registers behind cand_tvalid and the ``lane_result``
registers behind the array.

The plan chosen from the table, in the plan's order:

- Synthesis against 888 ps. It gave exactly release 1.3's netlist
  (``cmp`` of the two ``1_synth.v``): ABC's own estimate of the worst path
  is 798 ps without wires, under both periods, so it neither upsizes nor
  maps differently.
- SLVT on the failing cones only, by the repairs' threshold swap, which
  works on violating paths alone (flops included). All 1,879 cells at once
  would take the share to about 5.7%, so the 32% limit is far off. The
  stage reports keep the running count.
- Sizing and buffering in the repairs of placement, the tree and global
  route, as in release 1.2.
- Useful skew was held back: the worst paths run inside the array, whose
  operand registers are loaded from the weight macros (S1) and whose
  accumulators take the products (S3), so skewing either end moves the
  slack into the neighbouring stage.

The run
-------

The grade's stages, at 7 threads beside release 1.2's at 8:

.. list-table::
   :header-rows: 1

   * - Stage
     - Worst setup at SS (ps)
     - Standard cells
     - SLVT
   * - floorplan (footprint, no pins placed)
     -
     - 69,690
     -
   * - global placement
     - -17.8
     - 68,797
     - 1,929 (2.8%)
   * - repair
     - +2.2
     - 69,363
     - 1,936 (2.8%)
   * - clock tree and its repair
     - +1.3
     - 70,654
     - 2,214 (3.1%)
   * - global route, before repair
     - -129.1
     - 71,151
     - 2,214 (3.1%)
   * - global route, after repair
     - -52.1 (TNS -492.7)
     - 71,935
     - 2,669 (3.7%)
   * - detailed route, before the ECO
     - -38.2 (TNS -285.0)
     -
     -

Up to detailed placement the stages time with ideal clocks, from the tree
on with propagated clocks and the stage's parasitics.

Stage times, from the make's log (``build/`` of the clone): release 1.2's
global placement took 531 s, its tree 384 s, global route 161 s, detailed
route 1,558 s and its ECO 2,329 s; the grade's took 561, 438, 615, 2,151 s
and was stopped in its ECO (below). Release 1.2's ``final.def`` has the
checksum ``dd9411f44ebd391a27cbecfe92fe2f3c``, exactly release 1.3's and
``views-01``'s, so the derived bounds left release 1.2's database byte for
byte.

Global route lost the grade's slack
-----------------------------------

The grade left the tree with +1.3 ps, as release 1.2 left it with +1.4 ps
at 941 ps, but global routing took it to -129.1 ps, where release 1.2 read
-48.8 ps. The repair after global routing reached +10.0 ps on its own
estimate (487 threshold swaps, 180 upsizes, 237 buffers, 427 slew
buffers), and the incremental route that follows put it back to -52.1 ps.
A session of the same steps on a copy of the grade's tree database, with
a report after each, showed where:

.. code-block:: text

   before repair                WNS -129.1 TNS -14388.6
   after repair_design          WNS -102.5 TNS -11471.8
   after repair_timing          WNS   10.0 TNS     0.0
   after repair_hold            WNS   10.0 TNS     0.0
   after detailed_placement     WNS   10.0 TNS     0.0
   after end_incremental        WNS  -52.1 TNS  -492.7
   same, placement parasitics   WNS  -12.6 TNS   -47.8

The repair's own figures hold until the changed nets get their new global
routes. Those routes are longer than the placement estimate that the
repair used, by up to 40 ps on a path. The worst paths run inside the MAC
lanes, from the operand registers to the product registers (S2), with the
launch clock up to 57 ps later than the capture clock:

.. code-block:: text

   u_mac_array.lane[28].single.u_lane.weight_operand[3]_reg  clock 303.1 ps
   wire9305/Y (BUFx4f_ASAP7_75t_L)   25.7 fF   47.8 ps
   wire9304/Y (BUFx4f_ASAP7_75t_L)    7.6 fF   93.5 ps
   ... 16 gates, 2 of them SLVT ...
   u_mac_array.lane[28].single.u_lane.product[14]_reg        clock 249.4 ps
   slack -52.1 ps

The ECO stage
-------------

Detailed routing left the grade at -38.2 ps (TNS -285.0 ps) on the routed
extraction. The ECO's first functional round repaired it to +10.0 ps on
those parasitics with 68 threshold swaps and 16 upsizes, and its hold
repair added 54 delay cells. That is 156 changed cells, more than the 100
that an incremental route takes, so every net was routed again
(``ECO_INCREMENTAL_CELLS``). The new routes left -21.3 ps (TNS -80.7 ps),
and the second round mended the 12 endpoints with four swaps.

The stage was then killed by the kernel's out-of-memory killer after
3,924 s, in the second round's route (15.3 GB). At that moment the ECO of
release 1.3 (13.9 GB), the sign-off run of release 1.2, and a detailed
route of the next attempt (``grade-02``, started beside the release build
as a development run) were also running on the 47 GB machine. The grade's
part of the make therefore stopped, and ``grade-02`` carries the grade
on.

The views stage failed
----------------------

Release 1.2's views stage failed its read-back: ``sdc func modes: clocks
pclk, 2 ports held: clock core_clk not in the source``. The read-back
found the source SDC's clocks by a pattern that wanted a number after
``-period``, and since the period comes from ``CLOCK_PERIOD`` the SDC
writes a variable there. ``86fd797`` resolves the variable as the SDC sets
it and stops on one that it cannot resolve. The clone was brought to that
commit (no flow stage before the views changed, so every database was
kept), and ``make signoff-1.2 own-1.2`` ran in it again. This run is
therefore not the clean release build that the release needs, which must
be made again from a fresh clone of one commit.

The sign-off parts
------------------

The make ran 13,754 s (3 h 49 min) and ended with the grade's two parts
not run:

.. code-block:: text

   signoff-1.2    pass in 3368 s   (run again in the clone at 86fd797)
   own-1.2        pass in 610 s    (the same)
   signoff-eco    pass in 3220 s
   own-eco        pass in 443 s
   signoff-1125   not run
   own-1125       not run
   make signoff: 13754 s

Release 1.2's configuration gave SIGNOFF PASS with 28 checks (setup +16.4
ps, hold +9.6 ps, 49.432 mW), release 1.3's SIGNOFF PASS with 29 checks
(frozen 7 of 7, goals 6 of 6), and the own checks passed 7 of 7 on each.
Their figures equal ``views-01``'s, and ``runs/signoff.csv`` came out
unchanged. Release 1.3's ``final.def`` has the checksum
``5f9e7028fc885ea541be06a62d8fe4ea``, exactly ``views-01``'s. The two
sign-off runs took 56 and 54 minutes, about twice their time alone,
because they ran beside the grade's routing, release 1.3's ECO and
``grade-02``.

The make is built so that release 1.2's and the grade's builds run side
by side (8 and 7 threads) and each part starts when its database has its
views. The memory at the moment of the kill is why ``make signoff`` now
lets one sign-off run go at a time and starts release 1.2's parts only
after release 1.3's ECO. That order has not run yet.

CI (``make ci`` in a fresh clone of ``2febcf1`` with an empty HOME, 4
threads) passed 17 of 17 steps in 1,206 s, the grade's flow through scan
stitching (885 s) beside the released flow's (854 s).
