Inkberry-TAU releases
=====================

The tau engine is released as one flat ASAP7 block, routed and signed off
with the ``signoff`` command. Each release below names the commit that
lands it and the run that made its figures, and compares those figures
with the release before. The run records in ``runs/`` give the tool's own
lines. The targets of the current release are in the README.

Release 1.6
-----------

Release 1.6 fixes three faults of the APB crossing and the row staging
that releases 1.3 to 1.5 carry, and hands over two databases with the
fixed function on release 1.2's footprint: the 1.125 GHz grade (888 ps)
and a spare base at 941 ps with 2,365 spare cells in 55 islands, so that a
later fault can be fixed in metal alone. Both are new runs from
synthesis. The fix is ``release_1_6/rtl.patch``, applied to copies after
``eco/``'s patches, with its tests in ``release_1_6/tb.patch``.

The faults, each with a bench run that fails on release 1.3's RTL:

- After a transfer ended at the wait limit, the pclk side raised the next
  request at once, although the core could still hold the old one (its
  synchronized REQ high, or a weight write waiting for write_done). The
  one-bit tag tells only neighbouring transfers apart, so the answer to a
  transfer could complete the transfer two after it, as OKAY with the
  wrong data. This needs core_clk stopped or slower than 10 ns.
- For the same reason the request flops could be loaded while the core's
  synchronized REQ was high, so the core could decode a mix of two
  requests and write a register or weight word that no transfer named.
- A WEIGHT_ROW write lost to presetn left the previous row's staging in
  place, so the words meant for the new row completed the old one and its
  commit ended OKAY.

The pclk side now keeps a request up after its transfer ends at the limit,
until the core answers it or drops READY, and raises a new request only
when the core's synchronized REQ, sent back through a two-flop
synchronizer, is low. presetn, synchronized on core_clk, clears ROW_VALID
and WORD_MASK. Within the specified range (core_clk 888 ps to 10 ns) the
wait-state table, the limit of 16, ISSUE_LIMIT and the times after each
reset are unchanged. Releases up to 1.2 carry the row staging fault too,
and their late answers could complete even the next transfer, which
release 1.3 mended with the tag (design review finding C13).

Both databases are new runs of ``build-02`` (record ``runs/build-02.rst``),
from committed files in a fresh clone with an empty ``build/``, with the
same locked limits as before:

