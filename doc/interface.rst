Inkberry-TAU interface
======================

The engine has two AXI4-Stream interfaces on core_clk (candidates in, taus
out), an APB3 slave on pclk, two asynchronous active-low resets and the scan
ports. The record and tau beat formats are given in the plan.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Description
   * - core_clk
     - in
     - 1
     -
     - core clock, 941 ps in functional mode (888 ps in the 1.125 GHz
       grade), 10 ns in shift; it may stop and restart at any time in
       functional mode, and the engine and both streams hold their state
       while it is stopped
   * - core_rst_n
     - in
     - 1
     - async
     - core and stream reset, active low
   * - pclk
     - in
     - 1
     -
     - APB clock, 10 ns, asynchronous to core_clk; it may stop between APB
       transfers
   * - presetn
     - in
     - 1
     - async
     - APB interface reset, active low
   * - cand_tdata
     - in
     - 64
     - core_clk
     - candidate record, event tag in bits 63:48 of the first beat
   * - cand_tvalid
     - in
     - 1
     - core_clk
     -
   * - cand_tlast
     - in
     - 1
     - core_clk
     - last beat of an event
   * - cand_tready
     - out
     - 1
     - core_clk
     -
   * - tau_tdata
     - out
     - 64
     - core_clk
     - tau beat
   * - tau_tvalid
     - out
     - 1
     - core_clk
     -
   * - tau_tlast
     - out
     - 1
     - core_clk
     - last beat of an event's packet
   * - tau_tready
     - in
     - 1
     - core_clk
     -
   * - apb_paddr
     - in
     - 12
     - pclk
     - byte address, bits 1:0 ignored
   * - apb_psel, apb_penable, apb_pwrite
     - in
     - 1
     - pclk
     -
   * - apb_pwdata
     - in
     - 32
     - pclk
     -
   * - apb_prdata
     - out
     - 32
     - pclk
     -
   * - apb_pready, apb_pslverr
     - out
     - 1
     - pclk
     -
   * - scan_in
     - in
     - 8
     - core_clk
     - chain inputs, shift mode only
   * - scan_out
     - out
     - 8
     - core_clk
     - chain outputs, low in the RTL and driven once the chains are stitched
   * - scan_enable
     - in
     - 1
     -
     - 1 in shift mode, 0 in functional mode
   * - test_mode
     - in
     - 1
     -
     - 1 in shift mode, 0 in functional mode

Candidate stream
----------------

An event is one packet of 1 to 256 beats ended by cand_tlast. A packet of
more than 256 beats keeps its first 256 candidates, and the rest are
dropped up to cand_tlast and counted in DROPPED_BEATS. An empty bunch
crossing sends no packet.

cand_tready is low between packets while CTRL.ENABLE is 0, while no
candidate buffer or no event descriptor is free, and during core reset.
Otherwise it is high between packets, so a release in cycle t raises it in
cycle t + 1.
ENABLE is sampled only before a first beat, so an event that has started is
always received and completed. Once the first beat has been accepted,
cand_tready stays high up to and including the cand_tlast beat.

Tau stream
----------

Each accepted event gives exactly one packet, in event order, with the
event's tag in every beat. tau_tdata and tau_tlast are held while tau_tvalid
is high and tau_tready low. There is no limit on how long tau_tready may
stay low. The engine then stops accepting new events once both descriptors
are held.

Registers
---------

The register file is 32 bits wide and decoded on apb_paddr[11:2]. Reserved
bits read 0 and ignore writes.

.. list-table::
   :header-rows: 1

   * - Address
     - Name
     - Access
     - Reset
     - Fields
   * - 0x000
     - ID
     - RO
     - 0x54415501
     - engine identifier, 0x54415502 in the metal revision (see Revisions)
   * - 0x004
     - CTRL
     - RW
     - 0
     - bit 0 ENABLE
   * - 0x008
     - STATUS
     - RO
     - 0
     - bit 0 BUSY, bit 1 ROW_VALID, bits 14:8 WORD_MASK
   * - 0x00C
     - SEED_PT_MIN
     - RW
     - 40
     - bits 13:0, seed threshold in 0.25 GeV
   * - 0x010
     - SCORE_MIN
     - RW
     - 128
     - bits 7:0, score threshold
   * - 0x014
     - EVENT_COUNT
     - RO
     - 0
     - packets sent on the tau stream, each counted at its tau_tlast beat
   * - 0x018
     - TAU_COUNT
     - RO
     - 0
     - tau beats with the valid bit sent
   * - 0x01C
     - DROPPED_BEATS
     - RO
     - 0
     - candidate beats dropped after the 256th of an event
   * - 0x020
     - WEIGHT_ROW
     - RW
     - 0
     - bits 7:0, weight row to stage (32 m + r for model m, row r)
   * - 0x040 + 4i
     - WEIGHT_DATA0 to 7
     - WO
     -
     - word i of the staged row, bytes 4i to 4i + 3 with byte 4i in bits 7:0

