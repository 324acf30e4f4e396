full-10: release 1.2, rebuilt from a fresh clone, signed off
============================================================

full-10 builds the design from a fresh clone of commit ``31d9248`` (branch
``dev12``, merged into main for the release) with an empty ``build/``, by
``make signoff THREADS=8``, the way a user would. Its flow is ``full-09``'s
(the leaf level of the clock tree built by script in LVT and sized from
its loads, the tree builder on the trunk alone with a BUFx12f root, the
event counters behind a clock gate of their own, the ECO reading the routed
SPEF for each corner) with three changes: clock groups split at 60 um
instead of 80 (``power-01``), the ECO sizing up from the SPEF the drivers
of the pins within 10% of the slew limit, and the die taken at its
RTL-freeze outline instead of being derived from the netlist
(``full-09``). A first start of this run at ``6b6ab90``, without the
outline change, was stopped in detailed routing.

Sign-off verdict, from the whole run (the tool's own lines):

.. code-block:: text

   PASS  electrical   13 of 13 items passed, 191 s
   PASS  slack        36 of 36 items passed, 196 s
   PASS  lvs          7 of 7 items passed, 244 s
   PASS  clocks       13 of 13 items passed, 410 s
   PASS  power        4 of 4 items passed, 727 s
   PASS  routing      5 of 5 items passed, 829 s
   PASS  drc          3 of 3 items passed, 1151 s
   PASS  mutants      2 of 2 items passed, 1254 s
   PASS  goals        2 of 2 items passed, 0 s
   SIGNOFF PASS tau_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``scripts/own_checks.sh``) passed 7 of 7, and ``make
views`` read its views back with 60 checks passing and none failing.

