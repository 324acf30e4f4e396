Inkberry-TAU engine plan
========================

The tau engine receives one event of up to 256 particle-flow candidates every
1,062 cycles of core_clk (1.0625 GHz), picks up to 8 seeds, gathers a cone of
up to 8 constituents around each seed, runs a small integer network on every
constituent and on each pooled cone, and sends one packet of tau candidates
per event. It is built flat on ASAP7 as one level, ``tau_engine``, with 16
candidate bank macros (``fakeram_32x46``) and 2 weight macros
(``fakeram_256x128``).

This document is the specification. The ports and registers are specified
in the interface document, and this one gives the function, the
microarchitecture, the clocking and the floorplan.

Units and data flow
-------------------

An event passes four stages. Two events are in flight at once because the
candidate store is double-buffered.

.. list-table::
   :header-rows: 1

   * - Stage
     - Units
     - Cycles per event
     - Work
   * - ingest
     - ``tau_ingest``, ``tau_seed_sort``
     - n, at most 256
     - writes candidate i to bank i mod 8, word i div 8, and keeps the 8 best seeds
   * - gather
     - ``tau_cone_gather``, ``tau_xbar``
     - ceil(n/2) plus about 10
     - reads the event two candidates a cycle and builds each seed's constituent list
   * - network
     - ``tau_fetch``, ``tau_net_seq``, ``tau_mac_array``, ``tau_pool``, ``tau_weight_mem``
     - 776 at 8 full cones (744 of them multiply-accumulate), plus fill and drain
     - fetches the constituents, forms their features and runs both networks
   * - output
     - ``tau_output``
     - up to 8 beats
     - applies the pT correction and the score threshold and sends the packet

The other units are ``tau_apb_if`` (APB slave on pclk), ``tau_regs`` (the
register file on core_clk), the SRAM wrappers ``tau_sram_32x46`` and
``tau_sram_256x128``, ``tau_clock_gate``, ``tau_clock_mux``,
``tau_reset_sync`` and ``tau_sync``.

Event resources
---------------

Each event holds two resources: a candidate buffer (one of the two macros of
every bank) and an event descriptor. There are two of each, and both are
allocated in order, so each is a two-entry ring.

The first beat of a packet is accepted only when ENABLE is set and a
candidate buffer and a descriptor are both free. Both are reserved on that
beat. While a packet is being received, cand_tready stays high until
cand_tlast, because ingest never stalls.

The descriptor holds the buffer number, the candidate count n (1 to 256),
the event tag, the SCORE_MIN value taken at the first beat and the seed
list. It is frozen when the last beat has been received and is released
when the event's last tau beat has been accepted on the output.

The candidate buffer is released when the fetch sequencer has issued the
event's last constituent fetch. An event without seeds has no constituent,
so its buffer is released as soon as its gather ends. The event still sends
its one-beat packet.

Example: with tau_tready held low, event N holds descriptor 0 until its
packet is accepted. Event N+1 (one seedless beat) holds descriptor 1. Buffer
A is freed when N's last fetch issues, but event N+2 is not accepted until
descriptor 0 is released, because its seeds would otherwise have nowhere to
go.

Candidate records
-----------------

A candidate is bits 45:0 of one cand_tdata beat. Angles use an LSB of
2π/1024 (6.14 mrad), so phi wraps at ±512 LSB and a phi difference taken
modulo 1024 is already the wrapped difference.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Format
   * - pt
     - 13:0
     - unsigned, 0.25 GeV per LSB
   * - eta
     - 23:14
     - signed, 2π/1024 per LSB
   * - phi
     - 33:24
     - signed, 2π/1024 per LSB
   * - pid
     - 36:34
     - 0 charged hadron, 1 electron, 2 neutral hadron, 3 photon, 4 muon, 5 to 7 reserved
   * - charge
     - 37
     - 1 for negative
   * - z0
     - 45:38
     - signed, 1 mm per LSB

The first beat of a packet also carries the event tag in bits 63:48. The
tag is kept in the descriptor and returned in every tau beat of that event,
so the downstream sorter can tell which bunch crossing a packet belongs to
even after an empty slot. Bits 47:46 of the first beat and bits 63:46 of
every other beat are ignored.

Candidate i of an event (counting from 0) is stored in bank i mod 8 at word
i div 8 of the event's buffer. Beats after the 256th are dropped until
cand_tlast and counted in DROPPED_BEATS.

Seeds
-----

A seed is a charged hadron (pid 0) or a photon (pid 3) with pt at or above
the SEED_PT_MIN value taken at the event's first beat. The seed sorter keeps
the 8 highest-pt seeds in descending pt order. A candidate that ties in pt
with a kept seed is placed after it, so ties keep the earlier candidate. The
position in this list is the seed's slot (0 to 7). The seed count is 0 to 8.

Every seed keeps its candidate index, pt, eta, phi and z0. Its model number
(the eta bin) is ``{~eta[9], eta[8:7]}``, which splits eta into 8 bins of
128 LSB, bin 0 holding the most negative values. For example eta = -1 gives
bin 3 and eta = 0 gives bin 4.

Cone gather
-----------

The gather reads candidates 0 to n-1 of the event, two per cycle (2j and
2j+1 on crossbar ports 0 and 1), and tests each against every seed.
Candidate c is in the cone of seed s when

- c is not the seed's own candidate index, and c < n,
- deta = eta_c - eta_s (11-bit signed difference, no wrap),
- dphi = (phi_c - phi_s) mod 1024, taken as a 10-bit signed value,
- deta² + dphi² < 4250.

Any pid can be a constituent. The hardware treats a difference of
magnitude 66 or more as outside the cone, because such a difference fails
the test by itself, and it replaces the squares and the sum by a table of
how many dphi magnitudes pass for each deta magnitude. Neither changes a
result.

Each seed's constituent list has up to 8 slots. Slot 0 always holds the
seed itself. Slots 1 to 7 keep the highest-pt candidates in the cone in
descending pt order, and ties go to the lower candidate index. The list
length m is 1 to 8. The list also keeps pt_sum, the sum of the pt of its m
members (17 bits).

Features
--------

The per-particle network takes 8 signed 8-bit features for each constituent
c of seed s. Saturation clamps to the given range.

.. list-table::
   :header-rows: 1

   * - Feature
     - Value
     - Range
   * - f0
     - pt_c >> 2 (1 GeV per LSB), saturated
     - 0 to 127
   * - f1
     - eta_c - eta_s, saturated
     - -128 to 127
   * - f2
     - dphi as in the cone test, saturated
     - -128 to 127
   * - f3
     - z0_c - z0_s, saturated
     - -128 to 127
   * - f4
     - 64 if pid is 0, else 0
     -
   * - f5
     - 64 if pid is 1, else 0
     -
   * - f6
     - 64 if pid is 2, else 0
     -
   * - f7
     - for pid 0, 1 and 4: -64 if charge is 1, else 64; 0 for other pids
     -

The seed's own slot gives f1, f2 and f3 of zero.

Network arithmetic
------------------

All weights are signed 8-bit, biases signed 16-bit, and all sums are exact
integers. Every sum below fits a 24-bit signed accumulator with a bias
shift of up to 7, so the hardware never wraps.

Two helpers define the rounding and saturation:

- rshift(a, s) is a when s = 0, else floor((a + 2^(s-1)) / 2^s).
- relu(a) is a clamped to 0 to 127.

With the shifts S1, B1S and so on taken from the model's scale row:

- h1[c][n] = relu(rshift((B1[n] << B1S) + sum over k of W1[n][k] f[c][k], S1)) for n = 0 to 15 and k = 0 to 7.
- h2[c][n] = relu(rshift((B2[n] << B2S) + sum over k of W2[n][k] h1[c][k], S2)) for n = 0 to 11 and k = 0 to 15.
- Pooling over the m constituents: p[n] = min(rshift(sum over c of h2[c][n], SP), 127) and p[12 + n] = max over c of h2[c][n], for n = 0 to 11.
- h3[n] = relu(rshift((B3[n] << B3S) + sum over k of W3[n][k] p[k], S3)) for n = 0 to 15 and k = 0 to 23.
- a[q] = (B4[q] << B4S) + sum over i of W4[q][i] h3[i] for q = 0, 1 and i = 0 to 15.
- score = rshift(a[0], SS) clamped to 0 to 255.
- correction = rshift(a[1], SC) clamped to 0 to 255, where 128 is a factor of 1.
- pt_out = min((pt_sum × correction + 64) >> 7, 65535).

Absent constituents are skipped, and never enter the pooled sum or maximum,
because relu(bias) of a zero input is not zero.

Weight rows
-----------

