power-01: where the power at TT goes, release 1.0 against 1.1, and the first attempt judged at the tree stage and at global route
================================================================================================================================

This record breaks the standard cells' power at TT down by part for three
routed runs, names the cause of each part of the rise from release 1.0 to
release 1.1, and gives the tree-stage and global-route figures on which the
release 1.2 flow was chosen. The full runs of that flow have their own
records (``full-09.rst`` and on).

How the figures were made
-------------------------

``scripts/power_breakdown.tcl`` reads a database with the kit's LVT and
SLVT Liberty at TT, the functional SDC, a parasitics file and the
workload's full-load and idle activity (SAIF from the gate-level run of
the workload on that database's own netlist), the same inputs as the
power report of the views stage (``scripts/power_report.sh``), and sums
each cell's power (internal, switching of the net it drives, leakage) by
class:

* the clock network, walked down from the clock ports: trunk buffers
  above the gates, the builder's delay buffers and the flow's balancing
  buffers, the test clock mux, the free-running groups' clock buffers,
  the clock gates and their clones, and the buffers below a gate or group
  buffer; the register and macro clock pins' share is the part of each
  leaf net's switching that their pin capacitance takes;
* the registers, behind a gate or free-running;
* combinational logic, each cell counted with the unit of the nearest
  register or macro that it feeds (the flat netlist keeps the units only
  in register names);
* the hold delay cells (HB1 to HB4);
* every standard cell again by threshold voltage.

The standard-cell totals equal the views stage's power report to the
microwatt on each of the three databases. The macros are left out, as in
the power report (their figures are estimates on abstract models, and the
same 6.364 mW at full load and 2.320 mW idle in every run).

Databases:

* ``full-05``: release 1.0, commit ``a74842c``, rebuilt in this session
  from a fresh clone with an empty flow folder by ``make views
  THREADS=8``, since its database was no longer at hand and the recorded
  run gives only the totals. Its power report gives 15.235 mW at full
  load and 1.762 mW idle, as recorded for release 1.0, and it holds 4,702
  delay cells (the record's 4,703 counts one ``HB`` cell off the hold
  paths).
* ``full-06``: commit ``a992989`` (clock groups, LVT tree), its routed
  database from release 1.1's work.
* ``full-08``: release 1.1, commit ``82b88f6``.

The breakdown
-------------

Standard cells at TT in mW, full-load window / idle window:

.. list-table::
   :header-rows: 1

   * - Part
     - ``full-05`` (1.0)
     - ``full-06``
     - ``full-08`` (1.1)
   * - root and trunk buffers
     - 0.530 / 0.530 (59 cells)
     - 0.542 / 0.542 (39)
     - 0.639 / 0.639 (30, BUFx16f SLVT)
   * - delay and balancing buffers
     - 0.558 / 0.558 (58 BUFx12f)
     - 0.094 / 0.094 (40 BUFx2)
     - 0.065 / 0.065 (25 BUFx2 SLVT)
   * - free-running group buffers
     - none
     - 0.030 / 0.030 (7)
     - 0.037 / 0.037 (8)
   * - clock gates and clones
     - 0.073 / 0.034 (82 ICGx2)
     - 0.182 / 0.076 (82 + 77 ICGx5)
     - 0.251 / 0.136 (82 + 77 ICGx5 SLVT)
   * - buffers below the gates
     - 1.692 / 0.007 (971: 515 BUFx8, 278 BUFx12f, 178 others, LVT)
     - 3.219 / 0.561 (1,916: 950 BUFx12f, 255 BUFx8, 711 others)
     - 4.197 / 0.835 (1,137 BUFx16f SLVT)
   * - clock network
     - 2.853 / 1.129
     - 4.067 / 1.303
     - 5.189 / 1.711
   * - of it, the register and macro clock pins
     - 0.631 / 0.094
     - 0.631 / 0.094
     - 0.631 / 0.094
   * - registers behind gates (10,264)
     - 4.301 / 0.030
     - 4.314 / 0.029
     - 4.316 / 0.029
   * - free-running registers (380)
     - 0.503 / 0.494
     - 0.503 / 0.494
     - 0.502 / 0.493
   * - combinational logic
     - 7.503 / 0.106
     - 7.533 / 0.105
     - 7.527 / 0.105
   * - of it, ``u_mac_array``
     - 5.799 / 0.045
     - 5.828 / 0.045
     - 5.821 / 0.045
   * - hold delay cells
     - 0.076 / 0.002 (4,702)
     - 0.013 / 0.000 (1,020)
     - 0.015 / 0.001 (1,209)
   * - standard cells
     - 15.235 / 1.761
     - 16.430 / 1.932
     - 17.549 / 2.339
   * - leakage, LVT / SLVT
     - 0.091 / 0.022
     - 0.095 / 0.026
     - 0.086 / 0.127
   * - SLVT cells' power (all parts)
     - 0.360 / 0.035
     - 0.479 / 0.073
     - 5.530 / 1.736

