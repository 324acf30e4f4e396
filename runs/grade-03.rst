grade-03: the grade's third attempt, inside release 1.5's release build
=========================================================================

grade-03 is the third attempt at the 1.125 GHz grade and the release build
of release 1.5. It is a fresh clone of ``c508386`` with an empty
``build/`` and one ``make signoff THREADS=8``, which builds release 1.2's
database, release 1.3's ECO on it and the grade side by side, signs off the
three configurations and runs the own checks on the three databases.

What changed from grade-02
--------------------------

Three changes, each from a finding of grade-02 (``grade-02.rst``):

- **The placement starts from release 1.2's.** Without a start, from
  release 1.2's fixed pins, the placer spread the MAC array along the
  whole south half of the die (``grade-02_layout.png``), and the clock came
  out of global routing 50 ps slower and 20 ps wider than release 1.2's.
  The grade's netlist is release 1.3's synthesized netlist, whose numbered
  cells (``_123_``) carry other numbers than release 1.2's, but whose
  10,615 registers and clock gates keep their RTL names and masters.
  ``scripts/place_start.tcl`` writes their places in release 1.2's global
  placement to ``flow/place_start_1_2.tsv``; the grade's global placement
  (``flow/place_start.tcl``) sets them there and runs the placer in its
  incremental mode, which holds them while it places the other 59,083
  cells around them, then lets every cell move. Release 1.2's placement
  commands are unchanged.
- **Global route's and the ECO's repairs aim at 30 ps** (``ROUTE_SETUP_MARGIN``
  and ``ECO_SETUP_MARGIN``, 10 ps in release 1.2). In grade-02 each ECO
  round reached its 10 ps on the parasitics that it read, and the route of
  the changed nets took 20 to 40 ps back.
- **An ECO round of up to 400 changed cells routes only their nets**
  (``ECO_INCREMENTAL_CELLS``, 100 in release 1.2). In grade-02 the first
  round changed 145 cells, routed every net again, and went from -26.3 to
  -102.5 ps on paths that it never touched.

The placement before and after
------------------------------

The grade's global placement, drawn by ``scripts/layout_image.py`` from a
development run of the same commit (``build/g1125c``, the same inputs),
puts the MAC array between the two weight macros and the gather around
the bank ring, as in release 1.2 (``eco-01_layout.png``). Its setup slack
at the placement estimate is -17.0 ps, TNS -28.1 ps (grade-02: -17.8 ps,
TNS -17.8 ps), with 1,927 SLVT cells (2.8%).

The scan stitch
---------------

The release build's first grade stitch stopped at its own check FLW-0044
(``chain 3 passes from core_clk back to apb_prdata[15]_reg``). With the new
placement, the last flop of chain 3 was a synchronizer's first stage, which
may not end a chain, and the stitcher moved it to the very head of the
chain, ahead of the flops behind the test clock mux. ``0a2fc69`` moves such
a flop to the head of its own clock's part instead. Release 1.2's stitched
database is byte for byte the same with the change (``6_scan_stitch.odb``,
md5 52ef38a9…), since where its stitch moved flops its chains had no mux
flops. The release build's ``make signoff`` went on with release 1.2's and
1.3's parts; the clone was brought to ``0a2fc69`` and the grade was run
from its stitch with ``make grade-views`` in the same clone, beside it.

Stage by stage
--------------

Setup at SS on the flow's estimates (ideal clocks up to detailed
placement), from the stage reports of the release build's grade:

.. list-table::
   :header-rows: 1

   * - Stage
     - grade-02 (ps)
     - grade-03 (ps)
     - SLVT cells, grade-03
   * - global placement
     - -17.8 (TNS -17.8)
     - -17.0 (TNS -28.1)
     - 1,927 (2.8%)
   * - repair after global placement
     - +50.1
     - +50.0
     - 2,170 (3.1%)
   * - detailed placement
     - +32.9
     - +46.7
     - 2,170
   * - clock tree and its repair
     - +35.5
     - +49.5
     - 2,793 (4.0%)
   * - global route, before repair
     - -139.1 (TNS -9,376.8)
     - +12.8 (TNS 0)
     - 2,793
   * - global route, after repair
     - -34.7 (TNS -126.2)
     - +29.3 (TNS 0)
     - 2,906 (4.1%)

Global routing took 148 s with no overflow on any layer (grade-02: 1,519
s, with extra iterations), and its hold slack is +28.1 ps at SS and +10.0
ps at FF. The core_clk arrivals at the registers at SS after global
routing:

.. list-table::
   :header-rows: 1

   * - Database
     - mean (ps)
     - spread (ps)
   * - release 1.2 (``views-01``)
     - 265.6
     - 67.2
   * - grade-02
     - 313.9
     - 88.0
   * - grade-03
     - 265.9
     - 60.7