The weight memory holds 256 rows of 256 bits (32 bytes). Macro 0 holds bytes
0 to 15 and macro 1 bytes 16 to 31. Model m (the seed's eta bin) uses rows
32m to 32m + 31, numbered r = 0 to 31 below. Bytes are two's complement and
biases are little-endian pairs of bytes.

.. list-table::
   :header-rows: 1

   * - Rows r
     - Contents
   * - 0 to 3
     - L1: byte n + 16j = W1[n][2r + j], n = 0 to 15, j = 0 or 1
   * - 4 to 11
     - L2: with t = r - 4, byte n + 16j = W2[n][2t + j], n = 0 to 11, j = 0 or 1; bytes 12 to 15 and 28 to 31 unused
   * - 12 to 23
     - L3: with t = r - 12, byte 2n + j = W3[n][2t + j], n = 0 to 15, j = 0 or 1
   * - 24
     - L4: byte 16q + i = W4[q][i], q = 0 or 1, i = 0 to 15
   * - 25
     - B1[n] in bytes 2n and 2n + 1, n = 0 to 15
   * - 26
     - B2[n] in bytes 2n and 2n + 1 for n = 0 to 11, B4[0] in bytes 24 and 25, B4[1] in bytes 26 and 27
   * - 27
     - B3[n] in bytes 2n and 2n + 1, n = 0 to 15
   * - 28
     - shifts: byte 0 S1, 1 B1S, 2 S2, 3 B2S, 4 SP, 5 S3, 6 B3S, 7 SS, 8 SC, 9 B4S
   * - 29 to 31
     - spare, never read

A shift byte uses its low 4 bits (0 to 15) and a bias shift its low 3 bits
(0 to 7). The other bits are ignored.

Network schedule
----------------

The array has LANES = 32 multiply-accumulate lanes. A lane takes one weight
byte and one activation byte per cycle. Each layer is mapped so that one
weight row serves all lanes in a cycle.

.. list-table::
   :header-rows: 1

   * - Layer
     - Mapping
     - Cycles per seed with m constituents
   * - L1
     - passes of 2 constituents, lanes 16h + n compute h1[2p + h][n], 8 cycles of one input each
     - 8 ceil(m/2)
   * - L2
     - output o = 32p + l of pass p on lane l is constituent o div 12, neuron o mod 12, 16 cycles of one input each
     - 16 ceil(12m/32)
   * - L3
     - lanes 2n and 2n + 1 take the even and odd inputs of neuron n, added by the reduction tree
     - 12
   * - L4
     - lanes 16q to 16q + 15 take the 16 inputs of output q, added by the reduction tree
     - 1

A full cone (m = 8) takes 32 + 48 + 12 + 1 = 93 cycles, so an event with 8
full cones keeps every lane busy for 744 cycles. The sequencer interleaves
seeds in the order L1(s), L3(s-1), L2(s), L4(s-1), which hides the
latency of the lane, reduction and post-processing pipeline. Each seed's L1
outputs, pooled features and L3 outputs carry a ready flag, and a layer
that reads them waits for it, so small cones cost a few idle cycles and are
never wrong. The reference model gives the network's busy cycles for every
event.

Output
------

Each event sends exactly one packet on the tau stream. Seeds whose score is
at or above the event's SCORE_MIN are sent in slot order, one beat each,
with tau_tlast on the last. An event with no such seed, or with no seed at
all, sends one beat with the valid bit clear, its tag, and zero in every
other field.

.. list-table::
   :header-rows: 1

   * - Field
     - Bits
     - Value
   * - pt
     - 15:0
     - pt_out, 0.25 GeV per LSB
   * - eta
     - 25:16
     - seed eta
   * - phi
     - 35:26
     - seed phi
   * - score
     - 43:36
     - score
   * - slot
     - 46:44
     - seed slot
   * - valid
     - 47
     - 1 for a tau
   * - tag
     - 63:48
     - event tag from the first candidate beat

Packets leave in event order.

Event timeline
--------------

We follow one full event (256 candidates, 8 seeds of 8 constituents) through
an otherwise empty engine, which is what every event sees at the nominal
rate of one event per 1,062 cycles. Cycle 0 is the cycle in which the first
beat is accepted. The cycles were taken from the workload run of the
testbench.

.. list-table::
   :header-rows: 1

   * - Cycle
     - Unit
     - Work
   * - 0 to 255
     - ``tau_ingest``, ``tau_seed_sort``
     - One beat is accepted per cycle. Each candidate is written to its bank
       in the next cycle and inserted into the seed list in the cycle after.
   * - 258
     - ``tau_ingest``
     - The seed list is final and the event is announced to the gather.
   * - 259 to 393
     - ``tau_cone_gather``
     - The gather copies the seeds, reads the 128 pairs in cycles 260 to
       387, drains its pipeline and copies the lists into the list register
       in cycle 393.
   * - 394 to 402
     - ``tau_fetch``
     - Seed 0's records are read and its job is offered. The sequencer takes
       it in cycle 402.
   * - 402 to 1,170
     - ``tau_net_seq``, ``tau_mac_array``, ``tau_pool``
     - Eight rounds, one per seed. The first takes 89 cycles, because no
       earlier seed's L3 hides the latency of L1, and the other seven take
       97 cycles each.
   * - 824
     - ``tau_fetch``
     - The last read of seed 7 is issued, which releases the candidate buffer
       and the list register.
   * - 1,170 to 1,206
     - ``tau_mac_array``
     - L3 and L4 of seed 7 run alone and wait for their inputs. Its score and
       correction leave the array in cycle 1,206.
   * - 1,217
     - ``tau_output``
     - The last tau beat is accepted, which releases the descriptor.

In general an event of n candidates takes n cycles of ingest. The gather
copies the lists ceil(n/2) + 10 cycles after the last beat: 3 cycles for the
last seed insertion and the announcement, 1 to start, one per pair and 6 to
drain. The fetch needs about 8 cycles per seed from its first read to the
job. A seed with m constituents occupies the network for

   4 + 8 ceil(m/2) + 16 ceil(12m/32) + 12 + 1

cycles, which is 97 for m = 8. Of these, 93 are multiply-accumulate cycles
and 4 are the reads of the shift and bias rows, so an event of 8 full cones
takes 776 cycles. The reference model counts the 744 multiply-accumulate
cycles of such an event (busy 744 for 23 of the 24 events of the workload
case, and 736 for the one with a cone of 6). The output sends
the packet's last beat 11 cycles after the last seed's result.

Back to back, the network is the only limit and a packet ends every 776
cycles for full events, which leaves 27% of the 1,062-cycle interval. The
testbench figure FIGURE cycles_per_event is the mean interval between the
ends of packets 2 and 11 of twelve back-to-back events and reads 768. It is
below 776 because the last of the twelve events is followed by no other, so
its final L3 and L4 run at once in a short round and its interval is 707
cycles. One event of the workload also has a cone of 6, which saves 8 cycles.

Buffer ownership
----------------

Every buffer of the pipeline has one owner at a time. The table lists who
takes each one and what frees it.

.. list-table::
   :header-rows: 1

   * - Resource
     - Count
     - Taken when
     - Released when
     - Used by
   * - candidate buffer
     - 2
     - the first beat is accepted
     - the event's last read is issued (at the gather start for an event
       without seeds)
     - ingest writes, the gather reads on ports 0 and 1, the fetch on ports
       2 and 3
   * - descriptor
     - 2
     - the first beat is accepted
     - the last tau beat is accepted
     - ingest fills it, the gather copies the seeds at its start, the fetch
       reads one seed per job
   * - gather working lists
     - 1
     - the gather starts
     - they are copied into the list register
     - gather
   * - list register
     - 1
     - the gather copies its lists
     - the event's last read is issued
     - fetch
   * - job register
     - 1
     - a seed's reads start
     - the sequencer takes the job
     - fetch
   * - feature buffers
     - 2
     - the sequencer takes a job
     - the last L1 operation of that seed issues
     - sequencer
   * - output entries
     - 4
     - the sequencer takes a job
     - the entry's beat is sent or dropped
     - output

A job is taken only when a feature buffer and an output entry are both
free. With tau_tready low the output entries fill first, then the network
stops, the fetch holds its job and the gather holds its lists, and finally
cand_tready stays low because both descriptors are held. Nothing is
overwritten on the way, so back-pressure of any length only delays events.

The candidate buffer of event N is next used by event N + 2, which arrives
2,124 cycles after N at the nominal rate. The table gives the hold times
measured in the workload run, counted from the first beat.

.. list-table::
   :header-rows: 1

   * - Case
     - Buffer held (cycles)
     - Descriptor held (cycles)
   * - one event per 1,062 cycles
     - 824
     - 1,217
   * - events back to back, steady state
     - 1,088
     - 1,551
   * - second event of a back-to-back burst
     - 1,342
     - 1,806

At the nominal rate an event's network work ends at cycle 1,206, before its
successor's first job (cycle 1,062 + 402), so events never queue and the
first row applies. It leaves 1,300 cycles of margin on the buffer and 907
on the descriptor. The worst case is the second event of a burst, which
arrives 256 cycles after the first and waits for all 8 of its seeds, and
holds its buffer for 1,342 cycles in the workload run. Gaps inside a
candidate packet lengthen both holds by their own length. With tau_tready
low the holds have no bound, and the reservation rule keeps cand_tready low
instead.

Read crossbar and constituent fetch
-----------------------------------

``tau_xbar`` holds the 16 bank macros, one per bank and buffer, behind one
write port and four read ports. Each read port presents a request, a buffer
bit and a candidate index. The index selects bank index[2:0] and word
index[7:3], so the macro is {buffer, bank}.

.. list-table::
   :header-rows: 1

   * - Port
     - User
     - Reads
   * - write
     - ``tau_ingest``
     - candidate i of the event being received, one per cycle
   * - 0
     - ``tau_cone_gather``
     - candidate 2j of the event being gathered
   * - 1
     - ``tau_cone_gather``
     - candidate 2j + 1
   * - 2
     - ``tau_fetch``
     - slots 0, 2, 4 and 6 of the seed being fetched (slot 0 is the seed)
   * - 3
     - ``tau_fetch``
     - slots 1, 3, 5 and 7

Each macro serves the lowest-numbered port that addresses it in a cycle.
A port that loses keeps its request and is served in a later cycle, so
arbitration only delays a read. In practice only ports 2 and 3 meet, when
two constituents of one seed sit in the same bank. Ports 0 and 1 read two
consecutive candidates, which are always in different banks. The gather and
the fetch work on different events and therefore on different buffers. The
ingest writes only the buffer being filled, which no port reads until its
event is announced, and an assertion in ``tau_xbar`` checks this.

