views-01: release 1.4, hand-off timing models with early and late data
======================================================================

views-01 is the release build of release 1.4. Its layout is release 1.3's:
no RTL, bench, constraint, ECO or flow stage before the views changed.
What changed is the views stage (``make views`` and ``make eco-views``):
the Liberty models of the block, a table of the cells behind each pin, and
the read-back that holds the models to the routed block. The models were
first written and read back on ``eco-03``'s two databases while the
scripts were written; views-01 then rebuilt everything from a fresh clone
of ``9298c8f`` with an empty ``build/`` and one ``make signoff THREADS=8``.

What the views held before
--------------------------

Up to release 1.3 ``flow/views.tcl`` wrote one Liberty file for each
corner with OpenSTA's ``write_timing_model``, from a copy of the
functional SDC without driving cells and derates. In ``tau_engine_ss.lib``
of ``eco-03`` each input had one scalar setup and one scalar hold value per
edge, each output one clock-to-output table over the load (the late
analysis only, ``min_max_`` is fixed to max in the writer), each clock pin
its insertion as two scalars, and three combinational arcs from the
resets. The writer moves the SDC's derates aside before it times the
block, so no arc carried the 5% OCV. There was no model of the shift mode.
The old read-back compared the clock-to-output with the block's own late
arrival only, within 10 ps or 5% (largest difference +12.1 ps at SS).

Read as both the max and the min library of the new read-back's test top
(below), the old SS model gave these slack differences against the routed
block at the 459 port figures of the functional mode (the model's slack
less the block's, so a positive figure is optimistic):

.. list-table::
   :header-rows: 1

   * - Ports
     - Check
     - Difference (ps)
     - Cause
   * - 109 outputs
     - hold
     - +28.6 to +53.9, mean +41.0
     - the late clock-to-output in the hold check
   * - 109 outputs
     - setup
     - +9.1 to +14.2
     - no late derate
   * - 116 inputs
     - hold
     - +15.4 to +20.5
     - no derate, early data against the late clock
   * - 120 inputs
     - setup
     - +5.3 to +213.4
     - no derate; core_rst_n (+213.4) timed with the clock's latency where
       the SDC bounds it without

The hold figures are the ones the chip would have missed: every engine
output looked about 41 ps later in a hold check than it can be.

The example of ``tau_tdata[0]`` at SS, with 4 fF on the output and a 60 ps
clock slew, and of ``apb_penable`` (rise and fall of the data):

.. list-table::
   :header-rows: 1

   * - Figure
     - write_timing_model (``eco-03``)
     - late model
     - early model
   * - tau_tdata[0] clock-to-output, rise
     - 379.5 ps
     - 389.2 ps
     - 331.3 ps
   * - apb_penable setup to pclk
     - 234.9, 253.8 ps
     - 244.9, 274.8 ps
     - the same
   * - apb_penable hold to pclk
     - 35.9, 53.8 ps
     - 54.9, 72.6 ps
     - the same

Antenna data
------------

The abstract has no antenna line, and neither has any LEF of the kit: the
technology LEF has no antenna rule, and no cell or macro pin has an
antenna area. ``write_abstract_lef`` cannot write them either. In a
scratch session on the ECO's database the cells behind four ports were
given antenna areas, once through odb and once through a copy of the cell
LEF with ``ANTENNAGATEAREA`` and ``ANTENNADIFFAREA`` lines; ``odb::write_lef``
of the cell library then showed the areas, but the abstract had no
antenna line on any pin, with or without ``-bloat_occupied_layers``. The
abstract writer gives a block pin its direction, use and shapes only. The
item stays open with that reason, and ``tau_engine_pins.tsv``, written by
``scripts/pin_antenna.tcl`` in the views stage, gives the chip the cells
behind every pin instead.

The models
----------

``flow/timing_model.tcl`` runs once for each corner and mode, in an
OpenROAD session with only that corner's Liberty, on the final database
and its SPEF, with the mode's SDC as sign-off reads it apart from three
changes: every budget counts from the clock pin (a model has no registers
to take the mean arrival from), every input is driven by a transition and
not by the BUFx4 (the clock pins at a point of the slew axis, the data
inputs at 15 ps), and the shift copy holds the scan flops' SE pins in
place of the port, as the flow does. The derates stay. The script sweeps
the clock pins' slew (10, 30, 60 and 120 ps) and the outputs' load (1, 2,
4, 8, 16 and 32 fF) and reads, from plain path reports and the arrivals at
the ports:

- for each input and capturing clock, the worst setup value (late data
  against the early clock) and hold value (early data against the late
  clock), with the clock latency, or without it where the SDC bounds the
  path with ``set_max_delay -ignore_clock_latency``,
- for each output and launching clock, the latest and the earliest
  clock-to-output and the port's slew,
- for each clock, the earliest early and the latest late arrival at its
  registers and macros,
- the latest and the earliest delay of every path from an input to an
  output (the reset gates).

It writes ``tau_engine_<corner>_<mode>_late.lib`` from the late figures and
``_early.lib`` from the early ones, with the same arcs and the same setup
and hold values in both, the die as the area and VDD and VSS as supply
pins. Each session takes about 4 minutes.

Read-back
---------

``scripts/check_views_model.tcl`` reads each pair into OpenROAD, the late
library as the corner's max library and the early one as its min library,
and checks that both read with no warning, that their pins, directions,
area and supplies agree with the RTL and the abstract, that both hold the
same arcs, and that no port is tied to two clocks and no arc joins the
clocks. Yosys reads every library with no warning. The engine then goes
into a test top as ``u_block`` under the block's own port constraints (the
budgets' copy as the timer holds it, less the lines that name objects
inside the block, with the block's bounds at the scan and reset inputs and
no derate on ``u_block``), and the worst setup and hold slack at every
port, through paths apart, is compared with the routed block's under the
same constraints. The bound is 2 ps or 1% of the path that the model
stands for, whichever is larger.

