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
     - region table and placement picture in ``runs/trial-02.rst``; a
       placement trial with the array's registers in an inclusive region
       came out identical to the unfenced run, and a grouped region is a
       hard boundary in this placer (``runs/full-03.rst``). Regions stay
       unfenced and the array spreads along the south edge, so this row
       stays open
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
     - bench run ``test=resets`` (core reset in each pclk cycle of a read,
       which must return the value from before the reset or end with
       PSLVERR)

Release 1.3: the APB interface at every core_clk period
--------------------------------------------------------

The plan of the release 1.3 change (the engineering change document) was
reviewed on the requirements, the plan and the handshake's RTL before the
change was made. That review numbers its findings R13 to R16 on its own;
they are given here as C13 to C16 so that they do not clash with the rows
above. Bench runs are named by their plusargs in ``eco/design.json``, the
change's own list.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - C13
     - core_clk stops during write A and restarts within a pclk cycle of
       A's timeout. The core performs A and raises ACK just as write B
       raises REQ. B sees the synchronized ACK and ends OKAY with A's
       response, but B is never performed; a read B returns A's data.
     - serious
     - Each request carries a one-bit tag that toggles on each issue and is
       held with it. tau_regs returns the tag with its held response, and
       the pclk side accepts only an answer whose tag matches.
     - the patched bench's clock-stop run (core_clk stopped in
       mid-transfer and restarted at each phase around the timeout,
       followed at once by a read and a write, checked against the
       register contents): ``apb_late_answer``, passed on the RTL and the
       netlists in run ``eco-03``
   * - C14
     - Release 1.2's bench (a transfer over 24 wait states fails), the
       equivalence with 1.2's synthesized netlist and the RTL comparison
       with 1.2's ``tau_apb_if`` fail on the changed design by
       construction.
     - serious
     - The ECO's configuration (``signoff/tau_engine_eco.toml``) names the
       patched RTL, the patched bench and the resynthesized netlist, and
       includes release 1.2's locked limits, not its figures.
     - the ECO configuration's whole sign-off run: SIGNOFF PASS in run
       ``eco-03``, with bench, equiv and rtl passing on the change
   * - C15
     - Hold buffers on the new flops' paths from apb_psel and apb_penable
       (input delay 0 in the hold check) inserted after routing and fill
       are never routed and land on filled rows.
     - minor
     - The ECO round runs in the usual order: remove the fill, edit,
       repair, legalize the new cells alone with the start cells locked,
       destroy the touched nets' wires, route incrementally, fill last
       (``flow/eco_functional.tcl``).
     - routing, DRC and LVS of the ECO's database in its sign-off run:
       clean in run ``eco-03``, 0 router markers in each ECO step
   * - C16
     - New ``wait_count`` flops hung on ``u_data_gate``'s branch count only
       while issue, answered or timeout is true, so with the core in reset
       the count never reaches the limit and apb_pready never rises.
     - minor
     - The new flop goes on the clock net of ``wait_count[2:0]``, which
       runs free.
     - equivalence with the resynthesized netlist in the ECO's sign-off
       run, and the bench's transfer to a core in reset: both passed in
       run ``eco-03``

Release 1.5: the speed grade at 1.125 GHz
-----------------------------------------

