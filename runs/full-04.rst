full-04: the routed-database ECO lands on full-03's database
=============================================================

full-04 is full-03's routed database taken through the ECO stage with its
repair switched on, then GDS, the hand-off views and sign-off, by ``make
signoff FLOW_DIR=build/full03/flow THREADS=8`` at commit ``ce365ee``. Every
stage up to fill was kept by its digest from full-03: their scripts and
settings are unchanged since ``6d3564b``, and the digests cover every
input's content. The ECO stage, GDS, views and sign-off ran anew. The
stage took 7,645 s at 8 threads (two detailed routes of about 44 minutes
each), next to full-05's first stages at 8 threads on the same 15 cores.

Sign-off verdict: **SIGNOFF FAIL**, 26 checks passed, in the first
sign-off run of this database; it failed slack and electrical only because
``signoff/pending`` still held full-03's rows for them, under which nothing
failed. Every item of both checks passed: functional setup and hold and
shift-mode hold at SS, TT and FF, and no pin over the slew or capacitance
limits. The rows are removed. A second whole run, ``make signoff
FLOW_DIR=build/full03/flow THREADS=8`` at commit ``cea8448`` (the same
database; only the records and the empty pending list changed), gave:

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 451 s
   PASS  slack        36 of 36 items passed, 465 s
   SIGNOFF PASS tau_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Figure
     - full-03
     - full-04
   * - Setup WNS, func SS (ps)
     - +3.2
     - +9.1 (TNS 0), TT +159.3, FF +217.2
   * - Hold, func, worst over SS TT FF (ps)
     - +2.1 (FF)
     - +7.1 (FF), +15.8 (TT), +14.8 (SS)
   * - Hold, shift, SS / TT / FF (ps)
     - -86.0 / -64.7 / -52.5 (35 / 35 / 51 endpoints)
     - +7.1 / +15.8 / +14.8 (the same worst paths as in the functional mode)
   * - Pins over the 320 ps slew limit, SS / TT / FF
     - 22 / 22 / 25, worst 339.5 ps at FF
     - 0 / 0 / 0, worst 266.6 ps at FF; capacitance worst 16.6 of 23.0 fF
   * - Routing, DRC, LVS
     - clean
     - clean: 0 router violations, opens or shorts; DRC 0 markers of 258 rules; LVS 7 of 7
   * - Clock skew, insertion delay (ps)
     - 123.8, 357.0
     - 124.1, 355.2 (clock slew 44.2 ps at TT, port skew 30.0 ps)
   * - Hold cells in the final database
     - 3,617 (3,616 HB delay cells)
     - 4,157 (4,156 HB delay cells)
   * - Placed cells, cell area (um²), utilization
     - 72,789, 10,576, 56.4%
     - 73,334, 10,632, 56.6%
   * - IR drop, power at TT
     - 1.69%, 50.1 mW
     - 1.69%, 50.1 mW