.. list-table::
   :header-rows: 1

   * - Figure
     - Spare base, 941 ps (``spare-02``)
     - 1.125 GHz grade, 888 ps (``grade-04``)
   * - Sign-off (``make signoff``)
     - SIGNOFF PASS, 29 checks, frozen 4 of 4, goals 2 of 2; own checks 12 of 12
     - SIGNOFF PASS, 29 checks, frozen 4 of 4, goals 2 of 2; own checks
       11 of 11
   * - Setup at SS (TT, FF)
     - +33.6 ps, TNS 0 (+176.2, +233.6 ps)
     - +33.1 ps (+149.4, +202.0); release 1.5: +31.5 ps
   * - Hold, func and shift, SS TT FF
     - func +26.6/+16.6/+10.0, shift +13.4/+11.8/+10.0 ps; 1,181 HB delay cells (the islands' 330 spare HB1 not counted)
     - +26.4/+17.2/+10.1 and +16.7/+11.8/+10.1 ps; 1,410 HB delay cells
   * - Data slew; clock slew at TT; port skew
     - 258 ps; 56.0 ps; 18.5 ps
     - 254 ps; 48.8 ps; 18.2 ps
   * - SLVT; idle ratio; power at TT
     - 3.13%; 11.40%; 49.78 mW (34.76 mW macro estimates)
     - 3.62%; 11.64%; 49.94 mW (34.76 mW macro estimates)

Release 1.2's database, built in the same make as the reference of both,
came out byte for byte (``final.def`` md5 ``dd9411f4...``).

Both configurations give SIGNOFF PASS with ``--release`` at ``9f04ee3``,
30 checks each, the record 20 of 20 (``runs/build-02.rst``, The release
runs), and CI passed at ``18f44eb``, the commit that landed the figures. A single ``make signoff`` from a fresh
clone of ``9f04ee3`` rebuilt the three databases byte for byte in 14,243 s
(``runs/build-03.rst``).

Release 1.3's ECO flow and the metal revision stay in the tree but outside
``make signoff`` and CI. Release 1.3's database and release 1.5's grade
are rebuilt at ``ee2ac57``. The metal revision (electrons as seeds, ID
0x54415502, records ``spare-01`` and ``metal-01`` to ``metal-04``) was made
on the spare base of release 1.3's function and runs at ``981822e``; its
netlist patch names nets that release 1.6's spare base does not have, so
it is not part of this release.

Release 1.5
-----------

Release 1.5 adds a second speed grade, the engine at 1.125 GHz (core_clk
888 ps) with release 1.3's function, implemented from synthesis in its own
build folder on release 1.2's footprint and signed off with its own
configuration (``signoff/tau_engine_1125.toml``). Its plan is the plan's
section Speed grade at 1.125 GHz, and the review of that plan is the
section Release 1.5 of the design review. Its records are ``grade-01``,
``grade-02``, ``grade-03`` and ``build-01``.

What it holds:

- Every one-period bound of the functional SDC and the period itself
  follow ``CLOCK_PERIOD``. Release 1.2's and release 1.3's databases came
  out byte for byte in ``grade-01`` and again in ``grade-03``
  (``final.def`` checksums ``dd9411f4...`` and ``5f9e7028...``).
- The grade's floorplan reads the die, the 18 macros and every pin from
  ``flow/footprint_1_2.tsv`` and never places a pin. The own checks compare
  the floorplan and the abstract with release 1.2's, and the configuration
  has a [frozen] table on ports, pins, pin order and outline.
- The grade's global placement starts from release 1.2's places of its
  10,615 registers and clock gates (``flow/place_start_1_2.tsv``). The own
  checks write that file afresh from release 1.2's database and compare.
- ``make signoff`` builds the three databases side by side and runs each
  sign-off run and each set of own checks as a target of its own.
- CI adds the grade's lock and design, its flow through scan stitching,
  ``--early`` on it, its floorplan against the footprint, and the
  footprint and placement start faults.

How the grade closed. The first two attempts missed setup at SS:
``grade-01`` (release 1.2's repair aims) reached -38.2 ps at detailed
route, and ``grade-02`` (placement and tree repairs aimed 50 ps higher)
-26.3 ps, and -41.3 ps after the ECO's three rounds. Its layout showed the
cause: from fixed pins and no start, the placer spread the MAC array along
the south half of the die (``runs/grade-02_layout.png``), and the clock
came out of global routing 50 ps slower and 20 ps wider than release
1.2's. In ``grade-03`` the placement starts from release 1.2's register
places, and the array stays between the weight macros
(``runs/grade-03_layout.png``). Global routing then left +29.3 ps with no
overflow, detailed routing +31.7 ps, and the ECO had no setup to repair.
The grade's sign-off run gave SIGNOFF PASS (29 checks, frozen 4 of 4,
goals 2 of 2) at +31.5 ps of setup at SS, 4.09% SLVT cells and an idle
ratio of 11.56%, and its own checks passed 10 of 10.

The release build, ``grade-03``, is a fresh clone of ``c508386`` with an
empty ``build/`` and one ``make signoff THREADS=8``. The grade's scan stitch
stopped at its own check there (FLW-0044, a synchronizer stage moved ahead
of the test clock mux's flops); ``0a2fc69`` mended the stitcher, the clone
was brought to it, and the grade was built from its stitch and signed off
beside the make, which signed off release 1.2's and 1.3's databases.
The release runs at ``fe303b9``, the commit that lands the figures, gave
SIGNOFF PASS for release 1.2's configuration (29 checks, record 20 of
20), for the ECO's (30 checks, frozen 7 of 7, goals 6 of 6, record 20 of
20) and for the grade's (30 checks, frozen 4 of 4, goals 2 of 2, record 20
of 20).