The rest of the standard cells (taps, ties, fill) draw nothing. The
registers' own power is mostly internal power on the clock pin (3.46 of
the gated registers' 4.30 mW at full load), and 3.45 mW of it is
``u_mac_array``'s 3,716 registers; the array's logic is 5.8 of the 7.5 mW
of logic. The other units' logic is under 0.4 mW each.

Gating coverage: the share of clock edges that the gates pass, mean over
each unit's gates weighted by their registers (``full-08``; the other two
runs read the same to the tenth):

.. list-table::
   :header-rows: 1

   * - Unit
     - Registers behind gates
     - Full load
     - Idle
   * - ``u_mac_array``
     - 3,847
     - 37.3%
     - 0.0%
   * - ``u_xbar``
     - 916
     - 17.1%
     - 0.0%
   * - ``u_ingest``
     - 1,015
     - 14.4%
     - 0.0%
   * - ``u_gather``
     - 2,458
     - 10.2%
     - 0.0%
   * - ``u_pool``
     - 218
     - 6.9%
     - 0.0%
   * - ``u_fetch``
     - 399
     - 2.3%
     - 0.0%
   * - ``u_net_seq``, ``u_output``
     - 608, 396
     - 1.0%, 0.9%
     - 0.0%
   * - ``u_regs``, ``u_weight_mem``, ``u_apb_if``
     - 100, 232, 75
     - 0.0%
     - 0.0%

Every gate is shut in the idle window, so idle power is the clock network
that runs free (trunk, delay and balancing buffers, the gates' own clock
pins, the free-running groups' leaves), the 380 free-running registers,
and leakage.

The causes
----------

Full load, 1.0 to 1.1, +2.314 mW:

* **Buffers below the gates, +2.505 mW.** The tree builder gives every
  buffer of a tree the root buffer's master. Release 1.0 (BUFx12f root,
  LVT) came out with mostly BUFx8 below its 82 gates; release 1.1, with
  the 77 clones' subtrees and a BUFx16f SLVT root, put 1,137 BUFx16f SLVT
  buffers there. Their internal power is 2.655 mW against 0.617 mW in
  1.0, for the same registers: one subtree root buffer under each of the
  159 gates and clones, and leaf buffers that drive 10 to 20 flops with a
  16x buffer. ``full-06`` (1,916 LVT buffers, mostly BUFx12f) already had
  +1.527 mW of it, which is the 1.2 mW by which it missed release 1.0.
* **Delay buffers, -0.493 mW.** Release 1.0's builder padded the trunk
  with 58 BUFx12f delay buffers, the free-running registers' 12-deep chain
  among them, all on the free-running clock; the clock groups of 1.1 took
  them out.
* **Gates, +0.178 mW.** 77 clones, and ICGx5 SLVT for ICGx2 LVT.
* **Trunk, +0.109 mW.** BUFx16f SLVT.
* **Hold cells, -0.061 mW** (4,702 to 1,209). Registers +0.015 mW and
  logic +0.024 mW: the same function and activity.

Idle, 1.0 to 1.1, +0.578 mW: the buffers below the gates +0.828 mW (in 1.0
the free-running registers hung on the trunk's delay chain with no
buffer of their own below it; in 1.1 their 8 group buffers drive 45
BUFx16f SLVT leaves that run in every cycle, 0.72 mW, and the 1,137 SLVT
buffers leak 0.098 mW), the trunk +0.109 mW, the gates +0.102 mW (their
clock pins run in idle), against the delay buffers -0.493 mW.

SLVT: its share of cells rose from 2.8% to 4.6% with the tree's buffers,
and SLVT cells' leakage from 0.022 to 0.127 mW (at TT; SS is about 7 times
more). The logic's own SLVT cells (repair) are 0.4 mW of the total in
every run.

