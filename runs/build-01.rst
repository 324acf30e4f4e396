build-01: release 1.5's clean release build
===========================================

build-01 is the build that ``grade-03`` left open: one ``make signoff
THREADS=8`` of the final commit, ``df4850d``, in a fresh clone with an
empty ``build/`` (a link to an empty cache folder), with no step run apart
from it and no other run on the machine. It builds release 1.2's database,
release 1.3's ECO on it and the 1.125 GHz grade, signs off the three
configurations, and runs the own checks on the three databases.
``df4850d`` differs from ``0a2fc69``, where ``grade-03``'s grade was
finished, only in the README, the run records and the other documents.

The result
----------

The make's own summary (``make signoff`` prints it from each part's status
file):

.. code-block:: text

   signoff-1.2    pass in 2682 s, log build/signoff/signoff-1.2.log
   own-1.2        pass in 386 s, log build/signoff/own-1.2.log
   signoff-eco    pass in 4094 s, log build/signoff/signoff-eco.log
   own-eco        pass in 238 s, log build/signoff/own-eco.log
   signoff-1125   pass in 2320 s, log build/signoff/signoff-1125.log
   own-1125       pass in 261 s, log build/signoff/own-1125.log
   make signoff: 10799 s

Every part passed, and the make ended with exit status 0. The three sign-off
runs:

.. code-block:: text

   SIGNOFF PASS tau_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
   PASS  frozen       7 of 7 items passed, 131 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF PASS tau_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
   PASS  frozen       4 of 4 items passed, 113 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tau_engine_1125: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

   own checks: release 1.2 7 of 7, release 1.3 7 of 7, the grade 10 of 10

The three databases are byte for byte those of ``grade-03`` (and, for
releases 1.2 and 1.3, of ``views-01``):

.. list-table::
   :header-rows: 1

   * - Database
     - ``final.def`` md5
     - As in
   * - release 1.2 (``build/flow``)
     - ``dd9411f44ebd391a27cbecfe92fe2f3c``
     - ``views-01``, ``grade-03``
   * - release 1.3, the ECO (``build/eco``)
     - ``5f9e7028fc885ea541be06a62d8fe4ea``
     - ``views-01``, ``grade-03``
   * - the 1.125 GHz grade (``build/g1125``)
     - ``10e4d5485a3a5415acce499116572ccb``
     - ``grade-03``

Since the databases are the same, so are the figures: the three ``--record``
runs wrote ``runs/signoff.csv`` again without a change (``git status``
clean in the clone afterwards), and the grade's figures against its
targets are those in ``grade-03.rst`` (setup +31.5 ps at SS, hold +9.2 ps,
SLVT 4.09%, idle ratio 11.56%, 27,119 um²). The grade's stitch, which
stopped in ``grade-03``'s build, passed here (the mend of ``0a2fc69``), and
its stages gave the same figures as there: +29.3 ps after global routing's
repair, clock mean 265.9 ps and spread 60.7 ps at SS, hold +28.1 ps at SS
and +10.0 ps at FF.

Where the time went
-------------------

From the stage checkpoints' file times, counted from the start of the
make (18:02:53):

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Ended
     - Took
   * - release 1.2, synthesis to its routed, finished database (``14_eco``)
     - 0:00
     - 1:04
     - 64 min (detailed route 1,110 s, ECO stage 1,580 s)
   * - release 1.2's views
     - 1:04
     - 1:16
     - 12 min (711 s)
   * - the grade, synthesis to its routed, finished database
     - 0:00
     - 0:58
     - 58 min (detailed route 1,257 s, ECO stage 1,035 s)
   * - the grade's views
     - 0:58
     - 1:12
     - 14 min (847 s)
   * - release 1.3's ECO on release 1.2's database, and its views
     - 1:04
     - 1:52
     - 36 min (2,162 s) and 12 min (701 s)
   * - the grade's sign-off run
     - 1:13
     - 1:52
     - 38.5 min, no wait
   * - release 1.2's sign-off run
     - 1:40 (after the ECO, as ordered)
     - 2:24
     - 32.8 min after 11.7 min waiting for the lock
   * - the ECO's sign-off run
     - 1:52
     - 3:00
     - 35.2 min after 32.9 min waiting for the lock
   * - the own checks (release 1.2, the ECO, the grade)
     - 1:40, 1:52, 1:13
     - 1:46, 1:56, 1:20
     - 386 s, 238 s, 261 s, beside the sign-off runs

The build of the three databases ended with the ECO's views at 1 h 52
min. From then on the make is the sign-off runs, which take turns on one
lock because an ECO or a sign-off run each takes up to 15 GB (``grade-01``
lost a session to the out-of-memory killer with four at once): the
grade's run went first, as its views were ready first, then release
1.2's, then the ECO's. So the make's length is the ECO's chain (release 1.2's
build, the ECO and its views, 1 h 52 min) and then the lock: the ECO's
run waited 33 min for release 1.2's, which had waited 12 min for the
grade's. With two sign-off runs allowed at once, the make would end about half an
hour sooner by this timeline (the machine used 8 GB in all while the
grade's run and the ECO's views ran); that estimate was not tried here.

``make signoff`` took 10,799 s (3 h 0 min) on the 15-core machine, within
the four and a half hours that the issue allows, and 32 min less than
``grade-03``'s make, which shared the machine with the grade's separate
run and CI. Memory stayed under 24 GB used of 47 GB (sampled during
detailed routing of both databases).

The release runs
----------------

At ``ee2ac57``, the commit that lands these figures, from a clone of it
with ``build/`` linked to this build, the three runs side by side at 4
jobs each (36 min), each with its own ``--out``:

.. code-block:: text

   signoff run signoff/tau_engine.toml -D flow=build/flow --release -j 4 --out build/signoff/release_12
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/tau_engine_eco.toml -D flow=build/eco -D start=build/flow --release -j 4 --out build/signoff/release_eco
   PASS  frozen       7 of 7 items passed, 195 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/tau_engine_1125.toml -D flow=build/g1125 -D start=build/flow --release -j 4 --out build/signoff/release_1125
   PASS  frozen       4 of 4 items passed, 137 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine_1125: 30 passed; not applicable: antenna, rebuilt, levels, faults

What stays open
---------------

- Release 1.2's ``flow/global_place.tcl`` (the grade's start, a branch that
  release 1.2 does not take) and ``flow/scan_stitch.tcl`` (the mend of
  ``0a2fc69``) changed in release 1.5, although the issue asked for no
  change to release 1.2's flow stages beyond the SDC's period variable.
  Release 1.2's and 1.3's databases are byte for byte the same.
- The grade's placement rests on release 1.2's register places, not on
  fenced regions (R11).
- The grade's ECO settings (30 ps aims, incremental route up to 400 cells)
  were not exercised: its ECO had no setup to repair, here as in
  ``grade-03``.
- ``scripts/tests/place_start_faults.sh`` repeats the edit helper of
  ``scripts/tests/footprint_faults.sh`` (22 lines).
- The sign-off runs take turns on one lock, so 1 h 47 min of the make is the
  three runs one after the other.