The clean build followed in ``build-01``: a fresh clone of ``df4850d``,
``build/`` empty, one ``make signoff THREADS=8`` with no step run apart
from it. It rebuilt the three databases byte for byte (release 1.2's
``dd9411f4...``, release 1.3's ``5f9e7028...``, the grade's
``10e4d548...``, as in ``grade-03``), and every part passed: SIGNOFF PASS
for release 1.2's configuration (28 checks), the ECO's (29, frozen 7 of 7,
goals 6 of 6) and the grade's (29, frozen 4 of 4, goals 2 of 2), and the
own checks 7 of 7, 7 of 7 and 10 of 10. It took 10,799 s (3 h 0 min): the
three databases and their views were ready after 1 h 52 min, and the three
sign-off runs, which take turns on one lock, ran from 1 h 13 min to the
end. ``runs/signoff.csv`` came out unchanged. The release runs at
``ee2ac57``, the commit that lands that build's figures, gave SIGNOFF PASS
again for release 1.2's configuration (29 checks, record 20 of 20), the
ECO's (30, frozen 7 of 7, goals 6 of 6, record 20 of 20) and the grade's
(30, frozen 4 of 4, goals 2 of 2, record 20 of 20).

Release 1.4
-----------

Release 1.4 comes from run ``views-01`` (record ``runs/views-01.rst``). Its
layout is release 1.3's, and it changes only the hand-off views. In place
of one late Liberty model without derate for each corner in the functional
mode, every corner (SS, TT, FF) and mode (func, shift) has a late and an
early library, with the block's 5% derate in each, tables of clock slew
and output load for every clock-to-output, and the clock insertion on each
clock pin. The read-back places the engine as a cell in a test top under
the block's port constraints and holds the slack at every port to the
routed block's. The abstract carries no antenna data, because the abstract
writer writes none, so the views add a table of the cells behind each pin.

Release 1.4 was built the way a user would build it: a fresh clone of
``9298c8f`` with an empty ``build/`` and one ``make signoff THREADS=8``,
which rebuilt release 1.2's database and the ECO's, each byte for byte
release 1.3's (``final.def`` checksums), wrote and read back both sets of
views (138 checks each, every model figure within 0.01 ps of the block),
signed both databases off and ran the own checks. Release 1.2's database signed off
with SIGNOFF PASS (28 checks) and the ECO's with SIGNOFF PASS (29 checks),
and the own checks passed 7 of 7 on each database (on the ECO's apart from
the make, whose last step was still running at the landing). The release
runs at ``19219b5``, the commit that lands the figures, gave SIGNOFF PASS for release 1.2's configuration (29
checks, the record check comparing 20 figures) and for the ECO's (30
checks, frozen 7 of 7, goals 6 of 6, record 20 of 20).

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.3 (``eco-03``)
     - Release 1.4 (``views-01``)
   * - Timing models
     - SS, TT, FF, functional mode, late data only, no derate
     - SS, TT, FF in func and shift, a late and an early library each, the
       block's derate
   * - Clock-to-output
     - a table of the load
     - tables of clock slew and load, late and early
   * - Read-back
     - clock-to-output within 10 ps or 5% of the block's late arrival
       (largest +12.1 ps)
     - setup and hold slack at every port within 2 ps or 1% of the path,
       all within 0.01 ps; up to 6.3 ps with the BUFx4 on every input
   * - Hold at the outputs through the SS model, against the block
     - +28.6 to +53.9 ps optimistic
     - within 0.01 ps
   * - Antenna data in the abstract
     - none
     - none (the abstract writer writes none); cells behind each pin in
       ``tau_engine_pins.tsv``
   * - Layout, sign-off figures
     - ``eco-03``
     - unchanged (the same ``final.def``)

Release 1.3
-----------