A read passes four registers from the index at the port to the record at
the lane input. The index counts as presented in the cycle in which it is
valid at the port (F0).

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
     - Register at the end
   * - F0
     - arbitration, address select and the macro's clock-gate enable
     - address latch inside the macro
   * - F1
     - macro read (218 ps, 240 ps with the 10% derate) and wire to the
       crossbar
     - bank output register beside the crossbar, 16 of 46 bits
   * - F2
     - 16:1 select by buffer and bank
     - port output register
   * - F3
     - features of the record against the seed (three saturated differences
       and the pid and charge flags)
     - lane input register, the job slot in ``tau_fetch``

F2 selects buffer and bank in one 16:1 select, and F3 forms the features
rather than carrying the raw record to the array. The lane input register is therefore the job slot register in
``tau_fetch``, which sits by the crossbar. The wire to the array is taken
in the following cycle, when the sequencer loads the job into a feature
buffer.

The bound is 4 cycles from any bank without contention. The assertion in
``tau_xbar`` checks that the record of every granted read is in the port
output register at the end of F2, against a copy of every write. The unit
testbench ``tb/tau_fetch_bound_tb.sv`` times every fetch from the index at
port 2 or 3 to the features in the job slot and reads 4 cycles on every
bank, on both ports and in both buffers.

The fetch walks the list register seed by seed. A seed's reads start once
the previous job has been taken, and a seed of m constituents needs
ceil(m/2) read cycles without a conflict. Its pt_sum is added up as the
records land, and the job is offered when the last one has landed. The
candidate buffer and the list register are released in the cycle in which
the last read of the event's last seed is granted.

Network array
-------------

The array has 32 ``tau_mac_lane`` lanes in four groups of 8, each group on
its own clock gate. A lane registers its weight byte and its activation
byte, multiplies them into a 16-bit product register and adds the product
into a 24-bit accumulator. The first input of a pass loads the pre-shifted
bias in place of the old sum.

Each lane picks its weight byte from the 256-bit row through a one-hot
AND-OR select of 9 inputs, whose select is registered a cycle ahead. L2
alone uses 6 of them (three neurons, for even and odd inputs).

.. list-table::
   :header-rows: 1

   * - Layer
     - Weight byte of lane l
     - Activation of lane l
   * - L1
     - l mod 16 for even inputs, l mod 16 + 16 for odd inputs
     - feature stream l div 16, which carries constituent 2p + l div 16
   * - L2
     - (l + 32p) mod 12 for even inputs, plus 16 for odd inputs, in pass p
     - L1 output of constituent (l + 32p) div 12
   * - L3
     - l
     - pooled feature 2t for even l, 2t + 1 for odd l, in step t
   * - L4
     - l
     - L3 output l mod 16

The reduction tree is built from lane pairs. In L3 and L4 one lane
of each pair (2k, 2k + 1) adds its partner's product into its own
accumulator. The accumulating lane is the even one in lanes 0 to 15 and the
odd one in lanes 16 to 31, so L3 neuron n ends in lane 2n for n below 8 and
in lane 2n + 1 above. For L4 a two-stage adder tree sums the 8 accumulating
lanes of each output and adds the L4 bias, and a third stage shifts,
rounds and clamps the score and the correction to 0 to 255.

At the end of an L1, L2 or L3 pass every lane shifts its sum with rounding
and clamps it to 0 to 127 into its result register. A negative sum gives 0,
which is the ReLU.

.. list-table::
   :header-rows: 1

   * - Store
     - Unit
     - Size
     - Contents
   * - feature buffers
     - ``tau_net_seq``
     - 2 of 64 bytes
     - features of the seed in L1 and of the next seed
   * - feature stream
     - ``tau_net_seq``
     - 2 bytes
     - feature k of the two constituents of an L1 pass
   * - L1 store
     - ``tau_mac_array``
     - 8 x 16 x 7 bits
     - L1 outputs of the seed in L1 and L2
   * - L1 stream
     - ``tau_mac_array``
     - 8 x 7 bits
     - input k of every constituent for L2
   * - pooling
     - ``tau_pool``
     - 12 sums of 10 bits, 12 maxima of 7 bits
     - pooled L2 outputs of one seed
   * - L3 store
     - ``tau_mac_array``
     - 16 x 7 bits
     - L3 outputs of the seed in L4
   * - bias bank
     - ``tau_mac_array``
     - 16 x 23 bits, and 2 x 2 x 23 bits for L4
     - pre-shifted biases of the running layer, and B4 of each seed in
       flight
   * - shift contexts
     - ``tau_mac_array``
     - 2 x 36 bits
     - shift row of each seed in flight

Pooling folds each L2 pass over three cycles, one lane of each neuron per
cycle, and leaves out absent constituents. L3 reads the pooled features in
12 steps. Step t gives inputs 2t and 2t + 1, which are sums shifted by SP
and clamped for t below 6 and maxima from t = 6 on.

.. list-table::
   :header-rows: 1

   * - Stage
     - Register at the end
   * - S0
     - operation register of the sequencer, row address at the weight macros
   * - S1
     - weight byte and activation in the lane operand registers
   * - S2
     - product
   * - S3
     - accumulator
   * - S4
     - result register (shift, round and clamp), or L4 partial sums
   * - S5
     - L1 store, L3 store or the first pooling step, or the L4 sum
   * - S6
     - L4 score and correction

The sequencer runs one round per seed. Each block starts with the read of
the row it needs, and a block that reads another block's results waits for
that data's ready flag.

.. list-table::
   :header-rows: 1

   * - Block
     - Rows
     - Cycles at m = 8
     - Waits for
   * - shift row of seed s
     - 28
     - 1
     -
   * - B1
     - 25
     - 1
     -
   * - L1(s)
     - 0 to 3
     - 32
     -
   * - B3
     - 27
     - 1
     - pooled features of seed s - 1
   * - L3(s - 1)
     - 12 to 23
     - 12
     -
   * - B2 and B4
     - 26
     - 1
     - L1 outputs of seed s
   * - L2(s)
     - 4 to 11
     - 48
     -
   * - L4(s - 1)
     - 24
     - 1
     - L3 outputs of seed s - 1

In a full round no flag costs a cycle. L3(s - 1) covers the 7 cycles from
the last L1 operation to the L1 ready flag, and L1 of the next round covers
the 10 cycles to the pooling ready flag. A round without an earlier seed
stops after L2(s), and its B2 waits for L1, which gives the 89 cycles of
the first round. A round without a new seed runs only B3, L3 and L4. L1 and
L2 use each row for two inputs, so the weight macros are read every other
cycle in those layers, 57 times per full seed. An assertion in
``tau_net_seq`` checks that L3 never reads an unready seed.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - func
     - shift
     - Clocks
   * - core_clk
     - core_clk
     - 941 ps
     - 10 ns
     - the whole core, and in shift also the APB interface
   * - pclk
     - pclk
     - 10 ns, asynchronous to core_clk
     - not clocked
     - ``tau_apb_if`` and its reset synchronizer, through ``tau_clock_mux``

Every clock has 30 ps of setup and 8 ps of hold uncertainty in both modes.
Cells and nets take a 5% derate for on-chip variation, and the macros,
which have only a typical view, take 10%.

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode
     - scan_enable
     - APB interface clocked by
     - Synchronized resets
   * - func
     - 0
     - 0
     - pclk
     - active
   * - shift
     - 1
     - 1
     - core_clk at 10 ns
     - held inactive

.. list-table::
   :header-rows: 1

   * - Reset
     - Synchronized on
     - Resets
     - Forced at the ports at once
   * - core_rst_n
     - core_clk (``u_core_reset``)
     - the core domain: events in flight, registers, counters and row staging
     - cand_tready and tau_tvalid low
   * - presetn
     - the APB clock (``u_apb_reset``) and core_clk (``u_staging_reset``)
     - the APB handshake and completion state, and the weight row staging
       (ROW_VALID and WORD_MASK)
     - apb_pready low

Each reset must be held for at least 80 ns (8 pclk cycles) with both clocks
running. The reason is the synchronizer. ``tau_reset_sync`` is two flops
without a reset of their own, so a reset takes effect on the third rising
edge of its clock after the port falls, or on the fourth when the fall just
misses an edge. The clock gates need no extra edge, because the
synchronized reset reaches the ICG latch in the low phase before that same
third edge. That makes 4 cycles, 40 ns in the pclk domain and under 4 ns in
the core. We specify twice the pclk figure for both resets, so that one
pulse from the chip's reset controller serves both ports. No handshake
needs the reset to last longer, because the APB handshake recovers through
READY after the release.

A reset of one domain alone is specified in the Inkberry-TAU interface,
sections Resets, APB transfers and Where requests meet. In short, core_rst_n
ends every event and keeps the weights, and presetn abandons the APB
transfer in flight and clears the row staging while events keep flowing.

The synchronized reset is ORed into the enable of every clock gate in front
of reset flops (63 of the 82 gates), so that a closed gate cannot keep a
reset flop at its power-up value. The 18 SRAM gates and the gate of the
APB request and response registers do not take it, because nothing behind
them is reset.

In test mode ``tau_reset_sync`` holds its output inactive, because the
scan flops have no asynchronous reset and the tester must own every flop
through the chains. The shift constraints also hold both reset ports high.