So the clock is release 1.2's again, and with it the 53.4 ps that
grade-01 lost at global routing and the 139 ps that grade-02 lost are
gone: the loss was the placement's, not the period's.

Detailed routing and the ECO
----------------------------

Detailed routing took 1,491 s (grade-02: 3,741 s) and left +31.7 ps of
setup at SS on the flow's extraction, with hold +6.0 ps and no slew or
capacitance miss. The functional ECO step therefore repaired nothing (0
rounds). The shift step added 48 cells for shift-mode hold and routed 422
nets again, incrementally. The ECO stage took 1,334 s (grade-02: 6,591 s).
The flow's final report:

.. code-block:: text

   stage final
   setup WNS 0.0 ps, TNS 0.0 ps (slow corner)
   worst setup slack 31.5 ps
   standard cells 71066, 10288.3 um2 (taps, fill and macros excluded)
   flops 10647, SLVT cells 2906 (4.1%)
   core_clk  registers   10558     231.4     253.2     294.2      62.8

The grade from its stitch to its views took 79 min 16 s at 7 threads,
beside release 1.2's build, and its views (``make grade-views``) 784 s.

The layout
----------

.. image:: grade-03_layout.png

``make grade-images`` on the final database (``runs/grade-03_layout.png``):
the array sits between the weight macros and the gather around the bank
ring, as in release 1.2.

Sign-off
--------

``make signoff-1125 own-1125`` in the same clone, with the grade's sign-off
run on a lock file of its own (``SIGNOFF_LOCK=build/signoff/.grade.lock``),
so that it ran beside release 1.2's and 1.3's, which take turns on theirs:

.. code-block:: text

   SIGNOFF PASS tau_engine_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   pass in 2641 s, log build/signoff/signoff-1125.log
   own-1125: 10 passed, 0 failed (pass in 265 s)

The figures of the sign-off run against the grade's targets:

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - grade-03
   * - Setup, func, SS (TT, FF)
     - no negative slack at 888 ps
     - +31.5 ps, TNS 0 (+150.2, +194.8 ps)
   * - Hold, func, SS TT FF
     - no negative slack
     - +28.1, +17.1, +9.2 ps
   * - Hold, shift, SS TT FF
     - no negative slack
     - +16.1, +11.0, +9.2 ps
   * - Hold cells
     - by class, at most 2,400
     - 1,113 (HB1 590, HB2 226, HB3 188, HB4 109); by path class at FF
       in func: 366 into an SRAM input, 269 between gated branches, 243
       scan links, 175 from ports, 15 in one branch, 5 from gated to
       free-running, 40 on no timed path (``scripts/clock_branches.tcl``)
   * - Data slew, capacitance
     - at most 304 ps; Liberty and SDC limits
     - 284.6 ps at SS (273.4 TT, 279.8 FF); 18.2 of 23.0 fF
   * - Clock slew at TT, port skew of core_clk
     - at most 60 ps; 44.4 ps
     - 52.3 ps; 15.1 ps at SS
   * - SLVT share (own script)
     - at most 32%
     - 4.09% (2,906 of 71,066)
   * - Idle standard-cell power (own script, TT)
     - at most 15% of full load
     - 11.56% (1.745 of 15.100 mW), full load paced at 1,125 cycles of
       888 ps
   * - Power at TT
     - reported
     - 49.93 mW, of it 34.77 mW the macros' full-rate estimates and 2.58
       mW the clock network
   * - Static drop
     - at most 3% per rail
     - 1.62% VDD, 1.69% VSS (11.8 mV)
   * - Scan
     - 8 chains within 10%, each shifts
     - 1,330 and 1,331 flops, all 8 shift (own check)
   * - Fetch bound, rate
     - 4 cycles; at most 1,125 cycles per event
     - 4 cycles (own check); 768 cycles per event
   * - Die, footprint
     - at most 27,120 um²; frozen ports, pins, pin order, outline;
       release 1.2's macro places
     - 27,119 um²; frozen 4 of 4 with 0 changes; the floorplan check: 0
       of 18 macros and 0 of 237 pins differ from the footprint
   * - Routing, DRC, LVS, equivalence
     - clean
     - 0 of 72,186 nets open, 0 shorts, 0 DRC violations; LVS 7 of 7;
       10,665 registers, 101 outputs and 1,142 macro inputs proved equal
       to synthesis
   * - Gate-level bench, mutants, coverage
     - as the ECO's configuration
     - 12 tests on both netlists from four start states; 28 of 30 and 19
       of 20 mutants; 100% lines, 99.7% branches
   * - Views
     - read back as release 1.4's
     - 139 checks pass; each corner and mode's port figures (459 func,
       454 shift) within 0.01 ps

The own checks on the grade (``build/own_checks_1125``): scan shift,
four-state reset, fetch bound, SLVT share, outline, floorplan against the
footprint, the footprint written afresh from release 1.2's database, the
two abstracts (differing only in obstructions), the placement start
written afresh, and the idle ratio: 10 of 10. ``make grade-faults`` then
stopped every planted fault: 14 footprint, 5 abstract and 4 placement
start faults.

