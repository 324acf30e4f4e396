metal-04: the metal revision of release 1.6
===========================================

metal-04 is the metal revision on ``spare-01``'s final database, built by
``make metal-layout``, ``metal-gds`` and ``metal-views`` at 4 threads in
``build/metal`` from the working tree of ``9e185ae``, and signed off with
``signoff/tau_engine_metal.toml``. Its patch is ``metal/netlist.patch``
(the seed OA211's A2 tied high; a spare INV and OR2 for ID bit 0; a spare
AND2 for ID bit 1), and its reference netlist is the patched RTL
synthesized with the frozen settings (``build/metal/1_synth.v``).

The patch on spares
-------------------

``flow/spare_map.tcl``:

::

   [INFO FLW-0313] metal/netlist.patch: 3 gates, 3 rewires, 0 orphans
   [INFO FLW-0323] 3 gates placed on spares, the farthest 15.9 um from its centroid (reach 20 um)
   [INFO FLW-0328] 3 gates, 3 rewires and 0 orphans applied; 13 nets changed

.. list-table::
   :header-rows: 1

   * - Gate or pin
     - Function
     - Spare
     - Distance from centroid
   * - ``id0_select``
     - INV
     - ``spare_02_inv_1``
     - 14.8 um
   * - ``id0_or``
     - OR2
     - ``spare_02_or2_0``
     - 9.4 um
   * - ``id1_and``
     - AND2
     - ``spare_08_and2_1``
     - 16.0 um
   * - ``_124076_/A2`` tied high
     - TIEHI net
     - ``spare_49_tiehi_2`` (a tie driver)
     - 7.5 um

The route, splice and check loop held 71,959 nets as special wiring and
routed the 13 changed nets in three rounds:

.. list-table::
   :header-rows: 1

   * - Round
     - Blockages on held wiring
     - Router markers in the scratch session
     - Markers on the changed nets after the splice
   * - 1
     - 0
     - 0
     - 3 corner spacing (M2, M3, M3)
   * - 2
     - 5
     - 0
     - 1 corner spacing (M3, ``spare_49_tiehi_2_net`` and ``net4785``)
   * - 3
     - 7
     - 0
     - 0

The layout is ``metal-04_layout.png``, with the islands and the four
spares used ringed.

Timing through the changed cones
--------------------------------

``scripts/metal_measure.tcl`` on the final database and its extraction,
functional mode (the engineering change document has the table against
the spare base): the seed register's paths +205.9 ps at SS and +46.0 ps
of hold at FF, ID bit 0 +505.9 and +28.5 ps, ID bit 1 +506.5 and +28.8
ps. The flow's final report gives +36.8 ps setup at SS and +7.1 ps hold
at FF, the spare base's figures.

Sign-off
--------

``signoff run signoff/tau_engine_metal.toml --record -j 4`` (inside
``scripts/peak_memory.sh``, which measured 15,857 MiB at most):

::

   PASS  frozen       6 of 6 items passed, 151 s
   PASS  equiv        6 of 6 items passed, 166 s
   PASS  routing      5 of 5 items passed, 943 s
   PASS  goals        7 of 7 items passed, 0 s
   SIGNOFF PASS tau_engine_metal: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - metal-04
   * - Frozen against the spare base
     - base layers, ports, pins, pin order, outline, clock tree
     - 6 of 6, 0 changes
   * - Goals
     - 0 cells added, removed, moved, resized; at most 13 nets rerouted
     - 0, 0, 0, 0; 13
   * - Setup, func, SS TT FF
     - at least +10 ps at SS
     - +36.8 ps (TNS 0), +167.7, +226.5 ps
   * - Hold, func and shift, SS TT FF
     - no negative slack
     - func +22.9, +15.0, +7.1 ps; shift +13.4, +12.8, +7.1 ps
   * - Data slew, capacitance, clock slew at TT, port skew
     - 304 ps, Liberty, 60 ps, 47.05 ps
     - 266.8 ps, 17.8 of 23.0 fF, 48.7 ps, 21.3 ps
   * - Power at TT, idle ratio, SLVT, static drop
     - reported
     - 49.75 mW (34.76 mW macro estimates), 11.34%, 3.34%, 1.62% VDD and
       1.69% VSS
   * - Scan
     - unchanged chains, each shifts
     - 1,330 and 1,331 flops, all 8 shift, 110 spare flops left out
   * - Equivalence with the patched RTL's synthesis
     - proved
     - 101 outputs, 10,665 registers, 1,142 macro inputs
   * - Bench, gate-level bench, mutants, coverage
     - on the patched copies
     - 12 of 12 runs at 768 cycles per event; 24 of 24; 28 of 30 and 19
       of 20; 100% lines and 99.7% branches
   * - DRC, LVS, routing
     - clean
     - 0 markers of 258 rules, LVS 7 of 7, 0 opens, shorts or router
       violations
   * - Views
     - read back as release 1.4's
     - 139 read-back checks pass

The own checks (``make metal-own-checks``) passed 10 of 10: scan shift,
the four-state run on the patched bench (ID 0x54415502), fetch bound, SLVT
share, outline, floorplan (110 spare flops left out), footprint, abstract,
placement start and idle ratio on the patched cases.

Not checked here
----------------

- The revision was not built inside one ``make signoff`` from a fresh
  clone, and ``--release`` was not run.
- The shift-mode hold figure at TT moved from +14.1 to +12.8 ps between
  the spare base and the revision; the rerouted tie and select nets are
  the only wiring that changed.
