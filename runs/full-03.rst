full-03: delay cells for hold, test-mux tap from the shift mode, ECO tried
===========================================================================

The run rebuilt the design from an empty flow folder with 8 threads. It
was started with the ECO stage's repair switched on. That repair's
detailed route stopped at DRT-1231 in each of three attempts (below), so
the repair was switched off again and the run finished with ``make signoff
FLOW_DIR=build/full03/flow THREADS=8`` at commit ``6d3564b``; every stage
up to fill was kept by its digest.

Sign-off verdict: **SIGNOFF FAIL**, 23 checks passed. Slack and electrical stay open
on shift-mode hold and slew. Routing, DRC and LVS passed every item of
their own and failed only because ``signoff/pending`` still held full-02's
rows for them, which nothing failed under; the rows are removed.
Functional setup and hold are met at every corner for the first time.

.. list-table::
   :header-rows: 1

   * - Figure
     - full-02
     - full-03
   * - Setup WNS, func SS (ps)
     - -15.4 (6 endpoints)
     - +3.2 (met), TT +130.6, FF +196.9
   * - Hold, func, worst over SS TT FF (ps)
     - +1.4
     - +2.1 (FF), +8.9 (TT), +15.0 (SS)
   * - Hold, shift, SS / TT / FF (ps)
     - -72.4 / -48.3 / -34.2 (62 / 55 / 52 endpoints)
     - -86.0 / -64.7 / -52.5 (35 / 35 / 51 endpoints)
   * - Pins over the 320 ps slew limit, SS / TT / FF
     - 54 / 56 / 105
     - 22 / 22 / 25, worst 339.5 ps at FF
   * - Routing, DRC, LVS
     - failed (patches lost)
     - clean (their items all pass)
   * - Clock skew, insertion delay (ps)
     - 126, 352
     - 123.8, 357.0
   * - Hold cells in the final database
     - 5,633 (BUFx2)
     - 3,617 (3,616 HB delay cells)
   * - Placed cells, cell area (um²), utilization
     - 74,795, 10,614, 56.9%
     - 72,789, 10,576, 56.4%
   * - IR drop, power at TT
     - 1.69%, 50.2 mW
     - 1.69%, 50.1 mW

Stage by stage (setup at SS; the flow's figures up to detailed routing,
its own extraction after):

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold
     - Notes
   * - detailed placement
     - +18.0
     -
     - identical to full-02, as expected from the same scripts up to here
   * - clock tree and repair
     - +4.7
     - 3,489 hold cells, all HB delay cells (full-02: 5,414 BUFx2)
     - test mux tap moved for a 19.7 ps shift-mode offset
   * - shift-mode hold
     -
     - 18 buffers for 19 endpoints
     - still blind to gated flops (see below)
   * - global route and repair
     - +7.2
     - 3,617 hold cells
     - 17 buffers for 9 slew misses at a 20% margin
   * - detailed route
     -
     -
     - 0 markers, 55 min
   * - routed, before the ECO
     - +2.3
     - func +0.1
     - 22 slew misses (full-02: 54)
   * - ECO, functional step (3 attempts, abandoned)
     - repair to +10 ps aimed at
     - 355 hold buffers at the 10 ps margin
     - 796 cells changed, 4,524 nets routed again; DRT-1231 each time

The ECO stage
-------------

The stage runs one step a session (``flow/eco.sh``). Parasitics are
extracted in sessions of their own that write no database, since
extraction drops the router's patches from the database in memory (the
cause of full-02's routing, DRC and LVS failures). The functional step
repairs slew, setup and hold on the extracted SPEF and routes the changed
nets; the shift step then repairs hold in the shift mode on a new
extraction; the final step writes the database, DEF and netlist and only
then extracts them.