Releases 1.2 and 1.3 in the same build
--------------------------------------

Release 1.2's and 1.3's databases came out byte for byte as ``views-01``'s
(``final.def`` md5 ``dd9411f4...`` and ``5f9e7028...``). The make signed
them off: release 1.2's configuration SIGNOFF PASS, 28 checks (2,431 s),
the ECO's SIGNOFF PASS, 29 checks (3,903 s), and the own checks passed 7
of 7 on each (512 s and 283 s). Their recorded figures are unchanged, so
``runs/signoff.csv`` gains only the grade's 18 rows.

The time of make signoff
------------------------

.. code-block:: text

   signoff-1.2    pass in 2431 s, log build/signoff/signoff-1.2.log
   own-1.2        pass in 512 s, log build/signoff/own-1.2.log
   signoff-eco    pass in 3903 s, log build/signoff/signoff-eco.log
   own-eco        pass in 283 s, log build/signoff/own-eco.log
   signoff-1125   pass in 2641 s, log build/signoff/signoff-1125.log
   own-1125       pass in 265 s, log build/signoff/own-1125.log
   make signoff: 12728 s
   make: *** [Makefile:166: signoff] Error 1

``make signoff`` took 12,728 s (3 h 32 min) and ended with exit status 1,
because in that make the grade's parts failed at the stitch. The two grade
lines of its summary are the status files that the separate ``make
signoff-1125 own-1125`` wrote before the summary was printed. The grade
from its stitch to its views took 79 min (``make grade-views``), and its
sign-off run and own checks 49 min after that, both beside the make. From
the start of the make to its last part the build took 3 h 37 min on the
15-core machine.

Where the time went (file times of the build): release 1.2's database
was routed and finished 1 h 25 min after the start and its views written
at 1 h 42 min; the ECO on it took 44 min (2,656 s) and its views 20 min.
Release 1.2's sign-off run waited for the ECO, as the make orders it, and
ran 41 min; the ECO's sign-off run waited 26 min for it, since the two
take turns, and ran 39 min, which ended the make. So the ECO's chain
(release 1.2's build, the ECO, two sign-off runs in turn) is the make's
length. The grade's sign-off run took a lock file of its own here. In a
make without the stitch failure the grade reaches its views about 1 h 35
min after the start, so its sign-off run (44 min) would take the shared
lock first and delay release 1.2's by a few minutes; that estimate puts a
clean ``make signoff`` at about 3 h 40 min. Memory, sampled while two sign-off runs, the ECO's views and CI
ran at once, stayed under 18 GB used of 47 GB; a sign-off run's own
process held about 8 GB.

CI
--

``make ci`` (``.ci/run`` with an empty HOME, 4 threads) on a fresh clone of
``0a2fc69`` passed 18 of 18 steps in 17 min, beside the sign-off runs. The
grade's flow through scan stitching took 688 s beside the released flow's
750 s, and the new step, the placement start faults, 4 s.

The release runs
----------------

At ``fe303b9``, the commit that lands these figures, from a clone of it
with ``build/`` linked to this build, the three runs side by side at 4
jobs each (45 min), each with its own ``--out``:

.. code-block:: text

   signoff run signoff/tau_engine.toml -D flow=build/flow --release -j 4 --out build/signoff/release_12
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/tau_engine_eco.toml -D flow=build/eco -D start=build/flow --release -j 4 --out build/signoff/release_eco
   PASS  frozen       7 of 7 items passed, 167 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/tau_engine_1125.toml -D flow=build/g1125 -D start=build/flow --release -j 4 --out build/signoff/release_1125
   PASS  frozen       4 of 4 items passed, 130 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults

What stays open
---------------

- The release build was not one clean ``make signoff``: the grade's stitch
  stopped in it, and the grade was built from ``0a2fc69`` in the same clone
  and signed off apart from the make. A ``make signoff`` of the final
  commit from a fresh clone is still to run (it ran later as
  ``build-01``).
- Two of release 1.2's flow scripts changed, without changing release
  1.2's result: ``flow/global_place.tcl`` gained the grade's start, a
  branch that release 1.2 does not take, and ``flow/scan_stitch.tcl`` the
  mend above. Release 1.2's stitched database is byte for byte the same
  with the mend, and both final databases are.
- The grade's placement rests on release 1.2's register places, not on
  fenced regions (R11 stays open).
- The grade's ECO settings (30 ps aims, incremental route up to 400 cells)
  were set from grade-02 and not exercised: the ECO had no setup to
  repair.
- ``scripts/tests/place_start_faults.sh`` repeats the edit helper of
  ``scripts/tests/footprint_faults.sh`` (22 lines, reported by
  ``duplicates``).
