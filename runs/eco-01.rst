eco-01: release 1.3's functional ECO on release 1.2's database, first run
========================================================================

eco-01 is the first whole run of the release 1.3 ECO (the engineering
change document, ``doc/eco.rst``) on release 1.2's final database. The
start is ``full-10``'s build, copied into this work tree's ``build/`` (its
stage digests match the committed flow, so no stage of release 1.2 ran
again). It is a development run, not the release build: the release is to
be built from a fresh clone by one ``make signoff``.

How it ran
----------

``make eco-diff`` and ``make eco-layout THREADS=8`` ran the difference and
the apply step (``flow/eco_functional.tcl``, step apply, with the script as
it stood then: its apply path is the committed one). The later steps were
run by hand, in the committed script's order and with its commands
(``flow/eco_functional.sh`` from the first hold step on): the hold steps of
each mode first stopped the stage because the script changed under it.
Two faults of the script were found on the way and mended before the
commit: the port sources (a rewired pin took the port's net and left the
port's input buffer and its hold cell without loads, which the sweep then
removed; the script now reads the end of the port's buffer chain and stops
on any sweep that would remove a port's buffer), and the renaming of the
repair's cells, which also renamed the 330,436 fill cells of the last step;
these were renamed back in the database before the final step (by a
one-off script in the session's scratch folder), and the committed script
renames before the fill is placed. So the database of this run is the one
that the committed scripts make, but it was not made by one ``make``
stage; the release build makes it so.

The difference
--------------

``scripts/eco_diff.py`` on release 1.2's synthesized netlist (69,782
cells) and the patched RTL's (69,716; the whole-design mapping moved
elsewhere too, which the patch leaves alone and the equivalence check
proves):

.. code-block:: text

   registers with a new next state: 82 (wait_count, REQ, apb_pready,
     apb_pslverr, apb_prdata, the request registers, u_data_gate)
   registers added: 3: u_apb_if.req_tag_reg u_apb_if.wait_count[3]_reg
     u_regs.response_tag_reg
   combinational cells added: 29
   old cells kept with rewired inputs: 47 (63 pins)
   old cells swept (no loads left): 25
   synthesized difference: 32 cells added, 25 removed, 47 rewired

The report, with every added cell and its inputs, every rewired pin and
every swept cell, is ``build/eco/reports/20_eco_diff.rpt``; it is not
committed, and ``make eco-diff`` writes it again.

On the database
---------------

