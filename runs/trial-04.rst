trial-04: per-lane load controls and scan links bounded both ways
=================================================================

The run used the RTL, constraints and scripts of the commit that adds this
record, with 8 threads. It is the first run in which every path, scan links
included, meets the trial goal of -47 ps at detailed placement.

Three changes came from trial-03:

* ``tau_mac_array`` registers its own copy of the four accumulator load
  controls in each lane (``preload_low``, ``preload_l2``, ``load`` and, in
  the paired lanes, ``pair``). In trial-03 one register drove about 750
  accumulator bits and bias gates through a tree of placement buffers. The
  copies carry ``keep``, because synthesis merges equal registers
  otherwise, and they run on the lane group's gated clock (see below).
* ``flow/scan_stitch.tcl`` puts the 87 pclk flops at the head of each chain
  that holds any, and stops with FLW-44 if a chain passes from a core_clk
  flop back to a pclk flop.
* The functional SDC bounds the scan links from pclk flops into core_clk
  scan inputs, and from core_clk (scan_in included) into the scan inputs of
  pclk flops, by one core_clk period without a hold check. The earlier
  exception passed through all 10,644 scan inputs, which made the timer
  spend minutes building path tags once the clocks were propagated, so the
  bounds now name the pclk flops and their scan inputs.

.. list-table::
   :header-rows: 1

   * - Stage
     - WNS (ps)
     - Worst slack (ps)
     - Cells
     - Cell area (um²)
   * - global placement
     - 0
     - +23.4
     - 67,479
     - 9,860
   * - repair
     - 0
     - +11.6
     - 67,943
     - 9,980
   * - detailed placement
     - 0
     - +14.1
     - 67,943
     - 9,980

The worst endpoints after detailed placement::

    14.1  u_mac_array  u_mac_array  u_mac_array.lane[12].paired.u_lane.pair_product[14]_reg/D
    24.6  u_regs       u_regs       u_regs.event_count[31]_reg/D
    26.0  top          top          descriptors[435]_reg/D

The per-lane copies removed about 3,200 buffer cells against trial-03
(71,140 cells). SLVT is 2.8% of cells. The floorplan check passes all 21
items, the chains hold 1,330 or 1,331 flops, and ``signoff run --early``
passes lock, placement, sdc, constrained and exceptions on this database.

The copies were first clocked by the free-running core_clk. A trial clock
tree on the trial-03 database then showed why that is poor: the tree gives
the free-running flops 14 delay buffers to balance them against the gated
branches, and the worst accumulator path started at 440 ps on that branch
and ended at 340 ps on its lane group's gated branch, which with the 5%
derate cost 115 ps of setup. The lane group's gate is on in every cycle in
which an operation of the group is in stage 2, which is when the copies
load, so they now share the accumulator's branch. The bench passes
unchanged.

.. image:: trial-04_placement.png
   :alt: Detailed placement of trial-04, cells coloured by unit

Hold, routing, overflow and DRC belong to the first full run.
