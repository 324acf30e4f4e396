full-09: release 1.2, first attempt (designed leaf level, counter gate), not signed off
=======================================================================================

full-09 builds the design from a fresh clone of commit ``012eb12`` (branch
``dev12``) with an empty ``build/``, by ``make signoff THREADS=8``. It is
release 1.1's flow with the first attempt of release 1.2 (run record
``power-01``): the leaf level of the clock tree built by script, one LVT
buffer sized from its load for each cluster of at most 20 registers within
40 um below every gate and group buffer, and the tree builder on the trunk
nets alone with a BUFx12f SLVT root; the 96 counter bits of ``tau_regs``
behind a clock gate of their own; and an ECO that reads the routed SPEF
for each corner and repairs slew when the worst lies within 10% of its
limit.

Sign-off verdict (the tool's own lines, the failures and the figures
quoted below):

.. code-block:: text

   FAIL  electrical   11 of 13 items passed, 305 s
           fail slew/func/SS: 1 pins over; worst _110465_/A1 0.3283 ns (at most 0.32)
           fail slew/shift/SS: 1 pins over; worst _110465_/A1 0.3283 ns (at most 0.32)
   PASS  slack        36 of 36 items passed, 317 s
   PASS  clocks       13 of 13 items passed, 727 s
   PASS  power        4 of 4 items passed, 1599 s
   PASS  mutants      2 of 2 items passed, 1645 s
   FAIL  goals        1 of 2 items passed, 0 s
           fail die_area_um2: 27148 (at most 27120)
   SIGNOFF FAIL tau_engine (not signed off): 26 passed; failed: electrical, goals; not applicable: frozen, antenna, rebuilt, levels, faults, record

The own checks (``scripts/own_checks.sh``) passed 7 of 7, and ``make
views`` read its views back with 60 checks passing and none failing.

Two causes, both in the flow, both changed for the next run:

* **The die.** The floorplan derived the outline from the netlist's cell
  area at 54%; the counter gate's netlist has 183 more cells (69,764), and
  the die came out 201.798 x 134.532 um, 27,148 um² against the
  specification's 27,120. The outline was fixed at RTL freeze
  (``doc/plan.rst``, Outline), so the flow now takes the frozen core
  width (``CORE_WIDTH``, 197.37 um) and only reports the width that the
  netlist would take (commit ``31d9248``).
* **One slew miss.** ``_110465_/A1``, on a 23.7 fF net driven by an INVx1,
  reads 328.3 ps at SS. The ECO saw it in each of its three functional
  rounds (``worst slew -2.7% under its limit``) and its ``repair_design``
  left it: once the incremental global route has started, the resizer
  reads the nets on its own estimate, not the routed SPEF. The ECO now
  sizes up, from the SPEF's figures, the driver of every pin within 10% of
  the limit (``INVx1`` to ``INVx2`` here); on this run's first-round
  database that round left 259.4 ps at SS and 284.7 ps at FF, 11% under
  the limit (commit ``6b6ab90``).

Results
-------

From sign-off's report (``full-08`` is release 1.1):

.. list-table::
   :header-rows: 1

   * - Figure
     - full-08 (release 1.1)
     - full-09
   * - Setup, func, SS / TT / FF (ps)
     - +16.8 / +151.6 / +216.0
     - +16.5 / +159.7 / +222.8
   * - Hold, func and shift, SS / TT / FF (ps)
     - +33.5, +19.0 / +17.5, +15.5 / +7.8, +7.8
     - +26.5, +26.5 / +15.3, +15.3 / +10.1, +9.2
   * - Sign-off's clock skew and latency at SS (ps)
     - 46.1, 226.2
     - 56.4, 228.4
   * - Clock slew at TT, port skew of core_clk (ps)
     - 49.2, 18.1
     - 56.2, 27.9
   * - Worst data slew
     - 319.6 ps at FF
     - 328.3 ps at SS (one pin over, see above)
   * - Power at TT (sign-off), of it the clock network
     - 52.4 mW, 5.19 mW
     - 49.3 mW, 2.34 mW
   * - Standard cells at TT, full load and idle (own report)
     - 17.549 and 2.339 mW (13.33%)
     - 14.420 and 1.546 mW (10.72%)
   * - Hold cells in the final database
     - 1,210
     - 1,346
   * - Placed cells, cell area (um²), utilization
     - 70,547, 10,478, 56.4%
     - 70,136, 10,194, 55.3%
   * - IR drop (worst rail)
     - 1.69%
     - 1.68%
   * - Mutants, coverage, equivalence
     - 28 of 30, 19 of 20; 100% lines, 99.7% branches; passed
     - the same, with the same three survivors

Power, by part
--------------

``scripts/power_breakdown.tcl`` on the final database with the run's own
workload activity (mW, full load / idle):

