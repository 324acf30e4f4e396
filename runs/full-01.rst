full-01: first pass to GDS and the first whole sign-off run
============================================================

The run took the trial-04 placement through the clock tree, shift-mode hold
repair, global and detailed routing, fill, extraction and GDS, with 8
threads, and then ran ``signoff run signoff/tau_engine.toml --record`` and
``scripts/own_checks.sh`` on the result. The scripts are those of the commit
that adds the flow from clock tree to GDS. The functional SDC was refined
during the run (the scan-link bounds no longer cover pclk-to-pclk links), so
the stages from global routing on read the committed SDC and the earlier
ones its previous form.

Sign-off verdict: **SIGNOFF FAIL**. The checks that fail with findings are
slack, gatesim, power, ir and structure. Every other check passed, and was
listed as failed only because its row in ``signoff/pending`` still said
that it had not run. The own checks passed 7 of 7.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup WNS (ps)
     - Hold
     - Overflow, DRC
     - Cells
     - Cell area (um²)
   * - clock tree and repair
     - 0 (+3.2)
     - 0 misses at SS and FF, 1,768 hold buffers
     -
     - 72,246
     - 10,433
   * - shift-mode hold
     - n/a
     - 20 misses down to -390 ps fixed, 129 buffers
     -
     -
     -
   * - global route and repair
     - -0.4
     - 347 misses fixed, 337 buffers
     - 0 overflow, M2 at 46%
     - 72,733
     - 10,469
   * - detailed route
     -
     -
     - 0 markers after 7 iterations, 41 min
     -
     -
   * - final, own extraction
     - -0.5
     - -4.5 ps at FF, 18 endpoints
     -
     - 72,733
     - 10,469
   * - sign-off
     - -0.5 (func SS)
     - -8.8 ps (func FF), -490 ps (shift SS)
     - routing and drc clean
     -
     - 10,470

Sign-off lines::

    fail setup/func/SS: -0.000463 ns, u_pool.members[2]_reg/QN to u_pool.sum[99]_reg/D; 1 of 22494 endpoints miss
    fail hold/func/FF: -0.008841 ns, cand_tvalid to u_ingest.cand_ready_reg/D; 7 of 22485 endpoints miss
    fail hold/shift/SS: -0.49034 ns, scan_in[2] to apb_prdata[19]_reg/SI; 78 of 22492 endpoints miss
    error final/build: the final netlist lacks the RTL's ports cand_tdata, tau_tdata, apb_paddr, apb_pwdata, apb_prdata and 2 more
    fail unread_input: 4 unread inputs not listed under [[allow]]: apb_paddr[0], apb_paddr[1], cand_tdata[46], cand_tdata[47]

Figures: clock slew 50.9 ps at TT (limit 60), clock latency 334 ps, die
27,119 um², 512,280 um of signal wire, SLVT 2.7% of cells, idle ratio 13.0%
(own power report, 2.01 mW idle against 15.44 mW full load at TT), scan
chains of 1,330 and 1,331 flops shifting correctly in the gate-level run.
The drc check ran the deck on 59 of 294 windows, and lvs traced metal and
vias only, since the kit has no LVS deck. The fakeram macros are black
boxes in both.

Causes and fixes
----------------

**Shift hold.** The tree builder saw the test clock mux's core_clk input
as one more sink of core_clk and balanced it against the registers with a
chain of 20 delay buffers (about 400 ps). In shift mode the 87 pclk flops
are clocked through that chain, about 450 ps after their chain neighbours.
The flow's shift-hold stage fixed the 20 misses it saw with placement
parasitics, but the routed skew left 78 to 85. The fix is in
``flow/cts.tcl``: the mux input is left off the tree and then tapped from
the core_clk tree where the pclk flops arrive with the core_clk registers.

**Bus ports.** Synthesis ran ``splitnets -ports``, so every port bus
became single-bit ports with escaped names, which the gate-level bench,
the power run and the drop analysis cannot bind to. Synthesis now keeps the
buses, and the scan-port lookups and pin constraints use plain bus-bit
names.

**Small setup and hold misses.** The flow's repairs left margins of 0 and
5 ps, and sign-off's extraction differs from the flow's by up to 9 ps. The
hold margin of the flow is now 10 ps, and the repair after global routing
has a setup margin of 10 ps.

**Unread inputs.** The two low APB address bits and candidate bits 47:46
are unused by the specification and are now listed under ``[[allow]]``.

The ECO stage (``flow/eco.tcl``) was tried on this database, to repair the
last misses on extracted parasitics. Its incremental global route stopped
with GRT-0116 after GRT-0304 warnings on nets whose pins had moved, so the
stage writes the final views without repair until that is solved.

.. image:: full-01_layout.png
   :alt: Routed full-01, cells coloured by unit, fill in grey

Not run: the hand-off views (``make views``), and the power and drop checks
of sign-off (see above).