BUSY is 1 from the first accepted beat of an event until its packet has been
sent, and while any descriptor is held. The counters are 32 bits, wrap at
2^32, count every beat as it is accepted or dropped, and are cleared only
by core_rst_n. A read of a counter while it counts is covered under Where
requests meet.

An APB transfer ends with PSLVERR in these cases:

- an address that is not in the table (read data 0),
- a write to ID, STATUS or a counter,
- a write to WEIGHT_ROW or WEIGHT_DATA while ENABLE or BUSY is 1,
- a write to WEIGHT_DATA while ROW_VALID is 0,
- a write to WEIGHT_DATA7 while WORD_MASK is not 0x7F,
- a transfer that the core does not answer within the wait limit.

In the first five cases the transfer changes nothing. What a transfer that
ends at the wait limit may have changed is stated under APB transfers.

A read of WEIGHT_DATA returns 0 without an error.

Weight loading
--------------

The weight macros have no bit mask, so a row is staged in eight 32-bit
words and written whole. Software loads a row as follows:

1. write CTRL.ENABLE = 0 and wait for STATUS.BUSY = 0,
2. write the row number to WEIGHT_ROW, which clears WORD_MASK and sets ROW_VALID,
3. write WEIGHT_DATA0 to WEIGHT_DATA6 in any order, each setting its bit in WORD_MASK,
4. write WEIGHT_DATA7, which commits the row when WORD_MASK is 0x7F and then clears WORD_MASK and ROW_VALID.

Rewriting a staged word only replaces it. A row may be left unfinished and
completed later, across other transfers. presetn clears ROW_VALID and
WORD_MASK, so after a presetn the words of a row are taken only after a
new write to WEIGHT_ROW. A row selection lost to presetn therefore leaves
ROW_VALID clear, the words and the commit end with PSLVERR, and no row is
written. The weight memory keeps its contents through both resets.

Where requests meet
-------------------