Release 1.3 comes from run ``eco-03`` (record ``runs/eco-03.rst``). It is
a functional ECO on release 1.2's signed-off database. The APB interface
now answers at every core_clk period from 941 ps to 10 ns, with pclk at
10 ns. The wait limit is 16 wait states, REQ may still be raised up to wait
count 6 (ISSUE_LIMIT), and each request carries a one-bit tag, so a late
answer cannot complete a later transfer.

The change is a patch in ``eco/`` that ``make`` applies to copies of the
RTL and bench, and a scripted ECO round on release 1.2's final routed
database (``flow/eco_functional.tcl``, ``make eco-layout``). The
engineering change document is ``doc/eco.rst``, and
``runs/eco-01_layout.png`` shows the ECO's layout with its 48 cells ringed.
Release 1.2's RTL, bench, constraints and flow are unchanged, so ``make``
still rebuilds its database.

Release 1.3 was built the way a user would build it. A fresh clone of
commit ``81d2f48`` with an empty ``build/`` ran one ``make signoff
THREADS=8``, which rebuilt release 1.2's database and signed it off against
``signoff/tau_engine.toml`` (SIGNOFF PASS, 28 checks). It then applied the
ECO as one make stage and signed its database off against the ECO's own
configuration, ``signoff/tau_engine_eco.toml`` (SIGNOFF PASS, 29 checks,
the frozen check included). The own checks passed 7 of 7 on both
databases, and both sets of hand-off views read back with 60 checks
passing. The ECO added 48 cells, removed 22, moved none and routed 124 nets
again, within the ECO configuration's goals of at most 64, 50, 0 and 124.
The last goal was set from ``eco-01``'s figure. The ``--record`` runs left
``runs/signoff.csv`` unchanged, because release 1.2's 18 figures are
``full-10``'s and the ECO's are ``eco-01``'s.

The release runs on this build at commit ``4c3a8ac``, the commit that lands
these figures, gave SIGNOFF PASS for the ECO's configuration (30 checks,
the record check comparing 20 figures) and for release 1.2's (29 checks).
The release is commit ``7c1b735``.