The release run on the same database, ``signoff run
signoff/tau_engine.toml -D flow=build/full10/flow --release -j 8`` at
commit ``ca5d143`` (with this run's figures in ``runs/signoff.csv``), gave:

.. code-block:: text

   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

.. image:: full-10_layout.png

The final layout, every standard cell coloured by its unit (``make
images``).

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - full-05 (release 1.0)
     - full-08 (release 1.1)
     - full-10 (release 1.2)
   * - Setup, func, SS / TT / FF (ps)
     - +3.9 / +142.9 / +209.2
     - +16.8 / +151.6 / +216.0
     - +16.4 (TNS 0) / +147.5 / +212.0
   * - Hold, func, SS / TT / FF (ps)
     - +19.0 / +17.2 / +8.0
     - +33.5 / +17.5 / +7.8
     - +25.9 / +16.3 / +9.6
   * - Hold, shift, SS / TT / FF (ps)
     - +19.0 / +16.8 / +8.0
     - +19.0 / +15.5 / +7.8
     - +13.4 / +10.9 / +9.6
   * - Worst data slew, SS / TT / FF (ps, limit 320)
     - 292.8 at FF
     - 319.6 at FF
     - 277.8 / 270.5 / 280.2 (12.4% under the limit at FF)
   * - Sign-off's clock skew and latency at SS (ps)
     - 119.6, 344.8
     - 46.1, 226.2
     - 55.2, 232.5
   * - Clock slew at TT, port skew of core_clk at SS (ps)
     - 48.0, 34.9
     - 49.3, 18.1
     - 55.6, 24.0
   * - Hold cells in the final database
     - 4,703
     - 1,210
     - 963
   * - Placed cells, cell area (um²), utilization
     - 73,876, 10,687, 56.8%
     - 70,547, 10,478, 56.4%
     - 69,827, 10,178, 55.2%
   * - SLVT share
     - 2.8%
     - 4.6%
     - 3.2% (2,223 cells)
   * - Power at TT (sign-off), of it the clock network
     - 50.1 mW
     - 52.4 mW, 5.19 mW
     - 49.4 mW, 2.47 mW
   * - Standard cells full load and idle at TT (own report)
     - 15.235 and 1.762 mW (11.6%)
     - 17.549 and 2.339 mW (13.33%)
     - 14.595 and 1.629 mW (11.16%)
   * - IR drop VDD / VSS
     - 1.62% / 1.69%
     - 1.62% / 1.69%
     - 1.62% / 1.69% (11.8 mV)
   * - Die
     - 27,119 um²
     - 27,119 um²
     - 27,119 um² (201.69 x 134.46 um)
   * - Routing, DRC, LVS
     - clean
     - clean
     - clean: 0 of 70,947 nets open, 0 shorts, 0 markers of 258 rules,
       LVS 7 of 7
   * - Mutants, coverage
     - 28 of 30, 19 of 20 in control; 100% lines, 99.7% branches
     - the same
     - the same, with the same three survivors
   * - RTL equivalence
     - passed
     - passed; 279 of 33,289 points on random runs
     - passed; 273 of 33,289 points on random runs (the MAC lanes'
       ``pair_product`` and ``l4_partial`` bits), 0 differences in 64
       runs of 20,000 cycles

Sign-off's clock skew equals the spread of the core_clk register pins in
the functional mode (55.2 ps in the branch report below).

Power, by part
--------------

``scripts/power_breakdown.tcl`` on the final database with the run's own
workload activity (mW, full load / idle), against release 1.0 and 1.1
(``power-01``):

.. list-table::
   :header-rows: 1

   * - Part
     - full-05 (1.0)
     - full-08 (1.1)
     - full-10 (1.2)
   * - root and trunk buffers
     - 0.530 / 0.530
     - 0.639 / 0.639
     - 0.640 / 0.640 (30 BUFx12f SLVT)
   * - delay and balancing buffers
     - 0.558 / 0.558
     - 0.065 / 0.065
     - 0.098 / 0.098 (41 BUFx2)
   * - free-running group buffers
     - none
     - 0.037 / 0.037
     - 0.057 / 0.057 (13)
   * - clock gates and clones
     - 0.073 / 0.034
     - 0.251 / 0.136
     - 0.393 / 0.159 (83 + 95)
   * - buffers below the gates
     - 1.692 / 0.007
     - 4.197 / 0.835
     - 1.280 / 0.170 (632 LVT: 586 BUFx4, 45 BUFx6f, 1 BUFx8)
   * - clock network
     - 2.853 / 1.129
     - 5.189 / 1.711
     - 2.468 / 1.125
   * - registers behind gates
     - 4.301 / 0.030 (10,264)
     - 4.316 / 0.029 (10,264)
     - 4.359 / 0.030 (10,360)
   * - free-running registers
     - 0.503 / 0.494 (380)
     - 0.502 / 0.493 (380)
     - 0.379 / 0.367 (284)
   * - combinational logic
     - 7.503 / 0.106
     - 7.527 / 0.105
     - 7.375 / 0.107
   * - hold delay cells
     - 0.076 / 0.002
     - 0.015 / 0.001
     - 0.014 / 0.000
   * - standard cells
     - 15.235 / 1.761
     - 17.549 / 2.339
     - 14.595 / 1.629
   * - leakage, LVT / SLVT
     - 0.091 / 0.022
     - 0.086 / 0.127
     - 0.087 / 0.030

Against release 1.1 the clock network gives back 2.72 mW at full load and
0.59 mW idle, nearly all of it below the gates (2.92 and 0.67 mW); the
counter gate takes 0.12 mW from the free-running registers in both
windows. Against release 1.0, the standard cells are 0.64 mW lower at full
load and 0.13 mW lower idle: the delay buffers that 1.0's builder hung on
its trunk are gone, and the leaf level draws less than 1.0's subtrees.

The clock tree by branch
------------------------

``scripts/clock_branches.tcl`` on ``final.odb`` with ``final.spef``, func,
SS, mean of early and late arrival (ps):

.. list-table::
   :header-rows: 1

   * - Branch
     - Pins
     - Min / mean / max
   * - free-running registers
     - 272
     - 218.8 / 237.4 / 256.4
   * - lane groups 0 to 3
     - 469 each
     - means 236.7, 231.4, 229.1, 226.0
   * - other gates (10 units)
     - 8,409
     - means 220.5 (u_pool) to 240.6 (u_output)
   * - SRAM clock pins
     - 18
     - 187.8 / 203.0 / 213.0
   * - APB registers on pclk (free-running and gated)
     - 87
     - 148.3 / 150.3 / 152.2
   * - all core_clk registers
     - 10,557
     - 209.7 / 232.4 / 264.9

The branch means by unit lie 20.1 ps apart (220.5 to 240.6 ps, free-running
registers and lane groups within that). By gate and clone the 160 branch
means lie 39.5 ps apart, from 216.1 ps (``u_weight_mem.word[2]``) to
255.6 ps (``u_mac_array.group[0].u_gate.u_icg``). The crossbar's
``u_icg_clone9`` along the bank macros is the second latest (254.0 ps):
the trunk, built by the tree builder on the trunk nets, does not reach
that group at the others' depth, as the review of release 1.1 asked to be
said. The SRAM pins lead the registers' mean by 29.4 ps (24.6 ps in
release 1.1), since the registers now sit one leaf buffer below their
gate and the macros on theirs; with the SRAM pins less the plan's first
60 ps lead the spread of branch means is 42.5 ps. The SRAM gates were not
moved up the trunk: the trunk is the builder's, and ``trial-06`` measured
such taps making every register 16 ps later.

