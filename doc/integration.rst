Inkberry-TAU integration notes
==============================

The tau engine ``tau_engine`` is one hard block of the correlator. It takes
one event of up to 256 candidates from the regional merge on an AXI4-Stream,
and sends one packet of up to 8 taus per event to the sorter on a second
stream. Software loads its weights and thresholds over APB3 on its own
clock. The block is flat on ASAP7 with 16 candidate bank macros and 2 weight
macros. Its ports, registers and resets are specified in the Inkberry-TAU
interface, and its function and timing in the Inkberry-TAU engine plan.

These notes are for the chip team that places the block. The layout figures
come from run ``full-10``, the release 1.2 run, built from a fresh clone
with an empty build folder through GDS and sign-off (see Known limits),
unless a table names another run. The
floorplan and pins are the same in every run since ``full-02``.

Speed grades
------------

The block comes in two speed grades with one footprint. Release 1.3 (and
its views of release 1.4) runs core_clk at 941 ps (1.0625 GHz). Release
1.5 adds a grade at 888 ps (1.125 GHz) with release 1.3's function,
implemented from synthesis in its own build folder (``build/g1125``). The
two have the same die, the same pins by name, layer, shape and position,
the same 18 macros at the same origins and orientations, and the same power
grid, so either drops into the same chip floorplan. Only the standard
cells, the clock tree and the routing differ, and so the two abstracts
differ only in their obstructions (``scripts/compare_lef.py``, run by the
grade's own checks). The grade's views have the same names and are written
to ``build/g1125/views`` by ``make grade-views``. In ``grade-03`` they read
back as release 1.4's do: 139 checks, with the 459 func and 454 shift port
figures of each corner within 0.01 ps of the routed block. The grade's
core_clk insertion at SS is 235 ps (release 1.3: 232.6 ps), and its port
skew 15.1 ps against 44.4 ps. The grade's power at TT is 49.93 mW, of it
34.77 mW the macros' full-rate estimates (release 1.3: 49.4 mW).

Every budget outside the block is the same in ps at both grades, so the
inside figures of the core_clk ports shrink by the 53 ps of period. The
resets' one-period bounds follow the period.

.. list-table::
   :header-rows: 1

   * - Ports
     - Outside (ps)
     - Inside at 941 ps
     - Inside at 888 ps
   * - cand_tdata, cand_tvalid, cand_tlast, cand_tready
     - 470
     - 441
     - 388
   * - tau_tdata, tau_tvalid, tau_tlast, tau_tready
     - 380
     - 531
     - 478
   * - core_rst_n to cand_tready
     - one period in all
     - 471
     - 418
   * - core_rst_n to tau_tvalid
     - one period in all
     - 561
     - 508
   * - scan_in, scan_out (func)
     - 100
     - 811
     - 758

The chip must time each grade with its own views and bound the reset paths
by its own period, for example ``set_max_delay 888 -ignore_clock_latency
-from [get_ports core_rst_n] -to [get_clocks core_clk]`` for the 1.125 GHz
grade.

Revisions
---------

Every revision has release 1.2's footprint: the die of 201.69 by 134.46
um, the 237 pins by name, layer, shape and position, the 18 macros at the
same origins and orientations, and the same power grid. They differ in
function, clock period and the base layers.

.. list-table::
   :header-rows: 1

   * - Revision
     - Function
     - core_clk
     - Base
     - Folder and configuration
   * - release 1.2
     - release 1.2's, ID 0x54415501
     - 941 ps
     - its own
     - ``build/flow``, ``signoff/tau_engine.toml``
   * - release 1.3 (views of release 1.4)
     - APB wait limit of 16, request tag
     - 941 ps
     - release 1.2's, with 48 cells added by the ECO
     - ``build/eco``, ``signoff/tau_engine_eco.toml``, at ``ee2ac57``
   * - 1.125 GHz grade (release 1.5)
     - release 1.3's
     - 888 ps
     - its own
     - ``build/g1125``, ``signoff/tau_engine_1125.toml``, at ``ee2ac57``
   * - 1.125 GHz grade (release 1.6)
     - release 1.6's: release 1.3's with the APB handshake and row staging
       fixed
     - 888 ps
     - its own
     - ``build/g1125``, ``signoff/tau_engine_1125.toml``
   * - spare base (release 1.6)
     - release 1.6's
     - 941 ps
     - its own, with 55 spare islands
     - ``build/spare``, ``signoff/tau_engine_spare.toml``
   * - metal revision (not released)
     - release 1.3's, electrons as seeds, ID 0x54415502
     - 941 ps
     - the spare base of release 1.3's function
     - ``build/metal``, ``signoff/tau_engine_metal.toml``, at ``981822e``

Software tells the revisions apart by the ID register, and the seed rule
of each is in the interface's Revisions section.

The spare base carries 2,365 spare cells in 55 islands, so that a later
fault can be fixed in the metal layers alone. Its views include the spare
map (``tau_engine_spares.tsv``): every spare with its island, function,
master, lower-left corner and centre in um, placement status and
dont_touch flag. The chip's own ECO tools need it to find a free spare
near a change. A spare is free while its output is open. Its inputs are
tied to its island's tie cells (``spare_<island>_tiehi_<n>`` and
``_tielo_<n>``, whose outputs drive the nets ``..._net``), and the spare
flops have their clock tied low and their scan enable tied high, so they
are in no chain and no clock tree. A change that uses a spare flop must
join it to a leaf net of the tree and keep that leaf within its load
limit.

