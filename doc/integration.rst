Inkberry-TAU integration notes
==============================

The tau engine ``tau_engine`` is one hard block of the correlator. It takes
one event of up to 256 candidates from the regional merge on an AXI4-Stream,
and sends one packet of up to 8 taus per event to the sorter on a second
stream. Software loads its weights and thresholds over APB3 on its own clock.
The block is flat on ASAP7 with 16 candidate bank macros and 2 weight
macros. Its ports, registers and resets are specified in the Inkberry-TAU
interface, and its function and timing in the Inkberry-TAU engine plan.

These notes cover what the chip around the block must provide.

Streams and their reset
-----------------------

core_rst_n is the ARESETn of both streams, so the merge and the sorter must
be reset by the same signal as the engine. cand_tready and tau_tvalid fall
through a gate as soon as core_rst_n falls, and no beat is accepted or
offered until the reset has been released. A candidate packet cut by the
reset is dropped by the merge, and a tau packet cut by it is discarded by
the sorter. The first beat accepted after the reset starts a new event.

The path from core_rst_n to cand_tready and tau_tvalid is bounded by one
core_clk period, with the 470 ps and 380 ps stream budgets inside it. The
reset therefore must reach the block, the merge and the sorter within the
same cycle.

The engine accepts a first beat only while CTRL.ENABLE is set and a
candidate buffer and an event descriptor are free. Once a packet has
started, cand_tready stays high up to its last beat. At the nominal rate of
one event per 1,062 cycles the engine never stalls the merge. A full event
alone has its last tau beat accepted 1,217 cycles after its first
candidate beat. tau_tready may stay low for any time, and the engine stops
taking events when both descriptors are held, so the merge must be able to
hold its events in that case.

Event tag
---------

The first beat of every candidate packet carries a 16-bit event tag in bits
63:48. The engine keeps it with the event and returns it in bits 63:48 of
every tau beat of that event. We suggest the low 16 bits of the bunch
crossing number. Every accepted event gives exactly one packet, and an event
without taus gives one beat with the valid bit clear. Empty bunch crossings
send no packet and get none, so the sorter must align packets by their tag
and not by counting. Packets leave in event order.

Bits 47:46 of the first beat and bits 63:46 of the other beats are ignored.

Software
--------

After both resets CTRL.ENABLE is 0 and the engine accepts no event. Software
loads the weights, writes the thresholds and then sets ENABLE. The register
map and the row staging are specified in the Inkberry-TAU interface,
sections Registers and Weight loading, and the row layout in the
Inkberry-TAU engine plan, section Weight rows.

Each model m (the seed's eta bin, 0 to 7) needs rows 32m to 32m + 28. A row
is loaded by a write to WEIGHT_ROW and writes to WEIGHT_DATA0 to
WEIGHT_DATA7, with WEIGHT_DATA7 last, which commits the row. Each transfer
takes 6 pclk cycles (the two APB phases and 4 wait states), so the 2,088
writes of all 8 models take about 125 us at 100 MHz.

To reload weights while the engine is running, software clears ENABLE,
waits until STATUS.BUSY reads 0, loads the rows and sets ENABLE again. The
event being received when ENABLE is cleared completes normally. A commit that
ends with PSLVERR wrote nothing, and the row is loaded again from its
WEIGHT_ROW write. SEED_PT_MIN and SCORE_MIN may be written at any time and
apply from the next event's first beat.

The weight memory keeps its contents through both resets. It loses them in
a scan test and at power-down, and must then be loaded again.

Clocks and reset sequence
-------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Period
     - Notes
   * - core_clk
     - 941 ps (1.0625 GHz), 10 ns in scan shift
     - clocks the core and both streams
   * - pclk
     - 10 ns
     - clocks the APB interface, asynchronous to core_clk, not used in scan
       shift

Both resets are active low, asynchronous at the port and synchronized
inside. Each must be held for at least 80 ns with both clocks running,
because each acts only on edges of its own clock. They may be released in
either order. The first APB transfer after either reset completes normally,
because the APB side inserts wait states while the core recovers. A
transfer made while the core is in reset ends with PSLVERR after 8 wait
states.

A power-up therefore runs as follows:

1. start core_clk and pclk, with test_mode and scan_enable at 0,
2. hold core_rst_n and presetn low for at least 80 ns, then release them,
3. load the weights and thresholds over APB and set CTRL.ENABLE,
4. start the candidate stream.

presetn alone resets only the APB interface, and events keep flowing. The
outcome of each reset alone is given in the Inkberry-TAU interface, section
Resets.

Scan and test
-------------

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
     - 10 ns shift clock
   * - pclk
     - 10 ns
     - held low
   * - core_rst_n, presetn
     - functional resets
     - held high

The 8 chains hold every flop of the block and shift on core_clk. Every
stage of a chain inverts, because the scan flops have only an inverting
output. The chain lengths and order are given by the hand-off netlist. In
shift mode every data port is timed with 4 ns of the 10 ns cycle outside
the block on each side. scan_in[k] and scan_out[k] sit on the south edge in
the k-th eighth from the west.

test_mode switches the APB interface from pclk to core_clk through a plain
multiplexer, which is not glitch-free. test_mode must therefore change only
while both clocks are stopped low. While test_mode is 1 both synchronized
resets are held inactive. Every clock gate is open while scan_enable is 1,
so the macros are clocked during shift and their contents are lost. After a
scan test the block needs both resets and a weight load.

Power
-----

The target for an empty slot (clocks running, no event in flight, APB
quiet) is at most 15% of the full-load standard-cell power at the typical
corner. The engine reaches it with 82 clock gates at the roots of their
branches. About 3% of the flops run free (control, counters, synchronizers
and the APB handshake).

Every SRAM macro sits behind its own clock gate, which opens only for an
access, and its ce_in is low when idle. Without the gates the kit's models
would charge 2.86 mW per macro, 51.5 mW for all 18, in an empty slot. With
them the macros' clock power is about 4 mW at full rate and none when idle.
These macro figures rest on the abstract fakeram models and are estimates.

The block's VDD and VSS pins are on its M9 mesh. Static IR drop inside the
block is at most 3% per rail, measured from those pins with each bank macro
at 1.2 mW and each weight macro at 4.5 mW, which are estimates. The chip
grid's own drop to the M9 pins adds to it, so the chip's budget must allow
for both. The block uses every layer up to M9, so chip signals route around
it.

Hand-off views
--------------

The Makefile builds every view from the routed database of a clean
checkout. ``make gds`` writes the layout to ``build/flow/final.gds``, and
``make views`` writes the others to ``build/flow/views``. Each Liberty view
is written in a session with only its own corner loaded, since with both
loaded the fast view would take the slow clock-to-output delays and hide
hold misses at the chip level. The views are written with the functional
SDC, whose driving cell on every input adds the drive of a BUFx4 to each
input arc, about 25 ps, so the chip's own drivers should be timed from the
pins.

.. list-table::
   :header-rows: 1

   * - View
     - Contents
   * - GDS
     - layout of the block with its macros
   * - LEF
     - abstract with pin placement, pin layers and blockages
   * - Liberty
     - timing model of the block at the slow and fast corners
   * - netlist
     - final Verilog netlist with the stitched scan chains
   * - SPEF
     - extracted parasitics of the routed block
   * - SDC
     - constraints of the func and shift modes, written from
       ``constraints/tau_engine_func.sdc`` and
       ``constraints/tau_engine_shift.sdc``
   * - power reports
     - idle and full-load power, with the SRAM figures marked as estimates