The two gates that force cand_tready, tau_tvalid and apb_pready low are the
only paths from a reset port to an output. The constraints bound the one
from core_rst_n by one core_clk period, with the 470 and 380 ps stream
budgets inside it, and the one from presetn by one pclk period, with the
5 ns APB budget inside it.

Clock-domain crossings
----------------------

Only the APB handshake and the two resets cross between clocks. The pclk
side raises REQ with the direction, address and write data held in flops.
The core synchronizes REQ, performs the access in one cycle, loads the
response and raises ACK. The pclk side synchronizes ACK, completes the
transfer and drops REQ, and the core drops ACK when it sees REQ low. A new
request waits until REQ and the synchronized ACK are both low and the
core's synchronized REQ, sent back through a two-flop synchronizer on the
APB clock, is low as well. The request flops therefore never change while
the core can still start on them. A transfer that ends at the wait limit
leaves its request up until the core answers it, and that answer only
lowers REQ. Each request carries a one-bit tag, toggled on each issue and
held with the request; the core returns it with its held response, and
the pclk side takes only an answer whose tag matches its request's.
With core_clk at 941 ps a transfer after an idle cycle takes 3 wait states
and one directly after another takes 4, weight writes included; with
core_clk at 10 ns they take at most 6 and 10, and a weight commit directly
after another transfer at most 12. The interface document gives the full
table and its derivation from the RTL's cycle counts.

.. list-table::
   :header-rows: 1

   * - Signal
     - From
     - To
     - Handling
   * - REQ (``u_apb_if.req``)
     - APB clock
     - core_clk
     - two-flop synchronizer ``u_regs.u_req_sync``
   * - ``u_apb_if.req_write``, ``req_address``, ``req_write_data``,
       ``req_tag``
     - APB clock
     - core_clk
     - loaded only when a request is issued, which waits for the core's
       synchronized REQ to be seen low, and held while REQ is high, so
       they never change while the core's synchronized REQ is high; used
       only after that REQ has started the access
   * - ACK (``u_regs.ack``)
     - core_clk
     - APB clock
     - two-flop synchronizer ``u_apb_if.u_ack_sync``
   * - READY (``u_regs.ready``)
     - core_clk
     - APB clock
     - two-flop synchronizer ``u_apb_if.u_ready_sync``
   * - the core's synchronized REQ (``u_regs.u_req_sync``)
     - core_clk
     - APB clock
     - two-flop synchronizer ``u_apb_if.u_seen_sync``
   * - ``u_regs.response_data``, ``response_error``, ``response_tag``
     - core_clk
     - APB clock
     - loaded on the core_clk edge that raises ACK and held until the next
       access; ACK's two synchronizer stages pass only after they have
       settled, and they are captured or compared only on the synchronized
       ACK
   * - core_rst_n
     - port
     - core_clk
     - ``u_core_reset``
   * - presetn
     - port
     - APB clock, core_clk
     - ``u_apb_reset``, ``u_staging_reset``

READY is low in core reset and rises only once the core has seen REQ low,
so a request left from before a reset is never performed. The pclk side
raises REQ only while the synchronized READY is high, and no later than
the 7th wait state (wait count 6, ISSUE_LIMIT), so that a request it raises
is answered by the 15th at any core_clk period up to 10 ns. At 16 wait
states it ends the transfer with PSLVERR. REQ then stays up until the core
answers, or until the synchronized READY is low, and it falls with the
timeout when READY is already low. Within that range a transfer ends so
only when a core reset meets it, and a write may then have taken effect,
as under Where requests meet in the interface. With
core_clk stopped or slower than 10 ns, the core performs the held request
once it runs, and transfers end at the limit until then. The core's
synchronized REQ falls one core cycle before ACK, so waiting for it adds
nothing to the wait states after an answered transfer. Releases up to 1.2 raised REQ no later than the 5th wait state and
ended a transfer at 8, which covered core_clk at 941 ps only. After
core_rst_n is released the first request can be raised at most
3 core_clk plus 3 pclk periods later (60 ns with core_clk at 10 ns), and no
transfer lasts longer than 18 pclk cycles.
The read data and error registers are not reset, so a core reset cannot
change a response while pclk captures it.

The functional constraints bound every path from the request flops to
core_clk, and from the ACK, READY, response and synchronized REQ flops to
pclk, to 941 ps
without clock latency, and remove their hold checks. The core uses the held
values two core cycles after its synchronizer first sees REQ, so the bound
leaves them a full cycle to settle, and the return paths have the two pclk
cycles of the ACK synchronizer. The reset ports are bounded as given under
Clocks, resets and modes, and have no hold check.

A chain that passes between APB and core flops also forms a path between
the clocks through a scan input. It carries no data in functional mode,
because scan_enable deselects it, and it gets the same one-period bound.

Clock gating
------------

The engine has 83 ``tau_clock_gate`` instances on the kit's ICG cell, each
at the root of its branch, with the test enable tied to scan_enable. The
flop counts below are from the elaborated RTL.

.. list-table::
   :header-rows: 1

   * - Unit
     - Gates
     - Enabled by
     - Flops behind
   * - ``tau_ingest``
     - 1
     - an accepted beat
     - 138
   * - ``tau_seed_sort``
     - 3
     - a candidate to hold, an insertion into that descriptor's list
     - 61, 2 x 408
   * - ``tau_xbar``
     - 1
     - a request or a read in flight
     - 950
   * - ``tau_sram_32x46``
     - 16
     - a read or write of that macro
     - macro only
   * - ``tau_cone_gather``
     - 2
     - the scan and its pipeline, the copy into the list register
     - 1,986, 472
   * - ``tau_fetch``
     - 9
     - a seed in progress, a record landing in that job slot
     - 113, 8 x 64
   * - ``tau_net_seq``
     - 3
     - a job taken into that feature buffer, an L1 operation
     - 2 x 520, 16
   * - ``tau_weight_mem``
     - 8
     - a WEIGHT_ROW write, a write of that staged word
     - 8, 7 x 32
   * - ``tau_sram_256x128``
     - 2
     - a row read or a commit
     - macro only
   * - ``tau_mac_array`` lanes
     - 8
     - an operation for the group in the last three cycles, the end of a
       pass
     - 4 x 448, 4 x 56
   * - ``tau_mac_array`` stores
     - 14
     - a write of that store (shift contexts, bias bank, L4 biases, L1
       store, L1 stream, L3 store, L4 tree and its context)
     - 1,747
   * - ``tau_pool``
     - 2
     - a pass to fold, a read by L3
     - 204, 14
   * - ``tau_output``
     - 11
     - a job or result for that entry, a result, the multiply, a beat to
       load
     - 396
   * - ``tau_regs``
     - 2
     - an access or a finished weight write; a count pulse of one of the
       three event counters
     - 100, 96
   * - ``tau_apb_if``
     - 1
     - a request, an answer or a time-out
     - 77

About 280 flops run free, under 3% of the total: the control state
machines and valid bits, the sequencer's operation registers and the
array's control pipeline, the counters' pulse registers, the synchronizers
and the APB handshake and wait counter. The 96 counter bits ran free up to
release 1.1 and took 0.125 mW at TT in both windows; since release 1.2
they are clocked only in a cycle that counts or resets them (the power
breakdown in the run record power-01). In an empty slot their inputs are constant and every gated
branch gets no edge. Because the gates sit high in the tree, hold between a
gated branch and the free-running flops must be checked at both corners.

Every SRAM wrapper gates its own macro with its access. The kit's Liberty
charges 1.345 pJ on every rising and every falling clock edge, whatever
ce_in does, which is 2.86 mW per macro at 1.0625 GHz and 51.5 mW for all
18 with a free clock. Gated, the 8 bank macros of an event's buffer are
clocked 72 cycles each per event (32 writes, 32 gather reads and about 8
fetches), which is 8 x 72 x 2.69 pJ in 1,000 ns, or 1.55 mW. Each weight
macro is read 57 times per full seed, 456 times per event, which is
2 x 456 x 2.69 pJ in 1,000 ns, or 2.45 mW. The macros thus draw about 4 mW
of clock power at full rate and none in an empty slot. These figures rest on
the abstract fakeram model and are estimates.

Clock tree
----------

