eco-03: release 1.3, built from a fresh clone and signed off
============================================================

eco-03 is the release build of release 1.3, made the way a user would: a
fresh clone of commit ``81d2f48`` with ``build/`` an empty cache folder,
and one ``make signoff THREADS=8``. That one command rebuilt release 1.2's
database from the committed flow and signed it off against
``signoff/tau_engine.toml``, applied the ECO (``make eco-views``) and signed
its database off against ``signoff/tau_engine_eco.toml``, and ran the own
checks on both. An earlier start of the release build from a fresh clone
of ``105cd52`` ended in the ECO stage when the machine was shut down, and
its cache folder was lost with the builds of ``full-10`` and ``eco-02``.

How it ran
----------

The stages, from the make log (seconds, 8 threads, with other runs beside
it for part of the time):

.. code-block:: text

   release 1.2 (build/flow)                 the ECO (build/eco)
   1_synth            75                    20_eco_src        0
   1_units            45                    1_synth          89   (patched RTL)
   2_floorplan        15                    20_eco_diff      24
   3_pdn              42                    21_eco         2345
   4_scan_swap        66                    15_gds           11
   5_global_place    479                    16_views        408
   6_scan_stitch      41
   7_repair           73
   8_detail_place     75
   9_cts             301
   10_shift_hold      58
   11_global_route   117
   12_detail_route  1279
   13_finish          97
   14_eco           1715
   15_gds             10
   16_views          398

Release 1.2's stages through its GDS took 4,488 s (1 h 15 min). The whole
``make signoff`` took 3 h 9 min: both databases, both sign-off runs (1,426
s and 1,525 s to their last check) and the own checks on each (295 s and
311 s).

Release 1.2's ECO stage ran as in ``full-10``: the shift step's
incremental route found no access to one pin twice, routed 11 and then 17
more nets again, and reported the same 1,031 stale markers
(``runs/eco-01.rst``, The 1,031 markers of full-10).

The ECO stage ran its steps as in ``eco-02``, with the same counts
(``build/eco/logs/21_eco.log``):

.. code-block:: text

   [INFO FLW-0203] 32 cells created
   [INFO FLW-0208] u_apb_if.req_tag_reg joins clock net clock_leaf_31469_0_net of u_apb_if.req_reg
   [INFO FLW-0208] u_apb_if.wait_count\[3\]_reg joins clock net clock_leaf_31469_0_net of u_apb_if.wait_count[2]_reg
   [INFO FLW-0208] u_regs.response_tag_reg joins clock net clock_leaf_68529_3_net of u_regs.response_error_reg
   [INFO FLW-0210] 63 pins rewired
   [INFO FLW-0212] 22 cells without loads removed
   [INFO FLW-0219] apply: 46 cells added in this step; 89 nets touched
   [INFO FLW-0222] apply: detailed routing left 0 markers in its report; its last iteration counted 0
   [INFO FLW-0219] hold: 1 cells added in this step; 2 nets touched
   [INFO FLW-0222] hold: detailed routing left 0 markers in its report; its last iteration counted 0
   [INFO FLW-0219] hold: 1 cells added in this step; 2 nets touched
   [INFO FLW-0222] hold: detailed routing left 0 markers in its report; its last iteration counted 0

The ECO's ``final.def`` has the MD5 checksum
``5f9e7028fc885ea541be06a62d8fe4ea``, the checksum of ``eco-02``'s
``final.def`` (taken before that build was lost), so the release build
made the same layout as ``eco-01`` and ``eco-02``. Release 1.2's database
could not be compared byte for byte with ``full-10``'s, whose build was
lost; its sign-off figures are compared below. For later runs, release
1.2's ``final.def`` here has the checksum
``dd9411f44ebd391a27cbecfe92fe2f3c`` and its ``final.gds``
``80ca5c5958110e1a477028a5cd98dc9e``.

.. image:: eco-01_layout.png

The ECO's layout, the same as ``eco-01``'s, with its 48 cells ringed
(``runs/eco-01.rst``).

Sign-off
--------

Release 1.2's database against its own configuration (``--record``), the
tool's own lines with the notes left out:

.. code-block:: text

   signoff 1.6d: tau_engine (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 29 s
   PASS  structure    7 of 7 items passed, 35 s
   PASS  placement    4 of 4 items passed, 59 s
   PASS  design       14 of 14 items passed, 60 s
   PASS  crossings    7 of 7 items passed, 72 s
   PASS  equiv        6 of 6 items passed, 104 s
   PASS  coverage     4 of 4 items passed, 113 s
   PASS  bench        13 of 13 items passed, 127 s
   PASS  grid         7 of 7 items passed, 178 s
   PASS  parasitics   3 of 3 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 198 s
   PASS  slack        36 of 36 items passed, 202 s
   PASS  corners      11 of 11 items passed, 202 s
   PASS  lvs          7 of 7 items passed, 239 s
   PASS  clocks       13 of 13 items passed, 385 s
   PASS  constrained  19 of 19 items passed, 386 s
   PASS  exceptions   3 of 3 items passed, 386 s
   PASS  sdc          21 of 21 items passed, 386 s
   PASS  macros       11 of 11 items passed, 692 s
   PASS  power        4 of 4 items passed, 796 s
   PASS  routing      5 of 5 items passed, 946 s
   PASS  gatesim      18 of 18 items passed, 1128 s
   PASS  drc          3 of 3 items passed, 1137 s
   PASS  ir           2 of 2 items passed, 1142 s
   PASS  mutants      2 of 2 items passed, 1260 s
   PASS  rtl          7 of 7 items passed, 1426 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        2 of 2 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tau_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The ECO's database against the ECO's configuration (``--record``):

.. code-block:: text

   signoff 1.6d: tau_engine_eco (block, asap7)
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  lock         2 of 2 items passed, 0 s
   N/A   antenna      the kit has no antenna rules
   PASS  size         2 of 2 items passed, 41 s
   PASS  structure    7 of 7 items passed, 47 s
   PASS  design       14 of 14 items passed, 147 s
   PASS  placement    4 of 4 items passed, 174 s
   PASS  parasitics   3 of 3 items passed, 192 s
   PASS  grid         7 of 7 items passed, 196 s
   PASS  electrical   13 of 13 items passed, 196 s
   PASS  slack        36 of 36 items passed, 205 s
   PASS  corners      11 of 11 items passed, 210 s
   PASS  crossings    9 of 9 items passed, 236 s
   PASS  bench        16 of 16 items passed, 239 s
   PASS  frozen       7 of 7 items passed, 253 s
   PASS  macros       11 of 11 items passed, 274 s
   PASS  coverage     4 of 4 items passed, 277 s
   PASS  lvs          7 of 7 items passed, 354 s
   PASS  constrained  19 of 19 items passed, 402 s
   PASS  exceptions   3 of 3 items passed, 403 s
   PASS  clocks       13 of 13 items passed, 403 s
   PASS  sdc          21 of 21 items passed, 403 s
   PASS  routing      5 of 5 items passed, 726 s
   PASS  equiv        6 of 6 items passed, 807 s
   PASS  power        4 of 4 items passed, 1058 s
   PASS  drc          3 of 3 items passed, 1180 s
   PASS  ir           2 of 2 items passed, 1224 s
   PASS  gatesim      24 of 24 items passed, 1376 s
   PASS  mutants      2 of 2 items passed, 1458 s
   PASS  rtl          7 of 7 items passed, 1525 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        6 of 6 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tau_engine_eco: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The frozen table found 0 changes of ports, pins, pin order, outline,
placement and clock tree, with the 22 removed cells and the 3 new flops as
its exceptions and no exception that matches no change. The goals: cells
moved 0 (at most 0), added 48 (at most 64), removed 22 (at most 50), nets
rerouted 124 (at most 124). The bench's three new runs passed on the RTL
and on the netlists; at core_clk 10 ns the longest wait was 12 wait states
(a weight write directly after another, over 793 transfers), a register
access directly after another took at most 10, and a write whose request
a core reset held back to ISSUE_LIMIT ended OKAY after 15 wait states
(``apb_periods`` and ``apb_wait_limit``). Mutants caught 28 of 30 and 19 of
20 in control logic, the survivors being release 1.2's three.

Both ``--record`` runs left ``runs/signoff.csv`` unchanged: the 18 figures
of release 1.2's database are ``full-10``'s and those of the ECO's are
``eco-01``'s, at the file's precision.

The own checks (``scripts/own_checks.sh``) passed 7 of 7 on each
database: the scan shift through every chain (release 1.2: 1,330 and
1,331 flops; the ECO: 1,330 to 1,334, chain 3 holding the three new
flops), the four-state reset run, the fetch bound, the SLVT share, the
outline, the floorplan and the idle ratio.

Both sets of hand-off views read back with 60 checks passing and none
failing, and the idle ratio was 11.16% on both (1.629 mW idle over
14.595 mW full load for release 1.2, 14.596 mW for the ECO).

The release runs
----------------

Both release runs were made on this build at commit ``4c3a8ac``, the
commit that lands this record and the README's figures (``runs/signoff.csv``
unchanged), side by side at 7 jobs each, each with its own ``--out``. The
ECO's configuration, ``signoff run signoff/tau_engine_eco.toml -D
flow=build/eco -D start=build/flow --release -j 7``:

