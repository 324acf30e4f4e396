spare-01: the spare base of release 1.6
=======================================

spare-01 builds the spare base: release 1.3's function at 941 ps from
synthesis on release 1.2's footprint, with the 1.125 GHz grade's
machinery (``spare/settings.mk``) and islands of spare cells made in
detailed placement (``flow/spares.tcl``). It ran as ``make spare-views``
at 7 threads in ``build/spare`` on the working tree that became
``f74d9db``, followed by the configuration's sign-off run and the own
checks. Release 1.2's database (``build-01``) gives the footprint, the
register places and the [frozen] start.

Placement trials
----------------

The first builds stopped in the stages that the spares reach first, and
each was mended before the next:

- ``dict incr`` on a bin's free area, which is not an integer, and a tie
  net marked dont_touch before its pins were joined (ODB-0373), both in
  ``flow/spares.tcl``.
- The flow's constraint check stopped the clock tree stage (FLW-0003) on
  the spare flops' clock pins, which are tied low and so unclocked. The
  check now accepts the clock pins of flops that ``SCAN_EXCLUDE`` names,
  and counts them in its FLW-0005 line.
- The shift mode's case analysis holds every SDFH's SE at 1, and the
  spare flops' SE was tied low on alternate islands (STA-1521, which the
  flow takes as an error). Spare flops now have SE tied high.

The count of the pool was set by the dry run of release 1.3's change
(``make spare-dry-run``), which puts each of its 39 added cells (29 gates,
3 flops, 7 hold delay cells) on a free spare of its function within 20 um
of the cells it connects to. The change sits at the south edge of the die
next to the APB pins, between islands. The trials ran detailed placement
alone on the stage's own ``7_repair.odb``:

.. list-table::
   :header-rows: 1

   * - Grid
     - Mix
     - Islands
     - Spare cells
     - Dry run
     - Short of
   * - 19 um
     - 27 cells (NOR2 3, HB1 2)
     - 54
     - 1,674 (2.4%)
     - 31 of 39
     - NOR2 3, HB1 4, OR3 1
   * - 17 um
     - 28 cells (NOR2 3, HB1 3)
     - 61
     - 1,952 (2.8%)
     - 25 of 39
     - the 17 um grid left one island near the APB logic
   * - 19 um
     - 37 cells (NOR2 5, HB1 4)
     - 55
     - 2,420
     - 37 of 39
     - HB1 2
   * - 19 um
     - 36 cells (HB1 5, BUF, NAND2 and XNOR2 trimmed)
     - 55
     - 2,310
     - 38 of 39
     - HB1 1
   * - 19 um, the spare base
     - 37 cells (HB1 6)
     - 55
     - 2,365 (3.4%)
     - 39 of 39
     -