.. list-table::
   :header-rows: 1

   * - Part
     - full-08
     - full-09
   * - root and trunk buffers
     - 0.639 / 0.639 (30 BUFx16f)
     - 0.600 / 0.600 (30 BUFx12f)
   * - balancing buffers, free-running group buffers
     - 0.065, 0.037
     - 0.074, 0.057
   * - clock gates and clones
     - 0.251 / 0.136
     - 0.348 / 0.141
   * - buffers below the gates
     - 4.197 / 0.835 (1,137 BUFx16f SLVT)
     - 1.264 / 0.169 (617 LVT: 554 BUFx4, 61 BUFx6f, 2 BUFx8)
   * - clock network
     - 5.189 / 1.711
     - 2.344 / 1.041
   * - registers behind gates, free-running
     - 4.316 / 0.029, 0.502 / 0.493 (380)
     - 4.361 / 0.030, 0.379 / 0.368 (284)
   * - combinational logic
     - 7.527 / 0.105
     - 7.319 / 0.107
   * - hold cells
     - 0.015 / 0.001
     - 0.017 / 0.001
   * - standard cells
     - 17.549 / 2.339
     - 14.420 / 1.546
   * - SLVT cells' power, leakage LVT / SLVT
     - 5.530 / 1.736; 0.086 / 0.127
     - 1.459 / 0.899; 0.087 / 0.030

Every power target of release 1.2 is met here: 49.3 mW total (at most
50.1), 14.420 mW full load (at most 15.235), 1.546 mW idle (at most
1.762, and 10.72% of full load).

The clock tree
--------------

``scripts/clock_branches.tcl`` on ``final.odb`` with ``final.spef``, func,
SS, mean of early and late arrival (ps): core_clk registers 205.5 / 228.4
/ 261.9 (56.4 ps apart), SRAM pins 185.4 / 197.2 / 204.9 (31.2 ps ahead of
the registers' mean), pclk registers 133.6 / 141.1 / 143.1. The 142
register branches by gate and clone lie from 215.3 ps (a pool clone) to
250.5 ps (``u_mac_array.group[0].u_gate.u_icg_clone4``), 35.2 ps apart;
the widest branch is the free-running registers' (54.0 ps). The crossbar's
``u_icg_clone9`` (240.8 ps) is no longer the latest branch; four mac
array gates and an output gate come later.

The spread comes from the roots, not the leaves: below each gate or group
buffer the leaf buffers form a star, and a root's delay to its leaves'
inputs followed the star's length (correlation 0.83 at global route; 20
ps for a compact root, 55 to 69 ps for the free-running group
``free_clock_root_core_clk_1`` and the mac clones spread over 60 to
80 um). Moving leaf buffers up or down a size by their lateness within
their root did not change the spread (``power-01``). On this run's
placement, groups split at 60 um instead of 80 took the spread at global
route from 72.1 to 59.3 ps (50 um: 55.4 ps, but 108 balancing buffers and
117 clones); the next run takes 60 um.

Hold cells by class (func, FF): scan link 252, between gated branches
332, into an SRAM input 434, from ports 231, between gated and
free-running 25, same branch 35, on no timed path 37; 1,346 in all. The
SRAM pins lead the registers' mean by 31.2 ps, but lie only 10.4 ps ahead
of the registers that launch into them on average, so the macro inputs
take more cells than in ``full-08`` (336).

The clock slew at TT, 56.2 ps against the 60 ps limit, is on the leaf
level (BUFx4 on up to 16 fF of estimated load); it passes.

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
     - 91, 53, 16, 53, 82, 591, 47, 93, 85
     -
     -
     - 69,764 cells; 77 clones
   * - clock tree
     - 382
     - +1.1
     - +8.9
     - 617 leaf buffers (554 BUFx4, 61 BUFx6f, 2 BUFx8); 30 balancing
       buffers; late arrival at SS 256.1 ps mean, 67.1 ps spread; SRAM
       lead 38.9 ps; 612 hold cells
   * - shift-mode hold
     - 64
     -
     - +5.3
     - 671 hold cells
   * - global route and repair
     - 153
     - +10.3
     - +10.2
     - 12 slew buffers, 31 setup buffers, 8 hold cells; 72.1 ps spread
   * - detailed route, fill
     - 1,637, 116
     - +18.9 (extracted)
     - +7.5
     - 0 router violations
   * - ECO
     - 3,855
     - +16.5
     - +9.2
     - three functional rounds on the one slew miss (35, 2 and 1 cells),
       shift step 27 cells; every route incremental, 0 markers
   * - GDS, views
     - 16, 503
     -
     -
     -

The ECO took over an hour because it ran beside the release 1.0 rebuild
and the first start of ``full-10`` (and at a lower priority from its shift
step on). That start, of commit ``6b6ab90``, was stopped in detailed
routing once this run's die miss was read, since it had the same outline;
``full-10`` was started again at ``31d9248``.