The clean ``make signoff`` took 3 h 9 min at 8 threads, partly beside other
runs. Release 1.2's stages through GDS took 1 h 15 min (global placement 8
minutes, detailed routing 21, its ECO stage 29), its views 7 minutes, the
ECO's synthesis and difference 2 minutes, the ECO stage 39 minutes, its
views 7, the two sign-off runs 24 and 25 minutes, and the own checks 5
minutes on each database. An ECO that routes every net again adds about 45
minutes a step, and ``full-05`` took four and a half hours in all.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.2 (``full-10``)
     - Release 1.3 (``eco-03``)
     - Target of 1.3
     -
   * - Sign-off of the ECO's database
     -
     - SIGNOFF PASS, 29 checks, frozen 7 of 7; 30 with ``--release`` at
       ``4c3a8ac``
     - SIGNOFF PASS with its own configuration, frozen check included, and
       ``--release``
     - met
   * - Release 1.2's database
     - SIGNOFF PASS
     - SIGNOFF PASS (28 checks) from the same ``make signoff``; 29 with
       ``--release`` at ``4c3a8ac``
     - still SIGNOFF PASS
     - met
   * - Setup at SS, func
     - +16.4 ps
     - +16.4 ps, TNS 0
     - at least +10 ps, TNS 0
     - met
   * - Hold, func and shift, SS TT FF
     - +9.6 ps worst
     - func +26.0, +16.3, +9.6 ps; shift +13.3, +10.4, +9.6 ps
     - no negative slack
     - met
   * - Worst data slew
     - 280.2 ps at FF
     - 300.2 ps at SS, 280.2 at FF
     - at most 304 ps
     - met, 3.8 ps margin
   * - Clock slew at TT, port skew
     - 55.6, 24.0 ps
     - 55.6, 24.2 ps
     - within 60 ps and 47.05 ps
     - met
   * - Total power at TT, idle ratio
     - 49.4 mW, 11.16%
     - 49.4 mW, 11.16% (1.629 of 14.596 mW)
     - at most 50.1 mW and 15%
     - met
   * - Scan
     - 1,330 and 1,331
     - 1,330 to 1,334 (0.30% apart), all 8 shift
     - 8 chains within 10%, all shift
     - met
   * - Die
     - 27,119 um²
     - 27,119 um²
     - unchanged
     - met
   * - Cells moved, added, removed, nets rerouted
     -
     - 0, 48, 22, 124
     - at most 0, 64, 50, 124 (the ECO configuration's goals)
     - met
   * - Longest APB transfer at core_clk 10 ns
     - every transfer times out
     - 12 wait states directly after another transfer, 15 for a request
       raised at ISSUE_LIMIT (bench)
     - completes, within the interface's figure (limit 16)
     - met

The slew figure is the one that moved. The ECO's NAND2 ``eco_124191`` sits
between the APB side and the other loads of the net ``_034597``, whose
driver is an INVx1, and the pin ``_110465_/A1`` at the far end now sees
300.2 ps at SS (277.8 ps in release 1.2). That is within the limit, with
less margin than release 1.2 had.

Besides the figures in the table, ``eco-03``'s ECO database differs from
``full-10`` in these: hold +26.0, +16.3 and +9.6 ps in the functional mode
and +13.3, +10.4 and +9.6 ps in shift mode, port skew 24.2 ps, 69,853
standard cells and 10,181 um² (``full-10``: 69,827 and 10,178 um²), 69,698
synthesized cells and 10,647 registers. Coverage stays at 100% of lines and 99.7% of branches. Setup at
TT and FF and the mean insertion delay are in ``runs/eco-03.rst``,
section Results.

Open items of the ECO
~~~~~~~~~~~~~~~~~~~~~

- The goal of 124 rerouted nets was set from ``eco-01``'s own figure (93
  touched nets and 31 neighbours that the router moved), after that run and
  not before the ECO first ran. The other three goals were set before.
- The worst data slew rose from 277.8 to 300.2 ps at SS at a pin of a net
  that the ECO's NAND2 joined (above), which leaves 3.8 ps to 304 ps. The
  ECO's apply step repairs slew on the placement's estimate, before the
  route, and may size the net's driver, a start cell, only within its
  footprint. Nothing in the ECO reads the routed slew again before
  sign-off.
- The ECO's route retries a pin without access in the same session, which
  carries the stale markers of the failed call (``runs/eco-01.rst``, the
  1,031 markers of ``full-10``). A retry therefore stops the stage instead
  of passing it. No ECO run needed one, and a retry in a fresh session is
  not written.
- The bench's tag test catches a dropped tag compare only in its 10 ns
  restart sweep, and core_clk periods above 10 ns are not simulated. The
  worst wait counts are reached only with aligned clock edges, because RTL
  simulation has no setup window. The new bench runs were not run on the
  gate-level netlists apart from sign-off's gatesim, which repeats every
  run.
- The own power report (``scripts/power_report.sh``) runs release 1.2's
  bench workload on the ECO's netlist, whose workload run the patch does
  not change. Sign-off's power check uses the patched bench.
- The ECO's shift-mode hold step, like release 1.2's, does not check slew.
- ``flow/eco_functional.tcl`` repeats part of ``flow/eco.tcl``'s route and
  report logic, because release 1.2's scripts stay unchanged.
- ``make eco-faults`` needs a built database, so it is not in CI. On
  ``eco-03``'s release 1.2 database it stopped all 24 planted faults (8.5
  minutes at 4 jobs, and the route-marker case takes 14 GB). Two stops are
  not seen to stop, because no input reaches them. One is
  ``scripts/eco_diff.py``'s check that a rewired cell is not swept (a
  rewired cell is a register or a cell paired through a pin that stays
  connected, so it always keeps a load). The other is FLW-0218, a start
  cell moved by legalization. Every placed start cell is locked first, and
  a cell of any other status stops the placement check with DPL-0033
  before it (three such databases were tried).