Requests meet on a bank macro, on a weight macro, on a register, and on the
event resources. The table gives the outcome of each case, or that the
order is free, and the RTL that decides it. An APB access is performed in
the core cycle in which ``tau_regs`` starts it (``start``), which lies
between the transfer's setup phase and its completion. Cycles are core_clk
cycles.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
     - Decided by
   * - crossbar ports 2 and 3 on one bank macro (two constituents of one
       seed in one bank)
     - Port 2 is granted. Port 3 keeps its request and index and is granted
       in a later cycle in which port 2 addresses another macro. Port 2
       makes at most 4 reads per seed, so a seed loses at most 4 cycles, and
       its job is offered up to that much later with the same features.
     - ``tau_xbar`` ``read_grant`` (lowest port wins), ``tau_fetch``
       ``request_next``
   * - crossbar ports 0 and 1
     - They never meet. They read candidates 2j and 2j + 1, whose banks
       (index bits 2:0) differ. The gather advances only when both are
       granted.
     - ``tau_cone_gather`` ``pair_granted``
   * - a gather port (0 or 1) and a fetch port (2 or 3)
     - They never meet. The gather and the fetch work on different events,
       which hold different candidate buffers. If they met, the gather port
       would win.
     - buffer bit of ``read_buffer``, ``tau_xbar`` ``read_grant``
   * - the ingest write and a read on one bank macro
     - They never meet, because a buffer is read only after its event has
       been announced to the gather. The simulation assertion in
       ``tau_xbar`` checks it. If they met, the write would take the macro.
     - ``tau_xbar`` ``write_hit``
   * - a weight row commit and a network read of the weight macros
     - They never meet. A weight write is refused while ENABLE or BUSY is 1,
       and the network reads weights only while a descriptor is held, which
       keeps BUSY at 1. If they met, the commit would take the macros.
     - ``tau_regs`` ``weight_blocked``, ``tau_weight_mem`` ``commit``
   * - weight write (WEIGHT_ROW or WEIGHT_DATA) while ENABLE or BUSY is 1
     - PSLVERR. Nothing is staged or written, and ROW_VALID and WORD_MASK
       keep their values.
     - ``tau_regs`` ``access_error``, ``forward``
   * - write to CTRL.ENABLE = 0 while the merge offers a first beat
     - A packet already started completes. A first beat can still be
       accepted in the cycle after the write is performed, because
       cand_tready is registered, and that event completes normally and
       sets BUSY. No first beat is accepted once the transfer has
       completed. Between the transfer's setup phase and its completion the
       order is free.
     - ``tau_ingest`` ``cand_ready``
   * - write to CTRL.ENABLE = 1
     - cand_tready can rise in the second cycle after the write is
       performed, if a buffer and a descriptor are free.
     - ``tau_ingest`` ``cand_ready``
   * - write to SEED_PT_MIN or SCORE_MIN while an event is in flight
     - The event keeps the values taken at its first beat. A first beat
       accepted in the cycle in which the write is performed takes the old
       value. Every event whose first beat is accepted after the transfer
       has completed takes the new value, and for a first beat during the
       transfer the order is free.
     - ``tau_ingest`` ``threshold``, ``entry_score_min``
   * - read of STATUS while an event starts or ends
     - BUSY reads as it stood in the cycle in which the read is performed.
       BUSY rises at the end of the cycle of the first beat, and falls at
       the end of the cycle in which the last tau beat of the last event
       held is accepted.
     - ``tau_ingest`` ``busy``
   * - read of EVENT_COUNT, TAU_COUNT or DROPPED_BEATS while it counts
     - The 32 bits are taken in one edge, so a read never mixes two values.
       A tau beat accepted in cycle t is in EVENT_COUNT or TAU_COUNT from
       cycle t + 2, and a dropped candidate beat in DROPPED_BEATS from cycle
       t + 3, because the count pulses are registered. A read therefore returns every beat accepted
       or dropped before the transfer's setup phase and none after its
       completion. For a beat in between the order is free.
     - ``tau_regs`` ``packet_counted``, ``tau_counted``,
       ``drop_counted``, ``response_data``
   * - two APB transfers
     - They never overlap. The interface raises a new request only after
       the previous ACK has fallen, and the core performs each access once.
     - ``tau_apb_if`` ``issue``
   * - release of a candidate buffer or descriptor and a first beat that
       waits for it
     - A resource released in cycle t can be taken by a first beat in
       cycle t + 1 at the earliest. A release and a take never fall in one
       cycle.
     - ``tau_ingest`` ``cand_ready`` (computed from the next state)
   * - release of the list register and the gather's next copy
     - The fetch releases the list register in the cycle in which the last
       read of the event's last seed is granted, and the gather can copy
       the next event's lists from the following cycle on.
     - ``tau_fetch`` ``list_release``, ``tau_cone_gather`` ``copy``
   * - core_rst_n during a candidate packet
     - cand_tready is low at once. The rest of the packet must be dropped by
       the sender, which shares the reset.
     - ``tau_engine`` ``cand_tready``
   * - core_rst_n during a tau packet
     - tau_tvalid is low at once. The sorter shares the reset and discards
       the partial packet.
     - ``tau_engine`` ``tau_tvalid``
   * - core_rst_n during an APB transfer
     - The transfer ends with PSLVERR or completes. A write may or may not
       take effect, and a read performed before the reset returns the value
       from before it.
     - ``tau_regs`` ``ready``, ``response_data`` (not reset)
   * - presetn during an APB transfer
     - The transfer is abandoned. A write may or may not take effect, the
       row staging is cleared, and the core keeps its other registers.
     - ``tau_apb_if`` ``reset``, ``tau_engine`` ``apb_pready``,
       ``tau_weight_mem`` ``staging_reset``

Resets
------

Both resets are active low and asynchronous at the port, and each must be
held for at least 80 ns (8 pclk cycles) with both clocks running. Each is
synchronized in its own domain by a two-flop synchronizer and then acts
synchronously. The synchronized reset also opens the clock gate of every
group of reset flops, so gated flops are reset too.