On full-01 the incremental global route stopped with GRT-0116 after
GRT-0304 warnings. The warnings name nets whose stored guides no longer
cover a pin of a moved or resized cell; those nets are simply routed
again. GRT-0116 itself is global routing ending with congestion. The ECO
session now sets the layer adjustments of the global-route stage, which it
had left out, and passes ``-allow_congestion``, so that the detailed router
clears what is left. With both, the incremental route finished on the
trial and on full-03; which of the two cured it was not separated. The
detailed route then met the trap of DRT-1231: a cell next to a new or moved
one loses its pin access although its net was never touched. The nets of
cells that abut a changed cell in its row, and of cells in the rows just
above and below it, are now routed again too, and a pin that still has no
access gets its net routed again, up to three times. The retry first failed
to find the pin, because the database keeps the escapes of bracketed names
(full-03's first ECO attempt, 27 min lost).

On full-03 the functional step repaired 22 slew misses, 355 hold
endpoints and the test-mux tap (35.8 ps off on routed parasitics), and
routed 4,524 nets again. Its detailed route stopped at DRT-1231 in the
second optimization pass each time, always on a pin whose net the ECO had
not touched:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Nets routed again besides the changed cells'
     - Pins without access
   * - 1
     - cells abutting a changed cell in its row
     - ``u_net_seq.buffer[0].stored_features[81]_reg/SE`` (the retry did
       not find the pin, whose name the database keeps escaped)
   * - 2
     - also the rows above and below; the first named pin's net
     - ``u_gather.list_index[31]_reg/SI``, ``u_gather.seed_phi[73]_reg/SI``
   * - 3
     - also every named pin's net, up to five passes
     - ``u_gather.work_index[35]_reg/SI`` in the second pass

Each pass costs 20 to 25 minutes (pin access and a first pass over the
whole die), and each found new pins, so we stopped it. Rerouting the named
nets does not cure the cause, which lies in how the router gives access to
pins of nets that keep their wires. The next attempt is the one that
``signoff help closing`` (section "asap7, at 20,000 cells and more")
reports as working at this size: destroy every signal wire after
the repair, keep the guides, and route all nets again (a full detailed
route, about 55 minutes here). It has not run.

The stage was first tried on full-02's filled database. The functional
step took setup from -15.0 to +5.0 ps and slew misses from 54 to 0, with
0 router markers, and ``signoff run --only slack,electrical,clocks,
routing,drc,lvs`` on the result passed routing, DRC, LVS, electrical and
functional timing. It failed only shift hold (-55 ps at SS on 17
endpoints), which the flow's own shift session reported as met (+10.6 ps).

Shift-mode hold
---------------

Sign-off's 62 shift-hold misses of full-02 at SS, by launch and capture:

.. list-table::
   :header-rows: 1

   * - Launch
     - Capture
     - Endpoints
   * - u_regs.response_data (core_clk register)
     - apb_prdata D (pclk flop)
     - 32
   * - apb_pwdata, apb_paddr, apb_pwrite (ports)
     - u_apb_if.req_* D (pclk flops)
     - 27
   * - scan_in (port)
     - SI of pclk flops
     - 3

Every capture is a pclk flop, clocked in shift mode through the test clock
mux. Two causes made the flow and sign-off disagree:

* OpenSTA passes no clock through an ICG whose SE input is held at 1, and
  the shift SDC holds scan_enable at 1. In the flow's shift sessions only
  380 of the 10,662 register clock pins had a clock, so most shift paths
  were untimed, and the port budgets' reference register (the register
  nearest the mean clock arrival) was picked from those 380. Sign-off times
  through the gates. The ECO's shift sessions now read a copy of the shift
  SDC that holds the scan flops' SE pins at 1 instead of the port. On the
  trial database the flow then read -54.0 ps where sign-off reads -55.0 ps,
  with the same endpoints in the same order. The placement-stage shift-hold
  stage still reads the SDC as written, which stays listed below.
* The test clock mux was tapped from the pclk flops' arrival through pclk,
  whose arc through the mux is shorter than core_clk's. With the mux
  switched to core_clk on the routed database, the pclk flops arrived
  22.6 ps after the core_clk registers. The tap is now set from that
  shift-mode arrival, at the clock tree and again in the ECO on extracted
  parasitics.

