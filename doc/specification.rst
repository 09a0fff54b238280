=====================================
Downhaul-CWP block specification
=====================================

1 Design
========

The block (``cwp``) is the downstream low-latency dual-queue scheduler and
codeword packer of a DOCSIS 4.0 CCAP line card. Each block serves two service
groups of four OFDM channels. It caches head-of-queue descriptors from the queue
manager, picks at each codeword boundary of each channel the profile to pack,
picks the flow and queue within that profile, applies the DualQ marking, fetches
the frame from the packet buffer and packs it, with its CRC-32, into a
per-channel ring that the PHY reads.

The block is one flat level in ASAP7 with two clocks, ``core_clk`` at 900 MHz and
``cfg_clk`` at 200 MHz, and twenty 256x64 single-port SRAMs.

.. table:: Units, in data-flow order

   ============  ==============================================================  ==========
   Unit          Function                                                        SRAMs
   ============  ==============================================================  ==========
   dl_ingress    pin register, descriptor FIFO, cache slot write, counts          none
   dcache        two descriptors per queue for 1,024 queues                      8 x 256x64
   qstate        per-queue PI state and probabilities                            4 x 256x64
   sched         profile pick per codeword, flow and queue pick per frame        none
   mark          sojourn, step mark, probability compare, mark or drop           none
   pi_sweep      queue-state clear pass, background PI update                    none
   pack          payload fetch, ECN rewrite, CRC-32, alignment, codeword split   none
   ring          eight channel rings, write buffers, PHY read port               8 x 256x64
   csr           register port (cfg_clk), configuration registers (core_clk)     none
   ============  ==============================================================  ==========

2 Parameters and numbering
==========================

.. table:: Parameters

   ==============  =======  ==================================================
   Name            Value    Meaning
   ==============  =======  ==================================================
   CHANNELS        8        OFDM channels, two service groups of four
   PROFILES        2        profiles per channel, accepted range 2 to 6
   ASFS            512      aggregate service flows
   QUEUES          1,024    two queues per ASF
   CW_BYTES        1,776    payload bytes of a full-length codeword
   CW_WORDS        222      payload words of a codeword
   RING_WORDS      256      words of one channel ring
   ==============  =======  ==================================================

A queue number ``q`` is ``{asf[8:0], ll}``. Bit 0 is 1 for the low-latency queue
and 0 for the classic queue of the ASF. ASF ``a`` is carried on channel
``a[8:6]``, so every channel owns 64 ASFs, and ``a[5:0]`` is its flow index within
the channel. Channels 0 to 3 form service group 0 and channels 4 to 7 service
group 1. Each ASF is bound to one profile of its channel by its BIND register.

Bytes are numbered from 0 within a 64-bit word, and byte ``i`` occupies bits
``8i+7`` to ``8i``. The byte stream of a frame, a codeword or a ring therefore
runs from bit 0 of a word upward, and then to the next word.

3 Clocks, resets and modes
==========================

.. table:: Clocks and modes

   ============  ==================================================================
   Name          Definition
   ============  ==================================================================
   core_clk      1.111 ns (900 MHz), all ports except ``csr_*``
   cfg_clk       5.0 ns (200 MHz), asynchronous to core_clk, ``csr_*`` only
   func          ``scan_en`` = 0 and ``scan_mode`` = 0
   shift         ``scan_en`` = 1, ``scan_mode`` = 1, both clocks at 10 ns
   ============  ==================================================================

``core_rst_n`` and ``cfg_rst_n`` are asynchronous and active low. Each passes a
two-flop synchronizer in its own domain, and every functional flop uses a
synchronous reset. Each unit registers its reset once more where it enters. In
scan mode the synchronizer outputs are held inactive.

Each reset pin must stay low over at least four rising edges of its domain's
clock, which must run. The reset takes effect on the fourth rising edge after
the pin falls, and the ports are closed from then until the release (for a
core reset, until the clear pass ends). Before that edge, the outputs keep
their earlier values, which are undefined at power-up.

3.1 Core reset
--------------

A core reset acts on the core_clk domain alone. It clears every core_clk flop,
the configuration registers included, and the descriptor cache, the rings and
the frame contexts are then empty. When the synchronized reset is released, a
clear pass writes zero to every queue-state word, 256 cycles with the four banks
in parallel. Until the clear pass ends every port is closed:

* ``dl_ready`` is low, and ``dl_resync`` and ``dl_pop_valid`` are low,
* no payload request is issued,
* a PHY read returns ``phy_rd_valid`` low,
* a register access is refused with ``csr_error`` set.

