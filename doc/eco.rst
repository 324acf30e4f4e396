Engineering change: release 1.3
===============================

Release 1.3 is a functional ECO on the signed-off database of release 1.2.
It changes the APB interface so that every transfer that the core answers
completes for any core_clk period from 941 ps to 10 ns, with pclk at 10 ns,
and so that an answer to the request just before never completes a
transfer. Release 1.2's RTL, bench, constraints and flow scripts are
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
  write B with A's response. A one-bit tag tells only neighbouring
  transfers apart, and release 1.3 raised the next request while the core
  could still hold the old one, so a late answer could complete the
  transfer two after it. Release 1.6 mends that in its own patch
  (Inkberry-TAU releases, section Release 1.6).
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

Metal-only change: release 1.6
==============================

Release 1.6's metal revision changes the specification on the spare base
(the plan's section Spare cells and a metal revision) in the metal layers
alone: an electron (pid 1) becomes a seed candidate, and the ID register
reads 0x54415502. The RTL, bench, four-state bench, model and case
generator are patched in copies (``metal/*.patch``, applied by
``scripts/metal_src.sh`` after release 1.3's and the spare base's), and
the patched RTL synthesized with the frozen settings
(``build/metal/1_synth.v``) is the reference for equivalence.

The netlist patch
-----------------

The change on the netlist is not a difference of two syntheses. It is
written by hand on the spare base's final netlist in
``metal/netlist.patch`` and has three edits:

- ``is_seed`` is one OA211, (A1 or A2) and B and C. B is the pt compare,
  C is "not pid[2] and (pid[0] or not pid[1])", and the pair A1 "not
  pid[0]" and A2 "pid[1]" leaves out pid 1. C alone is the new rule, pid
  in {0, 1, 3}, so A2 is tied high and the compare path keeps its gate.
- ID bit 0 goes from 1 to 0. The AND4 in front of ``response_data[0]``
  means "no source reads a 1", and its input A, "not the ID register"
  (the OR2 ``_108419_``), holds it at 0 on an ID read. Synthesis left the
  AND4's other inputs free on an ID read, since the bit read 1 there
  anyway, so tying A high is not enough. A spare INV of ``_108419_`` ("the
  ID register") and a spare OR2 of that and the AND4 drive the OAI22's B2
  in place of the AND4.
- ID bit 1 goes from 0 to 1. "Not the ID register" joins the AND3 in front
  of ``response_data[1]`` through a spare AND2, which drives the OAI22's
  B2 in place of the AND3.

A constant is taken from an island's tie cell that already drives a tie
net, not from a free TIEHI. A free TIEHI has an open output, so the
netlist does not hold it until it drives something, and sign-off counts
it as an added cell.

Four runs made the revision. ``metal-01`` took the constants from free
TIEHIs and counted 2 added cells. ``metal-02`` took them from tie nets and
tied the AND4's input A of bit 0 high, which equivalence rejected
(``u_regs.response_data[0]_reg``'s next state differs from the reference).
``metal-03`` has the INV and OR2 for bit 0 and passed equivalence, but
left three corner-spacing markers against held wires, which the route
step now checks and routes around. ``metal-04`` is the revision.

The steps
---------

``make metal-layout`` runs ``flow/metal.sh`` on the spare base's final
database in ``build/metal``:

1. ``flow/spare_map.tcl`` maps the patch. Each new gate goes on the free
   spare of its function nearest to the centroid of the cells that it
   connects to, within 20 um, and a rewire to 1 takes the nearest island's
   TIEHI net. It stops on no free spare of the function within reach, on
   a target that is not a spare, and on a spare used twice
   (``make spare-map-faults`` shows each). The changed nets lose their
   wiring.
2. ``flow/metal_route.tcl`` reads the patched DEF in a scratch session,
   turns the wiring of every other net into special wiring, which the
   router keeps as it is, and routes only the changed nets on M2 to M7
   with M1 pin access. ``scripts/def_splice.py`` puts their wiring into the
   patched DEF. The router keeps corner spacing only among its own wires,
   so ``flow/metal_check.tcl`` runs the router's check on the spliced DEF,
   with every net ordinary again, around each changed net. For each
   marker, the held net's wiring next to it becomes a blockage in the next
   round's scratch session, to which the router does keep its end-of-line
   and corner rules, for up to three rounds. The spliced DEF is read back
   into the database.
3. ``flow/eco.tcl``'s final and report steps extract the parasitics and
   write the final database, netlist, DEF and reports, as every flow does.

No cell is added, removed, moved, resized or swapped to another Vt, and
fill and the power grid are unchanged. No timing repair was needed.

Measurement and results
-----------------------

The first step measured every path through the changed cones on the
spare base's routed database (``scripts/metal_measure.tcl``, functional
mode, setup at SS and hold at FF), and the same after the change:

.. list-table::
   :header-rows: 1

   * - Through
     - Endpoint
     - Spare base
     - Metal revision
   * - the seed OA211's output and its compare input B
     - ``u_ingest.u_seed_sort.held_seed_reg``
     - +206.1 ps setup, +46.1 ps hold
     - +205.9 ps, +46.0 ps
   * - its decode input C
     - the same
     - +555.2 ps, +75.3 ps
     - +555.1 ps, +75.2 ps
   * - its input A2, now tied high
     - the same
     - +540.0 ps, +131.2 ps
     - not a path
   * - the AND4 of ID bit 0, and the new INV and OR2
     - ``u_regs.response_data[0]_reg``
     - +553.9 ps, +55.2 ps
     - +505.9 ps, +76.7 ps
   * - the AND3 and OAI22 of ID bit 1, and the new AND2
     - ``u_regs.response_data[1]_reg``
     - +550.2 ps, +50.1 ps
     - +506.5 ps, +69.9 ps
   * - the register D pins
     - all three
     - worst hold +28.6 ps
     - worst hold +28.5 ps

The seed register's worst path in the spare base has +206 ps at 941 ps,
so it is not the tight path it was in grade-02 at 888 ps before repair.
The new gates lie 9 to 16 um from their centroids (spare_02 for bit 0,
spare_08 for bit 1) and cost the two ID paths 44 and 48 ps, which leaves
+505.9 ps. Hold at FF moves by less than 0.2 ps on the D pins.

The revision's sign-off run (``metal-04``) gave SIGNOFF PASS with 29
checks: the frozen table 6 of 6 with no change to the base layers, ports,
pins, pin order, outline or clock tree, and the goals 7 of 7 (0 cells
added, removed, moved or resized, 13 nets rerouted). Equivalence with the
patched RTL's synthesis proved 10,665 registers and 101 outputs, and the
bench, gate-level bench, mutants and coverage ran on the patched copies.
Setup at SS stays +36.8 ps and hold at FF +7.1 ps, as in the spare base.