- ``eco-03`` rebuilt release 1.2's database after the builds of ``full-10``
  and ``eco-02`` were lost with the machine's cache folder. It is compared
  with ``full-10`` by its sign-off figures (``runs/signoff.csv``) and not
  byte for byte. The ECO's DEF is compared with ``eco-02``'s by checksum.

Release 1.2
-----------

Release 1.2 comes from run ``full-10``, built from a fresh clone with an
empty ``build/`` by ``make signoff THREADS=8`` at commit ``31d9248``. This
release holds that commit's flow unchanged. Its work was on power:

- the clock tree's leaf level is built by script in LVT and sized from its
  loads, and the tree builder builds the trunk alone
- clock groups are kept within 60 um
- the event counters are clocked through a clock gate of their own
- the ECO reads the routed parasitics for each corner and sizes up the
  drivers of nets near the slew limit
- the die is fixed at its RTL-freeze outline.

It is signed off with SIGNOFF PASS (28 checks passed, none open,
``signoff/pending`` empty). The own checks passed 7 of 7, and the hand-off
views read back with 60 checks passing and none failing. Functional setup
is +16.4 ps at SS (TNS 0), hold +9.6 ps at FF in both modes, and the worst
data slew 280.2 ps at FF (12.4% under the limit). Routing, DRC and LVS are
clean. The record is ``runs/full-10.rst``, and the power breakdown that
chose the changes is ``runs/power-01.rst``.

The release run, ``signoff run signoff/tau_engine.toml -D
flow=build/full10/flow --release`` at commit ``ca5d143`` (the commit that
lands these figures and ``runs/signoff.csv``), gave SIGNOFF PASS. It passed
29 checks, the record check comparing 20 figures with
``runs/signoff.csv``, and frozen, antenna, rebuilt, levels and faults did
not apply.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.0 (``full-05``)
     - Release 1.1 (``full-08``)
     - Release 1.2 (``full-10``)
     - Target of 1.2
     -
   * - Total power at TT (sign-off)
     - 50.1 mW
     - 52.4 mW
     - 49.4 mW
     - at most 50.1 mW
     - met
   * - Standard cells at TT, full load (own report)
     - 15.235 mW
     - 17.549 mW
     - 14.595 mW
     - at most 15.235 mW
     - met
   * - Standard cells at TT, idle (own report)
     - 1.762 mW (11.6%)
     - 2.339 mW (13.33%)
     - 1.629 mW (11.16%)
     - at most 1.762 mW and 15%
     - met
   * - Clock network power at TT
     - 2.85 mW (``power-01``)
     - 5.19 mW
     - 2.47 mW, by stage in ``runs/full-10.rst``
     - reported, by stage
     - met
   * - core_clk skew at SS, func (sign-off)
     - 119.6 ps
     - 46.1 ps
     - 55.2 ps
     - at most 60 ps
     - met
   * - Insertion delay at SS (mean, sign-off's latency)
     - 344.8 ps
     - 226.2 ps
     - 232.5 ps
     - at most 280 ps
     - met
   * - Hold cells in the final database
     - 4,703
     - 1,210
     - 963, by class in ``runs/full-10.rst``
     - at most 2,400
     - met
   * - Setup at SS, func (sign-off)
     - +3.9 ps
     - +16.8 ps, TNS 0
     - +16.4 ps, TNS 0
     - at least +10 ps
     - met
   * - Hold, func and shift, SS TT FF
     - +8.0 ps worst
     - +7.8 ps worst (FF)
     - +9.6 ps worst (FF)
     - no negative slack
     - met
   * - Worst data slew (sign-off)
     - 292.8 ps at FF
     - 319.6 ps at FF
     - 280.2 ps at FF, 277.8 at SS
     - at most 304 ps at every corner
     - met
   * - Clock slew at TT, port skew of core_clk
     - 48.0 ps, 34.9 ps
     - 49.3 ps, 18.1 ps
     - 55.6 ps, 24.0 ps
     - at most 60 ps, 47.05 ps
     - met
   * - Branch means apart by unit; by gate and clone
     - not measured by unit
     - 20.3 ps; 38.6 ps
     - 20.1 ps; 39.5 ps
     - reported
     -
   * - SRAM clock lead at the mean
     - about 34 ps
     - 24.6 ps
     - 29.4 ps
     - the plan's figure
     - kept (open items below)

The branch figures come from ``scripts/clock_branches.tcl`` on each run's
final database and sign-off's extraction (func, SS, mean of early and late
arrival). The power by part comes from ``scripts/power_breakdown.tcl`` on
the final database with the run's own workload activity. Release 1.2 keeps
everything that 1.1 passes.