After the clear pass the register port accepts accesses, but traffic waits for
software. When CTRL.ENABLE is set, the block asserts ``dl_resync`` for exactly
one cycle, and ``dl_ready`` may rise no earlier than the fourth cycle after the
resync cycle. Only the first write of ENABLE after a core reset starts a resync.
A later write of 1 has no effect. Resync cancels any transfer that the queue
manager was holding on the link, and the queue manager then restarts each queue
from its oldest unpopped descriptor. Frames that were in the packer or in a ring
at the reset are lost. A frame that was popped and not yet read by the PHY is
not sent again, and a frame that was partly read and not popped is sent again in
full.

No payload request is issued until CTRL.ENABLE is set, which is at least 256
cycles after reset, longer than the payload return limit of 128 cycles
(section 9.1). A payload return that arrives with no request outstanding is
discarded and counted in STRAY_RETURNS. A request counts as outstanding from
the cycle in which it is on the pins. Payload words of requests issued before
a core reset are discarded, and those that arrive after its synchronized
release count in STRAY_RETURNS.

3.2 Register-port reset
-----------------------

A cfg reset clears only the register port and its handshake. ``csr_ack`` falls,
the core side returns to idle from any handshake phase, and the configuration
registers keep their values. A write that is in progress when the cfg reset
arrives either takes effect or does not. Traffic is not disturbed.

4 Descriptor link
=================

Head-of-queue descriptors arrive on a valid/ready link. A transfer takes place
in each cycle in which both ``dl_valid`` and ``dl_ready`` are high, and
``dl_valid`` may fall without a transfer. ``dl_ready`` is driven from a register
and follows the free space of an eight-entry descriptor FIFO behind the pin
register, so a descriptor stalled by a bank conflict never stops the link.

.. table:: Descriptor format (``dl_desc``, also the descriptor-cache word)

   =======  ==============  ============================================================
   Bits     Field           Meaning
   =======  ==============  ============================================================
   25:0     ptr             payload address in the packet buffer, in 64-bit words
   36:26    len             frame length in bytes without CRC, 1 to 2,047
   52:37    enq_time        ``ts_time`` when the frame was enqueued
   59:53    ecn_offset      byte offset of the IPv4 TOS byte in the frame (bit 0 is taken as 1)
   60       ecn_capable     1 if the frame may be marked CE, 0 if it must be dropped instead
   63:61    reserved        ignored
   =======  ==============  ============================================================

The queue manager may hold at most two unpopped descriptors for each queue. A
descriptor counts as unpopped from its transfer until its pop. A descriptor that
arrives for a queue whose two cache slots are both occupied, or whose length is
zero, is discarded and counted in LINK_ERRORS.

Each descriptor is popped exactly once. A frame is popped once its last byte,
CRC included, has entered its channel's byte stream in the packer, or when it is
dropped. A last word that the frame shares with the next frame or with fill
reaches the ring once those bytes complete it. The pops of one queue leave in
the order in which that queue's frames were picked, so a dropped frame is never
popped ahead of an earlier frame of its queue. A pop carries the queue number
and a drop flag, and the drop flag is low in cycles without a pop. There is no
backpressure on pops, and at most one pop leaves in a cycle.

5 Descriptor cache and queue state
==================================

The descriptor cache holds two slots per queue. Queue ``q`` uses bank ``q[2:0]``
at address ``{q[9:3], slot}``. For each queue the block keeps, in flops, the
count of cached and unpicked descriptors (0 to 2) and the head slot. A new
descriptor is written to slot ``head + count`` (modulo 2), and a pick takes the
head slot. The pick updates the count and the head in the same cycle, so a queue
is never picked more often than it holds descriptors.

The queue-state memory holds one word per queue in bank ``q[1:0]`` at address
``q[9:2]``. The PI sweep is its only writer, apart from the clear pass, and
decisions only read it.