core_rst_n resets the core domain and both streams. It ends every event in
flight, clears the registers, counters and row staging, and keeps the weight
memory contents. cand_tready and tau_tvalid are low from the moment it is
asserted. The first beat accepted after it starts a new event.

presetn resets the APB interface and, through a synchronizer of its own on
core_clk, the weight row staging (ROW_VALID and WORD_MASK). Events keep
flowing and the core's other registers keep their values.

APB transfers
-------------

A transfer crosses to core_clk by a four-phase handshake. At the end of the
setup phase the pclk side raises REQ with the address, direction and write
data in flops, and holds them while REQ is high. The core synchronizes REQ,
performs the access once, holds the read data and error and raises ACK. The
pclk side synchronizes ACK, takes the held response into apb_prdata and
apb_pslverr, raises apb_pready for one cycle and drops REQ in the same
cycle. The core drops ACK once it sees REQ low. A new request is raised only
when REQ and the synchronized ACK are both low, the synchronized READY is
high, and the core's synchronized REQ, sent back to pclk through a
two-flop synchronizer, is low. So the request flops never change while
the core can still start on them.

A transfer that the core does not answer ends at the wait limit with
PSLVERR, but its request stays up until the core answers it, and that
answer completes nothing and only lowers REQ. A core reset drops it as
well, because REQ falls while the synchronized READY is low. Until then no
new request is raised, so later transfers end at the limit with PSLVERR
and apb_prdata 0.

Each request carries a one-bit tag, which the pclk side toggles when it
raises REQ and holds with the request. The core loads the request's tag
into its held response with the read data and error, and the pclk side
takes an answer only when the synchronized ACK is high and the response's
tag equals its request's. An answer to an earlier request, which the core
may give late when its clock stopped or its period lies beyond 10 ns,
therefore never completes a later transfer.

The interface answers at every core_clk period from 888 ps (the 1.125 GHz
grade) to 10 ns with pclk at 10 ns, at any phase between the two clocks. The counts below are
derived from the RTL's own cycles. A two-flop synchronizer passes a change
to its second flop at the second edge of its clock after the first edge
that captures it, and that first edge is at most one period of the
receiving clock after the change (the edge that meets the change in its
setup window is taken as lost). The logic behind the synchronizer acts at
the next edge. So, with C the core_clk period and P the pclk period:

- REQ to ACK: the core acts 3 core cycles after the edge that first
  captures REQ for a register access (synchronizer, then ACK with the held
  response), and 5 for a weight write or commit, which raises
  weight_row_write or weight_word_write, waits for write_done and then
  raises ACK: at most C + 2C and C + 4C.
- ACK to apb_pready: at most P + 2P.
- The return to zero of the previous transfer, REQ low to ACK low to the
  synchronized ACK low: at most C + 2C and then P + 2P, after which the next
  request is raised. The core's synchronized REQ falls one core cycle
  before ACK and passes a synchronizer of the same length, so waiting for
  it adds nothing.
- READY after core_rst_n is released: the reset synchronizer and READY take
  at most C + 2C, and READY's synchronizer P + 2P before a request is
  raised.

A wait state is an access-phase cycle with apb_pready low. The worst counts
take every first capture at its latest, one full period after the change,
and are given below. The core's share of each count is at most 5C (4.7 ns
at 941 ps, 4.4 ns at 888 ps), under one pclk period at both grades, so the
counts of the first column hold for both.

.. list-table::
   :header-rows: 1

   * - Transfer
     - Wait states, core_clk 888 or 941 ps
     - Wait states, core_clk 10 ns
   * - register access, setup phase after at least one idle cycle (at
       10 ns: after at least four, once the previous ACK has fallen)
     - 3
     - at most 6 (at most 9 after one to three idle cycles)
   * - weight write or commit, after idle cycles as above
     - 3
     - at most 8 (at most 11 after one to three idle cycles)
   * - register access in the cycle after the previous transfer completed
     - 4
     - at most 10
   * - weight commit in the cycle after the previous transfer completed
     - 4
     - at most 12
   * - setup phase in the first pclk cycle after core_rst_n is released
     - at most 5
     - at most 11, and 13 for a weight write
   * - setup phase in the first pclk cycle after presetn is released
     - at most 5
     - at most 8, and 10 for a weight write
   * - no answer from the core
     - exactly 16, then PSLVERR with apb_prdata 0
     - exactly 16, then PSLVERR with apb_prdata 0

