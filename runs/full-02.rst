full-02: bus ports, test clock mux off the tree, 10 ps margins
=================================================================

The run rebuilt the design from synthesis with the fixes of full-01, with 8
threads, and then ran ``signoff run signoff/tau_engine.toml --record`` and
``scripts/own_checks.sh``. The scripts are those of the full-01 commit,
with the ECO stage's repair switched off.

Sign-off verdict: **SIGNOFF FAIL**, 19 checks passed. The fixes of full-01
all worked: gatesim, power and ir run and pass on the bus ports, functional
hold is met at every corner, and the shift-hold miss fell from -490 ps to
-72 ps. What fails now:

* slack: setup -15.4 ps at SS on 6 endpoints, shift hold -72.4 ps at SS on
  62 endpoints;
* electrical: 54 to 105 pins over the 320 ps slew limit, worst 373 ps at FF;
* routing, drc and lvs: the final database has lost the router's patches.

.. list-table::
   :header-rows: 1

   * - Stage
     - Setup (ps)
     - Hold
     - Overflow, DRC
     - Cells
     - Cell area (um²)
   * - detailed placement
     - +18.0
     -
     -
     -
     -
   * - clock tree and repair
     - +4.7
     - 3,608 hold buffers at a 10 ps margin
     -
     -
     -
   * - shift-mode hold
     -
     - 11 misses, worst -29 ps (was -390 ps), 15 buffers
     -
     -
     -
   * - global route and repair
     - +8.9
     - 204 hold buffers, +10.0 ps after
     - 0 overflow
     -
     -
   * - detailed route
     -
     -
     - 0 markers after 7 iterations, 53 min
     -
     -
   * - sign-off
     - -15.4 (func SS)
     - func +1.4 ps (FF), shift -72.4 ps (SS)
     - see below
     - 74,795
     - 10,614

Sign-off lines::

    fail setup/func/SS: -0.015443 ns, u_mac_array.post_shift[2]_reg/QN to lane_result[116]_reg/D; 6 of 22494 endpoints miss
    fail hold/shift/SS: -0.072395 ns, scan_in[2] to apb_prdata[24]_reg/SI; 62 of 22492 endpoints miss
    fail slew/func/FF: 105 pins over; worst _091256_/A 0.3728 ns (at most 0.32)
    fail rules/Min_Area/M2: 21838 in routing/violations.txt
    note: no wire has a patch: extract_parasitics drops them, so write the database and the DEF before it

Figures: clock slew 41.9 ps at TT (limit 60), clock skew 126 ps, port skew
30 ps, IR drop 1.69% (11.8 mV, limit 3%), power 50.2 mW at TT of which
34.8 mW are the macros' full-rate estimates, SLVT 2.7%, idle ratio 12.0%
(own power report: 1.84 mW idle against 15.40 mW full load), 74,795 placed
cells at 56.9% utilization, 519,633 um of signal wire. The own checks pass
7 of 7 once the power report binds bus ports (its first attempt in this
run failed to build the gate-level bench, because the script expected one
port a bit).

Causes
------

**Lost patches.** The ECO stage extracted parasitics to decide whether to
repair, and only then wrote the final database and DEF. Extraction drops
the router's patches, so the final DEF held 6 RECT patches where the filled
database holds 131,464, and the GDS lacked them. ``flow/eco.tcl`` now writes
the final database, DEF and netlist before any extraction. The same layout
written from the filled database (``13_finish.odb``) with a DEF and GDS of
its own passes routing, lvs and drc in ``signoff run --only
routing,lvs,drc`` (PASS on all three). A rerun of the corrected ECO stage on
the same filled database wrote a final DEF with all 131,464 patches.

**Setup.** The six endpoints are bits of one lane result, launched by
``u_mac_array.post_shift`` and ending at the top-level ``lane_result``
registers. The repair after global routing left +8.9 ps, and routing cost
another 24 ps on these bits. No repair ran on the routed database, because
the ECO stage's repair is still switched off.

**Shift hold.** The test clock mux now taps core_clk 0.6 ps from the
185 ps aimed at, and the pclk flops arrive in shift mode with the core_clk
registers (190.6 ps mean from pclk, 378 ps mean for core_clk). The flow's
shift-hold stage saw 11 misses and fixed them with placement parasitics,
but sign-off finds 62 from scan_in into the pclk flops' scan inputs. This
was not diagnosed further in this run. A shift-mode hold repair after
global routing, or in the ECO stage, is the next step.

**Slew.** A few high-fanout nets exceed 320 ps once routed. The repair
after global routing now aims 20% under the slew and capacitance limits.
That setting has not run yet.

Not run: ``make views``. The layout picture of full-01 stands for this run,
whose floorplan and placement look the same.