In views-01 every corner and mode of both databases passed, each with
every difference under 0.01 ps (the reports print 0.00), and the whole
read-back passed with 138 checks on each database:

.. list-table::
   :header-rows: 1

   * - Corner and mode
     - Port figures
     - Off
     - With the BUFx4 on every input (not judged), ECO / release 1.2
   * - SS func
     - 459
     - 0
     - -6.31 / -6.29 ps (scan_out setup)
   * - SS shift
     - 454
     - 0
     - -6.31 / -6.29 ps
   * - TT func
     - 459
     - 0
     - -5.47 / -5.46 ps
   * - TT shift
     - 454
     - 0
     - -5.47 / -5.46 ps
   * - FF func
     - 459
     - 0
     - -4.56 / -4.55 ps
   * - FF shift
     - 454
     - 0
     - -4.56 / -4.55 ps

A port figure is the worst setup or hold slack of the paths from an input
or to an output, with the paths through the block apart. The functional
mode has five more than the shift mode: the reset inputs' and the reset
gates' outputs' paths. The unread inputs, test_mode, scan_enable and (in
shift) pclk and the resets are unconstrained in the block and through the
models alike. The bounds at the inputs were the same at every corner:
core_rst_n (941 ps) and presetn (10 ns) at their synchronizers, and
scan_in[2] and scan_in[3] (941 ps from core_clk), whose chains begin with a
pclk flop.

The last column repeats the comparison with the SDC's BUFx4 driving every
input of the top and of the block. A model pin holds its net's whole
capacitance but not its resistance, so the top's BUFx4 sees a larger load
than the block's; on core_clk, whose net inside the block carries 15.9 fF,
the top's clock arrives up to 6.3 ps late at SS, and each engine output
with it. The first attempt judged the comparison with the BUFx4 on every
input and failed on exactly this (up to 6.3 ps at the outputs, 2.8 ps at
``apb_pwdata[4]``); the read-back now judges the models at the input
transitions they were taken with, reports the driven figure, and the
weakness is listed.

Planted faults
--------------

``scripts/tests/check_views_faults.sh`` plants each fault in a copy of
the views and expects the named check to fail. The model faults:

.. list-table::
   :header-rows: 1

   * - Fault
     - Caught by
   * - the early SS func library a copy of the late one
     - model ss_func slack: 109 port figures off, largest +69.6 ps
       (tau_tvalid hold)
   * - the late SS func library written from the SDC without its derates
     - model ss_func slack: 233 off, largest +27.8 ps (tau_tready setup)
   * - the SS shift late library timed on pclk, which has no clock while
       shifting
     - model ss_shift slack: 454 port figures unconstrained
   * - the SS func late library handed off as the FF one
     - model ff_func slack: 228 off, largest -191.1 ps
   * - a truncated TT func late library
     - model tt_func late read
   * - apb_pslverr left out of the SS func late library
     - model ss_func late ports, model ss_func arcs
   * - the FF shift early library with ``write_timing_model``'s area
     - model ff_shift early area
   * - VSS not a ground pin in the TT shift late library
     - model tt_shift late supplies
   * - tau_tready's hold related to pclk in the SS func late library
     - model ss_func clocks

The two first faults show which library the top's timer reads for which
check. With the early library replaced by the late one, exactly the 109
hold figures of the outputs moved, by up to +69.6 ps, and nothing else.
With the late library written without the derates, only setup figures
moved (120 at the inputs, 109 at the outputs and the 5 paths through the
block), and no hold figure. So the timer takes hold from the early
library and setup from the late one.