The 380 free-running registers: 106 in ``u_regs`` (96 of them the three
32-bit event counters, which change only on a count pulse), 93 in
``u_mac_array`` (the operation pipeline's control), 72 in
``u_net_seq`` (the sequencer's operation registers), and 109 in the other
units' state machines, valid bits, synchronizers and the APB handshake.
Together 0.50 mW in both windows.

Slew at the fast corner
-----------------------

``full-08``'s worst slew, 319.6 ps at FF against the 320 ps limit, is on
``_111380_/A1``, one of the 66 loads of a BUFx10 repair buffer
(``place5011``) whose pins make 55 fF of the net's 69 fF at FF. At global
route this pin read 218.2 ps at SS and the net's worst 248 ps at FF,
inside the 20% margin of that stage's repair; detailed routing's wire
resistance took it to 296.8 ps at SS and 319.6 ps at FF. No later stage
saw it: the ECO read the routed SPEF once for both corners, which left
the fast corner at 271.7 ps where sign-off (one corner a session) and a
read for each corner give 319.6 ps, and its functional step repairs only
where something misses. ``repair_design`` with a 20% margin on that
database and a read for each corner buffered 13 nets with 14 cells and
left 242.8 ps at FF; with 10%, 2 nets and 286.1 ps.

The tree stage and global route of the first attempt
----------------------------------------------------

All on ``full-08``'s detailed placement, the flow's ``flow/cts.tcl`` (and
the next stages where given) in experiment folders, judged with the flow's
own figures (late arrival at SS, both corners loaded, placement or
global-route parasitics with the clock wires on M5) and
``scripts/power_breakdown.tcl`` on the database with ``full-08``'s
activity and the placement estimate: relative figures, for comparing
builds with one another, not sign-off's.

.. list-table::
   :header-rows: 1

   * - Build
     - Change
     - Tree: mean, spread (ps)
     - Standard cells full / idle (mW)
     - Clock network full / idle (mW)
   * - ``full-08`` (its own tree)
     - BUFx16f SLVT tree by the builder, one subtree per gate
     - 253.8, 59.8
     - 17.478 / 2.346
     - 5.198 / 1.719
   * - p1
     - leaf level by script, one BUFx4 LVT per cluster of at most 20
       registers within 40 um, the builder on the trunk nets only
     - 260.3, 58.1
     - 14.768 / 1.768
     - 2.454 / 1.136
   * - tb
     - p1 with ``-sink_clustering_buffer BUFx8``
     - 260.3, 58.1 (no change: the option does not reach the trunk)
     - 14.768 / 1.768
     - 2.454 / 1.136
   * - tc
     - tb with a BUFx12f SLVT root (so a BUFx12f trunk)
     - 259.2, 58.5
     - 14.733 / 1.733
     - 2.419 / 1.101

p1 went on through the shift-hold stage and global route: setup +9.9 ps
at SS after global route (``full-08`` +10.4), hold at FF +10.0 ps, 497
hold cells at the tree stage (520), 31 at global route (42); standard
cells 14.790 / 1.769 mW at global route against ``full-08``'s 17.501 /
2.348. At global route one leaf net (30 fF) read 76 ps of clock slew at TT
on a BUFx4 and 20 to 23 fF nets 50 to 58 ps, against the 60 ps limit; the
sizing had seen no wire on any leaf net (ideal clocks), so it now reads the
loads with the clocks propagated and keeps BUFx4 to 16 fF (569 BUFx4, 61
BUFx6f, 1 BUFx8 on this placement).

What went into the flow (commits ``902c492`` and ``012eb12``, branch
``dev12``), the first attempt, ``full-09``:

* the leaf level by script (``build_leaf_level``, ``size_leaf_buffers``
  in ``flow/clock_tools.tcl``) and the builder on the trunk nets alone,
  with a BUFx12f SLVT root: the cause of the 2.5 mW;
* the 96 counter bits of ``tau_regs`` behind a clock gate of their own
  that opens on a count pulse or reset: 0.125 mW in both windows. The
  bench, coverage and mutants (28 of 30, the same three survivors) pass
  on the RTL with it;
* the ECO reads the routed SPEF for each corner and repairs slew when the
  worst lies within 10% of its limit.

A second change to the leaf level was tried on ``full-09``'s placement and
left out: moving each leaf buffer one master up or down when its
registers' mean lay more than 6 ps from its root's median (17 up and 58
down) left the tree's spread at 64.2 ps against 64.1 ps. The spread comes
from the roots, not from the leaves of one root: see ``full-09.rst``.

The group span, on ``full-09``'s placement
------------------------------------------

``full-09``'s tree (first attempt) left 67.1 ps of spread at the tree stage
and 72.1 ps at global route, against ``full-08``'s 59.8 and 53.7 ps: below
each root the leaf buffers form a star whose length sets the root's delay
to its leaves (see ``full-09.rst``). The clock groups were split at 60 and
50 um instead of 80 (``CLOCK_GROUP_SPAN``), from ``full-09``'s global
placement through global route, in experiment folders:

.. list-table::
   :header-rows: 1

   * - Span
     - Clones, group buffers
     - Tree: mean, spread (ps)
     - Global route: mean, spread (ps)
     - Balancing buffers
     - Hold cells (tree, shift, global route)
     - Setup at global route (ps)
     - Standard cells at global route, full / idle (mW)
   * - 80 um (``full-09``)
     - 77, 7
     - 256.1, 67.1
     - 263.1, 72.1
     - 30
     - 612, 671, 8
     - +10.3
     - 14.439 / 1.576
   * - 60 um
     - 89, 12
     - 256.7, 52.8
     - 263.4, 59.3
     - 42
     - 527, 566, 9
     - +10.3
     - 14.462 / 1.613
   * - 50 um
     - 117, 17
     - 261.1, 51.6
     - 270.1, 55.4
     - 108
     - 631, 614, 7
     - +10.0
     - not run

The power column is the project's power report (``scripts/power_report.sh``)
on each global-route database, with the activity of a gate-level run of
that database's own netlist and the placement estimate: the breakdown with
``full-08``'s activity does not serve here, since the timer gives a clock
gate clone that the activity file does not name the clock's full rate, and
the clones' names differ with the span. 60 um was taken: 13 ps less spread
for 0.02 mW at full load and 0.04 mW idle; 50 um gained 4 ps more for 78
more balancing buffers and 7 ps of insertion.
