full-05: the rebuild from an empty flow folder, signed off
==========================================================

full-05 builds the design from an empty flow folder, from synthesis to GDS,
the hand-off views and sign-off, by ``make signoff
FLOW_DIR=build/full05/flow THREADS=8``. The flow scripts and settings are
those of commit ``5fb732e``: the stages up to fill ran first with the same
scripts on a branch, and the ECO stage, GDS, views and sign-off ran at
``5fb732e``, where every earlier stage was kept by its digest (the digests
cover every input's content, so the kept stages are what ``5fb732e``
builds). It is the run that closes the closure work: the first rebuild from
empty since ``full-02`` with every script change of ``full-03`` and
``full-04`` and the ones since.

Sign-off verdict, from the whole run (the tool's own lines):

.. code-block:: text

   PASS  routing      5 of 5 items passed, 1005 s
   PASS  lvs          7 of 7 items passed, 418 s
   PASS  drc          3 of 3 items passed, 1414 s
   PASS  electrical   13 of 13 items passed, 464 s
   PASS  slack        36 of 36 items passed, 466 s
   SIGNOFF PASS tau_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``scripts/own_checks.sh``) passed 7 of 7, and ``make
views`` read its views back with 60 checks passing and none failing.

The release run on the same database, ``signoff run
signoff/tau_engine.toml -D flow=build/full05/flow --release -j 7`` at
commit ``a74842c`` (with this run's figures in ``runs/signoff.csv``), gave:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: full-05_layout.png

The final layout, every standard cell coloured by its unit (``make
images``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - full-04 (ECO on full-03's database)
     - full-05 (rebuilt from empty)
   * - Setup, func, SS / TT / FF (ps)
     - +9.1 (TNS 0) / +159.3 / +217.2
     - +3.9 (TNS 0) / +142.9 / +209.2
   * - Hold, func, SS / TT / FF (ps)
     - +14.8 / +15.8 / +7.1
     - +19.0 / +17.2 / +8.0
   * - Hold, shift, SS / TT / FF (ps)
     - +14.8 / +15.8 / +7.1
     - +19.0 / +16.8 / +8.0
   * - Worst setup path at SS
     - ingest descriptors
     - ``u_mac_array.post_shift[3]_reg`` to ``lane_result[143]_reg``
   * - Pins over the 320 ps slew limit, worst slew
     - 0, 266.6 ps at FF
     - 0, 292.8 ps at FF; capacitance worst 17.5 of 23.0 fF
   * - Routing, DRC, LVS
     - clean
     - clean: 0 router violations, 0 opens of 74,782 nets, 0 shorts; DRC 0
       markers of 258 rules; LVS 7 of 7
   * - Clock skew, insertion delay at SS (ps)
     - 124.1, 355.2
     - 119.6, 344.8
   * - Clock slew at TT, port skew of core_clk at SS (ps)
     - 44.2, 30.0
     - 48.0 (limit 60), 34.9 (limit 47.05)
   * - Hold cells in the final database
     - 4,157 (4,156 HB delay cells)
     - 4,703 (4,702 HB delay cells)
   * - Placed cells, cell area (um²), utilization
     - 73,334, 10,632, 56.6%
     - 73,876, 10,687, 56.8%
   * - Signal wire, vias
     - 518,822 um, 821,703
     - 519,479 um, 824,744
   * - IR drop VDD / VSS, power at TT
     - 1.62% / 1.69%, 50.1 mW
     - 1.62% / 1.69% (11.8 mV), 50.1 mW (34.8 mW the macros' estimate)
   * - Idle ratio (standard cells, TT)
     - 12.0%
     - 11.6% (1.762 mW against 15.235 mW)
   * - Die
     - 27,119 um²
     - 27,119 um² (201.69 x 134.46 um)

The utilization is the flow's figure, cells and macros over the core;
sign-off's own figure for the same database is 57.2%. Mutants: 28 of 30
over all modules and 19 of 20 in control logic, with the same three
survivors as before (README); coverage 100% of lines and 99.7% of
branches.

The flow stage by stage
-----------------------

The flow's own figures; setup at SS with ideal clocks up to detailed
placement, propagated after the tree, and on the flow's extraction with the
kit's rules from the detailed route on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup (ps)
     - Hold (ps)
     - Change
   * - synthesis, units
     - 163, 106
     -
     -
     - 69,581 cells
   * - floorplan to detailed placement
     - 35, 70, 123, 1,002, 130, 150, 121
     -
     -
     - global placement 1,002 s
   * - clock tree
     - 498
     -
     -
     - 3,489 HB delay cells; register arrivals 319.5 to 454.2 ps at SS,
       macros 297.1 to 415.0; test mux tap 0.6 ps from its aim
   * - shift-mode hold on placement parasitics
     - 122
     - shift +5,412
     - shift -98.4 SS, -65.2 FF before; 3 misses at FF after
     - 794 endpoints repaired with 864 delay cells; 10 clock buffers without
       load removed (FLW-0058)
   * - global route and repair
     - 261
     - -93.4 before repair, +9.9 after
     - +2.5 before, +10.0 after
     - 22 slew buffers, 56 setup buffers, 54 hold cells; no overflow
   * - detailed route, fill
     - 3,237, 193
     - +10.5 (extracted)
     - func +4.1; shift -1.1 SS, -23.0 FF (45 endpoints)
     - 0 router violations; 34 pins over the slew limit on 9 nets
   * - ECO, functional step
     -
     - +7.5 after routing again
     - func +5.3
     - 10 slew buffers on 9 nets, 175 hold cells; 185 cells changed, every
       signal net routed again, 0 markers
   * - ECO, guard and shift step
     -
     - +3.9 after routing again
     - both modes +7.8
     - 5,130 of 73,703 nets kept from the shift repair; 119 delay cells; every
       signal net routed again, 0 markers
   * - ECO stage in all
     - 6,974
     -
     -
     - two detailed routes of about 45 minutes each
   * - GDS, views, sign-off, own checks
     - 21, 748, about 1,740, about 400
     -
     -
     - SIGNOFF PASS, own checks 7 of 7

The flow's final session and sign-off agree: setup +3.9 ps against
+3.858 ps at SS on the same endpoint, hold +7.8 ps in both modes against
sign-off's +8.0 ps at FF.

Diagnosis: where full-05 differs from full-04
---------------------------------------------

* **Shift-mode hold is repaired before routing now.** The shift-hold
  stage holds the scan flops' SE pins (OpenSTA passes no clock through a
  clock gate whose SE is held), so it times the gated flops: it found 794
  endpoints under its margin where full-03's stage saw 19, and the routed
  database before the ECO missed shift hold by 23.0 ps on 45 endpoints at
  FF, against full-03's -87.2 ps. The ECO's shift step then needed 119
  cells, against 186 in full-04.
* **That stage has no setup guard.** One of its 864 cells (``hold9590``,
  89 ps on ``u_fetch.read_valid[4]``) sat on the worst functional path at
  global route, -93.4 ps before the repair, which recovered it (+9.9 ps).
  The hold cells end at 4,703, 546 more than ``full-04``. ``trial-05``
  judges a guard for it at global route.
* **Setup after the shift step's reroute.** The functional step left +7.5 ps
  at SS. The shift step added 119 cells away from the 5,130 guarded nets,
  but routing every signal net again moves every wire, and the worst path
  (``post_shift[3]`` to ``lane_result[143]``, in the MAC array's result
  register, the class 2 path of ``full-02``) came out at +3.9 ps. The
  guard protects nets from the shift repair's cells, not from the reroute.
* **Scan stitching's tie cells and the clock buffers without load are
  gone**: the netlist has no tie cell that drives nothing, and the
  shift-hold stage removed the 10 clock buffers without load (FLW-0058).

Flow and sign-off correlation
-----------------------------

Measured on this database: the flow's extraction and sign-off's agree
within 0.1 ps of setup at SS and 0.2 ps of hold at FF on the worst paths.
The 10 ps setup and hold margins of the repairs stay as set. Each
reroute after a repair moved setup by 3 to 4 ps on this database (+10.5
to +7.5, then to +3.9), so a smaller margin would not have held.

Not run or left open
--------------------

* Class 5 (clock tree): 119.6 ps of skew from the separately built gated
  trees, and the SRAM clock pins lead the registers by about 34 ps at the
  mean, not the 60 ps planned; unchanged in structure.
* Class 6 (R11): regions are not fenced.
* The placement-stage shift-hold stage has no setup guard (above;
  ``trial-05``).
* The flow's hold report (``report_hold`` in ``flow/clock_tools.tcl``)
  prints, for a corner without a miss, the worst hold slack over all
  corners in place of that corner's own: ``hold slow worst -15.4 ps, 0
  endpoints below zero`` after the shift-hold stage is the fast corner's
  worst. The counts are right; the figure is wrong for such a corner. It
  is a report of the flow, not of sign-off, and is not changed in the
  scripts that built this run.
* ``make images`` with a thread count other than the run's reruns the
  placement stages, since their digests hold the thread count: run at
  THREADS=4 on this flow folder, it rebuilt floorplan to detailed
  placement, and the detailed placement came out byte for byte equal to
  the one at 8 threads (the clock-tree stage's digest still matched). The
  stages were then run again at 8 threads.
* Setup at SS has 3.9 ps of slack.