Open items
~~~~~~~~~~

These items were open at release 1.2, each with its reason. Apart from the
APB timeout, which release 1.3 mends, they stay open. Nothing is in
``signoff/pending``.

- Power. Every power target of release 1.2 is met (49.4 mW against release
  1.0's 50.1 mW, with standard cells at 14.595 mW at full load and
  1.629 mW idle). The margin is 0.7 mW. The data path was not touched.
  ``u_mac_array``'s logic and registers are 5.8 and 3.5 mW of the 14.6 mW
  (``runs/power-01.rst``), and holding its operands outside the network's
  schedule was not tried.
- The SRAM clock pins lead the registers by 29.4 ps at the mean, not the
  60 ps that the plan first set. The plan gives the lead that the tree
  yields, with its reason (the plan, section Clock tree). Trunk taps 60 ps
  earlier made every register 16 ps later (``runs/trial-06.rst``), and the
  trunk is now the builder's. The macro inputs take 406 hold cells, and
  the spread of branch means with the SRAM pins less a 60 ps lead is
  42.5 ps, over the 30 ps aimed at in release 1.1.
- The crossbar's clone ``u_xbar.u_gate.u_icg_clone9``, whose registers lie
  along the bank macros, is the second latest branch (254.0 ps against
  232.4 ps for the registers' mean). The latest is
  ``u_mac_array.group[0].u_gate.u_icg`` at 255.6 ps. The trunk is the tree
  builder's, which does not bring that group's centroid in at the others'
  depth. In ``full-09`` (80 um groups) it was 240.8 ps and not among the
  five latest.
- The clock slew at TT is 55.6 ps against the 60 ps limit (49.3 ps in
  release 1.1), because the leaf level's BUFx4 drive up to 16 fF of
  estimated load.
- The ECO's router in ``full-10`` reported 1,031 markers after the shift
  step's incremental route was retried twice round a pin without access.
  Sign-off's routing, DRC and LVS checks found none. ``runs/eco-01.rst``
  shows them to be stale, because the two stopped calls committed their
  markers and the third carried them.
- The ECO's ``repair_design``, once the incremental global route has
  started, reads the nets on its own estimate and not the routed SPEF. The
  ECO therefore sizes up, from the SPEF, the drivers of pins within 10% of
  the slew limit. This mends a driver-bound net but not a net whose slew
  the wire sets beyond what the family's largest cell reaches. In
  ``full-10`` nothing came within 12.4% of the limit.
- The placement-stage shift-hold stage has no setup guard like the ECO's.
  The guard judged in ``runs/trial-05.rst`` was dropped there, with its
  reason. In ``full-10`` global route's repair ended at +9.7 ps of setup.
- The views' own check of the shift SDC compares the written SDC with the
  block in that mode, both timed by OpenSTA with scan_enable held on the
  port, so the gated flops are not seen.
- Regions are not fenced (review finding R11). An inclusive region was
  ignored by the placer, and its grouped regions are hard boundaries that
  keep other cells out.
- The ECO routes every signal net again after a repair of more than 100
  cells (about 45 minutes a step at 8 threads), or after an incremental
  route that still finds a pin without access when its neighbourhood has
  been routed again twice. Such a full route in ``full-07`` left 20 to 46
  data pins over the slew limit. The functional step now sizes up the
  drivers of pins near the limit, but the shift step, which comes after
  it, does not check slew. In ``full-10`` the shift step routed
  incrementally.
- Each placement stage's digest holds the thread count, so ``make images``
  or any stage run with another ``THREADS`` than the run's builds the
  placement again (it came out byte for byte equal at 4 and 8 threads).
- Mutants. 28 of 30 are caught over all modules and 19 of 20 in control
  logic. ``~test_mode`` stuck at 1 in the APB-side reset synchronizer is
  caught by ``test=core_reset``, which reads ID while both resets are held
  in test mode. Three survive:

  - The reset value of the gather's port-1 request. From reset until the
    first event a bank macro is read and clocked while idle. No port shows
    this, and the sign-off bench may not look inside the design.
    ``scripts/tests/bench_faults.sh`` catches it as a planted fault with
    the macro-clock check of ``tb/tau_macro_idle_tb.sv``, in CI.
  - The clock-gate enable of bank macro 15 stuck at 1. This costs power
    only, is unseen for the same reason, and is caught the same way.
  - ``preload_low`` stuck at 1 in lane 3 is equivalent. The stuck bit
    gives the lane the bias entry ``bias_bank[3]`` in every layer, which is
    its own entry in L1, L2 and L3. Only the L4 preload changes, and in L4
    lane 3 neither accumulates nor feeds the adder tree, and every later
    pass reloads the accumulator before the result register takes it.

- The ``else`` arm of ``if (pair_granted)`` in the gather's scan state
  cannot be reached and stays uncovered.
- Release 1.2 times out every APB transfer at a 10 ns core_clk. Release
  1.3 answers at every period from 941 ps to 10 ns. Shift mode has no APB
  traffic.
- One reset case is not run, a reset of one domain alone from a random
  start, since the other domain then has no defined state to check.
- The ports of a bank macro and of a weight macro are kept apart by design
  and checked only by a simulation assertion in ``tau_xbar``. A weight
  commit against a network read has no check of its own (the interface
  document).
- Macro power and the paths through the macros rest on the abstract,
  typical-only fakeram views and are estimates. The Liberty models of the
  block up to release 1.3 carry one (late) clock-to-output table and no
  OCV derate, and there is a timing model of the functional mode only.

Release 1.1
-----------

Release 1.1 is commit ``e81c823`` (flow of commit ``82b88f6``), from run
``full-08`` (record ``runs/full-08.rst``). It gave SIGNOFF PASS with 28
checks, and 29 in its release run at commit ``83aef83``. Its figures
against releases 1.0 and 1.2 are in the table of release 1.2.

Release 1.0
-----------

Release 1.0 is commit ``a74842c``, from run ``full-05`` (``make signoff
FLOW_DIR=build/full05/flow THREADS=8`` with the flow of commit ``5fb732e``,
record ``runs/full-05.rst``). It gave SIGNOFF PASS with 28 checks, and 29
in its release run. Its figures are in the table of release 1.2.

RTL freeze
----------

The RTL was frozen at the commit that declared it in the README
(``fa2ccee``). The last change before it, per-lane load controls on the
lane group's gated clock, came from the ``trial-04`` placement and the
first clock tree. Since then an RTL change needs a reason from a report, a
review or a failing test.

Release 1.2 changed one module for power, from the power breakdown of
``runs/power-01.rst``. ``tau_regs`` clocks its 96 event-counter bits
through a clock gate of their own, which opens on a count pulse or reset.
The outline stays the one fixed at freeze (the flow's ``CORE_WIDTH``).
Release 1.3 changes the RTL only through the ECO's patch in ``eco/``,
applied to a copy, and release 1.6 through ``release_1_6/``'s, applied
after it, each from failing tests.

At freeze the scan-swapped netlist has 9,972 um² of standard cells and the
macros 3,898.5 um², which at 54% starting utilization gives a 3:2 die of
201.69 by 134.46 um with a core of 197.37 by 130.14 um.