The tree is built after detailed placement, with the clock wires estimated
on M5 (the platform's default of 51 ohm/um overbuilds the tree), and routed
on M4 to M7. Its structure was chosen from the branch reports of
``full-05`` and ``full-06``, the tree builds of ``trial-06`` and
``trial-07``, and, for release 1.2, the power breakdown and tree builds of
``power-01`` and the runs ``full-09`` and ``full-10``:

* **Clock groups before scan stitching.** Each clock gate with more than
  100 registers, or with registers spread over more than 60 um, is cloned
  by placement cluster, and the free-running registers go behind clock
  buffers in groups of the same size (one group on the APB clock behind
  the test clock mux). Every branch below the trunk is then one cell, a
  gate or a group buffer. The scan chains are stitched group by group, so
  that a link's two flops share their clock path below the trunk:
  ``full-05`` had 4,245 links between branches, of which 3,377 needed a
  hold cell; ``full-06`` 334. The span was 80 um up to release 1.1; with
  the leaf level below, a root's delay to its leaves follows the length of
  its star of leaf buffers, and 60 um took the spread at global route from
  72.1 to 59.3 ps on ``full-09``'s placement (``power-01``).
* **The leaf level by script.** Below each gate and group buffer the flow
  places one leaf buffer for each placement cluster of at most 20
  registers within 40 um, at the cluster's centroid, in LVT, on the
  smallest of BUFx4, BUFx6f, BUFx8 and BUFx12f whose load limit (16, 24
  and 32 fF, read with the clocks propagated) the net keeps. The SRAM
  clock pins stay on their gates. Up to release 1.1 the tree builder built
  these levels too and gave every buffer the root buffer's master: 1,137
  BUFx16f SLVT buffers below the gates took 4.2 of the 5.19 mW of
  ``full-08``'s clock network at TT.
* **The trunk by the builder.** The tree builder builds only the nets from
  the clock ports to the gates and group buffers, with a BUFx12f SLVT root
  (its 30 trunk buffers take the root's master), so that the insertion
  delay stays within its 280 ps.
* **No balancing by the builder.** Its latency balancing padded every
  gated tree with delay buffers on the trunk up to the slowest one (77 ps of
  ``full-05``'s 345 ps) and hung the free-running registers on a 12-deep
  delay chain. The tree is built with ``-no_insertion_delay`` and without
  the builder's dummy loads; the flow then gives each clock group that
  arrives more than 12 ps before the median of its clock one BUFx2 at its
  clock input, a pass at a time.
* **Cells.** Every core_clk gate is an ICGx5 SLVT (the ICGx2 that
  synthesis maps took 88 ps to drive an SRAM's clock pin).

After the tree the SDC is read again with ``::clock_tree_built`` set, so
that the clocks are propagated and the port budgets count from the mean
arrival at the registers. Setup and hold are repaired at SS and FF
together, then hold once more in scan shift mode with the shift SDC alone,
because shift puts the pclk flops on core_clk and times chain links that
the functional mode leaves out. Each new hold cell is made the shortest of
HB1 to HB4 that keeps its path's margin.

SRAM clock lead. The plan aimed the SRAM clock pins 60 ps ahead of the
registers, to cover the macros' input hold. The SRAM gates hang on the
trunk like the other gates and drive their macro directly, so the macros
lead by about the leaf level's delay: 29.4 ps at the
mean in ``full-10`` (24.6 ps in release 1.1). Moving the gates to trunk
taps 60 ps earlier loaded the upper trunk and made every register 16 ps
later, with the spread growing from 82 to 110 ps (``trial-06``). The macro
inputs take 406 hold cells instead (the class "into an SRAM
input" of ``full-10``'s record).

The clock arrivals of ``full-10``, the release 1.2 run, at SS in the
functional mode from its routed database and sign-off's extraction (mean of
early and late arrival, ``scripts/clock_branches.tcl``):

.. list-table::
   :header-rows: 1

   * - Clock
     - Sinks
     - Pins
     - Earliest (ps)
     - Mean (ps)
     - Latest (ps)
   * - core_clk
     - registers
     - 10,557
     - 209.7
     - 232.4
     - 264.9
   * - core_clk
     - SRAM macros
     - 18
     - 187.8
     - 203.0
     - 213.0
   * - pclk
     - registers
     - 87
     - 148.3
     - 150.3
     - 152.2

The register branches' means (the free-running registers, each lane
group, the other gates by unit) lie 20.1 ps apart, and sign-off reports
55.2 ps of clock skew and 232.5 ps of latency, against at most 60 and
280 ps. The clock network takes 2.47 mW of the 49.4 mW at TT (5.19 mW in
release 1.1), 1.28 mW of it the 632 leaf buffers.

Power
-----

Power is read at TT with the activity of the workload's gate-level run on
the final database's netlist (``scripts/power_report.sh``, the own power
report; sign-off's power check reads the same workload), in a full-load
window (12 events at one per 1,062 cycles) and an idle window (5,200 ns of
empty slots). ``scripts/power_breakdown.tcl`` breaks the standard cells'
figure down by part. Release 1.2 holds the standard cells at or under
release 1.0's figures and the total under 50.1 mW:

.. list-table::
   :header-rows: 1

   * - Figure at TT
     - release 1.0 (``full-05``)
     - release 1.1 (``full-08``)
     - release 1.2 (``full-10``)
   * - total power (sign-off)
     - 50.1 mW
     - 52.4 mW
     - 49.4 mW
   * - standard cells, full load / idle
     - 15.235 / 1.762 mW
     - 17.549 / 2.339 mW
     - 14.595 / 1.629 mW
   * - idle share of full load
     - 11.6%
     - 13.33%
     - 11.16% (at most 15%)
   * - clock network, full load / idle
     - 2.853 / 1.129 mW
     - 5.189 / 1.711 mW
     - 2.468 / 1.125 mW
   * - registers, full load / idle
     - 4.804 / 0.524 mW
     - 4.818 / 0.522 mW
     - 4.738 / 0.397 mW
   * - combinational logic, full load / idle
     - 7.503 / 0.106 mW
     - 7.527 / 0.105 mW
     - 7.375 / 0.107 mW

The logic is 7.4 mW, 5.8 mW of it the network array's; every gate is shut
in an empty slot, so the idle figure is the clock network that runs free
(the trunk, the gates' clock pins, the balancing buffers, the free-running
groups), the 284 free-running registers and leakage. The macros add
6.36 mW at full load and 2.32 mW idle on their Liberty views, and
sign-off's total counts them at the full-rate allowance (34.8 mW); both are
estimates on abstract models. The causes of release 1.1's rise and the
changes of release 1.2 are in the run records ``power-01`` and ``full-10``.

Scan
----

The design is full scan. Synthesis maps every flop to DFFHQN, and the flow
replaces each one with the SDFH cell of the same drive and Vt after the
power grid and before global placement. SDFH has only the QN output, so
every stage of a chain inverts, and the tester's patterns must allow for
it.

The 8 chains are stitched by location after global placement. The flops
are split west to east into 8 strips of equal count, which are given to the
chains in the order of their scan_in pins along the south edge. Within a
strip the chain climbs the west half and comes down the east half, row band
by row band, so that both ends lie by the south pins. The lengths then
differ by one flop at most, well inside the 10% balance target (1,316 and
1,317 flops in the first placed trial, 1,330 and 1,331 in ``full-02``). A synchronizer's first stage is
never the last flop of a chain, because it can go metastable.

The 87 flops behind ``tau_clock_mux`` run on pclk in functional mode. In
each chain they come first, ahead of the core_clk flops of the strip, so a
chain crosses between the clocks at most twice: from scan_in into its first
pclk flop, and from its last pclk flop into the first core_clk flop. The
functional constraints bound both links by one core_clk period and give
them no hold check, as for the APB crossing. In shift mode all flops are on
core_clk and every link is timed as a normal path.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - scan_in[7:0]
     - in
     - chain inputs
   * - scan_out[7:0]
     - out
     - chain outputs, tied low in the RTL and driven once the chains are
       stitched
   * - scan_enable
     - in
     - selects the scan input of every flop and opens every clock gate
   * - test_mode
     - in
     - switches ``tau_clock_mux`` to core_clk and holds both synchronized
       resets inactive

In shift mode core_clk runs at 10 ns and pclk is not clocked. The project
gives every data port, the scan ports included, 4 ns of the 10 ns cycle
outside the block on each side. That leaves 6 ns for the buffers and wire
between a port and its end of a chain, and the rest to the tester and the
chip's scan routing. In functional mode the scan ports carry no data, and
the functional constraints give them a small budget of their own.

Since every clock gate is open while shifting, the macros are clocked with
ce_in and we_in taken from shifting flops. Their contents are therefore
lost in a scan test, and the weights must be reloaded after it.

Main sizes and margins
----------------------

Lane count
~~~~~~~~~~

The lane count sets the network's cycles per event, which must stay under
the event interval of 1,062 cycles, and the width of the weight word, one
byte per lane. Every layer is mapped so that one weight row serves all
lanes in a cycle. For LANES lanes and a seed of m constituents the rules of
Network schedule become:

- L1 and L2 spread their outputs over the lanes, as L2 does at 32 lanes,
  and take 8 ceil(16m / LANES) and 16 ceil(12m / LANES) cycles,
- L3 gives each neuron floor(LANES / 16) lanes joined by the reduction
  tree, and takes 24 / floor(LANES / 16) cycles,
- L4 takes ceil(32 / LANES) cycles,
- each seed adds 4 reads of the shift and bias rows.

For a full event of 8 seeds with 8 constituents each this gives:

.. list-table::
   :header-rows: 1

   * - Lanes
     - L1
     - L2
     - L3
     - L4
     - Cycles per seed
     - Cycles per event
     - Lanes busy
     - Weight macros
   * - 28
     - 40
     - 64
     - 24
     - 2
     - 134
     - 1,072
     - 82%
     - 2
   * - 32
     - 32
     - 48
     - 12
     - 1
     - 97
     - 776
     - 100%
     - 2
   * - 40
     - 32
     - 48
     - 12
     - 1
     - 97
     - 776
     - 80%
     - 3

At 32 lanes a full seed's 2,976 multiplies fill exactly 93 cycles, because
its L1 and L2 outputs (128 and 96) and L3's 16 neurons of two lanes are
whole multiples of the lane count. The reference model counts the 32-lane
schedule (93 cycles per full seed, busy 744 per full event), and the
figures at 28 and 40 lanes follow from the rules above. At 28 lanes the
multiplies alone would take 851 cycles per event, but the same mapping
leaves lanes idle and needs 1,072 cycles, 10 more than the interval. At 40
lanes no layer gets faster, and the 320-bit weight word needs a third
weight macro. We therefore build 32 lanes, which leaves 286 cycles (27%)
of the interval unused back to back.

The MAC array is 34,608 cells and 4,426 um² at 32 lanes in the
hierarchical synthesis of the first synthesis record, about 1,080 cells
per lane with its share of the stores. Scaled by lanes, 28 would save
about 4,300 cells, and 40 would add about 8,700 cells and the third macro.

Cell count
~~~~~~~~~~

The first estimate was 50,000 cells as placed, and every cell count was an
estimate until trial synthesis. The first synthesis gave 70,032 cells
(record First synthesis at full size), 40% over. The MAC array (34,608
cells in the hierarchical synthesis) and the cone gather (17,364), which
merges two candidates a cycle into 8 sorted lists, hold 70% of the cell
area. A cell of the scan-swapped
netlist averages 0.143 um², so 50,000 cells would have been about
7,167 um² against the 9,972.5 um² measured at RTL freeze.

The flow adds about 5,200 cells after synthesis. In ``full-02`` 3,827 of
them are hold buffers (3,608 after the clock tree, 15 in shift-mode hold
and 204 after global routing), and most of the rest are clock tree and
repair buffers. ``full-02`` placed 74,795 cells with 10,614 um² of standard
cells. The corrected estimate is therefore 70,000 cells from synthesis and
75,000 placed, which leaves 25% of the sign-off limit of 100,000 cells.

Outline
~~~~~~~

The die is a 3:2 rectangle, wide side horizontal, and is fixed at RTL
freeze from the measured cell area. The core area A is the cell area of
the scan-swapped netlist plus the macro area, divided by the starting
utilization of 54%, and a margin of 2.16 um surrounds the core. For the die
to be 3:2 with equal margins, a core of width w is (w - 2.16) / 1.5 high,
so w solves w (w - 2.16) / 1.5 = A.

.. list-table::
   :header-rows: 1

   * - Item
     - 50,000 cells estimated
     - RTL freeze
   * - cells (um²)
     - 7,167
     - 9,972.5
   * - macros (um²)
     - 3,898.5
     - 3,898.5
   * - core area A at 54% (um²)
     - 20,491
     - 25,687
   * - core (um)
     - 176.4 x 116.2
     - 197.37 x 130.14
   * - die (um)
     - 180.7 x 120.5
     - 201.69 x 134.46

After placement, the clock tree and repair, the standard cells and macros
fill 56.9% of the core in ``full-02``.

Margins
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - Limit
     - Design
     - Margin
     - Source
   * - network cycles per full event, back to back
     - 1,062
     - 776
     - 286 (27%)
     - schedule, bench 768
   * - candidate buffer hold at the nominal rate
     - 2,124 (reuse by event N + 2)
     - 824
     - 1,300
     - workload run
   * - descriptor hold at the nominal rate
     - 2,124
     - 1,217
     - 907
     - workload run
   * - constituent fetch
     - 4 cycles
     - 4 cycles
     - none
     - fetch-bound unit bench
   * - weight word
     - 256 bits in 2 macros
     - 32 lanes of 8 bits
     - none
     - this section
   * - routed setup slack at SS
     - 0 ps
     - -15.4 ps
     - missed
     - ``full-02``, sign-off
   * - static drop per rail
     - 3%
     - 1.69%
     - 1.31 points
     - ``full-02``, sign-off
   * - idle standard-cell power
     - 15% of full load
     - 12.0%
     - 3.0 points
     - ``full-02``, own power report
   * - SLVT share
     - 32% of cells
     - 2.7%
     - 29.3 points
     - ``full-02``
   * - scan chain balance
     - 10%
     - 0.1%
     - 9.9 points
     - ``full-02``
   * - placed cells
     - 100,000
     - 74,795
     - 25%
     - ``full-02``

The timing budget of each critical path is given under Timing budget at
the slow corner.

Floorplan
---------

The die and its core are derived under Main sizes and margins.

The regions follow the data flow from west to east. Their widths come from
the measured cell area of each unit at one cell density outside the macros
and their 2 um keep-outs.

.. list-table::
   :header-rows: 1

   * - Region
     - Contents
   * - ingest
     - ``tau_ingest`` and ``tau_seed_sort`` beside the cand_* pins
   * - bank ring
     - the 16 bank macros in four columns of four, bank b's two macros side
       by side and every pin edge facing the crossbar channel in the middle
       (west columns MY, east columns R0), with ``tau_xbar``,
       ``tau_cone_gather``, ``tau_fetch``, the APB interface, the register
       file and the synchronizers
   * - W0
     - weight macro 0, MY, pins east
   * - array
     - ``tau_mac_array``, ``tau_pool``, ``tau_net_seq`` and the row staging
       of ``tau_weight_mem``
   * - W1
     - weight macro 1, R0, pins west
   * - output
     - ``tau_output`` beside the tau_* pins

No macro is rotated, because their M4 pins run horizontally on the west
edge. The pin channel between the two macros of a bank is two keep-outs
wide and carries routing only.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
   * - cand_*
     - west
   * - tau_*
     - east
   * - apb_*, pclk, presetn
     - south, under the bank ring
   * - scan_in[k], scan_out[k]
     - south, in the k-th eighth of the edge from the west
   * - core_clk, core_rst_n, scan_enable, test_mode
     - south, in the middle fifth

Pins on the west and east edges use M4 and M6, and those on the south edge
M5 or M7 (every south pin of ``full-02`` is on M5). Signals route on M1 to
M7, and M8 and M9 carry power only.

.. list-table::
   :header-rows: 1

   * - Layer
     - Power grid
   * - M1, M2
     - followpins on every row
   * - M5, M6
     - straps, where M5 also crosses the macros' M4 supply rails and
       connects to them
   * - M7
     - sparse straps that join M6 to the mesh
   * - M8, M9
     - mesh, with the block's VDD and VSS pins on M9

Static drop is at most 3% on each rail. For the analysis each bank macro
counts 1.2 mW and each weight macro 4.5 mW at full rate, on top of its
Liberty power. Both figures are estimates on abstract models.

The floorplan of ``full-02`` has these figures. Region positions count
from the west edge of the core, which lies 2.16 um inside the die.

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - cell area, scan-swapped netlist (um²)
     - 9,972.5
   * - macro area (um²)
     - 3,898.5
   * - core (um)
     - 197.37 x 130.14
   * - die (um)
     - 201.69 x 134.46
   * - utilization
     - 54.0%
   * - cell density outside macros and keep-outs
     - 50.9%
   * - ingest, x (um)
     - 0 to 9.56
   * - bank ring, x (um)
     - 9.56 to 84.02
   * - crossbar channel width (um)
     - 34.15
   * - W0, x (um)
     - 84.02 to 104.74
   * - array, x (um)
     - 104.74 to 173.14
   * - W1, x (um)
     - 173.14 to 193.86
   * - output, x (um)
     - 193.86 to 197.37

Timing budget at the slow corner
--------------------------------

The slow corner is SS, 0.63 V and 100 C. Of the 941 ps period, 30 ps go to
setup uncertainty, and the 5% late derate takes about 45 ps more, which
leaves about 865 ps for clock-to-output, logic and setup. The macros take
10%. The table gives the budget of each critical path as built.

.. list-table::
   :header-rows: 1

   * - Path
     - Stage
     - Estimate
   * - crossbar arbitration and address to the macro pins
     - F0
     - about 400 ps plus 55 ps macro setup
   * - macro read to bank output register
     - F1
     - 240 ps plus 60 ps of wire
   * - 16:1 buffer and bank select to port register
     - F2
     - about 250 ps
   * - features to the job slot register
     - F3
     - about 350 ps (11-bit differences and saturation)
   * - job register to feature buffer
     - one cycle
     - wire across W0 into the array
   * - weight macro to lane operand register
     - S1
     - 240 ps plus the 9-input byte select and the 256-bit fan-out
   * - INT8 multiply
     - S2
     - 600 to 750 ps, operands and product registered
   * - accumulate with bias or partner product
     - S3
     - 24-bit three-input add
   * - shift, round and clamp
     - S4
     - about 400 ps
   * - cone differences and window test
     - gather stage 1
     - about 350 ps
   * - cone test by width table
     - gather stage 2
     - 128-entry lookup and a 7-bit compare, about 300 ps
   * - two-candidate merge into a seed's list
     - gather stage 3
     - about 500 ps, a loop with its compares made a cycle ahead
   * - candidate insertion into the seed list
     - seed sort
     - about 400 ps, a loop with its compares made a cycle ahead
   * - cand_* inputs and cand_tready
     - port
     - 441 ps inside after the 470 ps budget
   * - tau_* outputs and tau_tready
     - port
     - 531 ps inside after the 380 ps budget
   * - core_rst_n to cand_tready and tau_tvalid
     - port to port
     - 471 and 561 ps inside the 941 ps bound
   * - APB inputs and outputs
     - pclk port
     - 5.47 ns and 4.97 ns inside

The cone test is built as a window test and a table (see Cone gather),
and the wire to the array is taken in the cycle after F3 (see Read crossbar
and constituent fetch). Flops are LVT, and the clock tree's buffers and
gates SLVT (see Clock tree). SLVT is used otherwise only on paths that need
it, and is at most 32% of the cells.

Speed grade at 1.125 GHz
------------------------

Release 1.5 adds a second speed grade for a chip whose correlator core runs
at 1.125 GHz. core_clk is 888 ps, 1.125 GHz rounded down to the picosecond
as 941 ps is for 1.0625 GHz. Everything else in this specification stands:
the corners, OCV and uncertainty, both modes, scan shift at 100 MHz, the
port budgets in ps, the SLVT, idle-power, drop and chain limits. Events
still arrive once per 1,000 ns, which is 1,125 cycles at 888 ps, and the
same RTL takes 768 cycles per event back to back.

The grade has release 1.6's function (the RTL with the ECO's patch and
release 1.6's fix of the APB handshake and row staging) and is
implemented from synthesis in its own build folder, with its own sign-off
configuration. It is a drop-in for release 1.2: the same die (201.69 by
134.46 um), the same pins by name, layer, shape and position, the same 18
macros at the same origins and orientations, and the same power grid. The
released floorplan derives the macro positions from the unit areas and
lets placement move the pins, so the grade does neither. Its floorplan
reads the die, the macros and every pin from ``flow/footprint_1_2.tsv``,
which ``scripts/footprint.tcl`` writes from release 1.2's global placement
(the last stage that places pins), and never calls ``place_pins``. The two
abstracts differ only in their obstructions.

Every one-period bound of the functional SDC follows ``CLOCK_PERIOD``, so
the grade cannot inherit a 941 ps bound. Uncertainty, derates and clock
latency do not change with the period, so every path loses exactly 53 ps
of slack.

.. list-table::
   :header-rows: 1

   * - Path
     - 941 ps
     - 888 ps
   * - register to register, after 30 ps uncertainty
     - 911 ps
     - 858 ps
   * - candidate input, 470 ps outside
     - 441 ps
     - 388 ps
   * - tau output, 380 ps outside
     - 531 ps
     - 478 ps
   * - core_rst_n to cand_tready, one period less 470 ps
     - 471 ps
     - 418 ps
   * - core_rst_n to tau_tvalid, one period less 380 ps
     - 561 ps
     - 508 ps
   * - macro read (240 ps with derate) to the bank output register
     - about 600 ps left
     - about 550 ps left
   * - APB, on pclk
     - unchanged
     - unchanged

Release 1.3's routed database, timed at 888 ps with the derived bounds
(``scripts/grade_measure.tcl``, slow corner alone, its own extraction),
has a worst setup slack of -36.6 ps and a TNS of -1,353.5 ps over 98
endpoints (131 within the flow's 10 ps repair margin). At 941 ps the same
session reads +16.4 ps, as sign-off does. Flat synthesis leaves the gates
without a unit name, so the cells on each failing endpoint's worst path
are counted under the endpoint's unit.

.. list-table::
   :header-rows: 1

   * - Unit of the endpoint
     - Failing endpoints
     - Worst slack
     - Cells on their worst paths
   * - u_mac_array
     - 66
     - -36.6 ps
     - 1,130
   * - u_pool
     - 17
     - -29.8 ps
     - 180
   * - top (descriptors from cand_tvalid, lane results)
     - 10
     - -29.6 ps
     - 61
   * - u_regs
     - 3
     - -14.0 ps
     - 74
   * - u_fetch
     - 1
     - -21.5 ps
     - 28
   * - u_output
     - 1
     - -16.4 ps
     - 29
   * - all
     - 98
     - -36.6 ps
     - 1,482

Every cell whose output has negative slack at 888 ps comes to 1,879 cells
and 247 um² (94 of them flops, 136 already SLVT). Moving all of them to
SLVT would take the share from 3.2% to about 5.7%, far inside the 32%
limit, so the count of 32% is the limit that binds and the flow keeps a
running count of SLVT cells in each stage report. Leakage is only 0.117 of
release 1.2's 1.629 mW idle power, so the idle ratio moves by tenths of a
point at most, and it is measured at the end.

The levers are taken in this order: synthesis against 888 ps, SLVT on the
failing cones only (the timing repair's threshold swap works only on
violating paths, start and end flops included), sizing and buffering in
placement, and useful skew only where the port and macro budgets allow
it. Synthesis against 888 ps gives exactly release 1.3's netlist, because
ABC's own estimate of the worst path (798 ps, without wires) is already
under both periods, so it neither upsizes nor maps differently.

The clock tree keeps release 1.2's structure and its SLVT and LVT levels.
Shorter early paths through SLVT cells raise hold exposure at FF (a launch
flop in SLVT is 4 to 5 ps faster there), so hold cells are reported by
class. The grade's power runs pace events at 1,125 cycles of 888 ps
through a patch on its own copy of the bench (``grade_1125/tb.patch``), and
the memories do the same accesses per event at both grades, so the
specification's full-rate macro figures (1.2 mW per bank macro and 4.5 mW
per weight macro) stand for the drop analysis.

What the levers gave (runs ``grade-01`` to ``grade-03``): with release
1.2's repair aims the grade left the clock tree at +1.3 ps, and global
routing lost 53 ps that its repair could not win back. Aiming the repairs
after placement and after the tree 50 ps above zero slack
(``grade_1125/settings.mk``) moved 557 more cells to SLVT by the tree
stage and left detailed route at -26.3 ps, and the ECO's rounds lost more
than they won. The layout showed why: with the pins fixed from the start,
the placer spread the array along the whole south half of the die instead
of between the weight macros, and the array's clock came out of global
routing 50 ps slower and 20 ps wider than release 1.2's. Starting the
grade's global placement from release 1.2's places of its 10,615 registers
and clock gates (``flow/place_start_1_2.tsv``) put the array back between
the weight macros. With the same 50 ps aims, global routing then lost 37
ps instead of 175 and its repair ended at +29.3 ps, detailed routing left
+31.7 ps, and the sign-off run gave +31.5 ps at SS with 4.09% SLVT cells
(``grade-03``). Synthesis against 888 ps changed nothing, SLVT on the
failing cones and the repairs' sizing did the rest, and useful skew was
not needed. The global route and ECO aims of 30 ps and the incremental ECO
route of up to 400 cells were set from grade-02, and in grade-03 the ECO
had no setup to repair.

Spare cells and a metal revision
--------------------------------

A fault found after the base layers are committed can only be fixed in the
metal layers, and only with spare cells in the base. Release 1.2's base
has none, and release 1.3's change needed 48 new cells and new places, so
it was a base change. So the 941 ps database of release 1.6 is a spare
base, and a later change of its function can be a metal revision.

The spare base
~~~~~~~~~~~~~~

The spare base is a full implementation of release 1.6's function at 941
ps on release 1.2's footprint, built the way the 1.125 GHz grade is: the
die, the macros and every pin fixed from ``flow/footprint_1_2.tsv``, no
``place_pins``, and global placement started from release 1.2's register
places. Its settings are in ``spare/settings.mk``, including the grade's
repair aims, so that the changed paths of a later metal revision have some
margin above the 10 ps goal. Routing about 1,700 new cells into release
1.3's finished layout would have routed the whole design again (review
finding R23), so the spares are made in the detailed placement stage, after
global placement and before the clock tree (``flow/spares.tcl``).

The pool is sized on release 1.3's change: 29 synthesized gates, 3 flops
and 7 delay cells for hold. Its gates are NOR2 (9), INV (4), OR3 (3),
XOR2, OA211, AO21, OAI21 and AND2 (2 each), and NAND2, AND3 and AOI21 (1
each). A new gate must sit within 20 um of the cells it connects to, and
release 1.3's change lies at the south edge of the die next to the APB
pins, between islands, where about two islands are within reach. Each
island therefore carries about half of the change, and the plan's minimum
set besides:

.. list-table::
   :header-rows: 1

   * - Function
     - Master
     - Count
     - Why
   * - NOR2
     - NOR2x1
     - 5
     - 9 in release 1.3's change
   * - INV
     - INVx1
     - 3
     - 4 in the change
   * - OR3, XOR2, OA211, AO21, OAI21, AND2
     - x1, or x2 where DONT_USE bars x1 (AND2, OA211)
     - 2 each
     - 2 or 3 each in the change
   * - NAND2, AND3, AOI21
     - x1
     - 1 each
     - 1 each in the change
   * - BUF, OR2, AOI22, OAI22
     - BUFx2, OR2x2, AOI22x1, OAI22x1
     - 1 each
     - the plan's minimum set, buffers for repair
   * - hold delay cell
     - HB1xp67
     - 6
     - the flow's hold repair cell, 7 in the change
   * - scan flop
     - SDFHx1
     - 2
     - the design's scan master, 3 in the change
   * - TIEHI, TIELO
     - TIEHIx1, TIELOx1
     - 1 each
     - constants for a metal change

All are LVT. The 37 spares of an island have their inputs tied to tie
cells of their own (at most 16 pins each) and their outputs open, so the
mix's TIEHI and TIELO stay free. A spare flop's clock is tied low, so it
draws no clock power and is not a sink of the tree, and its scan enable is
tied high, the value that the shift mode's case analysis gives every scan
flop. Spares are fixed, named ``spare_<island>_<function>_<n>``, and
dont_touch except the flops, because the tree builder stops on a
dont_touch flop.

Islands stand on a checkerboard of 19 um. Each island then covers a
diamond of 19 um Manhattan radius, 722 um² of core, and a cell at a
diamond's corner is still within 20 um of the island's nearest cell. The
grid points along the core's edges are needed, because half of their
diamonds lie outside the core, and a few more islands fill the gaps that
the macros leave. The plan's first estimate was 30 to 40 islands and about
1% of the cells: it divided the standard-cell area by the diamond, left
out the edges, and put about 20 cells in an island, which holds a third of
release 1.3's change at most. The placement trials of run ``spare-01``
show the difference.

.. list-table::
   :header-rows: 1

   * - Grid
     - Cells an island
     - Islands
     - Spare cells
     - Release 1.3's cells placed by the dry run
   * - 19 um
     - 27 and 4 tie cells
     - 54
     - 1,674 (2.4%)
     - 31 of 39
   * - 17 um
     - 28 and 4 tie cells
     - 61
     - 1,952 (2.8%)
     - 25 of 39
   * - 19 um
     - 37 with HB1 at 5, and tie cells
     - 55
     - 2,310
     - 38 of 39
   * - 19 um (the spare base)
     - 37 and 6 tie cells
     - 55
     - 2,365 (3.4%)
     - 39 of 39

The 17 um grid did worse because its islands fell farther from the APB
logic. The spare base takes the last row. Its spares hold 224.5 um², 2.2%
of the standard-cell area, since most of them are the smallest cells of
the kit.

The flow's chain check and the scan shift set-up leave out flops named
``spare_*`` in these two databases and report how many (R22). Release
1.2's checks count every scan flop as before.

The metal revision
~~~~~~~~~~~~~~~~~~

The metal revision changes the specification in two places (see the
interface's Revisions): a seed may also be an electron (pid 1), and ID
reads 0x54415502. It was made on the spare base of release 1.3's function
(commit 981822e) and is not part of release 1.6, whose spare base has the
handshake fix and so other net names. The same change on release 1.6's
base needs its netlist edits found again. The RTL, model, generated cases and benches are patched
in copies (``metal/``), and the patched RTL synthesized with the frozen
settings is the reference for equivalence. The change on the netlist is
written by hand (``metal/netlist.patch``), mapped on spares by
``flow/spare_map.tcl``, and only the changed nets are routed, every other
net held (``flow/metal.sh``).

In the netlist, ``is_seed`` is one OA211 whose inputs are the pt compare,
a term ``not pid[2] and (pid[0] or not pid[1])``, and the pair ``not
pid[0]`` and ``pid[1]``, which together give pid in {0, 3}. The second
term is already the new decode, pid in {0, 1, 3}, so the seed change is
one pin of the existing OA211 tied high: its OR pair is then always true.
No gate joins the compare path, which ends at the held seed register
(R24). For the ID, bit 0 of the read data is forced to 0 on an ID read by
a spare INV and OR2 after the AND4 of its sources, and bit 1 gains the ID
term through a spare AND2 after the AND3 of its sources, both ending at
``u_regs.response_data[1:0]``. The engineering change document gives the
edits, the measurement of every path through the changed cones, and the
results.

Verification
------------

The bit-exact reference model ``model/tau_model.py`` computes every event
from its candidate beats, the weights and the thresholds, and counts the
network's busy cycles. Its self-test (``--self-test``) checks hand-worked
cases. ``model/gen_cases.py`` writes the cases in ``tests/cases`` with the
expected tau beats of every event, and ``--check`` confirms that the
committed files match it.

The top-level testbench ``tb/tau_engine_tb.sv`` holds both resets for
80 ns (the minimum), releases them, loads the weights of the case over APB and runs one
test, chosen by plusargs. Every tau beat is checked against the model's
beats, packets are matched by tag in event order, and monitors check the
stream rules, the reset behaviour of the ports and the APB wait limit.

.. list-table::
   :header-rows: 1

   * - Plusargs
     - Run
   * - ``+test=workload``
     - 12 full events back to back for FIGURE cycles_per_event, then 12
       events at one per 1,062 cycles as the full-load power window and an
       idle window of 5,200 ns, with their edges as FIGURE lines
   * - ``+test=random +case=random1 +seed=1``, ``+case=random2 +seed=2``
     - random events with gaps and bubbles, random tau_tready and counter
       and STATUS reads in the background
   * - ``+test=corner +seed=4``
     - the directed corner events, back to back and then with gaps and
       back-pressure
   * - ``+test=backpressure +seed=5``
     - long tau_tready stalls with both descriptors held while events keep
       arriving, then heavy random back-pressure
   * - ``+test=apb +seed=6``
     - reset values, errors, row staging rules, threshold and ENABLE
       changes during events, and a transfer the core does not answer
   * - ``+test=core_reset +seed=7``
     - core_rst_n inside a candidate packet and a tau packet, an event and
       an access in the first cycle after it, and both resets in test mode,
       where an APB read of ID must still be answered
   * - ``+test=apb_reset +seed=8``
     - presetn inside transfers and during a weight row, with a reload and
       traffic running
   * - ``+test=resets +seed=9``
     - both resets and each alone at 80 ns from a random point, and each
       reset in each pclk cycle of a write and of a read, followed by a
       transfer in the first cycle after it

Release 1.6's bench (``release_1_6/tb.patch`` on the copies, after eco/'s)
adds five tests to existing runs, so that the configurations keep 12 runs.
A run may name several tests, which run one after another.

.. list-table::
   :header-rows: 1

   * - Test, in run
     - Checks
   * - ``apb_stop_answer``, in ``+test=apb_wait_limit,apb_stop_answer``
     - a weight write whose core_clk stops between its start and its
       answer (12 stop points, 4 inside that window), then a read of
       WEIGHT_ROW and a read of SEED_PT_MIN with core_clk restarted three
       pclk cycles after its setup phase: no read may end OKAY with a value
       that no earlier transfer allows
   * - ``apb_request_hold``, ``apb_slow_answer``, in
       ``+test=apb_late_answer,apb_request_hold,apb_slow_answer``
     - core_clk stopped after its synchronizer has passed REQ and restarted
       after the next transfer's setup, six times; 120 seeded register and
       weight transfers at core_clk 200 ns against a register model, in
       which a write that ended with PSLVERR may or may not have taken
       effect until a later read settles it
   * - ``row_lost``, ``row_kept``, in ``+test=apb_reset,row_lost,row_kept``
     - a WEIGHT_ROW write lost to presetn after three words of the row
       before it: STATUS reads 0 and every word and the commit end with
       PSLVERR, and events show the old row unchanged; a half-staged row
       with other transfers and a stopped core_clk in between still commits

The sign-off reads FIGURE cycles_per_event as bench_cycles_per_event,
against the limit of 1,062. The workload run gives 768 and BENCH PASS.

Our own checks each have a fault script that must see them fail.

.. list-table::
   :header-rows: 1

   * - Check
     - What it checks
     - Fault script
   * - ``scripts/reset_x_check.sh``
     - a four-state Icarus run (``tb/tau_reset_x_tb.sv``) in which no
       control output is unknown once its reset has acted, with APB reads,
       one event and a second reset
     - ``scripts/tests/reset_x_faults.sh`` removes one reset at a time
   * - ``scripts/request_hold_check.sh``
     - release 1.6's function: a Verilator run of the bench inside
       ``tb/tau_request_hold_tb.sv``, which fails when a request flop
       changes while the core's synchronized REQ is high, over
       ``apb_request_hold``, ``apb_stop_answer`` and ``apb_slow_answer``
     - ``scripts/tests/request_hold_faults.sh`` runs it on release 1.3's
       RTL with release 1.6's bench, where it must find changes in all
       three
   * - ``tb/tau_fetch_bound_tb.sv``
     - the fetch bound of 4 cycles on every bank, port and buffer, and the
       features and header of every job
     - ``scripts/tests/fetch_bound_faults.sh`` adds a read stage to both
       units (caught at 5 cycles) and to the crossbar alone (caught as
       wrong features)
   * - ``scripts/check_floorplan.tcl``
     - the flow's settings, the outline and utilization, macros and
       orientation, keep-outs, pin sides and layers, signal layers, full
       scan, chains and their balance on a placed database
     - ``scripts/tests/check_floorplan_faults.sh`` plants one fault per
       check in a copy of the database
   * - ``scripts/scan_shift_check.sh``
     - a gate-level Verilator run in shift mode with cell models made from
       the kit's Liberty at run time: a random pattern through all 8 chains
       comes back after exactly the chain's length with its polarity, every
       link of the chain table is in the netlist, the chains are within 10%
       and none ends on a synchronizer's first stage
     - ``scripts/tests/scan_shift_faults.sh`` plants tied, swapped and
       bypassed links and wrong chain tables (8 faults)
   * - ``scripts/power_report.sh``
     - power at TT in the workload's full-load and idle windows, from a
       gate-level run of the bench on the database's netlist, with the
       macros listed apart as estimates; the idle standard-cell power must
       be at most 15% of full load
     - ``scripts/tests/own_checks_faults.sh`` (missing windows, wrong
       activity, too few annotated pins)
   * - ``scripts/slvt_share.tcl``
     - SLVT at most 32% of the standard cells
     - ``scripts/tests/own_checks_faults.sh`` (a database with 40% of the
       LVT cells swapped to SLVT)
   * - ``scripts/check_outline.tcl``
     - a 3:2 die with the wide side horizontal, and the starting
       utilization of the scan-swapped netlist at 54% within 1 point
     - ``scripts/tests/own_checks_faults.sh`` (wrong aspect, upright die,
       extra cells)

   * - ``tb/tau_macro_idle_tb.sv``
     - wraps the bench and fails if a bank macro is clocked with no event in
       flight, or a weight macro with no event in flight and APB quiet
     - ``scripts/tests/bench_faults.sh`` plants the gather's port-1 request
       reset value, a bank clock gate stuck open, the APB reset synchronizer
       ignoring test mode and an early crossbar port register, and removes
       the assertions' reset gate

Sign-off compares the final netlist register by register twice, in
functional mode. Against the synthesised netlist every compare point is
proved. Against the RTL the comparison is not a full proof: in ``full-10``
273 of its 33,289 compare points (279 in ``full-08``, 274 in ``full-05``), the MAC lanes'
``pair_product`` and ``l4_partial`` bits, which synthesis restructures,
were not proved and rest on 64 random runs of 20,000 cycles, with no
difference found.

``make signoff`` runs the checks of the layout on the final database
through ``scripts/own_checks.sh``, beside the sign-off run. The RTL checks
(the four-state run, the fetch bound and the macro-idle bench with its
planted faults) run in CI.
