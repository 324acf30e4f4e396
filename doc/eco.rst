Engineering change: release 1.3
===============================

Release 1.3 is a functional ECO on the signed-off database of release 1.2.
It changes the APB interface so that every transfer that the core answers
completes for any core_clk period from 941 ps to 10 ns, with pclk at 10 ns,
and so that an answer to an earlier, timed-out request never completes a
later transfer. Release 1.2's RTL, bench, constraints and flow scripts are
unchanged, so that ``make`` still rebuilds its database; the change is a
patch applied to copies, and a scripted round of ECO stages on release
1.2's final routed database.

What changed and why
--------------------

Release 1.2 ended an APB transfer with PSLVERR after 8 wait states. That
covered the core's answer only while core_clk ran at 941 ps: with core_clk
at 10 ns every transfer timed out, and a chip cannot always run the engine
at full rate while it programs it (bring-up and reduced-rate test run the
core slower). The two clocks are asynchronous, so the control interface
must not depend on their ratio.

- The wait limit is 16 wait states and the last wait count at which REQ
  may be raised (ISSUE_LIMIT) is 6. Both are derived in the interface
  document, section APB transfers, from the RTL's own cycle counts: the
  previous transfer's return to zero, REQ through the core's synchronizer,
  the access (a weight write waits for write_done), and ACK back through
  the pclk synchronizer. With core_clk at 10 ns a transfer directly after
  another takes at most 12 wait states, a request raised at ISSUE_LIMIT is
  answered with at most 15, and the limit leaves one cycle of margin over
  that.
- Each request carries a one-bit tag (``u_apb_if.req_tag``) that toggles on
  each issue and is held with the request. ``tau_regs`` loads it into its
  held response (``u_regs.response_tag``) with the read data and error, and
  the pclk side takes an answer only when the tags match. This mends the
  review's finding C13 (Design review, section Release 1.3): with core_clk stopped
  and restarted around a timeout, a late answer to write A could complete
  write B with A's response.
- A transfer to a core in reset, or with core_clk stopped, still ends with
  PSLVERR, now after 16 wait states.

The patch
---------

``eco/rtl.patch`` changes ``tau_apb_if`` (the limits, a fourth
``wait_count`` bit, the tag and its compare), ``tau_regs`` (the response's
tag) and, for the two new connections between them, ``tau_engine``.
``eco/tb.patch`` changes the bench for the new specification and adds its
tests. ``scripts/eco_src.sh`` applies both to copies of ``rtl/`` and ``tb/``
under ``build/eco/src``, which ``eco/design.json`` names; ``make
eco-synth`` synthesizes the patched RTL with release 1.2's synthesis
settings (``flow/synth.tcl``) into ``build/eco/1_synth.v``, the reference
netlist of the equivalence check.

The ECO's steps
---------------

``make eco-layout`` runs them, each stage redone only when its inputs'
content changes:

1. ``20_eco_diff`` (``scripts/eco_diff.sh``, ``scripts/eco_diff.py``):
   the logic difference between release 1.2's synthesized netlist and the
   patched one. Nets are compared by structure (a combinational cell's
   master and its inputs' keys, buffers transparent, like pins swappable),
   registers by name. From the registers whose next state the RTL change
   alters (``ECO_REGISTERS`` in the Makefile: ``wait_count``, REQ,
   apb_pready, apb_pslverr, apb_prdata, the request registers and
   ``u_data_gate``) and from the new registers, the two fan-in cones are
   aligned backwards: an old cell of the same master is kept and only the
   inputs that differ are rewired, where it feeds nothing outside the
   patched cones; the rest of the new cone is added. The old cells that
   lose every load are removed.
2. ``21_eco`` (``flow/eco_functional.sh`` and ``flow/eco_functional.tcl``),
   on ``build/flow/final.odb``:

   a. remove the fill; start the incremental global route;
   b. create the new cells (the registers as scan flops under the
      reference netlist's names, the gates as ``eco_*``), rewire the kept
      cells' inputs, and remove the cells, buffers and hold cells that no
      longer drive anything;
   c. put each new flop on its clock net: ``wait_count[3]`` and ``req_tag``
      on the free-running net of ``wait_count[2:0]`` and REQ (never on
      ``u_data_gate``'s branch, review finding C16), ``response_tag`` on the
      net of the response it is held with (``u_register_gate``'s branch);
   d. put each new flop into the scan chain link that passes nearest,
      among links whose two flops share its clock net;
   e. place each new cell at the mean of the cells it connects to;
   f. repair slew, setup and hold in the functional mode on the touched
      nets alone (every other net held), start cells sized only within
      their footprint; legalize the new cells with every start cell locked;
   g. destroy the wires of the touched nets only and route them
      incrementally; the route's marker report is removed before each
      call and must end empty;
   h. extract, then repair hold in the scan shift mode in the same way,
      route what that added, and put the fill back last (review finding
      C15);
   i. write the final database, netlist, DEF and SPEF, and report both
      modes (``flow/eco.tcl``'s final and report steps, as in release
      1.2).
3. ``make eco-gds`` and ``make eco-views``: the GDS and every hand-off view
   of the ECO's database, read back, with release 1.2's scripts.

Results
-------

The release build, run ``eco-03``, made release 1.2's database and the
ECO's from a fresh clone by one ``make signoff``; its record gives the
stages, the sign-off lines of both configurations and the release runs.
The difference that ``20_eco_diff`` found, cell by cell, and the leaf nets
and scan links that the new flops joined are in the record of ``eco-01``,
whose database ``eco-02`` and ``eco-03`` made again byte for byte.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``full-10``)
     - Release 1.3 (``eco-03``)
   * - Synthesized difference
     -
     - 32 cells added, 25 removed, 47 rewired
   * - ECO's database
     -
     - 48 cells added, 22 removed, 0 moved, 124 nets routed again, 0 router markers
   * - Frozen table against release 1.2
     -
     - ports, pins, pin order, outline, placement and clock tree unchanged
       (7 of 7), the 22 removed cells and the 3 new flops as exceptions
   * - Setup at SS, func
     - +16.4 ps, TNS 0
     - +16.4 ps, TNS 0
   * - Hold, func and shift, worst
     - +9.6 ps
     - +9.6 ps
   * - Worst data slew
     - 280.2 ps at FF (277.8 at SS)
     - 300.2 ps at SS (280.2 at FF)
   * - Clock slew at TT, port skew
     - 55.6, 24.0 ps
     - 55.6, 24.2 ps
   * - Power at TT, idle ratio
     - 49.4 mW, 11.16%
     - 49.4 mW, 11.16%
   * - Scan chains
     - 1,330 and 1,331 flops
     - 1,330 to 1,334 flops
   * - Die
     - 27,119 um²
     - 27,119 um²
   * - Longest APB transfer at core_clk 10 ns
     - every transfer times out after 8 wait states
     - 12 wait states after another transfer, 15 for a request raised at
       ISSUE_LIMIT