.. table:: Queue-state words

   =======  =====================  ===================================================
   Bits     Classic queue (ll=0)   Low-latency queue (ll=1)
   =======  =====================  ===================================================
   15:0     p_classic              p_coupled
   31:16    p_base (p')            zero
   47:32    previous delay         zero
   63:48    zero                   zero
   =======  =====================  ===================================================

Probabilities are 16-bit fractions, and 0xFFFF stands for one.

Each bank is single-ported. When requests meet on one bank in a cycle the
decision pipeline is served first, then the descriptor FIFO (descriptor cache)
or the PI sweep (queue state), then the sweep's descriptor read and the
register-port read of QSTATE_SEL. A request that loses waits for a later cycle.

6 Scheduler
===========

6.1 Backlog
-----------

A queue is eligible when its count is not zero. Profile ``p`` of channel ``c``
holds low-latency backlog when an eligible low-latency queue of an ASF on ``c``
is bound to ``p``, or when the frame context of ``(c, p)`` holds an unfinished
low-latency frame. Classic backlog is defined alike. An unfinished frame is one
that was split at a codeword boundary.

6.2 Profile pick
----------------

At the start of each codeword of channel ``c`` the scheduler picks its profile.
Let ``L`` be the set of profiles with low-latency backlog and ``A`` the set with
any backlog. When ``A`` is empty no codeword is opened until backlog appears.

* When ``L`` is not empty, and either ``L`` equals ``A`` or the channel's profile
  credit is above zero, a profile is picked from ``L``. The credit is then
  decremented if ``L`` differs from ``A``.
* Otherwise a profile is picked from ``A`` minus ``L``, and the credit is loaded
  with LL_WEIGHT.

Each pick is round-robin: the first profile of the candidate set after the
channel's last picked profile, in cyclic order. The credit and the channel's
last picked profile reset to zero.

6.3 Frame pick
--------------

Within the codeword of profile ``p`` the frames are picked one at a time. If the
frame context of ``(c, p)`` holds an unfinished frame, the codeword begins with
its remainder and no pick is made for it. Otherwise let ``LQ`` be the eligible
low-latency queues of ASFs on ``c`` bound to ``p``, and ``CQ`` the eligible
classic ones.

* When ``LQ`` is not empty, and either ``CQ`` is empty or the flow credit of
  ``(c, p)`` is above zero, a low-latency queue is picked. The credit is then
  decremented if ``CQ`` is not empty.
* Otherwise, when ``CQ`` is not empty, a classic queue is picked and the flow
  credit is loaded with LL_WEIGHT.
* Otherwise no frame is picked, and the codeword is closed with fill (section
  9.4).

Queues are picked round-robin by flow index: the first eligible flow after the
last picked flow of the same class in ``(c, p)``, in cyclic order. The credits
and pointers reset to zero. LL_WEIGHT of zero gives classic traffic precedence.

6.4 Decision loop
-----------------

A frame's fill update takes place when the packer takes the frame into the frame
context of its channel, which frees the channel's next-frame slot. The scheduler
then picks the next frame of the same codeword. From a frame's fill update to
the mark or drop decision for the next frame of the same codeword the block
takes 7 cycles when no other channel competes, within the limit of 8, so
64-byte frames pack back to back. A dropped frame also passes the next-frame slot, so that its pop
keeps its place. LOOP_MAX records the longest such interval seen, counted from
the cycle of the fill update to the cycle of the decision.

When a frame taken into its context reaches or crosses the end of the codeword,
no further frame is picked for that codeword, which closes when the frame's
bytes reach its end.

7 Marking
=========

7.1 Sojourn and step mark
-------------------------

The sojourn of the head frame is ``(ts_time - enq_time) mod 65536`` at the
decision, in units of 1.5625 us (``ts_time`` carries bits 19 to 4 of the chip's
10.24 MHz DOCSIS timestamp). A low-latency frame meets the step mark when its
sojourn is at least STEP_THRESH.

7.2 Random numbers
------------------

The random source is a 32-bit linear-feedback shift register with state ``s``.
One shift is ``s <= {s[30:0], s[31] ^ s[21] ^ s[1] ^ s[0]}``. Each decision uses
``r = s[15:0]`` and then advances the register by exactly sixteen shifts, so the
values of consecutive decisions share no bits. Every decision on a picked frame
advances it, whatever its class, probability and outcome. A frame pick that
finds no eligible queue is not a decision and leaves it alone. The state resets to 0x6A09_E667, a write to
LFSR loads it, and a write of zero is refused.

7.3 Decision
------------

A probability ``p`` fires when ``p`` is 0xFFFF or ``r < p``.

* A low-latency frame fires when it meets the step mark or when ``p_coupled``
  from its queue-state word fires.
* A classic frame fires when ``p_classic`` from its queue-state word fires.

A frame that fires is marked if it is ECN-capable and dropped otherwise. Marked
frames count in MARKS and dropped frames in DROPS.

8 PI sweep
==========

Once the block is enabled and SWEEP_GAP is not zero, the sweep updates one ASF
every SWEEP_GAP cycles, in ASF order 0 to 511 and round again, starting with
ASF 0. The first update starts at once. If an update is still in progress when
the gap expires, the next starts as soon as it ends, and several expiries
during one update start only one. A new SWEEP_GAP applies from the next
expiry. An update in progress when SWEEP_GAP is set to zero completes, and
when SWEEP_GAP leaves zero the sweep resumes at once with the ASF after the
last one updated. An update takes about 14 cycles. For ASF ``a`` with classic
queue ``qc`` and low-latency queue ``ql``:

.. code-block:: text

   delay     = (count[qc] != 0) ? (ts_time - enq_time of qc's head) mod 65536 : 0
   e_target  = delay - PI_TARGET                         signed
   e_change  = delay - previous delay                    signed
   step      = (ALPHA * e_target + BETA * e_change) >>> 4  arithmetic shift
   p_base    = clamp(p_base + step, 0, 65535)
   p_classic = (p_base * p_base) >> 16
   p_coupled = min((COUPLING * p_base) >> 4, 65535)

The sweep writes the classic word with ``p_classic``, ``p_base`` and ``delay`` as
the new previous delay, and the low-latency word with ``p_coupled``. The two words
lie in different banks. The head descriptor is read from the descriptor cache at
the lowest priority. The count and head are sampled at most three cycles before
that read, and ``ts_time`` when its data arrive, so a pick in those cycles can
give the delay of the frame just picked. The PI arithmetic uses full-precision
signed differences.

9 Packer
========

9.1 Packet buffer port
----------------------

The packer fetches payload in bursts of one to eight words. A request carries
the word address in ``pb_req_addr`` and the word count minus one in
``pb_req_words``, and at most one request leaves in a cycle. The packet buffer
returns the words of each request in order, requests in the order issued, with
no backpressure, and possibly with idle cycles between words. The last word of a
request returns within 128 cycles of the request. A frame of ``len`` bytes
occupies ``ceil(len / 8)`` words from ``ptr``, and bytes beyond ``len`` in its last
word are ignored.

9.2 Frame rewrite and CRC
-------------------------

When a frame is marked, bits 1:0 of the TOS byte at ``ecn_offset`` (bit 0 taken
as 1) are set to 11 (CE), and the IPv4 header checksum, whose high byte is at
``ecn_offset + 9`` and low byte at ``ecn_offset + 10``, is updated incrementally as
``HC' = ~(~HC + d)`` in ones' complement arithmetic, where ``d`` is 3 minus the old
ECN value. A byte position beyond the frame's length is left alone. When the
TOS byte lies beyond the length nothing is rewritten. When only the high byte
of the checksum lies within the frame, it is computed from the two bytes in
the payload word and written alone.

The CRC-32 of IEEE 802.3 (polynomial 0x04C11DB7, reflected, initial value
0xFFFFFFFF, final complement) is computed over the frame as sent, and its four
bytes follow the frame, least significant byte first.

9.3 Byte streams and codewords
------------------------------

Each profile of a channel is its own byte stream: the frames picked for it, each
followed by its CRC, back to back with no gap. The stream is cut into codewords
of 1,776 bytes (222 words). A frame that reaches the end of a codeword resumes
in the channel's next codeword of the same profile, however many codewords of
other profiles come between.

The first-frame pointer of a codeword is the byte offset within the codeword
of the first frame that starts in it, or 0x7FF when no frame starts in it.

9.4 Fill
--------

When the frame pick finds no eligible queue for the codeword's profile, the
rest of the codeword is filled with bytes of 0xFF and the codeword is closed.
Fill only ever follows the end of a frame and its CRC, so the next codeword of
that profile starts with a new frame. If the first pick of a codeword finds no
eligible queue, the codeword is all fill and its first-frame pointer is 0x7FF.

9.5 Bursts and contexts
-----------------------

The packer keeps one frame context for each channel and profile (descriptor
fields, bytes done, CRC state, carried bytes and codeword position) and one
next-frame slot for each channel. It works in bursts of up to eight words, each
for one channel whose ring and write buffer have room for all of it, and keeps
at most 64 payload words outstanding. Payload returns cannot be stalled, so
every stage after the return accepts a word in every cycle.

The packer writes at most one ring word a cycle (57.6 Gb/s). It keeps that
rate only with most channels backlogged and payload returned soon after the
request, because the 64-word window limits the rate at longer return times
and each channel has one burst in flight at a time. The throughput target of
54.7 Gb/s (0.95 words a cycle) holds with eight channels backlogged and
payload returned within 24 cycles. The table below gives the rate under other
loads, with the PHY reading every backlogged ring in turn (run 23). Every
rate in it is above the channels' drain of about 15 Gb/s.

.. table:: Ring words written per cycle

   ===================  =======================  ==============  ==================
   Backlogged channels  Payload return (cycles)  Frames (bytes)  Ring words a cycle
   ===================  =======================  ==============  ==================
   8                    8 to 24                  64              1.00
   8                    8 to 24                  64 to 1,500     0.996
   8                    50 to 56                 64              0.852
   8                    120 to 128               64              0.464
   4                    8 to 24                  64              0.771
   2                    8 to 24                  64              0.398
   1                    8 to 24                  64              0.207
   ===================  =======================  ==============  ==================

10 Rings and PHY read port
==========================

Each channel has a ring of 256 words in its own SRAM and a write buffer of one
burst. A codeword becomes readable when its last word has been written to the
ring, so a ring holds at most one readable codeword and part of the next. The
write buffer drains in cycles in which the PHY does not read that ring.

The PHY reads one word per request. A request in cycle ``n`` on ``phy_rd_req``
with ``phy_rd_chan`` is answered in cycle ``n + 5``. When the channel has a
readable word, ``phy_rd_valid`` is high with the next word of the oldest readable
codeword in ``phy_rd_data``. On the first word of a codeword ``phy_rd_first`` is
high and ``phy_rd_profile`` and ``phy_rd_ffp`` carry the codeword's profile and
first-frame pointer, and they are zero on other words. When the channel has no
readable word, and in a cycle that answers no request, ``phy_rd_valid`` is
low and the other outputs are zero.

The PHY reads any one ring at most every other cycle. A request for the same
channel as the request of the cycle before, whether that one was served or not,
is answered with ``phy_rd_valid`` low and does not advance the ring. A PHY read
always wins its ring's port.

11 Register port
================

11.1 Handshake
--------------

The register port is a four-phase request/acknowledge port on cfg_clk. The
requester drives ``csr_addr``, ``csr_write`` and ``csr_wdata`` and raises ``csr_req``,
and holds them until ``csr_ack`` is high. The block raises ``csr_ack`` with
``csr_rdata`` and ``csr_error`` valid, and holds them until ``csr_req`` falls. It then
lowers ``csr_ack``, and the next request may start once ``csr_ack`` is low.

``csr_error`` is set when an access is refused: during a core reset and its clear
pass, for an unmapped address, for a write to a read-only register, and for a
write that a register refuses. A refused write changes nothing, and a refused
read returns zero. Writes return zero read data. The reserved revision-B
address accepts writes without effect. Counters count in the cycle after their
event, and a write to QSTATE_SEL is acknowledged once QSTATE_LO and QSTATE_HI
hold the selected word.

11.2 Register map
-----------------

Addresses are word addresses on ``csr_addr``. Every register is 32 bits wide,
unused bits read as zero, and the counters wrap.

.. table:: Registers

   =============  ===============  ======  ============  ===========================================
   Address        Name             Access  Reset         Meaning
   =============  ===============  ======  ============  ===========================================
   0x000          ID               RO      0x435700A1    block and revision
   0x001          CTRL             RW      0x00000000    bit 0 ENABLE, set only (0 ignored, a second 1 has no effect)
   0x002          STATUS           RO      0x00000000    bit 0 clear pass done, bit 1 enabled
   0x003          LFSR             RW      0x6A09E667    read: state; write: seed, zero refused
   0x004          STEP_THRESH      RW      0x00000280    [15:0] low-latency step threshold (1 ms)
   0x005          PI_TARGET        RW      0x00001900    [15:0] classic target delay (10 ms)
   0x006          PI_GAIN          RW      0x00000801    [7:0] ALPHA, [15:8] BETA
   0x007          COUPLING         RW      0x00000020    [7:0] coupling factor in sixteenths (2.0)
   0x008          LL_WEIGHT        RW      0x00000008    [7:0] low-latency picks per classic pick
   0x009          SWEEP_GAP        RW      0x00000400    [15:0] cycles between ASF updates, 0 stops
   0x00A          (reserved)       RZ/WI   0x00000000    reserved for revision B, reads zero
   0x010          MARKS            RO      0x00000000    frames marked
   0x011          DROPS            RO      0x00000000    frames dropped
   0x012          STRAY_RETURNS    RO      0x00000000    payload words discarded with none outstanding
   0x013          LINK_ERRORS      RO      0x00000000    descriptors discarded at the link
   0x014          RING_WORDS       RO      0x00000000    words written into the rings, fill included
   0x015          LOOP_MAX         RO      0x00000000    [3:0] longest decision loop seen, in cycles
   0x018          QSTATE_SEL       RW      0x00000000    [9:0] queue; a write starts a read of its word
   0x019          QSTATE_LO        RO      0x00000000    bits 31:0 of the selected queue-state word
   0x01A          QSTATE_HI        RO      0x00000000    bits 63:32 of the selected queue-state word
   0x200-0x3FF    BIND             RW      0x00000000    [2:0] profile of ASF (address - 0x200)
   =============  ===============  ======  ============  ===========================================

A BIND write is refused when either queue of the ASF has a cached descriptor
(a count that is not zero), when a frame of the ASF has been picked and not
yet popped, or when the written 32-bit value is not below PROFILES.
Descriptors still in the link FIFO do not count. A frame can split at a
codeword boundary at any time after its pick, and the rule keeps every frame
of a queue in one profile's byte stream, so that its pops leave in pick
order. A write that meets the ASF's last pop may be refused. Registers in
the core_clk domain are cleared by a core reset only. The access RZ/WI
(register 0x00A) reads zero and accepts writes without effect.

12 Floorplan
============

The block is a rectangle twice as wide east-west as it is tall, sized at 52%
utilisation from the first synthesis and fixed at RTL freeze. With ``M`` the
macro area and ``C`` the standard-cell area, the core area is ``(M + C) / 0.52``,
its height is ``sqrt((M + C) / 1.04)`` and its width twice that. Twenty macros of
16.72 by 42.0 um give ``M`` = 14,045 um2. The planning estimate of ``C`` = 7,500
um2 gave about 288 by 144 um. The synthesis at PROFILES = 2 (run 02) gives
``C`` = 13,767 um2 and a core of 327.24 by 163.62 um.

The macros sit in two bands of ten, flush with the north and south core edges.
Each band holds five back-to-back pairs with channels of about 30 um between
them. The left macro of a pair is placed R0, with its pins facing west, and the
right one MY, with its pins facing east. From west to east the pairs hold the
queue-state banks, the descriptor banks in two pairs, and the rings in two
pairs. The north band holds queue-state banks 0 and 1, descriptor banks 0 to 3
and rings 0 to 3 (service group 0), and the south band the rest.

.. table:: Horizontal budget of a band

   ===============================  ===========
   Item                             Width (um)
   ===============================  ===========
   West strip (port registers)      15
   Five macro pairs (5 x 33.44)     167.2
   Four pair channels (4 x 30.0)    120.0
   East strip                       25
   Total                            327.2
   ===============================  ===========

Vertically the two bands of 42 um leave a channel of about 80 um. It carries
the payload path from the west pins to the packer under the rings, with a
register stage part way, and holds the scheduler and marking logic under the
descriptor banks. The descriptor read data come down the pair channels into the
marking logic. The ring read mux is registered beside each ring pair and merged
near the east pins. Signals cross the macros on M5 to M7 only, since the macros
block M1 to M4.

.. table:: Pin placement

   ================================================  =======
   Ports                                             Edge
   ================================================  =======
   ``dl_*``, ``pb_*``                                west
   ``phy_*``                                         east
   ``ts_*``, ``csr_*``, ``cfg_clk``, ``cfg_rst_n``   north
   ``scan_*``, ``core_clk``, ``core_rst_n``          south
   ================================================  =======

``core_clk`` and ``core_rst_n`` sit in the channel between the descriptor pairs
and the ring pairs of the south band.

13 Power grid
=============

The grid has M1 rails, M5 and M6 straps over the core and across the macros,
with M5 meeting the macros' M4 supply pins, sparse M7 straps so that M6 meets
M8, and M8 and M9 straps that form the block's supply pins. Signals route on M1
to M7 only. Static IR drop must stay within 3% of the supply on each rail, with
2.0 mW taken for each macro at full activity.

14 Clock tree
=============

Each clock is one buffered tree from its port to the clock pins of its
registers, built after placement from BUFx12_ASAP7_75t_L (LVT). The clock
gates are nodes of the tree, each with a branch of its own behind it. The
SRAMs are not sinks while the tree is built, and are then clocked from its
register leaves (section 14.3). Once built, the tree is balanced
(section 14.2): gates with few registers drive them directly, and branches
that arrive early are delayed.

.. table:: Clock roots and sinks

   ========  ================================  =================================================
   Clock     Root                              Sinks
   ========  ================================  =================================================
   core_clk  port on M5, south edge, x = 191   22,272 flops (10,365 of them behind 686
             um, between the descriptor and    clock gates), 16 spare flops and 20 SRAMs
             ring pairs
   cfg_clk   port on M5, north edge, x = 54    88 flops, 76 of them behind 2 clock gates
             um
   ========  ================================  =================================================

14.1 Budgets
------------

Insertion delay is the clock's latest arrival at a functional register's
clock pin, counted from the clock's edge at its port. Skew is the latest
arrival less the earliest over the same pins. Both are taken at SS on late
arrivals, with propagated clocks and the 5% derates. The spare flops and the
SRAMs are reported apart and are not counted in these figures.

.. table:: Clock-tree budgets at SS

   ================================  ==========  ==========
   Figure                            core_clk    cfg_clk
   ================================  ==========  ==========
   Period                            1,111 ps    5,000 ps
   Setup uncertainty                 30 ps       30 ps
   Skew, below                       100 ps      100 ps
   Insertion delay, below            390 ps      2,500 ps
   ================================  ==========  ==========

The core_clk skew budget is 9% of the period. Together with the setup
uncertainty it leaves 981 ps of each cycle to the slowest register-to-register
path. At FF the tree runs at about 0.6 times its SS delay, so the same tree has
about 60 ps of skew where hold is judged.

The port budgets of the interface are counted from the mean clock arrival at
the block's registers. The chip must therefore clock the block's neighbours
that long after the block's clock port, over branches that share only the
chip's trunk with the block's tree. The derates of 0.95 and 1.05 then take 10%
of the insertion delay from every path across a port, and that loss falls on
the outside's side of the budget. It is held to a tenth of the clock's
smallest port budget, so the insertion delay must stay below that budget
itself: 390 ps for core_clk (the PHY read outputs) and 2,500 ps for cfg_clk
(the register port).

cfg_clk takes core_clk's skew budget. The constraints bound the register
port's crossings to one core_clk period with clock latency ignored, so the
skew of both trees adds to a crossing beyond that bound, at most 200 ps.

14.2 Clock gates
----------------

Every clock gate (ICGx1_ASAP7_75t_R) drives a branch of its own, and a
gated register is reached through the gate's delay and the branch behind it.
The tree builder puts the gates on a tree of their own, in clusters of up to
16 gates within 60 um, and the free registers on another, which it brings to
the gates' arrival with delay buffers. Clusters of 4 within 84 um, the
builder's own choice, put eight to twelve buffer levels ahead of the gates,
and the latest register 71 ps later (the tree trials of run 25, on run 22's
placement, at the tree stage).

The builder gives every gated net a tree of its own, with at least a root
and a leaf buffer. A gate with at most four registers (the 512 BIND entry
gates, three registers each) drives them directly instead: those buffers
and the builder's dummy loads on the gated net are removed.

The tree builder balances the gates' branches coarsely. Once the tree is
built, each branch whose earliest register arrives more than 60 ps before
the clock's latest register gets delay cells (BUFx2_ASAP7_75t_L) ahead of it,
as many as keep all its registers no later than that latest one. The
branches are taken from the top of the tree down, and the arrivals are timed
again after each pass. The window is 60 ps against the 100 ps budget because
the tree is balanced on wires estimated from placement, which differ from the
extracted ones by a few ps in skew. Nothing in this step makes a register
later than the latest: the insertion delay is the tree builder's.

Gated and free registers are held to one skew budget, and the check reports
each group apart. A gate's enable is timed at the gate's clock pin, which the
clock reaches before the gate's registers, so the logic that drives an
enable has that much less of the period. These enable checks are not
register skew, although the flow's own skew figure (the worst launch and
capture pair) includes them.

14.3 SRAM clock pins
--------------------

The SRAM clock pins are held off the tree while it is built, because the tree
builder would put them on a tree of their own. Once the register tree stands,
each SRAM gets a clock buffer of its own (BUFx12_ASAP7_75t_L) outside its pin
edge, fed from the net that feeds the register leaf buffer nearest its clock
pin. The SRAM is thereby clocked like the flops of that leaf, and its arrival
lies within the registers' spread.

14.4 Scan order
---------------

Flops on one leaf net see the same clock arrival to within a few ps, so a scan
link between them meets hold at FF by 15 to 30 ps, which the flow's hold
margin of 15 ps leaves without a delay cell. A link between two leaves can
see the whole skew, about 60 ps at FF, and then needs one. The chains are
therefore stitched by location after placement and
reordered once the tree is built: each chain keeps its flops, the flops of one
leaf net follow each other in serpentine order, and the leaf nets follow in
serpentine order of their centres. The first and last flop of each chain, and
chain 15's cfg_clk part ahead of the lockup latch, keep their places.

14.5 Clock-pin slew
-------------------

Every clock pin of a register, clock gate or SRAM sees at most 60 ps of slew
at TT, the sign-off limit for this kit. The tree builder hangs a group of
outlying sinks on the nearest leaf of its tree however far that is, and in
run 14 the 20 pins over the limit (60 to 89 ps) were 70 to 132 um from the
buffer that drove them, while no pin within 60 um of its driver missed. So no
clock pin lies more than 50 um (Manhattan) from its driver: once the tree is
built, a tree buffer whose loads are all clock pins out of that reach moves
to their centre, and otherwise the pins out of reach get a BUFx12_ASAP7_75t_L
of their own at their centre, fed from the same net. Pins so given a buffer
of their own arrive about one buffer's delay later than their neighbours,
and the check (section 14.6) counts them with the rest.

14.6 Check
----------

The project's own clock-tree check measures both clocks on the database after
the tree and on the final database with its extracted parasitics, at SS. It
reports the registers (gated and free apart), the clock gates' clock pins,
the SRAMs and the spare flops, each with their least, mean and greatest
insertion delay and their skew, and the flow's worst launch and capture pairs.
It fails when a register figure exceeds its budget, when a clock pin has no
clock arrival, or when a clock has no budget.

15 Scan
=======

Every functional flop is a scan flop, stitched into 16 chains balanced within
one flop (1,397 or 1,398 flops each). Chain 15 starts with the cfg_clk flops and
continues through a lockup latch into core_clk flops. Each chain holds one of
the 16 spare flops of Revision B, neither first nor last and among core_clk
flops. The spare flops are scan flops with D tied low. The clock gates take
``scan_en`` on their test enable. No chain ends on a synchronizer's first stage.
In the shift mode ``scan_en`` and ``scan_mode`` are high, both clocks run at 10
ns, and ``scan_in`` and ``scan_out`` carry the chains. The scan ports are
declared in the RTL, with ``scan_out`` tied low there, and the chains are
stitched in the layout.

16 Revision B
=============

Revision B replaces the low-latency step mark with a ramp. The mark probability
rises linearly from zero at an 8-bit lower threshold (register 0x00A, RAMP_MIN)
to one at a fixed power-of-two span above it. The low-latency decision then
takes the larger of the ramp and ``p_coupled``. Revision A reserves the register
address, keeps the sojourn and the random value of the low-latency decision in
one pipeline stage with at least 30% slack, and places spare cells beside the
marking logic. The change is made as an ECO on the routed revision A database.

16.1 Ramp
---------

RAMP_MIN counts in steps of four sojourn units (6.25 us), so that the ramp can
start anywhere from 0 to 1.59 ms. The span is 256 sojourn units (400 us), and
each sojourn unit into the ramp adds one step of ``r[15:8]``. For a
low-latency frame with sojourn ``s`` (section 7.1) the decision uses:

.. code-block:: text

   p_ramp = clamp((s - 4 * RAMP_MIN) * 256, 0, 0xFFFF)
   p      = max(p_ramp, p_coupled)

The frame fires when ``p`` fires (section 7.3), with the decision's own ``r``.
A sojourn of at most 4 x RAMP_MIN therefore never fires by the ramp, and one
of at least 4 x RAMP_MIN + 256 always fires. Classic frames, the random
source, the ECN handling and the counters are as in revision A, and a frame
that fires is marked if it is ECN-capable and dropped otherwise.

RAMP_MIN resets to 0x60, which places the ramp from 600 us to 1 ms. At reset
a low-latency frame of 1 ms or more is therefore always marked or dropped, as
with revision A's reset step threshold. STEP_THRESH keeps its address, access
and reset value, so that software written for revision A still has its writes
accepted, but it no longer takes part in the decision. The ID register reads
0x435700B1.

16.2 Implementation
-------------------

A frame fires by the ramp exactly when ``s`` is above ``4 * RAMP_MIN +
r[15:8]``, and a low-latency frame that fires by the ramp or by ``p_coupled``
has ``r`` below the larger of the two, so no maximum is formed. The decision
stage adds RAMP_MIN, shifted by two bits, to ``r[15:8]`` with a carry in of
one and compares the sojourn with the sum in the 4-bit groups that revision A
uses for the step threshold. RAMP_MIN is a register with a load enable and a
synchronous reset, without a clock gate, so that the ECO can build it from
spare flip-flops and gates. It adds no clock buffer and no scan link, because
the spare flops are clocked by ``core_clk`` and already stitched into the scan
chains. The ECO is budgeted at RAMP_MIN's 8 flip-flops and
about 120 gates.
