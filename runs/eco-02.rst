eco-02: release 1.3's ECO as one make stage, and the ECO configuration's whole run
===================================================================================

eco-02 runs the committed ECO stages once, as ``make`` runs them, on the
same start as ``eco-01``: ``full-10``'s build in this work tree's
``build/`` (its stage digests match the committed flow, and ``make`` kept
every stage of release 1.2). It is a development run at commit
``105cd52``, ahead of the release build, to see that the stages run from
end to end with no hand step, and that the ECO configuration passes as a
whole.

How it ran
----------

``make eco-views THREADS=8`` at ``105cd52``:

.. code-block:: text

   20_eco_src: inputs unchanged, keeping build/eco/src/patched.txt
   1_synth: done in 109 s                         (build/eco, the patched RTL)
   20_eco_diff: inputs unchanged, keeping build/eco/eco_patch.json
   1_units ... 15_gds: inputs unchanged            (build/flow, release 1.2)
   21_eco: done in 3067 s
   15_gds: inputs unchanged, keeping build/eco/final.gds
   16_views: done in 337 s

The synthesis of the patched RTL ran again and wrote the same netlist, so
the difference was kept. The ECO stage ran its steps in one session each,
in the committed order (``build/eco/logs/21_eco.log``):

.. code-block:: text

   apply        46 cells added, 89 nets touched; detailed routing left 0 markers;
                14 cells of the repair renamed with the prefix eco_
   hold func    repair on 91 nets, 70,882 held; 5 endpoints within the margin;
                1 delay cell (HB1xp67); 0 markers
   hold shift   repair on 92 nets, 70,882 held; 27 endpoints within the margin;
                1 delay cell (HB1xp67); 0 markers; fill put back
   final, report func, report shift

The stage wrote the same layout as ``eco-01``: ``final.def`` and
``final.v`` are byte for byte equal to ``eco-01``'s, and ``final.spef``
differs only in its date line, so the GDS stage found its input unchanged
and kept the GDS. The hand steps of ``eco-01`` (its record, How it ran)
therefore changed nothing in the result: one ``make`` stage makes that
database. No pin-access retry was needed.

Sign-off
--------

The ECO configuration's whole run, ``signoff run
signoff/tau_engine_eco.toml -D flow=build/eco -D start=build/flow -j 7``
with its own ``--out`` (not ``--record``), the tool's own lines with the
notes left out:

.. code-block:: text

   signoff 1.6d: tau_engine_eco (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 70 s
   PASS  structure    7 of 7 items passed, 82 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  design       14 of 14 items passed, 184 s
   PASS  placement    4 of 4 items passed, 202 s
   PASS  bench        16 of 16 items passed, 271 s
   PASS  frozen       7 of 7 items passed, 290 s
   PASS  parasitics   3 of 3 items passed, 320 s
   PASS  electrical   13 of 13 items passed, 320 s
   PASS  slack        36 of 36 items passed, 326 s
   PASS  corners      11 of 11 items passed, 327 s
   PASS  crossings    9 of 9 items passed, 328 s
   PASS  coverage     4 of 4 items passed, 384 s
   PASS  lvs          7 of 7 items passed, 428 s
   PASS  macros       11 of 11 items passed, 549 s
   PASS  exceptions   3 of 3 items passed, 594 s
   PASS  clocks       13 of 13 items passed, 595 s
   PASS  constrained  19 of 19 items passed, 595 s
   PASS  sdc          21 of 21 items passed, 596 s
   PASS  equiv        6 of 6 items passed, 813 s
   PASS  routing      5 of 5 items passed, 962 s
   PASS  power        4 of 4 items passed, 1451 s
   PASS  ir           2 of 2 items passed, 1681 s
   PASS  drc          3 of 3 items passed, 1738 s
   PASS  gatesim      24 of 24 items passed, 1764 s
   PASS  mutants      2 of 2 items passed, 1940 s
   PASS  rtl          7 of 7 items passed, 2008 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

This is the first whole run of the mended configuration; it is not a
release run. The frozen table: ports, pins, pin order, outline, placement
and clock tree 0 changes each, and no ``except`` name that matches no
change (placement allows the 22 removed cells, the clock tree the 3 new
flops). The goals: cells moved 0 (at most 0), added 48 (at most 64),
removed 22 (at most 50), nets rerouted 124 (at most 124), with the two
goals of the locked limits, 768 cycles per event and a die of 27,119 um².
The record check compared its 20 figures with ``eco-01``'s rows of
``runs/signoff.csv`` and passed all 20; the run's figures are those rows'
values (setup +16.4 ps at SS, hold
+9.6 ps, power 49.432 mW, 69,698 synthesized cells, cell area
10,181 um²). Mutants caught 28 of 30 and 19 of 20 in control logic; the
three survivors are release 1.2's (README, Open items), none in
``tau_apb_if`` or ``tau_regs``.

What it decided
---------------

The committed ECO stages run from end to end with no hand step and make
``eco-01``'s database, and the ECO configuration passes as a whole, so the
release build was started from a fresh clone of ``105cd52``. That start
ended with the machine before its ECO stage; the release build is
``eco-03``, from a fresh clone of ``81d2f48``.
