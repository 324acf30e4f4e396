Runs
====

Each row is one run of the flow on the full-size design. Timing is setup at
SS (0.63 V, 100 C) with 5% OCV and 30 ps uncertainty after the named stage,
with ideal clocks up to detailed placement and sign-off's own extraction
for routed runs. Hold is the worst sign-off hold slack over both modes and
all corners. The cell counts and areas of the first
synthesis, by unit, are in ``synthesis.rst``. Area is standard-cell area without taps, fill
and macros (3,898.5 um² of macros come on top).

.. list-table::
   :header-rows: 1

   * - Run
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold
     - Overflow
     - DRC
     - Cell area (um²)
     - Record
   * - trial-01
     - scan stitch
     - -4,093
     - -15,553
     - not run
     - not run
     - not run
     - 9,944
     - ``trial-01.rst``
   * - trial-02
     - detailed placement
     - -7.0
     - -21.0
     - not run
     - not run
     - not run
     - 10,225
     - ``trial-02.rst``
   * - trial-03
     - detailed placement
     - -169.9 (-5.2 on functional paths)
     - -903.9
     - not run
     - not run
     - not run
     - 10,192
     - ``trial-03.rst``
   * - trial-04
     - detailed placement
     - 0 (worst slack +14.1)
     - 0
     - not run
     - not run
     - not run
     - 9,980
     - ``trial-04.rst``
   * - full-01
     - GDS and whole sign-off
     - -0.5
     - -0.5
     - -490 (shift), -8.8 (func)
     - 0
     - 0 (router), drc clean
     - 10,470
     - ``full-01.rst``
   * - full-02
     - GDS and whole sign-off
     - -15.4
     - -47.8
     - -72.4 (shift), +1.4 (func)
     - 0
     - 0 (router); patches lost in the final database
     - 10,614
     - ``full-02.rst``
   * - full-03
     - GDS and whole sign-off
     - +3.2
     - 0
     - -86.0 (shift), +2.1 (func)
     - 0
     - 0 (router), routing, drc and lvs clean
     - 10,576
     - ``full-03.rst``
   * - full-04
     - ECO on full-03's database, GDS and whole sign-off
     - +9.1
     - 0
     - +7.1 (both modes, FF)
     - 0
     - 0 (router and deck), routing, drc and lvs clean
     - 10,632
     - ``full-04.rst``
   * - full-05
     - rebuilt from an empty flow folder to GDS and whole sign-off
     - +3.9
     - 0
     - +8.0 (both modes, FF)
     - 0
     - 0 (router and deck), routing, drc and lvs clean
     - 10,687
     - ``full-05.rst``
   * - trial-05
     - shift-hold stage with a setup guard, to global route (branch dev)
     - +7.5 (-32.7 before the repair)
     - 0
     - not run
     - 0
     - not run
     - not measured
     - ``trial-05.rst``
   * - trial-06
     - clock tree stage, twelve builds on full-05's placement and three on
       full-06's
     - not measured (tree only)
     - not measured
     - not run
     - not run
     - not run
     - not measured
     - ``trial-06.rst``
   * - trial-07
     - clock tree stage (four builds on full-06's placement), one of them
       to global route (branch dev)
     - +10.5 at global route
     - 0
     - not run
     - 0
     - not run
     - 10,487 at global route
     - ``trial-07.rst``
   * - full-06
     - rebuilt from a fresh clone to GDS and whole sign-off, not signed off
     - -0.9 (1 endpoint)
     - -0.9
     - +7.2 (both modes, FF)
     - 0
     - 0 (router and deck), routing, drc and lvs clean; clock slew at TT
       64.0 ps on 5 pins (limit 60)
     - 10,532
     - ``full-06.rst``
   * - full-07
     - rebuilt from a fresh clone to GDS and whole sign-off (branch dev), not
       signed off
     - +18.1
     - 0
     - +7.6 (func, FF)
     - 0
     - routing, drc and lvs clean; 20 to 46 data pins over the 320 ps slew
       limit after the ECO's full reroute
     - 10,592
     - ``full-07.rst``
   * - full-08
     - rebuilt from a fresh clone to GDS and whole sign-off, signed off
       (release 1.1)
     - +16.8
     - 0
     - +7.8 (both modes, FF)
     - 0
     - 0 (router and deck), routing, drc and lvs clean
     - 10,478
     - ``full-08.rst``
   * - power-01
     - power breakdown of full-05 (rebuilt), full-06 and full-08; clock
       tree stage (three builds on full-08's placement, one to global
       route) and the group span on full-09's placement (two builds to
       global route) (branch dev12)
     - +9.9 and +10.3 at global route
     - 0
     - not run
     - 0
     - not run
     - not measured
     - ``power-01.rst``
   * - full-09
     - rebuilt from a fresh clone to GDS and whole sign-off (branch dev12),
       not signed off
     - +16.5
     - 0
     - +9.2 (shift, FF)
     - 0
     - 0 (router and deck), routing, drc and lvs clean; one data pin at
       328.3 ps (limit 320); die 27,148 um² (at most 27,120)
     - 10,194
     - ``full-09.rst``
   * - full-10
     - rebuilt from a fresh clone to GDS and whole sign-off, signed off
       (release 1.2)
     - +16.4
     - 0
     - +9.6 (both modes, FF)
     - 0
     - 0 (router and deck), routing, drc and lvs clean; the ECO's router
       reported 1,031 markers that sign-off did not find
     - 10,178
     - ``full-10.rst``
   * - eco-01
     - release 1.3's ECO on full-10's database (partly by hand)
     - +16.4
     - 0
     - +9.6
     - 0
     - 0 (router and deck), routing, drc and lvs clean; the configuration's
       crossings and frozen entries failed and were mended
     - 10,181
     - ``eco-01.rst``
   * - eco-02
     - release 1.3's ECO as one make stage on full-10's database (the
       same database as eco-01), and the ECO configuration's whole run
       (SIGNOFF PASS, 30 checks; not a release run)
     - +16.4
     - 0
     - +9.6
     - 0
     - 0 (router and deck), routing, drc and lvs clean
     - 10,181
     - ``eco-02.rst``
   * - eco-03
     - release 1.3 from a fresh clone: release 1.2's database rebuilt and
       signed off (SIGNOFF PASS, 28 checks, its figures those of full-10),
       the ECO as one make stage and signed off with its own configuration
       (SIGNOFF PASS, 29 checks, frozen 7 of 7, goals met); both
       configurations SIGNOFF PASS with --release (release 1.3)
     - +16.4
     - 0
     - +9.6
     - 0
     - 0 (router and deck), routing, drc and lvs clean; worst data slew
       300.2 ps at SS (target at most 304)
     - 10,181
     - ``eco-03.rst``
   * - views-01
     - release 1.4 from a fresh clone: both databases byte for byte release
       1.3's, timing models with early and late data at SS, TT and FF in
       both modes read back within 0.01 ps at every port; release 1.2's
       database SIGNOFF PASS (28 checks); both configurations SIGNOFF PASS
       with --release (release 1.4)
     - +16.4
     - 0
     - +9.6
     - 0
     - 0 (router and deck), routing, drc and lvs clean; worst data slew
       300.2 ps at SS (target at most 304)
     - 10,181
     - ``views-01.rst``
   * - grade-01
     - the 1.125 GHz grade's first run, in a fresh clone of ``2febcf1`` by
       one ``make signoff`` beside releases 1.2 and 1.3: release 1.2's and
       1.3's databases byte for byte, release 1.2 SIGNOFF PASS (28 checks)
       and own checks 7 of 7, release 1.3's own checks 7 of 7; the grade
       routed and stopped in its ECO by the out-of-memory killer; the
       views' read-back failed on the SDC's period variable (mended in
       ``86fd797``, so not a clean release build)
     - -38.2 (grade, routed, before the ECO)
     - -285.0
     - +0.4 (grade, routed, before the ECO)
     - 0
     - 0 (router)
     - 10,381 (grade, global route)
     - ``grade-01.rst``
   * - grade-02
     - the grade with its placement and tree repairs aimed 50 ps above
       zero slack (development run)
     - -26.3 (routed, before the ECO)
     - -75.2
     - -0.6 (routed, before the ECO)
     - 0
     - 0 (router)
     - 10,392 (global route)
     - ``grade-02.rst``
   * - grade-03
     - release 1.5's release build, a fresh clone of ``c508386`` by one
       ``make signoff THREADS=8``, with the grade's placement started from
       release 1.2's register places: release 1.2's and 1.3's databases
       byte for byte and SIGNOFF PASS (28 and 29 checks), own checks 7 of 7
       each; the grade's stitch stopped at FLW-0044 (mended in ``0a2fc69``,
       the grade built from its stitch beside the make), then SIGNOFF PASS
       (29 checks) and own checks 10 of 10
     - +31.5 (grade, sign-off)
     - 0
     - +9.2
     - 0
     - 0 (router and deck), routing, drc and lvs clean; worst data slew
       284.6 ps at SS
     - 10,288
     - ``grade-03.rst``
   * - build-01
     - release 1.5's clean release build, a fresh clone of ``df4850d`` by
       one ``make signoff THREADS=8`` with no step apart: the three
       databases byte for byte those of ``grade-03``, SIGNOFF PASS for
       the three configurations (28, 29 and 29 checks), own checks 7 of 7,
       7 of 7 and 10 of 10; 10,799 s
     - +31.5 (grade, sign-off)
     - 0
     - +9.2
     - 0
     - 0 (router and deck), routing, drc and lvs clean
     - 10,288
     - ``build-01.rst``
   * - spare-01
     - release 1.6's spare base: release 1.3's function at 941 ps on
       release 1.2's footprint with the grade's machinery and 55 islands
       of spare cells (2,365 cells), built by ``make spare-views`` at 7
       threads; placement trials of the grid and mix (dry run 25 to 39 of
       39), SIGNOFF PASS (29 checks, frozen 4 of 4, goals 2 of 2), own
       checks 11 of 11
     - +36.8 (sign-off)
     - 0
     - +7.1
     - 0
     - 0 (router and deck), routing, drc and lvs clean; worst data slew
       266.8 ps at SS
     - 10,441
     - ``spare-01.rst``
   * - metal-01
     - release 1.6's metal revision, first patch: constants from free
       TIEHIs; frozen 6 of 6 but 2 cells added in sign-off's count
     - +36.8 (flow)
     - 0
     - +7.1 (flow)
     - 0
     - 0 (router)
     - 10,441
     - ``metal-01.rst``
   * - metal-02
     - the metal revision with constants from tie nets; equivalence failed
       on ``u_regs.response_data[0]_reg`` (bit 0's AND4 tied high)
     - +36.8 (flow)
     - 0
     - +7.1 (flow)
     - 0
     - 0 (router)
     - 10,441
     - ``metal-02.rst``
   * - metal-03
     - the released patch (a spare INV and OR2 for ID bit 0): equivalence
       and frozen passed (0 cells added, removed, moved or resized, 13
       nets rerouted), own checks 10 of 10; sign-off stopped on 3
       corner-spacing markers against held wires
     - +36.8 (flow)
     - 0
     - +7.1 (flow)
     - 0
     - 3 corner-spacing markers (sign-off's routing check)
     - 10,441
     - ``metal-03.rst``
   * - metal-04
     - release 1.6's metal revision on ``spare-01``: 3 spares and 3
       rewires, 13 nets routed with every other net held, in three route,
       splice and check rounds; SIGNOFF PASS (29 checks, frozen 6 of 6,
       goals 7 of 7: 0 cells added, removed, moved or resized, 13 nets
       rerouted), own checks 10 of 10
     - +36.8 (sign-off)
     - 0
     - +7.1
     - 0
     - 0 (router and deck), routing, drc and lvs clean
     - 10,441
     - ``metal-04.rst``
   * - grade-04
     - release 1.6's 1.125 GHz grade, a new run of release 1.6's function
       (APB handshake and row staging fixed) in ``build-02``; SIGNOFF
       PASS (29 checks, frozen 4 of 4, goals 2 of 2), own checks 11 of 11;
       30 checks with ``--release`` at ``9f04ee3`` (record 20 of 20)
     - +33.1 (sign-off)
     - 0
     - +10.1
     - 0
     - 0 (router and deck)
     - 10,313
     - ``build-02.rst``
   * - spare-02
     - release 1.6's spare base, a new run of release 1.6's function with
       55 islands of 2,365 spares in ``build-02``; SIGNOFF PASS, 29 checks, frozen 4 of 4, goals 2 of 2; own checks 12 of 12;
       30 checks with ``--release`` at ``9f04ee3`` (record 20 of 20)
     - +33.6 (sign-off)
     - 0
     - +10.0
     - 0
     - 0 (router and deck)
     - 10,458
     - ``build-02.rst``
   * - build-03
     - release 1.6's clean build, a fresh clone of ``9f04ee3`` by one
       ``make signoff``: release 1.2, the grade and the spare base byte
       for byte those of ``build-02``, SIGNOFF PASS for the grade and the
       spare base (29 checks each), own checks 11 of 11 and 12 of 12;
       14,243 s
     - +33.1 (grade), +33.6 (spare base), sign-off
     - 0
     - +10.0
     - 0
     - 0 (router and deck)
     - 10,313 and 10,458
     - ``build-03.rst``