The plan's estimate of 30 to 40 islands and about 1% of the cells did not
hold, for two reasons. A grid that reaches every cell within 20 um needs
its edge columns and rows, whose diamonds lie half outside the core (48
grid points and 7 islands for the macros' gaps). And a change at the
core's edge between islands reaches about two islands, so an island must
hold about half of release 1.3's change. The spares hold 224.5 um², 2.2%
of the standard-cell area.

The build
---------

Stage times at 7 threads, beside the metal revision's work and the helpers'
checks:

.. list-table::
   :header-rows: 1

   * - Stage
     - Seconds
     - Result
   * - global placement (from release 1.2's register places)
     - 346
     -
   * - detailed placement with the islands
     - 128
     - 48 grid islands and 7 for gaps, 0 cells beyond 20 um; setup +42.7
       ps before the tree
   * - clock tree
     - 307
     - +42.3 ps, SLVT 3.3%
   * - global route, after repair
     - 109
     - +10.6 ps before repair, +30.0 ps after, no overflow
   * - detailed route
     - 1,268
     - 0 markers after the fourth iteration
   * - ECO
     - 1,047
     - +36.7 ps on the routed parasitics; shift hold repaired
   * - views
     - 722
     - read back; idle ratio 11.33%

The layout is ``spare-01_layout.png``, with the 55 islands ringed.

Sign-off
--------

``signoff run signoff/tau_engine_spare.toml --record -j 4`` (inside
``scripts/peak_memory.sh``, which measured 14,826 MiB at most):

::

   PASS  frozen       4 of 4 items passed, 93 s
   PASS  equiv        6 of 6 items passed, 209 s
   PASS  slack        36 of 36 items passed, 352 s
   PASS  drc          3 of 3 items passed, 1787 s
   PASS  gatesim      24 of 24 items passed, 1908 s
   PASS  mutants      2 of 2 items passed, 2121 s
   PASS  rtl          7 of 7 items passed, 2130 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tau_engine_spare: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - spare-01
   * - Setup, func, SS TT FF
     - at least +10 ps at SS
     - +36.8 ps (TNS 0), +167.7, +226.2 ps
   * - Hold, func, SS TT FF
     - no negative slack
     - +22.9, +15.0, +7.1 ps
   * - Hold, shift, SS TT FF
     - no negative slack
     - +13.4, +14.1, +7.1 ps
   * - Hold cells
     - by class, at most 2,400
     - 1,272 (HB1 720, HB2 249, HB3 95, HB4 208); by path class at FF in
       func: 419 into an SRAM input, 344 between gated branches, 267 scan
       links, 179 from ports, 20 in one branch, 43 on no timed path
       (``scripts/clock_branches.tcl``)
   * - Data slew, capacitance
     - at most 304 ps
     - 266.8 ps at SS (242.6 TT, 246.7 FF); 17.8 of 23.0 fF
   * - Clock slew at TT, port skew of core_clk
     - at most 60 ps; 47.05 ps
     - 48.7 ps; 21.3 ps at SS
   * - SLVT share, idle ratio (own checks)
     - at most 32%; at most 15%
     - 3.34% (2,432 of 72,888); 11.33% (1.692 of 14.925 mW)
   * - Power at TT
     - at most 50.1 mW
     - 49.75 mW, of it about 34.8 mW the macros' full-rate estimates
   * - Static drop
     - at most 3% a rail
     - 1.62% VDD, 1.69% VSS
   * - Scan
     - 8 chains within 10%, each shifts
     - 1,330 and 1,331 flops, all 8 shift; 110 spare flops left out and
       counted by the chain check, the floorplan check and the scan shift
       set-up
   * - Fetch bound, rate
     - 4 cycles; at most 1,062 cycles per event
     - 4 cycles; 768
   * - Die, footprint
     - 27,120 um²; release 1.2's
     - 27,119 um²; 0 of 18 macros and 0 of 237 pins differ, abstracts
       differ only in obstructions, frozen 4 of 4
   * - Spares (own check)
     - as planned
     - 55 islands, 2,365 spare cells of 70,355 logic cells (3.36%), reach
       17.4 um at worst, mix, ties, names, placement and scan as planned;
       the dry run places 39 of release 1.3's 39 cells
   * - DRC, LVS, routing, equivalence, gate-level bench
     - clean
     - clean; equiv 10,665 registers; 24 of 24 gate-level runs
   * - Mutants, coverage
     - 85% and 70%; 90%
     - 28 of 30 and 19 of 20; 100% lines, 99.7% branches

The own checks (``make spare-own-checks``) passed 11 of 11 on the second
run. The first stopped on the floorplan check, which still counted the
spare flops as chain members (mended in ``scripts/check_floorplan.tcl``),
and on the outline check, whose scan-swap database was being written
again at that moment by a ``make images`` at 2 threads. That run placed
again from the floorplan, because the thread count is in the stages'
digest, and gave the same detailed placement byte for byte; the stages
were run again at 7 threads before the second run of the checks.

Not checked here
----------------

- The spare flops have never been used. Using one means joining its clock
  pin to a leaf net, which the metal revision's frozen table would have to
  list, and its SE pin to the scan enable or low.
- The spare base has not been built inside one ``make signoff`` from a
  fresh clone.