The plan of the 1.125 GHz grade (the plan's section Speed grade at 1.125
GHz) was reviewed on the requirements, the plan and the released flow
before the grade was built. That review numbers its findings R17 to R21;
they are given here as G17 to G21 so that they do not clash with the rows
above. The grade is signed off in ``grade-03``; the rows name the runs
and tests that cover each finding (``grade-01`` to ``grade-03``, see the
runs table).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - G17
     - The released floorplan sets the macro x positions from each unit's
       share of the synthesized area and calls ``place_pins`` after global
       placement. If synthesis at 888 ps grows the array by 5%, ingest's
       share falls from 6.4% to 6.2%, every bank macro and W0 move 4 sites
       west, and the pins follow their cells, so the drop-in footprint
       differs and no check sees it.
     - serious
     - The grade's floorplan (``flow/floorplan_fixed.tcl``) takes the die,
       the 18 macros and every pin, placed and fixed, from
       ``flow/footprint_1_2.tsv``, which ``scripts/footprint.tcl`` writes
       from release 1.2's global placement, and never calls
       ``place_pins``. The configuration's [frozen] table keeps ports,
       pins, pin order and outline against that database.
     - the floorplan check against the footprint on the grade's placed
       databases (``grade-01`` to ``grade-03``, and CI at every landing)
       and CI's footprint faults; in ``grade-03``: the grade's sign-off run
       (frozen 4 of 4, 0 changes), the floorplan check on its final
       database (0 of 18 macros, 0 of 237 pins differ), the footprint
       written afresh from release 1.2's database, ``scripts/compare_lef.py``
       on the two abstracts, and ``make grade-faults`` (14 footprint and
       5 abstract faults, each stopped)
   * - G18
     - The functional SDC wrote the core_rst_n bound, the two scan-link
       bounds and the two APB crossing bounds as 941. Timed at 888 ps
       with only the period changed, a 450 ps path from core_rst_n to
       cand_tready passes, but the merge needs it within 888 - 470 = 418
       ps, so a beat is accepted during reset.
     - serious
     - Every one-period bound and the period itself come from
       ``CLOCK_PERIOD``, which make exports and each configuration sets in
       its [[mode]] vars. The budget tables and the integration notes give
       the 418 and 508 ps figures.
     - the reset paths at 888 ps in the grade's timing (418 ps budget,
       121 ps of slack at global route in ``grade-01``; in the sign-off
       run of ``grade-03`` the worst output setup at SS, cand_tready from
       its register, has +159.2 ps, so the reset path to it has at least
       as much, and at TT and FF the reset path is the worst output with
       +225.5 and +260.3 ps); release 1.2's and 1.3's databases
       rebuilt byte for byte in ``grade-01`` and ``grade-03``; the grade's
       views read back in ``grade-03`` (459 func and 454 shift port
       figures at each corner within 0.01 ps)
   * - G19
     - A clean ``make signoff`` of releases 1.2 and 1.3 took 3 h 9 min,
       and in ``views-01`` it did not finish inside a session, because
       sign-off runs and own checks ran in series after every build. A
       third configuration takes it to 3 h 40 min to 4 h 45 min.
     - medium
     - Each sign-off run and each set of own checks is a make target of
       its own that starts once its database has its views, run by
       ``make -j 4``. Release 1.2's build (8 threads) and the grade's (7)
       run side by side, and the ECO follows release 1.2's database.
     - ``grade-01``'s ``make signoff`` (3 h 49 min, the grade's part
       stopped) and ``grade-03``'s (release 1.2's and 1.3's parts; the
       grade's stitch stopped and its parts ran beside the make from the
       mended commit, see the run record); ``build-01``, one clean ``make
       signoff`` of all three configurations, every part passing in 3 h 0
       min (the three sign-off runs take turns, 1 h 47 min of it)
   * - G20
     - The bench paces full load at 1,062 cycles per event, which at 888
       ps is one event per 943 ns, and the idle script forces 941 ps, so
       the idle ratio comes out about 0.6 points kinder. The drafted
       limits also scaled the macros' full-rate power by 1.125 / 1.0625,
       although the memories do the same accesses per event.
     - minor
     - The grade's bench copy paces at 1,125 cycles (``grade_1125/tb.patch``),
       the power script takes its period from ``CLOCK_PERIOD`` and refuses
       a bench whose events do not come every 990 to 1,000 ns, and the
       limits keep the specification's 1.2 and 4.5 mW.
     - the power script's refusal of a bench paced for the other grade,
       seen on both benches; the grade's power report and own idle-ratio
       check in ``grade-03`` (11.56%, 1.745 of 15.100 mW at TT, paced at
       1,125 cycles of 888 ps)
   * - G21
     - The plan put SLVT on every path under 69 ps of slack at 941 ps,
       but each path loses exactly 53 ps, and it called the idle figure
       mostly leakage, while leakage is 0.117 of 1.629 mW, so the 15%
       idle limit can never stop SLVT before the 32% count does.
     - minor
     - The threshold is 53 ps (63 with the repair margin), the count of
       32% is the stop, and the idle ratio is measured at the end.
     - the measurement table of the plan (``scripts/grade_measure.tcl`` on
       release 1.3's routed database) and the stage reports' SLVT count
       in ``grade-01`` to ``grade-03``, and the own SLVT share check on the
       grade's final database in ``grade-03`` (4.09%, 2,906 of 71,066)

Release 1.6: spare cells and a metal revision
---------------------------------------------

The plan of the spare base and its metal revision (the plan's section
Spare cells and a metal revision) was reviewed before either was built.
Its findings keep their numbers, R22 to R27, which follow the rows above.
The spare base is run ``spare-01`` and the metal revision ``metal-04``
(after ``metal-01`` to ``metal-03``, see the runs table).

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - ID
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R22
     - The flow's chain check counts every SDFH and stops with FLW-0042
       ("N of M scan flops are in no chain"), and the scan shift set-up
       makes the same count, so with about 100 spare flops both new
       databases fail.
     - serious
     - The chain check (``check_scan_chains``) and the scan shift set-up
       (``spare/tb.patch`` on the spare base's copy) leave out flops named
       ``spare_*`` where ``SCAN_EXCLUDE`` is set, in the spare base and the
       metal revision only, and report how many. Release 1.2's checks
       count every scan flop as before.
     - every chain check of ``spare-01`` from detailed placement on
       (FLW-0045, 110 spare flops left out) and its scan shift own check;
       the same in ``metal-04``
   * - R23
     - Spares added to release 1.3's routed database: about 700 new cells
       is seven times the incremental-route limit of 100, so the whole
       design is routed again and timing moves by tens of ps, against
       +16.4 ps of setup and +9.6 ps of hold.
     - serious
     - The spare base is a full implementation of release 1.3's function
       on release 1.2's footprint with the grade's machinery, the spares
       made in detailed placement (``flow/spares.tcl``).
     - the spare base's sign-off run and [frozen] table in ``spare-01``
   * - R24
     - The seed test ends at the held seed register. A smallest-drive
       spare on 20 um of wire costs about 70 ps there, and a spare in
       place of the gate that joins the pid term to the pt compare costs
       tens of ps with no resizing allowed.
     - serious
     - Spares are LVT at x1 or the smallest allowed drive. The seed change
       ties one pin of the existing joining gate (the OA211 whose other
       terms already give pid in {0, 1, 3}), so no gate joins the compare
       path. The first step measures every path through the changed
       cones.
     - the measurement table of ``metal-04`` and the metal revision's
       timing at SS in its sign-off run
   * - R25
     - The bench checks taus against committed cases written by the
       model's generator. The seedless case holds an electron at pt 250,
       and the ID 0x54415501 is fixed in the four-state bench and the
       register table, so the patched RTL fails the bench.
     - serious
     - ``metal/`` patches the RTL, the bench, the four-state bench and the
       model and generator, and ``scripts/metal_src.sh`` regenerates the
       cases into the copy. The own checks run on the patched copies.
     - the metal configuration's bench (12 of 12 runs) and the four-state
       run on the patched copies, and both failing on release 1.3's RTL
       (the electron case, the ID read); the metal revision's sign-off run
       and own checks in ``metal-04``
   * - R26
     - A spare flop's clock pin is tied low, so using one adds a sink on a
       leaf net, which the metal table's clock_tree keep rejects, and the
       mix had no delay cell, while release 1.3's change needed 7.
     - serious
     - A used spare flop is listed under the frozen table's except with
       its leaf net, and the leaf stays within its load limit. The mix
       holds 6 of the hold repair's delay cell.
     - the spare map check (mix, 6 HB1 in each of 55 islands) and the
       dry run's 7 of 7 delay cells in ``spare-01``; the rule for a used
       spare flop is in the integration notes and not exercised, since the
       metal revision uses none and its table has no except
   * - R27
     - Five sign-off runs of about 36 min, one at a time, take a clean
       ``make signoff`` to about 4 h 20 min; a 20 um square grid needs
       about 70 islands, not 700 cells at 1%; the changed endpoints
       include ``u_regs.response_data[1:0]``.
     - minor
     - A second sign-off run starts beside the first only while the
       machine has the measured peak of one run free
       (``scripts/signoff_slot.sh``, 16,000 MB), and the spare base's
       build starts once release 1.2's is routed. Release 1.6's
       ``make signoff`` signs off two databases, the grade and the spare
       base, and builds release 1.2's as their reference. The islands stand on a
       staggered grid. The measurement covers every changed endpoint.
     - the peak memory of the spare base's and the metal revision's
       sign-off runs in ``spare-01`` and ``metal-04`` (14,826 and 15,857
       MiB at four jobs);
       the measurement table of ``metal-04``; the clean ``make signoff``
       of release 1.6 in ``build-02``

Reset cases
-----------

The specification asks for the reset cases below. Each names the runs
that cover it and the findings above that it also checks. The four-state
run is ``scripts/reset_x_check.sh`` on ``tb/tau_reset_x_tb.sv``, and
``scripts/tests/bench_faults.sh`` runs every bench run from a random start
inside ``tb/tau_macro_idle_tb.sv``.

.. list-table::
   :header-rows: 1
   :widths: 30 58 12

   * - Case
     - Covered by
     - Findings
   * - core_rst_n alone in mid-traffic
     - bench run ``test=core_reset`` (inside a candidate packet and inside
       a tau packet), and ``test=resets`` (three times at a random point
       under random traffic and APB reads)
     - R7
   * - presetn alone in mid-traffic
     - bench run ``test=apb_reset`` (inside transfers while events flow,
       and during word 4 of a weight row), and ``test=resets`` (three
       times at a random point under traffic)
     - R9
   * - an access in the first cycle after core_rst_n ends
     - bench run ``test=core_reset`` (a first candidate beat and an APB
       setup phase in the first cycle, twice), and ``test=resets`` (an
       APB setup phase in the first pclk cycle after each core reset of
       the transfer sweep)
     - R7, R8
   * - an access in the first cycle after presetn ends
     - bench run ``test=apb_reset`` (an APB setup phase in the first pclk
       cycle after each of its five pulses), and ``test=resets``
       (likewise after each presetn pulse of the transfer sweep)
     - R8
   * - both resets together at the minimum length of 80 ns
     - bench run ``test=resets`` (exactly 80 ns at a random point under
       traffic), the power-on reset of every bench run (80 ns and at most
       two core_clk cycles to the release point), and the four-state
       run (exactly 80 ns at power-up and again after an event)
     - R6
   * - each reset alone at 80 ns
     - bench run ``test=resets`` (each alone three times, exactly 80 ns),
       and the four-state run (each alone once, exactly 80 ns, with APB
       reads and an event after it)
     -
   * - both resets at 80 ns from a random start state
     - the four-state run (every register unknown at power-up), and
       ``scripts/tests/bench_faults.sh`` (every bench run on the RTL from
       its own random start, with the 80 ns power-on reset). Sign-off's
       gate-level runs repeat every bench run on both netlists from three
       random starts and from all ones, but the last whole run
       (``full-02``) still had a 100 ns power-on reset.
     - R6
   * - each reset in each cycle of a transfer between clocks
     - bench run ``test=resets`` (presetn and then core_rst_n at a random
       point in each pclk cycle of an APB write and of an APB read, from
       the setup phase to three cycles past the end of a plain transfer)
     - R8, R18
   * - both resets in test mode
     - bench run ``test=core_reset`` (both held for more than 160 ns with
       a tau beat waiting, and an APB read that the interface must still
       answer)
     -

One case is not run: a reset of one domain alone from a random start. At
power-up both resets are asserted, and with only one of them the other
domain stays unknown, so there is no defined outcome to check.