On top of both, the input budgets are referred to the reference register's
early arrival and checked against the capture's late arrival, which costs
about 35 ps of OCV on a 350 ps tree, so the port-to-flop paths need hold
buffers in any case. The ECO's shift step repairs them on extracted
parasitics.

Setup
-----

full-02's six endpoints (lane_result[112:117]) are launched by
``u_mac_array.post_shift[2]`` at (110.6, 40.9) on the free-running branch
and captured behind ``u_mac_array.group[2].u_result_gate`` at about
(135, 85). The path runs south to logic at y of 6 to 8 um and climbs 77 um
back on M3. Two high-fanout nets carry it (place5119, fanout 42, routed
115 um against a 70 um half-perimeter; place5117, fanout 81, routed 80 um
against 31 um). The wire capacitance agreed between global and detailed
routing; the global-route estimate missed the resistance to the far pins,
which cost 8 ps and 22 ps on two wires and 13 ps of slower slew in the
next gate. The worst slack at global route (+8.9 ps) sat on another
endpoint, so these bits went from +14 to +23 ps to -15 ps unseen.

The fix is the repair on the routed database. The flow's own extraction is
byte-identical to sign-off's SPEF, and a one-corner session on it gives
sign-off's slack exactly on the worst 200 setup and hold endpoints at SS
and FF. The ECO session, which holds both corners, differed by -0.1 to
0 ps in setup once its SDC was read after the SPEF (before, port paths
read up to 8 ps optimistic), and by -3.3 to +1.0 ps in hold at FF. The
reroute of the ECO itself moved slack by about 5 ps on the trial (a 10 ps
margin ended at +5.0 ps setup and +4.5 ps hold), so the ECO margins stay at
10 ps for setup and hold. At global route the estimate reads up to 37.5 ps
optimistic on these nets (mean -5.1 ps over the 200 worst), which no
blanket margin should cover; ``ROUTE_SETUP_MARGIN`` stays at 10 ps and the
ECO takes the rest.

Slew
----

full-02's slew misses sat on the loads of a few high-fanout nets (the
worst, 346 ps at SS, drives ``_091256_`` and its neighbours), which the
repair after global routing had left under the limit on its estimate and
up to 17% over it once routed. With the 20% margin there, full-03 came out of detailed routing
with 22 misses (full-02: 54), the worst 325 ps. The ECO's repair_design
on extracted parasitics took the 54 misses of full-02 to none in the trial
above; in full-03 the ECO did not land, so the 22 stay.

Clock tree and hold buffering
-----------------------------

Branch report of full-02's routed tree (``scripts/clock_branches.tcl``,
func, SS, mean of early and late arrival, as sign-off states latency):

.. list-table::
   :header-rows: 1

   * - Branch
     - Clock pins
     - Min / mean / max (ps)
   * - free-running registers
     - 368
     - 359.5 / 373.2 / 384.9
   * - lane groups 0 to 3 (gates at 172 to 234 ps)
     - 4 x 469
     - 294.5 / 310.9 to 352.6 / 359.4
   * - other gates of u_mac_array (18)
     - 1,971
     - 341.5 / 384.5 / 420.9
   * - SRAM clock pins (18 gates)
     - 18
     - 277.3 / 322.8 / 392.0
   * - APB registers on pclk
     - 87
     - 164.3 to 176.6

Of the 352 ps mean insertion, 152 ps are trunk buffers, 78 ps delay
buffers that the tree builder put on the trunk, 24 ps the ICG and 97 ps
the buffers below it. About 108 of the 126 ps of skew is imbalance between
branches. The free-running registers hang on a 12-deep delay chain off the
port (246 ps), and a branch behind six delay buffers overshoots its
shallow subtree. Because the free-running tree splits at the port, paths
between it and the gated branches get no reconvergence credit.

The hold cells, by the class of path they sit on (func, FF, full-02):