.. list-table::
   :header-rows: 1

   * - Step
     - What it did
   * - apply
     - 32 cells created (3 scan flops, 29 gates), 63 pins rewired, 22
       cells without loads removed (21 of the synthesized difference's
       25, the other 4 being synthesis buffers that release 1.2's repair
       had already removed, and one placement buffer, place2931);
       repair_design 9 buffers on 2 nets, no setup repair needed,
       5 delay cells for hold (19 endpoints within the 10 ps margin on
       the placement estimate); 89 nets routed again, 0 markers
   * - hold, func
     - on the extracted parasitics: setup WNS 0, hold +26.0 ps at SS and
       +9.6 ps at FF before; 1 delay cell (5 endpoints within the
       margin); 2 nets routed again, 0 markers
   * - hold, shift
     - hold +7.9 ps at SS and +5.6 ps at FF before; 1 delay cell (27
       endpoints within the margin, the repair held to the ECO's 92 nets);
       2 nets routed again, 0 markers; fill put back
   * - final
     - flow/eco.tcl's final step: worst setup +16.4 ps at SS in the flow's
       own report, hold +26.0 ps at SS and +9.6 ps at FF; 69,853
       standard cells, 10,181.2 um² (release 1.2: 10,178.9)

Cells added 48 (the 32 of the patch, 9 buffers and 7 delay cells of the
repairs), removed 22. No start cell moved or changed width.

Scan: each new flop joined the chain link that passes nearest among links
on its own clock net (``build/eco/reports/21_eco_scan.txt``):

.. code-block:: text

   flop                        after                        before                         detour   clock net
   u_apb_if.req_tag_reg        apb_pslverr_reg              u_apb_reset.u_sync.stage1_reg  5.50 um  clock_leaf_31469_0_net
   u_apb_if.wait_count[3]_reg  u_apb_if.wait_count[1]_reg   u_apb_if.wait_count[0]_reg     0.14 um  clock_leaf_31469_0_net
   u_regs.response_tag_reg     u_regs.weight_word_index[0]  u_regs.row_pending_reg         1.57 um  clock_leaf_68529_3_net

All three links lie on chain 3, which went from 1,331 flops to 1,334; the
chains hold 1,330 to 1,334 flops (0.30% apart, within 10%), and chain 3 is
now non-inverting.

The clock leaf nets that the new flops joined, at SS in the functional
mode with routed parasitics (``scripts/eco_leaf_report.tcl`` on both
databases):

.. list-table::
   :header-rows: 1

   * - Leaf buffer
     - Branch
     - Sinks
     - Driver's output slew (ps)
     - Mean arrival at its sinks (ps)
   * - clock_leaf_31469_0
     - pclk, free-running (REQ, wait_count)
     - 12 to 14
     - 30.2 to 33.9
     - 160.3 to 162.1
   * - clock_leaf_68529_3
     - core_clk, ``u_regs.u_register_gate`` (the response)
     - 20 to 21
     - 50.2 to 55.0
     - 255.1 to 257.6

The leaf nets were routed again with the rest of the touched nets, which
accounts for part of each change besides the new sink.

Sign-off
--------

The ECO configuration's whole run, ``signoff run
signoff/tau_engine_eco.toml -D flow=build/eco -D start=build/flow --record
-j 8`` (the tool's own lines, notes left out):

.. code-block:: text

   FAIL  crossings    7 of 9 items passed, 231 s
           fail qualified/u_apb_if.req_tag: matches no crossing that an earlier entry has not taken
           fail qualified/u_regs.response_tag: matches no crossing that an earlier entry has not taken
   PASS  bench        16 of 16 items passed, 250 s
   FAIL  frozen       6 of 7 items passed, 299 s
           fail listed: 1 frozen.except names that match no change: eco_*
   PASS  coverage     4 of 4 items passed, 300 s
   PASS  electrical   13 of 13 items passed, 352 s
   PASS  slack        36 of 36 items passed, 359 s
   PASS  lvs          7 of 7 items passed, 418 s
   PASS  clocks       13 of 13 items passed, 616 s
   PASS  equiv        6 of 6 items passed, 805 s
   PASS  power        4 of 4 items passed, 984 s
   PASS  routing      5 of 5 items passed, 1077 s
   PASS  gatesim      24 of 24 items passed, 1321 s
   PASS  drc          3 of 3 items passed, 1336 s
   PASS  mutants      2 of 2 items passed, 1481 s
   PASS  rtl          7 of 7 items passed, 1598 s
   PASS  goals        6 of 6 items passed, 0 s
   SIGNOFF FAIL tau_engine_eco (not signed off): 27 passed; failed: crossings, frozen

Both failures were of the configuration, not the design. The tag
crossings were named by their nets' RTL names, which match no register:
the flops are ``u_apb_if.req_tag_reg`` and ``u_regs.response_tag_reg``, and
the general entries (``u_apb_if.req_*`` qualified, ``u_regs.response_*``
qualified) had taken and passed them. The frozen table listed ``eco_*``,
but added cells are no change that the kept items see (only the new flops,
as clock sinks, are). With both mended, ``--only crossings,frozen,goals``
gave crossings 9 of 9 and frozen 7 of 7, and the ECO's four goals passed
(the two goals of the locked limits have no figure in such a partial run).
The whole configuration was not run again.

Figures of the run: setup +16.4 ps at SS in the functional mode (TT
+146.7, FF +212.1), hold +9.6 ps (func 26.0/16.3/9.6 ps and shift
13.3/10.4/9.6 ps at SS/TT/FF), power 49.43 mW at TT (clock network 2.47
mW), clock skew 55.2 ps, latency 232.6 ps, clock slew at TT 55.6 ps, port
skew 24.2 ps, die 27,119 um², cell area 10,181.2 um²; cells moved 0, added
48, removed 22, resized 0, nets rerouted 124 (93 that the ECO's steps
touched, 31 neighbours that the router moved). The own checks
(``scripts/own_checks.sh`` with ``FLOW_DIR=build/eco``) passed 7 of 7,
the idle ratio 11.16% (1.629 mW idle over 14.596 mW full load), and the
views read back with 60 checks passing and none failing.

The bench patch's three new runs (``apb_periods``, ``apb_wait_limit``,
``apb_late_answer``) measured these longest waits against the interface's
figures, from the run of design, bench, coverage and mutants on the patch:

.. list-table::
   :header-rows: 1

   * - core_clk
     - register, back to back
     - register, after idle
     - weight, back to back
     - weight, after idle
   * - 941 ps
     - 4 (4)
     - 3 (3)
     - 4 (4)
     - 3 (3)
   * - 1.537 ns
     - 4 (4)
     - 3 (3)
     - 4 (4)
     - 3 (3)
   * - 2.973 ns
     - 4 (4)
     - 3 (3)
     - 5 (5)
     - 4 (4)
   * - 6.089 ns
     - 6 (6)
     - 4 (4)
     - 7 (8)
     - 6 (6)
   * - 10 ns
     - 10 (10)
     - 6 (6)
     - 12 (12)
     - 8 (8)

A write whose request a core reset held back to ISSUE_LIMIT completed OKAY
after 15 wait states at 10 ns, the interface's figure, and every later
release ended with PSLVERR at 16 with nothing written. Each new run was seen
to fail on a planted fault in a scratch copy of the patched RTL (the tag
compare dropped: ``apb_late_answer``; the limit at 8: all three; REQ one
cycle after ISSUE_LIMIT: ``apb_wait_limit``). Mutants caught 28 of 30 and
19 of 20 in control logic, none surviving in ``tau_apb_if`` or
``tau_regs``.

The 1,031 markers of full-10
----------------------------

Before the ECO relied on the incremental router, the 1,031 markers that
``full-10``'s shift step reported were read again
(``reports/14_eco_shift.drc.rpt`` and ``logs/14_eco.log`` of that build).
They are stale: the two detailed routes that stopped on a pin without
access (DRT-1231) had committed their markers to the router's list before
the error, the third call, in the same session, carried that list along
without reading the design again, and no worker of its could see those
markers, since rebuilding the region query leaves them out of its index.

- The report holds exactly 1,031 records: 465 shorts, 390 end-of-line
  keep-outs, 101 metal spacing, 39 end-of-line spacing, 30 cut spacing and
  6 cut shorts, 503 on M2 and 357 on M3. 1,030 of them name one of the 286
  nets that the shift step routed again; the nets named most are net3671
  (65 records), VSS (49), clock_leaf_47729_4_net (47), net3213 (36) and
  u_ingest.beat_record[15] (34). 865 lie within 10 um of the step's 29 new
  delay cells, and 84 within 10 um of the two cells whose pins had no
  access.
- The counts run 0 to 343 in the first call (stopped), 343 to 1,031 in the
  second (stopped), and 1,031 throughout the third: its own markers were
  1,255, 61, 32 and 0 after its iterations 0 to 3, and iterations 4 to 64
  took no CPU time. The report is written once, by the call that completes,
  so it lists the carried markers as its own; 139 records are repeats.
- On the final database the router's stand-alone check (``drt::check_drc``
  on the whole die) gives the same 377 small markers as on the shift step's
  input, none of which overlaps a reported marker, and the main route's own
  report is empty; sign-off's routing, DRC and LVS find nothing. So the
  shift step added no violation. The 129 markers of ``full-07`` and the 343
  of the no-retry experiment came about the same way.
- The database keeps the stale markers in its marker category, so a viewer
  of ``full-10``'s database shows them.

The ECO's route (``flow/eco_functional.tcl``) removes its marker report
before each call, reports both the report's count and the last iteration's
count, and stops the stage on any marker. Its retry on a pin without
access still runs in the same session, so a retry would carry stale
markers and stop the stage rather than pass it; eco-01 needed no retry.
