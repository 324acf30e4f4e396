build-03: release 1.6 in one make signoff
=========================================

build-03 rebuilds release 1.6 with a single ``make signoff`` from a fresh
clone of ``9f04ee3`` with an empty ``build/`` (a link to an empty cache
folder), at the pinned thread counts (release 1.2: 8, the grade and the
spare base: 7, sign-off runs: 4 jobs). ``build-02`` built the same
databases in three commands; this run gives the single make's time and
shows that the make alone rebuilds them. Nothing else ran on the machine
during the make.

The result
----------

All four parts passed and the make exited 0 in 14,243 s (3 h 57 min):

.. code-block:: text

   signoff-1125   pass in 2737 s, log build/signoff/signoff-1125.log
   own-1125       pass in 691 s, log build/signoff/own-1125.log
   signoff-spare  pass in 2642 s, log build/signoff/signoff-spare.log
   own-spare      pass in 585 s, log build/signoff/own-spare.log
   make signoff: 14243 s

The three databases came out byte for byte as in ``build-02``. The GDS
files have the same records apart from the library's and the cells'
creation dates (BGNLIB and BGNSTR, read record by record):

.. list-table::
   :header-rows: 1

   * - Database
     - ``final.def`` md5
     - As in
   * - release 1.2 (reference)
     - ``dd9411f44ebd391a27cbecfe92fe2f3c``
     - ``build-02``, ``build-01``, ``views-01``
   * - the grade (``grade-04``)
     - ``f00ce492bddeb862483cab2e22e964f1``
     - ``build-02``
   * - the spare base (``spare-02``)
     - ``fa1e53bb9d99b4be0d9b0193bdf0df49``
     - ``build-02``

So the figures are ``build-02``'s: the two ``--record`` runs wrote
``runs/signoff.csv`` again without a change (``git status`` clean in the
clone afterwards), and the figures against the targets are those in
``build-02.rst``. The grade's run: SIGNOFF PASS, 29 checks, setup
+33.1 ps at SS, hold +10.1 ps; the spare base's: SIGNOFF PASS, 29 checks, setup +33.6 ps at SS, hold +10.0 ps. Own checks 11 of
11 (the grade) and 12 of 12 (the spare base).

Where the time went
-------------------

From the stage checkpoints' file times, counted from the start of the
make (23:10:56):

.. list-table::
   :header-rows: 1

   * - Step
     - Started
     - Ended
     - Took
   * - release 1.2, synthesis to its routed, finished database
     - 0:00
     - 1:13
     - 73 min (detailed route 1,367 s, ECO stage 1,723 s)
   * - release 1.2's views and GDS
     - 1:13
     - 1:30
     - 17 min (views 1,006 s)
   * - the grade, synthesis to its routed, finished database
     - 0:00
     - 1:25
     - 85 min (detailed route 1,507 s, ECO stage 2,188 s)
   * - the grade's views
     - 1:25
     - 1:43
     - 17 min (1,039 s)
   * - the grade's own checks and sign-off run
     - 1:43
     - 1:55 and 2:29
     - 691 s and 2,737 s, side by side
   * - the spare base, from its sources (after release 1.2's GDS) to its
       routed, finished database
     - 1:14
     - 2:57
     - 103 min (detailed route 1,582 s, ECO stage 2,550 s)
   * - the spare base's views
     - 2:57
     - 3:13
     - 16 min (953 s)
   * - the spare base's own checks and sign-off run
     - 3:13
     - 3:23 and 3:57
     - 585 s and 2,642 s, side by side

The spare base waits for release 1.2's GDS (``SPARE_AFTER=gds``), so the
make's length is release 1.2's build, then the spare base's, then its
sign-off run. The grade and release 1.2 share the machine for their first
hour (8 and 7 threads); the spare base's chain shares it with the grade's
views and sign-off run. The sign-off runs did not wait for each other:
each found its slot free.

What was not run
----------------

- The release runs (``--release``) were not repeated on these databases:
  they are the same as ``build-02``'s, on which both configurations passed
  with ``--release`` at ``9f04ee3`` (``build-02.rst``, The release runs).
- Release 1.3's ECO and release 1.5's grade are outside ``make signoff``
  and were not rebuilt here; they rebuild at ``ee2ac57``.