.. list-table::
   :header-rows: 1

   * - Class
     - Buffers
     - Clock difference, mean / max (ps)
   * - scan link (QN to SI)
     - 4,545
     - 4.3 / 57.6
   * - gated to another gate
     - 716
     - 15.1 / 51.4
   * - port to register
     - 323
     - 1.3 / 16.9
   * - gated to free, free to gated
     - 38
     - 20.6 / 35.1
   * - register to macro, macro to register, same branch
     - 6
     -

Scan links take 81% of them. Their clock difference is small; the need
comes from the scan input's hold time on a direct QN-to-SI link, so skew
is not the main cause. About 37% of the buffers were there only for the
10 ps margin. What we changed: hold repair may now take the kit's delay
cells (HB1 to HB4, barred from every other repair), which give several
BUFx2 delays in one cell. full-03 has 3,617 hold cells (3,616 of them
delay cells) against 5,633 BUFx2 in full-02, and the placed design has
72,797 cells of 10,576 um² against 74,795 of 10,614 um². By class at FF:
3,130 on scan links, 321 between gated branches, 142 from ports. At FF the
paths keep 39 ps of hold slack on average with their delay cell, and 1,845
of the cells are there only for the 10 ps margin, since one delay cell
gives about 38 ps where a few were needed. The tree's structure (the delay chain on
the free-running branch and the trunk delay buffers) is unchanged in this
run, and the skew with it (123.8 ps against 126 ps, insertion 357 ps).

The SRAM clock pins lead the registers by 29 ps on average (full-02) and
29.5 ps (full-03, before the ECO), not the 60 ps planned, because each SRAM gate can
only move to a tap up its own buffer chain. The plan's reason for the lead
was the macros' input hold; with 29 ps, only 3 hold buffers sit on
register-to-macro paths, so the lead as reached serves the plan's purpose.
``advance_macro_clocks`` leaves ten tree cells that serve no clock pin
(five drive nothing); they stay listed.

Regions (R11)
-------------

The MAC array's registers were put in an inclusive region between the two
weight macros (4,904 registers) in a placement trial. Global placement
ignored a region without a group: its result was identical to the
unfenced run (+30.2 ps after global placement). This version's global
placer makes a grouped region a hard boundary and places no other cell in
it, and repair and clock buffers join no group, so the array's own logic
and buffers would be pushed out. We did not take that into the full run.
The layout picture now gives each cell its unit. The array fills the
space between the weight macros and also the strip under the bank ring and
the west weight macro along the south edge; full-02's worst path ran
through that strip (above). In full-03 the routed database met setup
by +3.2 ps at SS without fences.

Not run or left open
--------------------

Other figures of the sign-off run: clock slew 43.4 ps at TT (limit 60),
port skew 26 ps on core_clk in the functional mode, IR drop 1.69%
(11.8 mV), 518,159 um of signal wire, SLVT 2.8%. The hand-off views
(``make views``) ran for the first time: 61 read-back checks pass, and the
hand-off power report gives 15.30 mW full load and 1.84 mW idle for the
standard cells at TT (12.0%), with 6.36 mW of SRAM estimates at full load.
The own checks (``scripts/own_checks.sh``) pass 7 of 7: the 8 chains of
1,330 and 1,331 flops shift in the gate-level run, the four-state reset
run, the fetch bound, SLVT 2.8%, the outline at 54.0%, the floorplan check
and the idle ratio.

Still open:

* shift-mode hold and slew, above, until the ECO's detailed route lands;
* the placement-stage shift-hold stage still reads the shift SDC as
  written, so it sees only the free-running and APB flops (10 to 19
  endpoints); the ECO's sessions have the fix, the stage has not;
* the views' own check of the shift SDC is timed the same blind way
  (``sdc shift timing`` compares the written SDC with the block in that
  mode, both without the gated flops);
* the test-mux tap is set at the clock tree from estimates that put the
  pclk flops 19.7 ps late, where the routed database has them 35.8 ps late;
* ten clock-tree cells serve no clock pin, and the tree's delay chain on
  the free-running branch and its trunk delay buffers are unchanged;
* eight tie-low cells drive nothing;
* regions are not fenced (R11).