Hold cells by class
-------------------

func, FF; 963 delay cells in the final database:

.. list-table::
   :header-rows: 1

   * - Class
     - full-08
     - full-10
   * - scan link (QN to SI)
     - 280
     - 234
   * - between gated branches
     - 317
     - 106
   * - into an SRAM input
     - 336
     - 406
   * - from ports
     - 209
     - 172
   * - between gated and free-running
     - 6
     - 2
   * - other (same branch)
     - 11
     - 2
   * - on no timed hold path
     - 51
     - 41
   * - all
     - 1,210
     - 963

The SRAM inputs take more cells: the macros lead the registers' mean by
29.4 ps, but the registers that launch into them are clocked only 10.6 ps
later on average (``clk_diff`` in the report), and the macros want 50 ps of
hold.

Slew margin
-----------

The worst data slew is 280.2 ps at FF, 12.4% under the limit (target: 5%).
The ECO's functional step read the routed SPEF for each corner and found
its worst slew 12.4% under its limit, so it repaired nothing; the margin
that ``full-08`` lost came from detailed routing on a 66-load repair net
and went unseen because the ECO read the SPEF once for both corners
(``power-01``). Global route's repair with a 20% margin held here.

The flow stage by stage
-----------------------

.. list-table::
   :header-rows: 1

   * - Stage
     - Time (s)
     - Setup at SS (ps)
     - Hold at FF (ps)
     - Change
   * - synthesis to detailed placement
     - 112, 64, 19, 60, 86, 631, 48, 104, 110
     -
     -
     - 69,764 cells; core 197.37 um wide, fixed (the netlist at 54%
       would take 197.478 um); 95 clones
   * - clock tree
     - 468
     - +1.4
     - +8.1
     - 632 leaf buffers (586 BUFx4, 45 BUFx6f, 1 BUFx8); 41 balancing
       buffers; late arrival at SS 259.2 ps mean, 67.2 ps spread; SRAM
       lead 31.5 ps; 525 hold cells
   * - shift-mode hold
     - 77
     -
     - +3.9
     - 382 hold cells
   * - global route and repair
     - 147
     - +9.7
     - +10.0
     - 15 slew buffers, 37 setup buffers, 27 hold cells; 67.2 ps spread
   * - detailed route, fill
     - 1,398, 99
     - +16.4 (extracted)
     - +7.0
     - 0 router violations
   * - ECO
     - 1,956
     - +16.4
     - +9.6
     - functional step: nothing to repair (worst slew 12.4% under the
       limit); shift step: 29 cells, 282 nets routed again incrementally,
       twice more after a pin without access (``lane_result[159]_reg/SE``,
       then ``u_mac_array.h3[93]_reg/SE``), and the router then reported
       1,031 markers for 64 iterations; sign-off's routing, DRC and LVS
       checks found no violation, short or open
   * - GDS, views
     - 12, 422
     -
     -
     -
   * - sign-off, own checks
     - 1,266, about 450
     -
     -
     - SIGNOFF PASS, own checks 7 of 7

From an empty ``build/`` the run took 2 h 3 min to the end of sign-off,
beside ``make ci`` at 4 threads and two experiments.

The ECO router's markers
------------------------

The shift step's last incremental route (after two retries round a pin
without access) stayed at 1,031 markers (465 shorts, 390 end-of-line
keep-outs, 101 spacing) from its second iteration to its 64th. (An earlier
text of this record placed most of them near the west edge of the core;
read again for release 1.3, 865 of them lie within 10 um of the shift
step's 29 new delay cells, and the band west of x = 20 um holds 223. The
markers are explained in ``eco-01.rst``: they are stale.) Sign-off's routing check (0 violations, 0
shorts, 0 of 70,947 nets open), its DRC deck and its LVS trace found none
on the final database, as in the retry experiment on ``full-07``'s
database (129 markers, none found by sign-off). The markers are the
router's own report and were not explained. The same shift step, run again
as an experiment on this run's functional database with no retry
(``ECO_ACCESS_RETRIES=0``, so every signal net routed again after the
first pin without access), ended with 343 markers in the router's report;
that database was neither extracted nor signed off, and is not part of
this run.
