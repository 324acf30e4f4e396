Design review
=============

The plan was reviewed before design work by working concrete cases through
it: ordinary operation, limits and errors, mode changes, and the budgets.
A second pass over the plan and the requirements added the findings R13 to
R18. Each row gives the failing case, its severity, the fix, and the
testbench run, assertion or flow run that covers it. Bench runs are named
by their plusargs in ``design.json``.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - With full events at the nominal rate, ingest of event N+1 rebuilds
       the seed list while the network and output of event N still read
       N's seeds. Back to back, it is overwritten during N's gather.
     - serious
     - The descriptor (buffer, count, tag, thresholds, seeds) is frozen at
       the end of ingest, double-buffered, and released only when the
       packet has been sent.
     - bench runs ``test=workload`` (back-to-back events over all eight
       models) and ``test=random``, checked tau by tau against the model
   * - R2
     - An event with no seed has no constituent, so a buffer released at
       its last fetch is never released, and two such events stop the
       input for good.
     - serious
     - The buffer is released when the fetch sequencer reaches the end of
       the event's lists, at once for empty lists, and the event still
       sends its one-beat packet.
     - bench run ``test=corner`` (seedless and one-beat events in a row)
   * - R3
     - A seed with one constituent makes L1 a single 8-cycle pass, so L3 of
       the previous seed could read a stale pooled sum and maximum.
     - serious
     - Pooled features, L1 outputs and L3 outputs carry ready flags, and a
       layer waits for its inputs.
     - bench run ``test=corner`` (cones of 1 to 8 constituents) and the
       assertion in ``tau_net_seq`` that L3 never reads an unready seed
   * - R4
     - A low-pt seed inside a jet can fall out of its own list, or be
       counted twice when it is found again at dR = 0.
     - minor
     - Slot 0 holds the seed, the scan skips the seed's own index, and the
       other 7 slots keep the best remaining candidates.
     - bench run ``test=corner`` (a seed with 8 higher-pt neighbours)
   * - R5
     - A 61-candidate event in a buffer that held 256 candidates two
       events earlier would read stale records.
     - minor
     - Ingest passes the count n, the gather scans ceil(n/2) pairs, and
       any index at or above n is masked.
     - bench run ``test=corner`` (a short event two events after a full
       one)
   * - R6
     - Resets act synchronously and a closed clock gate passes no edge, so
       gated registers (CTRL, SEED_PT_MIN, SCORE_MIN) would keep random
       state after power-up.
     - serious
     - The synchronized reset is ORed into every clock gate's enable.
     - the four-state Icarus run after reset (``scripts/reset_x_check.sh``),
       and bench run ``test=apb`` (reset value of every register)
   * - R7
     - core_rst_n during beat 100 of 200: beats 101 to 103 are accepted
       through the synchronizer, beat 104 starts a new event, and
       tau_tvalid drops mid-packet without tau_tlast.
     - serious
     - core_rst_n is also the reset of both streams (shared with the merge
       and the sorter), and cand_tready and tau_tvalid are forced low from
       the moment it is asserted.
     - bench run ``test=core_reset`` (mid-packet on each stream, and an
       event in the first cycle after the reset)
   * - R8
     - After core_rst_n rises, READY reaches pclk 10 to 30 ns later, so the
       first APB access would end with PSLVERR although nothing is in
       reset.
     - serious
     - The pclk side inserts wait states while READY is low and ends with
       PSLVERR only after the wait limit, which covers the recovery time.
     - bench runs ``test=core_reset`` and ``test=apb_reset`` (an access in
       the first cycle after each reset)
   * - R9
     - presetn during the fourth word of a weight row: a retry from word 0
       would commit a shifted row without an error.
     - serious
     - Each staged word has its own address and a mask bit, and the commit
       on word 7 needs the full mask.
     - bench run ``test=apb_reset`` (presetn mid-row, retry, and a check
       of the outputs computed with the new weights)
   * - R10
     - The fakeram Liberty charges clock energy on every edge regardless of
       ce_in, so 18 free-running macros draw about 51 mW in an empty slot.
     - serious
     - Each SRAM wrapper has its own clock gate enabled by the access.
     - the idle-ratio script and power report (``scripts/power_report.sh``),
       with the macros listed apart as estimates: 13.0% idle against full
       load in run ``full-01``
   * - R11
     - The array region must hold 3,000 to 3,700 um² of cells under the
       256-bit weight fan-out while the ingest and output columns sit
       nearly empty.
     - serious
     - Ingest and output columns narrowed, the weight macros moved
       outward, the array widened, and region widths set from measured
       unit areas.
     - region table and placement picture in the run records
       ``runs/trial-02.rst``; regions are not fenced, and the array spread
       beyond its region, so this row stays open until a fenced run
   * - R12
     - At 28 lanes the per-seed schedule takes about 1,090 cycles per event
       with fill and drain, over the interval.
     - minor
     - No change. LANES stays at 32, and the planned cell count is
       corrected instead.
     - the model's busy cycles per event, and the figure
       bench_cycles_per_event
   * - R13
     - Back to back, a full event N, a seedless event N+1 and a short event
       N+2: a candidate buffer frees before a descriptor does, so a fourth
       event would be accepted and overwrite N+2's seeds. With tau_tready
       low the window is unbounded.
     - serious
     - A first beat is accepted only when a buffer and a descriptor are
       both free, and both are reserved on that beat.
     - bench run ``test=backpressure`` (long tau_tready low while events
       keep arriving)
   * - R14
     - Empty slots send no packet, so the sorter cannot tell which bunch
       crossing a late packet belongs to.
     - serious
     - The first candidate beat carries a 16-bit tag, which every tau beat
       returns.
     - every bench run matches packets by tag, and ``test=random`` has
       empty slots
   * - R15
     - CTRL.ENABLE had no defined effect on cand_tready, so clearing it
       mid-packet could hang the event or let a weight load race an event.
     - serious
     - ENABLE is sampled only before a first beat, and a started event is
       completed.
     - bench run ``test=apb`` (ENABLE cleared mid-packet, then a weight
       write)
   * - R16
     - Rows need a row number that the 12-bit APB address cannot carry, and
       a lost row selection would commit a row to the previous row number.
     - serious
     - WEIGHT_ROW sets ROW_VALID and clears the mask, and a commit needs
       ROW_VALID and clears it.
     - bench runs ``test=apb`` and ``test=apb_reset``
   * - R17
     - The eight input features, their scaling and the eta bins were not
       defined, so RTL and model could agree on a reading that differs
       from the trained weights.
     - serious
     - The plan gives each feature's source, scaling and saturation, the
       eta-bin edges, and the rounding of every layer.
     - the model's self-test and bench run ``test=corner`` (eta at bin
       edges, phi wraparound)
   * - R18
     - core_rst_n alone just after pclk has sampled ACK clears the read
       data while the pclk side completes the read, so the master gets
       zero or a mixture of bits without PSLVERR.
     - serious
     - The core's read-data and error-response registers are not reset,
       and change only when a new access is performed.
     - bench run ``test=resets`` (core reset in each cycle of a read)
