First synthesis at full size
============================

Synthesis of the full RTL at SS with LVT and SLVT cells, flat, as the flow
runs it (``make synth``, report ``build/flow/reports/1_synth_stat.rpt``),
gave 70,032 cells and 12,942 um² including the 18 macros (3,741 um² by
their Liberty area). Without the 4,926
buffers and 8 tie cells that ABC leaves, 65,080 logic cells remain, and the
standard cells take 9,201 um² (3,072 um² of it in 10,535 flops). The first
estimate was 50,000 cells and about 7,000 um², so the design is about 40% over
the estimate in cells and 30% in area. We keep LANES = 32 and correct the
estimate, rather than pad or cut.

The table is from a hierarchical synthesis of the same RTL with the same
libraries (``make units``, report ``1_units.tsv``), which keeps each unit
apart. Flat synthesis merges logic across units, so its total is about 6%
lower. Cell counts include buffers.

.. list-table::
   :header-rows: 1

   * - Unit
     - Module
     - Cells
     - Cell area (um²)
     - Macro area (um²)
   * - MAC array
     - ``tau_mac_array``
     - 34,608
     - 4,426
     - 0
   * - cone gather
     - ``tau_cone_gather``
     - 17,364
     - 2,312
     - 0
   * - crossbar and banks
     - ``tau_xbar``
     - 6,190
     - 769
     - 989
   * - ingest and seed sort
     - ``tau_ingest``
     - 4,856
     - 624
     - 0
   * - sequencer
     - ``tau_net_seq``
     - 2,936
     - 498
     - 0
   * - fetch and features
     - ``tau_fetch``
     - 3,136
     - 373
     - 0
   * - pooling
     - ``tau_pool``
     - 2,273
     - 288
     - 0
   * - output
     - ``tau_output``
     - 1,560
     - 228
     - 0
   * - register file
     - ``tau_regs``
     - 893
     - 124
     - 0
   * - weight memory
     - ``tau_weight_mem``
     - 560
     - 90
     - 2,752
   * - APB interface
     - ``tau_apb_if``
     - 318
     - 43
     - 0

The MAC array and the cone gather hold 70% of the cell area. The array's
share comes from 32 lanes of registered INT8 multiplies and 24-bit
accumulators with their weight-byte selects and activation stores (3,831
flops). The gather merges two candidates a cycle into 8 sorted lists, which
the first estimate did not cost. Both are as the specification needs them.