.. code-block:: text

   PASS  frozen       7 of 7 items passed, 273 s
   PASS  rtl          7 of 7 items passed, 1807 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

Release 1.2's configuration, ``signoff run signoff/tau_engine.toml -D
flow=build/flow --release -j 7``:

.. code-block:: text

   PASS  rtl          7 of 7 items passed, 1768 s
   PASS  goals        2 of 2 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

Every other check passed in both, as in the ``make signoff`` runs above.

Results
-------

From the two sign-off runs of this build (``full-10``'s figures from its
record):

.. list-table::
   :header-rows: 1

   * - Figure
     - full-10 (release 1.2)
     - eco-03, release 1.2's database
     - eco-03, the ECO's database (release 1.3)
   * - Setup, func, SS / TT / FF (ps)
     - +16.4 / +147.5 / +212.0
     - +16.4 / +147.5 / +212.0
     - +16.4 / +146.7 / +212.1
   * - Hold, func, SS / TT / FF (ps)
     - +25.9 / +16.3 / +9.6
     - +25.9 / +16.3 / +9.6
     - +26.0 / +16.3 / +9.6
   * - Hold, shift, SS / TT / FF (ps)
     - +13.4 / +10.9 / +9.6
     - +13.4 / +10.9 / +9.6
     - +13.3 / +10.4 / +9.6
   * - Worst data slew (ps)
     - 280.2 at FF, 277.8 at SS
     - 280.2 at FF, 277.8 at SS
     - 300.2 at SS (``_110465_/A1``), 280.2 at FF
   * - Clock slew at TT, skew, latency at SS (ps)
     - 55.6, 55.2, 232.5
     - 55.6, 55.2, 232.5
     - 55.6, 55.2, 232.6
   * - Port skew of core_clk (ps)
     - 24.0
     - 24.0
     - 24.2
   * - Power at TT, clock network (mW)
     - 49.43, 2.47
     - 49.43, 2.47
     - 49.43, 2.47
   * - Idle ratio (own report)
     - 11.16%
     - 11.16%
     - 11.16%
   * - Standard cells, area (um²)
     - 69,827, 10,177.9
     - 69,827, 10,177.9
     - 69,853, 10,181.2
   * - Registers, crossings
     - 10,644, 1,149
     - 10,644, 1,149
     - 10,647, 1,186
   * - Wire length (um)
     - 518,695
     - 518,695
     - 519,001
   * - Static IR drop
     - 1.69%
     - 1.69%
     - 1.69%
   * - Routing, DRC, LVS
     - clean
     - clean
     - clean

The ECO's own stops
-------------------

``scripts/tests/eco_faults.sh`` ran on this build's release 1.2 database
(``final.odb`` and ``final.spef`` of ``build/flow``) with the ECO
difference made again in a scratch folder: every one of its 24 planted
faults stopped its step with its own message, and no apply case wrote a
database (8 minutes 29 seconds at 4 jobs):

.. code-block:: text

   PASS diff_changed_master fault caught:   register u_apb_if.req_reg changed master
   PASS diff_undriven fault caught:   undriven net _013964_ in the new netlist
   PASS apply_route_markers fault caught: [ERROR FLW-0223] apply: the route left 291 markers
   PASS apply_setup_margin fault caught: [ERROR FLW-0217] start cells moved or widened by the repair: place4243, ...
   PASS apply_route_refused fault caught: [ERROR FLW-0220] apply: detailed routing failed: STA-0574
   PASS apply_no_chains fault caught: [ERROR FLW-0215] no scan chain link for u_apb_if.req_tag_reg
   PASS apply_source_no_net fault caught: [ERROR FLW-0206] u_apb_if.req_tag_reg/SI has no net
   ECO FAULTS PASS: every planted fault stopped its step

With one case's expected code changed to one that it does not print, the
script reported that case as FAIL and ended ``ECO FAULTS FAIL``; the change
was not kept. Two stops are not demonstrated, because no input reaches
them: ``scripts/eco_diff.py``'s check that no rewired cell is swept, and
FLW-0218 (a start cell moved by legalization). Three bad databases aimed
at FLW-0218 (an end cap unplaced, and end cap and tap cells with the
status SUGGESTED) stopped earlier, in the placement check, with DPL-0033.

What it decided
---------------

Release 1.3 is signed off: both databases pass their configurations from
one ``make signoff`` on a fresh clone, and every target of the change is
met. The worst data slew, 300.2 ps at SS against the target of at most
304 ps, has the least margin of the figures that the ECO moved; it is
listed in the README's open items. Both release runs at ``4c3a8ac`` gave
SIGNOFF PASS.