The ECO stage step by step (the flow's own figures, each on a fresh
extraction with the kit's rules; setup at SS):

.. list-table::
   :header-rows: 1

   * - Step
     - Func setup (ps)
     - Func hold (ps)
     - Shift hold (ps)
     - Change
   * - routed, before the ECO
     - +2.3
     - +0.1
     - -87.2 (full-03's record)
     - 22 slew misses
   * - functional repair, all nets routed again
     - +2.7
     - +2.1
     - -36.9 (5 endpoints at SS, 43 at FF)
     - 355 hold cells, 4 slew buffers, 4 cells resized, test-mux tap
       moved; 0 router markers
   * - shift-mode repair, all nets routed again
     - +9.1
     - +5.0
     - +5.0
     - 186 delay cells; 4,918 nets with under 90 ps of functional setup
       slack left alone; 0 router markers
   * - final (written, then extracted)
     - +9.1 (TNS 0)
     - +5.0
     - +5.0
     - 0 slew, capacitance or fanout misses

The ECO's detailed route (class 1)
----------------------------------

full-03's three attempts stopped at DRT-1231 on pins of nets that the ECO
had not touched, whatever was routed again around them (``full-03.rst``).
Two changes went into this run:

* Cells that the repair leaves as routed are set LOCKED while the new and
  resized ones are legalised, and PLACED again after. In full-03's
  attempts 796 cells changed for the same repair, most of them existing
  cells that the legaliser moved; here 363 cells change in the functional
  step (359 new and 4 resized) and 186 in the shift step, all new.
* A repair of more than ``ECO_INCREMENTAL_CELLS`` (100) cells routes every
  signal net again from the guides that global routing keeps, and an
  incremental route that meets DRT-1231 falls back to that. Every pin
  without access in full-03 sat beside wires that stayed; with none kept,
  the router's pin access is the one that routed the design the first
  time.

Both steps routed clean (0 markers) in 44 minutes each, against 55 for the
first detailed route, and the flow's setup after the functional step
(+2.7 ps) was within 1 ps of the figure before routing again (+2.3 ps).
The final database, DEF and GDS are written before any extraction;
routing, DRC and LVS on them are in the verdict above.

The shift step undid functional setup once (try 4)
--------------------------------------------------

The first try of this run (same database, same scripts without the guard)
ended with functional setup at -10.4 ps at SS on 18 endpoints (TNS -69.6
ps), all in ``descriptors`` of the ingest, with shift hold +3.7 ps. The
tool's path:

.. code-block:: text

   cand_tvalid (in)                              850.6
   hold9859/Y (HB4xp67_ASAP7_75t_L)     58.3     908.8
   hold9157/Y (BUFx4_ASAP7_75t_SL)      25.5     934.4
   ...
   descriptors[873]_reg/D                        1221.0
   slack (VIOLATED)                               -10.4

``hold9859`` came from the shift step. In shift mode the path from
cand_tvalid to ``u_ingest.cand_ready_reg/D`` had under 10 ps of hold slack
at FF, and shift mode times that port with a 10 ns clock, so the repair saw
5,279 ps of setup slack and chose a 58 ps cell on the port's net, which
also feeds the 18 functional endpoints with 470 ps of input budget. A
session holds one mode, so the shift step can't see the functional setup
that its cells cost.

The fix is a guard step between the two repairs: in the functional mode
on the functional step's extraction, it reports that step's result and
lists the nets whose functional setup slack is under ``ECO_SHIFT_GUARD``
(90 ps: the 10 ps setup margin and the 76 ps that an HB4 cell adds at SS).
The shift step sets those 4,918 of 73,092 nets dont-touch while it
repairs hold and clears the flag after. It then left
``u_ingest.cand_ready_reg/D`` at +8.4 ps, within the 10 ps margin but
met, and functional setup ended at +9.1 ps.

Flow and sign-off
-----------------

The flow's final session and sign-off agree on setup: +9.1 ps against
+9.083 ps at SS, on the same endpoint group. On hold the flow is the
more cautious: its worst is +5.0 ps in both modes, where sign-off reports
+7.1 ps at FF. The flow extracts with the kit's one set of rules for both
corners, as sign-off does (its corners note: one set of RC rules serves
the slow and the fast corner). The 10 ps repair margins stay as set: the
routing step after each repair took setup from the 10 ps aimed at to
+2.7 ps in the functional step, and the shift step's reroute brought it
back to +9.1 ps, so a smaller margin would not have held.

The other classes
-----------------

* Setup at SS (class 2): met at +3.2 ps in full-03 and +9.1 (TNS 0), TT +159.3, FF +217.2 here.
* Shift-mode hold (class 3): full-03's misses came from the test-mux tap
  (35.8 ps late on routed parasitics) and from the ports into the pclk
  flops. The functional step moves the tap on routed parasitics
  (``delaynet_56_core_clk``, 6.5 ps from the arrival aimed at), which
  alone took the flow's shift-mode hold from -87.2 to -36.9 ps; the shift
  step's 186 delay cells did the rest. Sign-off: shift-mode hold +14.8, +15.8
  and +7.1 ps at SS, TT and FF, met.
* Slew (class 4): the functional step's repair cleared the 22 misses with
  4 buffers and 4 resized cells. Sign-off: no pin over the limit at any
  corner, worst 266.6 ps.
* Clock tree (class 5): unchanged structurally in this run (the ECO adds
  no clock cells). The tree builder makes a tree for each gated net and
  balances them against the free-running registers coarsely, which gives
  the spread of register arrivals (322.8 to 456.8 ps at SS here). Its
  ``-balance_levels`` option is reported obsolete by this version (trial
  on full-03's placed database: identical arrivals). The ten buffers left
  without load by moving the SRAM gates up the tree are removed from
  commit ``d3c8723`` on (in the shift-hold stage, before the timer runs:
  deleted in the clock-tree session, they crashed the next
  ``repair_design``), which full-05 carries.
* Regions (class 6, R11): unchanged; see ``full-03.rst``.

Changes after this run, not in it
---------------------------------

These are in the scripts from commit ``d3c8723`` on and go through full-05,
which rebuilds the design from an empty flow folder:

* the placement-stage shift-hold stage holds the scan flops' SE pins as
  the ECO does, so it times the gated flops: on full-05 it found 794
  endpoints under its margin (60 below zero at SS) where full-03's saw 19,
  and inserted 864 delay cells;
* scan stitching removes the scan_out tie cells with their buffers (the
  eight tie-low cells that drive nothing in this run's netlist);
* the ten clock-tree buffers without load, above;
* the two view read-back sessions share their common code.

On full-05 the shift-hold stage's 864 cells cost functional setup at
global route (-93.4 ps before repair), which the global-route repair took
back to +9.9 ps. The placement stage has no guard like the ECO's yet.

Not run or left open
--------------------

* Sign-off's other figures: clock slew 44.2 ps at TT (limit 60), port
  skew 30.0 ps on core_clk at SS (limit 47.05), IR drop 1.62% on VDD and
  1.69% on VSS (11.8 mV), power 50.13 mW at TT of which 34.77 mW is the
  macros' estimate, 518,822 um of signal wire, 821,703 vias. The own
  checks (``scripts/own_checks.sh``) passed 7 of 7, and ``make views``
  read its views back with 60 checks passing and none failing; the idle
  ratio is 12.01% (1.837 mW against 15.295 mW, standard cells at TT).
* The clock tree's skew (124.1 ps) and insertion delay (355 ps) are as
  in full-03; the SRAM clock pins lead the registers by about 30 ps, not
  the 60 ps planned (see ``full-03.rst`` for why 30 ps serves).
* This database still has full-03's eight tie-low cells without load and
  ten clock buffers without load; the scripts that remove them go
  through full-05.
* Regions are not fenced (R11).
* Hold cells rose from 3,617 to 4,157 with the ECO's 359 functional and
  186 shift-mode cells; the placement-stage shift-hold stage that full-05
  runs adds more before routing.