All 42 planted faults of the views, these and the older ones on the
abstract, GDS, netlists, SPEF and SDC, stopped their check on the ECO's
views of ``eco-03`` (``VIEWS FAULTS PASS``, 10 minutes at 4 jobs; the
derate fault runs the model writer once more). The first run could not
plant the derate fault, because the fault's loop variable overwrote the
caller's file name; it was made local.

The release build
-----------------

The stages, from the make log (seconds, 8 threads; a local ``make ci`` at
4 threads ran beside it for its first 19 minutes):

.. code-block:: text

   release 1.2 (build/flow)                 the ECO (build/eco)
   1_synth            80                    20_eco_src        0
   1_units            51                    1_synth          96   (patched RTL)
   2_floorplan        17                    20_eco_diff      23
   3_pdn              37                    21_eco         2807
   4_scan_swap        71                    15_gds           19
   5_global_place    468                    16_views        849
   6_scan_stitch      50
   7_repair           87
   8_detail_place     88
   9_cts             392
   10_shift_hold      72
   11_global_route   167
   12_detail_route  1600
   13_finish         111
   14_eco           2171
   15_gds             14
   16_views          743

The views stage grew from about 400 s to 743 s and 849 s: the six model
sessions take about 4 minutes each beside the two SDC sessions, and the
power report ran slower beside the other stages.

Release 1.2's ``final.def`` has the checksum of ``eco-03``'s
(``dd9411f44ebd391a27cbecfe92fe2f3c``), and so has the ECO's
(``5f9e7028fc885ea541be06a62d8fe4ea``, the same as ``eco-02``'s), so the
layout of both databases is byte for byte release 1.3's. The GDS of
release 1.2 differs from ``eco-03``'s in 976 bytes, all in the date fields
of the structure headers.

Sign-off
--------

``make signoff`` signed release 1.2's database off against its own
configuration (``--record``, 1,922 s to its last check beside the release
runs):

.. code-block:: text

   signoff 1.6d: tau_engine (block, asap7)
   PASS  slack        36 of 36 items passed, 326 s
   PASS  routing      5 of 5 items passed, 1324 s
   PASS  gatesim      18 of 18 items passed, 1661 s
   PASS  rtl          7 of 7 items passed, 1922 s
   N/A   record       18 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS tau_engine: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

and the own checks passed 7 of 7 on it. Its figures are those of
``full-10`` and ``eco-03`` (setup +16.4 ps at SS, hold +9.6 ps, 49.432
mW), so ``runs/signoff.csv`` is unchanged.

The release runs at ``19219b5``, the commit that lands these figures,
from a clone of that commit with ``build/`` linked to this build (4 jobs
each, beside the make's own sign-off of the ECO):

.. code-block:: text

   signoff run signoff/tau_engine.toml -D flow=build/flow --release -j 4
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/tau_engine_eco.toml -D flow=build/eco -D start=build/flow --release -j 4
   PASS  frozen       7 of 7 items passed, 364 s
   PASS  goals        6 of 6 items passed, 0 s
   PASS  record       20 of 20 items passed, 0 s
   SIGNOFF PASS tau_engine_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults

The ECO's figures are ``eco-03``'s: setup +16.4 ps at SS, hold +9.6 ps,
10,181 um² of cells, 49.432 mW. The own checks, run on the ECO's database
apart from the make (``scripts/own_checks.sh``, 4 threads), passed
7 of 7.

The make's own sign-off of the ECO's database (``--record``) then gave
``SIGNOFF PASS tau_engine_eco: 29 passed`` (rtl the last check, at
1,918 s). The make's own checks on the ECO's database, its last step, were
still running at the landing, 4 h 4 min after the start, and end with
the session; the same checks, run apart from the make as above, passed.

What stays open
---------------

- The last step of ``make signoff`` (the own checks on the ECO's database)
  did not finish before the landing; the same checks passed apart from it.
- The abstract carries no antenna data, because ``write_abstract_lef``
  writes none and the kit has none to write. ``tau_engine_pins.tsv``
  stands in.
- A model pin holds its net's capacitance but not its resistance. With the
  BUFx4 on every input the chip-side figures are up to 6.3 ps late at SS,
  set by core_clk's 15.9 fF net inside the block. The read-back judges at
  the transitions that the models were taken with, and reports this figure.
- The inputs' values are taken at a 15 ps data transition, with no axis of
  data slew.
- The read-back compares at the tables' points (60 ps clock slew, 4 fF,
  15 ps), with the budgets counted from the clock pins, so its slacks are
  not sign-off's. Between points the timer interpolates, which no check
  measures.
- The resets and the pclk-led scan inputs carry values without the clock
  latency, which hold only with the SDC's bound that the chip must repeat
  (integration notes, Timing models).