The wait limit is 16 wait states. A transfer directly after another takes
at most 12, which leaves 4 (40 ns) of margin, and one in the first pclk
cycle after a reset at most 13. A request that a core reset holds back
within the transfer is raised by the ISSUE_LIMIT below and answered with at
most 15. No transfer lasts longer than 18 pclk cycles (180 ns): the setup
phase, 16 wait states and the completing cycle. Releases up to 1.2 ended a transfer after 8 wait
states, which covered only core_clk at its functional rate: with core_clk
at 10 ns every transfer of those releases ends with PSLVERR.

While the core is in reset or READY is low, no request is raised. REQ is
raised no later than at the end of the access cycle whose wait count is 6,
the seventh wait state (ISSUE_LIMIT), and a request raised then is answered
with at most 15 wait states at any core_clk period up to 10 ns, one cycle
before the limit. An answer that arrives in the last wait state wins over
the timeout: the transfer then ends OKAY after 16 wait states, which can
happen only beyond the range (core_clk stopped and restarted, or slower than
10 ns). A transfer that ends at the limit with PSLVERR returns apb_prdata 0,
a write as well as a read. The counts after a reset are bounds: they are
reached only when the release meets a clock edge. So an answer never races the timeout once the core has acted,
and a transfer that ends at the limit within the range was not performed by
the core, unless a core reset met it, and then a write may or may not have
taken effect as stated under Where requests meet. With core_clk slower than
10 ns, or stopped, a transfer may end with PSLVERR and still be performed
by the core, before or after it ends; no transfer ends OKAY without having been performed, or with
the data of another transfer. The limit counts every access-phase cycle,
including those in which the interface is still held by its reset
synchronizer.

After core_rst_n is released, the first request can be raised at most
3C + 3P later, 60 ns with core_clk at 10 ns, 33 ns at 941 ps and 32.7 ns
at 888 ps. After
presetn is released the interface leaves its reset within 3 pclk cycles.
With core_clk at 10 ns or faster, the core's synchronized REQ is low on
pclk by then, since presetn lowered REQ within the 80 ns of its minimum
length and the return takes at most 3C + 3P.
A transfer made while the core is in reset, or with core_clk stopped,
ends with PSLVERR after 16 wait states. A request raised with core_clk
stopped is performed once core_clk runs again, unless a core reset comes
first, so a write that ended so can still take effect then.

The core raises READY only after it has seen REQ low since its last reset,
so a request that was high across a core reset is never performed, and it
ends at the limit. The response registers of the core are not cleared by
core_rst_n. A core reset that arrives after the access has been performed
therefore cannot change the data that the pclk side is taking, and such a
read returns the value from before the reset.

Of the 80 ns minimum reset length, the handshake itself needs presetn to
last two pclk cycles. A shorter pulse can be missed by the interface's
reset synchronizer while the APB master has already abandoned its transfer.
The answer to the abandoned request would then complete the master's next
transfer with the wrong data.

apb_pready is low while presetn is asserted.


Revisions
---------

Every revision has the ports, timing and register map above. The seed
rule and the ID differ between them as below, and software tells them
apart by the ID register. The APB handshake and the row staging above are
release 1.6's.

.. list-table::
   :header-rows: 1

   * - Revision
     - ID
     - Seed candidates (pt at or above SEED_PT_MIN)
   * - release 1.2
     - 0x54415501
     - charged hadron (pid 0), photon (pid 3)
   * - release 1.3, the 1.125 GHz grade (releases 1.5 and 1.6), the spare
       base (release 1.6)
     - 0x54415501
     - charged hadron (pid 0), photon (pid 3)
   * - metal revision of the spare base of release 1.3's function (not
       released)
     - 0x54415502
     - charged hadron (pid 0), electron (pid 1), photon (pid 3)

In the metal revision a tau whose leading charged pion the particle-flow
step labels an electron still gets a seed. The constituents, the features
and the tie rule of the seed list are the same in every revision, and an
electron that is a seed is also a constituent of any other seed whose cone
holds it. Release 1.3 changed only the APB wait limit, which the
engineering change document describes, and release 1.6 only the APB
handshake and the row staging. Inkberry-TAU releases, section Release 1.6,
lists what the earlier releases do differently there.