A metal revision is handed over as a full set of views under the same
names as the spare base's. Its GDS differs from the spare base's only on
the metal and via layers (cells, fill and power grid are kept, which the
configuration's [frozen] table checks with base_layers), so the chip
keeps the base masks and replaces the metal masks. Its abstract equals
the spare base's, and its timing models and netlist carry the change. The
spare map of the revision marks the spares that it used by their
connected outputs.

Abstract and pins
-----------------

The block is a 3:2 rectangle with the wide side horizontal, matching the
engine-row pitch. Signals use M1 to M7 inside it, and M8 and M9 carry its
power mesh over the whole area, so chip signals cannot cross the block and
route around it.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
     - Run
   * - die (abstract size)
     - 201.69 x 134.46 um, 27,119 um²
     - ``full-10``
   * - core
     - 197.37 x 130.14 um, 2.16 um inside the die edge
     - ``full-10``
   * - signal pins
     - 237, on M4, M5 and M6
     - ``full-10``
   * - power pins
     - VDD and VSS straps on M9 over the full height, with M8 ends on the
       west and east edges
     - ``full-10``

Candidates enter on the west edge, taus leave on the east edge, and APB,
clocks, resets and scan sit on the south edge. The north edge has no signal
pins.
Positions below are measured from the die's south-west corner in the final
DEF of ``full-02``; the floorplan and pins have not changed since.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Layers
     - Span (um)
   * - cand_tdata[63:0], cand_tvalid, cand_tlast, cand_tready
     - west
     - M4 (47 pins) and M6 (20)
     - y = 80.9 to 112.7
   * - tau_tdata[63:0], tau_tvalid, tau_tlast, tau_tready
     - east
     - M4 (46) and M6 (21)
     - y = 64.5 to 83.5
   * - apb_*, pclk, presetn
     - south
     - M5
     - x = 78.3 to 86.1, and apb_paddr[1:0] at 11.7
   * - core_clk, scan_enable
     - south
     - M5
     - x = 80.7 and 80.8
   * - core_rst_n, test_mode
     - south
     - M5
     - x = 120.9 and 121.0
   * - scan_in[k], scan_out[k]
     - south
     - M5
     - scan_in[k] at the west end and scan_out[k] at the east end of the
       k-th eighth of the edge (scan_in[0] at 1.1, scan_out[7] at 198.0)

The floorplan fixes each group's edge and span, and the pin placer then
orders the bits from the placement of the cells behind them. The order is
therefore not by bit index (the tag bits cand_tdata[63:48] sit lowest on the
west edge and the pt bits highest), and it can change from run to run. The
chip must take the order from the LEF of the final run. The two low APB
address bits drive nothing and were left at the west end of the APB span.
The south edge may also use M7, but every south pin of ``full-02`` is on M5.

Port budgets
------------

Every budget counts from the mean clock arrival at the block's registers,
not from the clock pin. Each port is driven by a BUFx4 and loaded with 4 fF
in the constraints. The minimum delay of every port is 0 ps, so the
block's hold checks assume that no input changes before the clock reaches
the block's registers. The chip checks hold at its own capturing flops with
the block's output timing from the Liberty views.

.. list-table::
   :header-rows: 1

   * - Ports
     - Clock
     - Outside the block (ps)
     - Inside the block (ps)
     - What it assumes
   * - cand_tdata, cand_tvalid, cand_tlast
     - core_clk
     - 470 input delay
     - 441
     - the merge sits across the die and launches from a flop, with its
       clock-to-output and wire in 470 ps
   * - cand_tready
     - core_clk
     - 470 output delay
     - 441
     - the merge captures it in a flop within 470 ps of the pin, setup
       included
   * - tau_tdata, tau_tvalid, tau_tlast
     - core_clk
     - 380 output delay
     - 531
     - the sorter is adjacent and captures in a flop within 380 ps
   * - tau_tready
     - core_clk
     - 380 input delay
     - 531
     - the sorter launches tau_tready from a flop
   * - apb_paddr, apb_psel, apb_penable, apb_pwrite, apb_pwdata
     - pclk
     - 4,500 input delay
     - 5,470
     - the APB master drives its outputs within 4.5 ns of its pclk edge
   * - apb_prdata, apb_pready, apb_pslverr
     - pclk
     - 5,000 output delay
     - 4,970
     - the APB master samples them on the next pclk edge and needs 5 ns
   * - core_rst_n to cand_tready and tau_tvalid
     - none
     - 941 in all
     - 471 and 561
     - the merge and the sorter see the ready and valid fall in the cycle
       in which they see the reset
   * - presetn to apb_pready
     - none
     - 10,000 in all
     - 5,000
     - the master sees apb_pready fall in the pclk cycle of the reset
   * - scan_in, scan_out (func)
     - core_clk
     - 100
     - 811
     - the scan ports carry no data in functional mode
   * - every data and scan port (shift)
     - core_clk at 10 ns
     - 4,000
     - 5,970
     - the tester and the chip's scan routing take 4 ns on each side

The inside figures are the period less the outside budget and the 30 ps
setup uncertainty. Port skew, the spread of clock arrival at the port
registers, is 24.0 ps at SS in ``full-10``.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Clocks
     - Mean insertion at SS (ps)
   * - core_clk
     - 941 ps (1.0625 GHz), 10 ns in scan shift
     - the core and both streams
     - 232 to the registers, 203 to the macros (``full-10``)
   * - pclk
     - 10 ns (100 MHz)
     - the APB interface, through ``tau_clock_mux``
     - 150 (``full-10``)

The two clocks are asynchronous and need no phase relation. Only the APB
handshake and the resets cross between them, through two-flop
synchronizers. Register arrivals of core_clk spread from 210 to 265 ps at
SS in ``full-10`` (mean of early and late arrival), and sign-off reports a
clock skew of 55.2 ps; the SRAM clock pins lead the registers by 29.4 ps. The chip's
tree should treat the core_clk and pclk pins as sinks with the insertion
delays above. In scan shift ``tau_clock_mux`` puts the
APB interface on core_clk, and pclk is not used.

From release 1.3 the APB interface answers every transfer at any core_clk
period from 941 ps to 10 ns with pclk at 10 ns, at any phase between the
two clocks, so the chip may program the engine while core_clk runs slow
(bring-up, reduced-rate test). The wait limit is 16 wait states; a transfer
directly after another takes at most 12 with core_clk at 10 ns, and no
transfer lasts longer than 18 pclk cycles (180 ns). With core_clk slower
than 10 ns, or stopped, a transfer may end with PSLVERR after the core has
performed it, and none ends OKAY unperformed or with another transfer's
data. Releases up to 1.2 ended a transfer after 8 wait states, so they
answered only with core_clk at its functional rate, and with core_clk at
10 ns every transfer of those releases times out with PSLVERR. The
Inkberry-TAU interface, section APB transfers, gives the derivation.

A request whose transfer ended at the limit stays up until the core answers
it, and no new request is raised until the core's synchronized REQ, sent
back to pclk, is low. So a late answer never completes a later transfer,
and the request flops never change while the core can still start on them.
A write that ended with PSLVERR while core_clk was stopped is performed
once core_clk runs again. Releases 1.3 to 1.5 carry faults of this
handshake, listed in Inkberry-TAU releases, section Release 1.6.

Resets
------

Both resets are active low, asynchronous at the port and synchronized
inside by two flops in their own domain. Each must be held for at least
80 ns with both clocks running, because each acts only on edges of its own
clock and the APB side needs 4 pclk edges. They may be released in either
order.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What it does alone
   * - core_rst_n
     - 80 ns
     - ends every event in flight, clears the registers, counters and row
       staging, and forces cand_tready and tau_tvalid low at once through a
       gate. The weights are kept. An APB transfer that meets it ends with
       PSLVERR or completes.
   * - presetn
     - 80 ns
     - resets the APB interface and the weight row staging, and forces
       apb_pready low at once. Events keep flowing, and the core keeps its
       other registers. A transfer in flight is abandoned, and a row must
       be selected again by a WEIGHT_ROW write before its words are taken.

The first APB transfer after either reset completes normally, because the
APB side inserts wait states while the core recovers: after core_rst_n is
released the first request is raised at most 3 core_clk and 3 pclk periods
later (60 ns with core_clk at 10 ns, 33 ns at 941 ps). A transfer made
while the core is in reset, or with core_clk stopped, ends with PSLVERR
after 16 wait states (8 in releases up to 1.2). The exact
outcomes are given in the Inkberry-TAU interface, sections Resets and Where
requests meet.

A power-up runs as follows:

1. start core_clk and pclk, with test_mode and scan_enable at 0,
2. hold core_rst_n and presetn low for at least 80 ns, then release them,
3. load the weights and thresholds over APB and set CTRL.ENABLE,
4. start the candidate stream.

Streams
-------

core_rst_n is the ARESETn of both streams, so the merge and the sorter must
be reset by the same signal as the engine, and within the same cycle. No
beat is accepted or offered until the reset has been released. A candidate
packet cut by the reset is dropped by the merge, and a tau packet cut by it
is discarded by the sorter. The first beat accepted after the reset starts a
new event.

The engine accepts a first beat only while CTRL.ENABLE is set and a
candidate buffer and an event descriptor are free. Once a packet has
started, cand_tready stays high up to its last beat. At the nominal rate of
one event per 1,062 cycles the engine never stalls the merge. A full event
alone has its last tau beat accepted 1,217 cycles after its first candidate
beat in the testbench's workload run. tau_tready may stay low for any time, and the engine stops taking
events when both descriptors are held, so the merge must be able to hold
its events in that case.

The first beat of every candidate packet carries a 16-bit event tag in bits
63:48, which comes back in bits 63:48 of every tau beat of that event. We
suggest the low 16 bits of the bunch crossing number. Every accepted event
gives exactly one packet, and an event without taus gives one beat with the
valid bit clear. Empty bunch crossings send no packet and get none, so the
sorter must align packets by their tag and not by counting. Packets leave in
event order. Bits 47:46 of the first beat and bits 63:46 of the other beats
are ignored.

Software
--------

After both resets CTRL.ENABLE is 0 and the engine accepts no event.
Software loads the weights, writes the thresholds and then sets ENABLE. The
register map and the row staging are specified in the Inkberry-TAU
interface, sections Registers and Weight loading, and the row layout in the
Inkberry-TAU engine plan, section Weight rows.

Each model m (the seed's eta bin, 0 to 7) needs rows 32m to 32m + 28. A row
is loaded by a write to WEIGHT_ROW and writes to WEIGHT_DATA0 to
WEIGHT_DATA7, with WEIGHT_DATA7 last, which commits the row. Back-to-back
transfers take 6 pclk cycles each (the two APB phases and 4 wait states),
so the 2,088 writes of all 8 models take about 125 us at 100 MHz.

To reload weights while the engine is running, software clears ENABLE,
waits until STATUS.BUSY reads 0, loads the rows and sets ENABLE again. The
event being received when ENABLE is cleared completes normally. A commit
that ends with PSLVERR at the wait limit may still have written the row, if
a core reset met it or core_clk ran slower than 10 ns or stopped (Inkberry-TAU
interface, sections APB transfers and Where requests meet), so the row is
loaded again from its WEIGHT_ROW write. SEED_PT_MIN and SCORE_MIN may be written at any time and
apply from the next event's first beat.

The weight memory keeps its contents through both resets. It loses them in
a scan test and at power-down, and must then be loaded again.

Power grid
----------

The block's grid has followpins on M1 and M2, straps on M5 and M6 (M5 also
reaches the macros' M4 supply rails), sparse M7 straps, and a mesh of M8
(horizontal) and M9 (vertical). The mesh straps are 1.6 um wide and repeat
every 10.8 um for each net, and each VSS strap runs 0.4 um west (M9) or
south (M8) of a VDD strap.

.. list-table::
   :header-rows: 1

   * - Net
     - M9 straps (pins)
     - Strap x positions (um)
     - M8 ends on the west and east edges, y (um)
   * - VDD
     - 18, full height
     - 5.36 + 10.8 n, n = 0 to 17
     - 5.36 + 10.8 n, n = 0 to 11
   * - VSS
     - 19, full height
     - 3.36 + 10.8 n, n = 0 to 18
     - 3.36 + 10.8 n, n = 0 to 11

The M9 straps are the block's supply pins, and the chip's grid must meet
every one of them. It can come down from the Pad layer above M9 through V9
on each strap, or continue its own M9 straps through the north and
south edges at the block's positions. The M8 ends on the west and east
edges are also pins and can take the chip's M8 straps at the same pitch.
Since the drop inside the block is measured with every M9 strap held at the
supply, a strap that the chip leaves unconnected raises it.

The static drop below is counted from the M9 pins, so the chip grid's own
drop to those pins adds to it. The chip's budget must allow for both.

.. list-table::
   :header-rows: 1

   * - Rail
     - Power at TT
     - Current at 0.7 V
     - Worst static drop
     - Mean drop
     - Run
   * - VDD
     - 49.4 mW
     - 70.6 mA
     - 11.4 mV (1.62%)
     - 1.1 mV (``full-02``)
     - ``full-10``, sign-off
   * - VSS
     - 49.4 mW
     - 70.6 mA
     - 11.8 mV (1.69%)
     - 1.0 mV (``full-02``)
     - ``full-10``, sign-off

The target is at most 3% per rail inside the block. The drop analysis
counts 1.2 mW for each bank macro and 4.5 mW for each weight macro at full
rate on top of their Liberty power, which are estimates.

Power
-----

The cooling budget assumes that an empty slot (clocks running, no event in
flight, APB quiet) draws little power. The engine holds its idle
standard-cell power under 15% of full load with 83 clock gates at the roots
of their branches, and every SRAM macro behind a gate of its own that opens
only for an access.

.. list-table::
   :header-rows: 1

   * - Part
     - Full load (mW)
     - Idle (mW)
     - Run
   * - standard cells
     - 14.60
     - 1.63 (11.2%)
     - ``full-10``, own power report
   * - macros, Liberty only (estimate)
     - 6.36
     - 2.32
     - ``full-10``, own power report
   * - whole block, macros at the full-rate allowance (estimate)
     - 49.4, of which 34.8 macros
     - not run
     - ``full-10``, sign-off

Both runs are at TT with the activity of the testbench's workload run on
the netlist of the final database. Full load is 12 events at one per 1,062
cycles, and idle is a 5,200 ns window after them. The macros' idle figure is
their leakage in the kit's Liberty.

Scan and test
-------------

The design is full scan with 8 chains that hold all 10,644 flops and shift
on core_clk at up to 100 MHz. Every stage of a chain inverts, because the
scan flops (SDFH) have only an inverting output. A chain of odd length
therefore inverts from scan_in to scan_out, and one of even length does
not.

.. list-table::
   :header-rows: 1

   * - Chains
     - Flops each
     - scan_in to scan_out
     - Run
   * - 0, 2, 4, 6
     - 1,330
     - not inverted
     - ``full-02``
   * - 1, 3, 5, 7
     - 1,331
     - inverted
     - ``full-02``

The chains differ by 0.1%, and all 8 shift correctly in the gate-level run
of ``full-02``. The order of the flops in each chain comes with the
hand-off netlist. The 87 flops of the APB interface, on pclk in functional
mode, lead chains 1, 2 and 3 (6, 32 and 49 flops in ``full-02``), so a
chain crosses between the clocks at most twice.

.. list-table::
   :header-rows: 1

   * - Port
     - func
     - shift
   * - test_mode
     - 0
     - 1
   * - scan_enable
     - 0
     - 1
   * - scan_in[7:0]
     - ignored
     - chain inputs
   * - scan_out[7:0]
     - last flop of each chain
     - chain outputs
   * - core_clk
     - 941 ps
     - shift clock, 10 ns
   * - pclk
     - 10 ns
     - held by the tester
   * - core_rst_n, presetn
     - functional resets
     - held high

test_mode switches the APB interface from pclk to core_clk through a plain
multiplexer, which is not glitch-free, so test_mode must change only while
both clocks are stopped low. While test_mode is 1 both synchronized resets
are held inactive. scan_enable selects the scan input of every flop and
opens every clock gate, so the macros are clocked with enables taken from
shifting flops and lose their contents. After a scan test the block needs
both resets and a full weight load.

The hand-off shift SDC holds scan_enable at 1 on the port, as the mode is
defined. OpenSTA passes no clock edge through a clock gate (ICG) whose SE
pin is held at 1, so a chip-level OpenSTA run of that SDC leaves the flops
behind the 82 clock gates untimed in shift mode. The block's own flow holds
the scan flops' SE pins at 1 instead, which times every flop; a chip team on
OpenSTA should do the same for the shift mode.

Figures that rest on estimates
------------------------------

The fakeram macros have abstract models with a typical view only. Every
figure that depends on them is an estimate:

- the macros' power, both the Liberty part and the full-rate allowance of
  1.2 mW per bank macro and 4.5 mW per weight macro,
- the static drop, which includes that power,
- the timing of every path into or out of a macro, which takes a 10% derate
  in place of 5% at SS and FF.

The power figures also leave out glitch power, because the activity comes
from a simulation without cell delays. The nets that the macros drive carry
no activity in the own power report, which leaves out part of the read
paths' full-load power, so the idle ratio errs high.

Known limits
------------

``full-10``, release 1.2, is signed off (SIGNOFF PASS, 28 checks):
functional setup +16.4 ps at SS, hold +9.6 ps at FF in the functional and
the shift mode, no slew or capacitance miss (the worst slew 280.2 ps at FF
against 320), and routing, DRC and LVS clean. It was built from a fresh
clone with an empty ``build/``. Its power at TT is 49.4 mW, under release
1.0's 50.1 mW (``full-05``) and release 1.1's 52.4 mW (``full-08``), and the
README lists what stays open.

DRC ran the kit's deck, and LVS traced metal and vias only, because the kit
has no LVS deck. The macros are black boxes in both. The fakeram views are
abstract, typical-only models, so every figure that rests on them is an
estimate (above).

Hand-off views
--------------

``make views`` writes the views of release 1.2's database to
``build/flow/views``, and ``make eco-views`` the same set for release 1.3's
ECO database (the current layout) to ``build/eco/views``. Each view is read
back with the tool that consumes it before the make passes.

.. list-table::
   :header-rows: 1

   * - File
     - Corner
     - Mode
     - What it is for
   * - ``tau_engine.gds``
     -
     -
     - the layout, a copy of the final GDS
   * - ``tau_engine.lef``
     -
     -
     - abstract for placement and routing: pins on their sides and layers,
       VDD and VSS on M8 and M9, M1 to M7 blocked
   * - ``tau_engine_<corner>_<mode>_late.lib``
     - SS, TT, FF
     - func, shift
     - timing model for the late (max) analysis: setup of the inputs,
       latest clock-to-output, latest paths through the block
   * - ``tau_engine_<corner>_<mode>_early.lib``
     - SS, TT, FF
     - func, shift
     - timing model for the early (min) analysis: hold of the inputs,
       earliest clock-to-output, earliest paths through the block
   * - ``tau_engine.v``
     -
     -
     - netlist without taps and fill, with the stitched chains
   * - ``tau_engine_physical.v``
     -
     -
     - netlist with taps, fill and supply connections
   * - ``tau_engine_func.sdc``, ``tau_engine_shift.sdc``
     -
     - func, shift
     - the block's constraints as the timer resolved them on the netlist
   * - ``tau_engine.spef``
     - all
     -
     - parasitics of the final extraction (the kit has one rule set)
   * - ``tau_engine_pins.tsv``
     -
     -
     - the cells behind each signal pin, for the chip's antenna check
   * - ``tau_engine_power.rpt``
     - TT
     - func
     - power at full load and idle, standard cells and macros apart

The corners are SS (0.63 V, 100 C), TT (0.7 V, 25 C) and FF (0.77 V,
0 C) of the kit's Liberty. Each pair of models is written in an OpenROAD
session of its own with only its corner loaded, from the final database
and its SPEF, because with several corners loaded the fast model would
take the slow clock-to-output delays and hide hold misses at the chip.

Timing models
-------------

The chip's timer reads the late model of a corner as its max library and
the early model as its min library, so setup is timed on the late data and
hold on the early data. In OpenSTA this is:

.. code-block:: tcl

   define_corners ss ff
   read_liberty -corner ss -max tau_engine_ss_func_late.lib
   read_liberty -corner ss -min tau_engine_ss_func_early.lib
   read_liberty -corner ff -max tau_engine_ff_func_late.lib
   read_liberty -corner ff -min tau_engine_ff_func_early.lib
   # the block's own derate is already in the models
   set_timing_derate -early -cell_delay 1.0 [get_cells u_tau_engine]
   set_timing_derate -late -cell_delay 1.0 [get_cells u_tau_engine]

Both libraries of a pair hold the same arcs and the same setup and hold
values; they differ in the clock-to-output, through-path and transition
tables. A chip that loads one library for both analyses gets late
clock-to-output in its hold checks, which hides hold misses at its
capturing flops.

Every arc counts from the engine's clock pin. The setup and hold values
and each clock-to-output include the block's own clock tree, and each
clock pin carries the earliest early and the latest late arrival of its
tree at the registers and macros (``min_clock_tree_path`` and
``max_clock_tree_path``), so the chip can balance its tree to them. The
clock-to-output and transition tables are indexed by the slew at the clock
pin (10 to 120 ps) and the load on the output (1 to 32 fF). The setup and
hold values and the insertion are indexed by the clock pin's slew. The
data inputs' values were taken with a 15 ps transition at the pin.

The late data carry the block's late derate and the early data its early
derate, as sign-off applies them to the block: 5% on cells and nets (1.05
and 0.95), 10% on the fakeram macros. Setup is the late data against the
early clock, hold the early data against the late clock. The chip must
apply no derate to the engine's cell, as in the example above. It must
still add its own clock uncertainty, its derate on its own cells and nets
(the wires to the engine's pins and its clock tree up to the clock pins),
and its own clock reconvergence credit up to the engine's clock pins; the
models hold none for paths inside the engine, which is exact, since an
engine port has no common clock path with the engine's registers.

.. list-table::
   :header-rows: 1

   * - Ports
     - func
     - shift
   * - cand_*, tau_tready, inputs
     - setup and hold against core_clk
     - setup and hold against core_clk (10 ns)
   * - apb_* inputs
     - setup and hold against pclk
     - setup and hold against core_clk, which clocks the APB interface
       through ``tau_clock_mux``
   * - scan_in
     - setup and hold against core_clk
     - setup and hold against core_clk
   * - every output
     - late and early clock-to-output from core_clk (streams, scan_out) or
       pclk (APB)
     - late and early clock-to-output from core_clk
   * - core_rst_n, presetn
     - setup against the first synchronizer stage without the clock's
       latency, no hold, and the paths through the reset gates to
       cand_tready, tau_tvalid and apb_pready
     - none, held high
   * - test_mode, scan_enable
     - none, held at 0
     - none, held at 1
   * - pclk
     - clock
     - none, held by the tester

The resets are synchronized inside the block, so the functional SDC bounds
each of them by one period of its clock without clock latency
(``set_max_delay -ignore_clock_latency``, 941 ps and 10 ns) and makes no
hold check. The scan inputs of the chains that begin with a pclk flop get
the same one-period bound from core_clk in the functional mode. The model
values of these checks leave the clock latency out for the same reason, so
the chip must bound the paths to those engine pins in the same way, for
example ``set_max_delay 941 -ignore_clock_latency -from [get_ports
core_rst_n] -to [get_clocks core_clk]`` and ``set_false_path -hold`` on
the same path. The read-back writes these bounds for each corner and mode
(``readback/tau_engine_<corner>_<mode>.bounded.tsv``). test_mode and scan_enable are constant in each mode, and the chip
must hold them with ``set_case_analysis`` as the block's SDC does. core_clk
and pclk share no arc, and no arc relates a port to both.

The views stage reads every pair back into OpenROAD in a test top, the
engine as its cell under the block's port constraints with budgets
counted from the clock pins, and compares the slack at every port with
the routed block's own. In run ``views-01`` all 459 port figures of the
functional mode and 454 of the shift mode agreed within 0.01 ps at every
corner. With the SDC's BUFx4 driving every input of both, the chip-side
figures came out up to 6.3 ps late at SS (4.6 ps at FF), from the
resistance limit below.

In shift mode the models time what the block's flow times: the scan flops'
SE pins are held at 1 in place of the port, because OpenSTA passes no
clock through a clock gate whose SE is held at 1 (see Scan and test).

The models leave out:

- the macros' own figures, which rest on abstract, typical-only fakeram
  views, so every path into or out of a macro inside the block is an
  estimate,
- the dependence of an input's setup and hold on its data slew, since each
  was taken at 15 ps,
- the resistance of the wire between a pin and its first cell inside the
  block: a pin holds its net's whole capacitance, so the chip's driver sees
  a larger load than it does in the block. With the SDC's BUFx4 on every
  input, the top's clock arrives up to 6.3 ps later than in the block at
  SS in ``views-01``, because core_clk's net inside the block carries
  15.9 fF,
- loads beyond 32 fF and clock slews beyond 120 ps, which the timer
  extrapolates,
- power, noise and the inside of the block, which only the netlist and
  SPEF give.

Antenna data
------------

The abstract carries no antenna data. OpenROAD's ``write_abstract_lef``
writes each pin's direction, use and shape only. It wrote no antenna line
even when the cells behind a pin had been given antenna areas in a scratch
session, and the ASAP7 technology, cell and macro LEFs carry no antenna
rule or area to begin with. The chip's antenna check therefore cannot
account for the gate and diffusion area behind an engine pin from the
abstract, and ASAP7 gives it no rule to check against.
``tau_engine_pins.tsv`` lists for each signal pin its layer, the cell
input pins on its net (for an input) or its driver (for an output), and
the antenna areas that those cells' LEF masters carry, which on ASAP7 is
none. Every input drives one cell input pin, apart from the four unread
inputs, which drive none, and scan_enable in the ECO's database, which
also drives the three scan flops that the ECO added.
