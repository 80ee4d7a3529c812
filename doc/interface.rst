=========================
Mirror engine interface
=========================

The host sees the mirror engine through four ports on the west edge, all on
``core_clk``: the ingest stream ``s_axis``, the partner's mirror writes on
``m_axis``, completions on ``cpl`` and the register port ``reg``. The serial
link leaves from the PHY on the east edge, and the partner sees it as a stream
of 288-bit beats. Every ``core_clk`` port is sampled and driven on the rising
edge, and a stream transfer takes place in a cycle in which both valid and
ready are high. The design behind this interface is described in the Mirror
engine specification, and the pins, budgets and constraints in the Integration
notes.


Ports
=====

.. list-table:: ``mirror_engine`` ports
   :header-rows: 1
   :widths: 22 8 7 13 50

   * - port
     - width
     - dir
     - clock
     - function
   * - ``core_clk``
     - 1
     - in
     -
     - core clock, 115 MHz (8.695 ns), and the scan clock, 25 MHz (40 ns),
       in shift
   * - ``core_rst_n``
     - 1
     - in
     - async
     - core domain reset, active low
   * - ``tx_rst_n``
     - 1
     - in
     - async
     - transmit domain reset, active low
   * - ``rx_rst_n``
     - 1
     - in
     - async
     - receive domain reset, active low
   * - ``test_mode``
     - 1
     - in
     - static
     - 1 in test: ``core_clk`` clocks the link domains and the reset ports
       drive the flops directly
   * - ``scan_en``
     - 1
     - in
     - ``core_clk``
     - scan shift enable and clock gate test enable, 0 in functional use
   * - ``scan_in``
     - 26
     - in
     - ``core_clk``
     - scan chain inputs: bits 1:0 ``u_lane_nw``, 3:2 ``u_lane_ne``, 5:4
       ``u_lane_sw``, 7:6 ``u_lane_se``, 25:8 the top's own chains. 0 in
       functional use.
   * - ``scan_out``
     - 26
     - out
     - ``core_clk``
     - scan chain outputs, in the same order
   * - ``s_axis_tdata``
     - 256
     - in
     - ``core_clk``
     - host beat. Lane *l* takes bits 64 *l* + 63 to 64 *l*.
   * - ``s_axis_tuser``
     - 48
     - in
     - ``core_clk``
     - segment command on the first beat, first flag on every beat
   * - ``s_axis_tvalid``
     - 1
     - in
     - ``core_clk``
     - host beat valid
   * - ``s_axis_tlast``
     - 1
     - in
     - ``core_clk``
     - set on beat 128 of a segment
   * - ``s_axis_tready``
     - 1
     - out
     - ``core_clk``
     - engine accepts the beat
   * - ``m_axis_tdata``
     - 256
     - out
     - ``core_clk``
     - partner frame payload beat
   * - ``m_axis_tuser``
     - 33
     - out
     - ``core_clk``
     - frame header fields and error flag
   * - ``m_axis_tvalid``
     - 1
     - out
     - ``core_clk``
     - beat valid
   * - ``m_axis_tlast``
     - 1
     - out
     - ``core_clk``
     - last beat of a packet
   * - ``m_axis_tready``
     - 1
     - in
     - ``core_clk``
     - sink accepts the beat, high in steady state
   * - ``cpl_valid``
     - 1
     - out
     - ``core_clk``
     - completion valid
   * - ``cpl_tag``
     - 16
     - out
     - ``core_clk``
     - tag of a completed segment
   * - ``cpl_status``
     - 1
     - out
     - ``core_clk``
     - 1 if any frame of the stripe was sent more than once
   * - ``cpl_ready``
     - 1
     - in
     - ``core_clk``
     - host accepts the completion
   * - ``reg_req``
     - 1
     - in
     - ``core_clk``
     - register request, held until ``reg_ack``
   * - ``reg_write``
     - 1
     - in
     - ``core_clk``
     - 1 write, 0 read
   * - ``reg_addr``
     - 12
     - in
     - ``core_clk``
     - byte address, bits 1:0 zero
   * - ``reg_wdata``
     - 32
     - in
     - ``core_clk``
     - write data
   * - ``reg_ack``
     - 1
     - out
     - ``core_clk``
     - one-cycle acknowledge
   * - ``reg_rdata``
     - 32
     - out
     - ``core_clk``
     - read data, valid with ``reg_ack``
   * - ``phy_txp``, ``phy_txn``
     - 8 each
     - out
     - analog
     - serial transmit pairs, straight from ``u_phy``
   * - ``phy_rxp``, ``phy_rxn``
     - 8 each
     - in
     - analog
     - serial receive pairs, straight to ``u_phy``
   * - ``phy_refclk``
     - 1
     - in
     - analog
     - PHY reference clock, straight to ``u_phy``

The outputs come from flops, except ``cpl_valid``, which is gated by the link
resets as the core sees them (Completions), and ``m_axis_tvalid`` and
``m_axis_tuser[32]``, which are each the AND of two flops. The ``reg_*`` and
``s_axis_*`` inputs go straight into flops, while ``m_axis_tready`` and
``cpl_ready`` pass through the logic of their output stage first. The timing
budgets of these ports are given in the
Integration notes (Constraints).


Host ingest (``s_axis``)
========================

The host writes one segment as 128 beats. The command is read from
``s_axis_tuser`` on the segment's first beat.

.. list-table:: ``s_axis_tuser``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 15:0
     - tag
     - returned on ``cpl_tag`` when the stripe completes
   * - 23:16
     - Q coefficient
     - GF(2^8), polynomial 0x11D
   * - 31:24
     - R coefficient
     - GF(2^8), polynomial 0x11D
   * - 34:32
     - source
     - label carried to the partner in the frame header
   * - 35
     - parity_only
     - 1: the segment goes to the banks only and sends no data frames (old
       data of a read-modify-write)
   * - 36
     - stripe_last
     - 1: this segment closes the stripe
   * - 46:37
     - reserved
     - must be zero, ignored
   * - 47
     - first
     - 1 on the first beat of every segment, 0 on the others

Bits 46:0 are read only on a first beat, and bit 47 on every beat. The *k*-th
segment of a stripe goes to bank *k*, so the source label does not choose the
bank. A stripe closes on ``stripe_last`` or when ``SOURCES`` (4) segments are
in. Segments of a stripe that has fewer than ``SOURCES`` segments leave the
other banks out of its parity.

Segment rules
   Ingest counts beats itself, and a segment is always 128 beats by that count.
   When ingest expects a first beat and gets a beat with ``first`` clear, it
   drops the beat. After a core reset ingest expects a first beat. A ``first``
   flag on any other beat, ``tlast`` on a beat other than 128, and a missing
   ``tlast`` on beat 128 do not change the framing, and such a beat is written
   as data. Each run of dropped beats and each wrongly flagged beat adds one to
   ``SEGMENT_ERRORS``. A run ends only at a beat that is not dropped. The host
   must not abandon a segment part-way except by a core reset.

Ready
   ``s_axis_tready`` comes from a flop behind a two-beat input register slice.
   It is low while the core is in reset and for one cycle after, from the
   edge after the core's view of ``tx_rst_n`` or ``rx_rst_n`` shows reset (a
   beat can still be taken at that edge) until the edge after the view
   releases (Resets), and while the slice is full. The slice stops draining at a first beat while
   bank *k* has no free slot, while four stripes are held (bank 0 only) or
   while the completion tracker holds 32 tags. Inside a segment it stops while
   the data FIFO is full and in the cycles in which the lanes are read.
   Otherwise the engine takes one beat per cycle inside a segment, and each
   segment's first beat costs one more cycle. In steady state the link sets the
   pace. A full stripe took 897 cycles in the workload run (runs/02, Workload
   throughput: from 920 to 897 core cycles a stripe). While the link is down,
   beats are still taken into the banks, and the data frames of a segment that
   was open or started then are read from the banks once the link is up.

Data frames
   A normal segment is sent as four data frames, frame *f* carrying beats
   32 *f* to 32 *f* + 31. After all segments of a stripe are in, its P, Q
   and R deltas are sent as 12 delta frames. Delta frame *i* carries words
   11 *i* to 11 *i* + 10 (the last frame words 121 to 127), each as three
   beats P, Q, R. Delta beat bits 64 *l* + 63 to 64 *l* are lane *l*'s 64-bit
   delta of that word.


Partner mirror writes (``m_axis``)
==================================

Each frame received from the partner leaves as one packet, its payload beats
in order and ``tlast`` on the last. ``m_axis_tuser`` is the same on every beat
of a packet, except the error flag, which is valid on the ``tlast`` beat and
zero on the others.

.. list-table:: ``m_axis_tuser``
   :header-rows: 1
   :widths: 15 20 65

   * - bits
     - field
     - meaning
   * - 15:0
     - tag
     - data frame: the segment's tag. Delta frame: the tag of the stripe's
       first segment.
   * - 23:16
     - stripe
     - partner's 8-bit running stripe count
   * - 27:24
     - index
     - data frame: 0 to 3 within the segment. Delta frame: 0 to 11.
   * - 30:28
     - source
     - data frame: the command's source label. Delta frame: 0.
   * - 31
     - kind
     - 0 data, 1 delta
   * - 32
     - error
     - 1 on the ``tlast`` beat of a packet that must be discarded

A packet with the error flag is discarded whole by the sink, and the partner
sends its frame again. It may be shorter than its header's count. When the
receiver closes a frame (bad CRC or count, receive FIFO full, link going down,
or a START, RESYNC, K flag or bad control CRC inside it), the error beat is the
last payload beat that it took. When a reset or restart cuts a packet short, the error beat is a
closing beat. A closing beat has ``tlast`` and the error flag set and
``m_axis_tdata`` and the other ``m_axis_tuser`` fields zero. A frame closed by
the receiver before its second payload beat never reaches ``m_axis``.

Every frame is delivered without the error flag once and in the partner's
sequence order, except across a reset of this engine's core and tx domains
together. A packet is delivered (committed) when its ``tlast`` beat is accepted
without the error flag.

The sink must hold ``m_axis_tready`` high in steady state. When it is held
low, the receive FIFO fills, the engine asks the partner to pause, and a frame
that still finds the FIFO full is closed with the error flag and resent after
the pause. A hold costs time and never data.

After a core reset the first beat on ``m_axis`` is a closing beat, because the
sink may hold a packet open. The cycle in which it is first offered is not
fixed. After an rx reset, and at every link restart, a closing beat is sent
first only if a packet was open. ``m_axis_tvalid`` falls at the third or
fourth ``core_clk`` edge after ``rx_rst_n`` is asserted, even with a beat on
offer that the sink has not accepted, and even when ``rx_rst_n`` has risen
again by then. That beat's frame is resent by the partner.


Completions (``cpl``)
=====================

A segment's tag returns when the partner has committed the last frame of its
stripe, which means every data and delta frame of the stripe has been
delivered. Tags return in stripe order, and within a stripe in segment order,
one per accepted cycle. Parity-only segments return their tags too.
``cpl_status`` is 1 when any frame of the stripe was sent more than once (a
negative acknowledge, a timeout or a link restart), and 0 otherwise. A frame
sent again with a new number to a partner that has lost its commit counts as
sent once. The status is for information only. Tags of stripes that were in
the engine at a core reset never return.

``cpl_valid`` is the valid bit of the output register, gated by the link
resets as the core sees them. It falls as soon as ``tx_rst_n`` or ``rx_rst_n``
is asserted, not at a clock edge. The tag on offer stays in the engine and is
offered again once the core sees the domain out of reset.


Register port (``reg``)
=======================

The requester raises ``reg_req`` with ``reg_write``, ``reg_addr`` and
``reg_wdata`` and holds them until ``reg_ack``. The port registers its inputs
before it decodes them, so ``reg_ack`` is high for one cycle, two cycles after
the one in which ``reg_req`` is first high, with the read data on
``reg_rdata`` (zero for a write). A write takes effect at the same edge. The
requester must drop ``reg_req`` in the cycle after ``reg_ack``, because a
request still high then starts a new access. A request held high all along
therefore gets an access every third cycle. ``reg_rdata`` keeps its value until
the next access.

For example, with ``reg_req`` first high in cycle 0, the access is decoded in
cycle 1, ``reg_ack`` is high in cycle 2, and ``reg_req`` must be low in cycle 3.
A read returns ``STATUS`` as it stands in the cycle in which the access is
decoded (cycle 1).

.. list-table:: Register map
   :header-rows: 1
   :widths: 10 22 10 12 46

   * - address
     - name
     - access
     - reset
     - fields
   * - 0x000
     - ``ID``
     - RO
     - 0x4D45_0001
     -
   * - 0x004
     - ``CONTROL``
     - RW
     - 0x1
     - [0] ``link_enable``. 0 holds the link down.
   * - 0x008
     - ``STATUS``
     - RO
     - live
     - [0] link up, [1] ``tx_rst_n`` in reset as the core sees it, [2]
       ``rx_rst_n`` likewise, [9:4] tracker entries in use (0 to 32). A
       segment takes its entry at its first beat and frees it when its tag is
       accepted on ``cpl``.
   * - 0x00C
     - ``REPLAY_TIMEOUT``
     - RW
     - 1024
     - [15:0] core cycles in which the transmitter could send without
       acknowledge progress, before a replay. 0 turns the replay timer off,
       and a repeated negative acknowledge is then ignored for 1,024 cycles.
   * - 0x010
     - ``WINDOW``
     - RW
     - 32
     - [5:0] credit advertised to the partner. A write above 32 stores 32.
       At 0 the partner can send no frame.
   * - 0x014
     - ``PAUSE_MARK``
     - RW
     - 10
     - [4:0] receive FIFO level at which pause is sent. A write above 16
       stores 16. At 0 pause is always sent, and the partner sends no
       payload beat.
   * - 0x020
     - ``CRC_ERRORS``
     - counter
     - 0
     - received frames that end with a bad frame CRC or the wrong beat count
   * - 0x024
     - ``NAKS_SENT``
     - counter
     - 0
     - negative acknowledges set by the receiver (not the beats repeating them)
   * - 0x028
     - ``NAKS_RECEIVED``
     - counter
     - 0
     - negative acknowledges heard from the partner, counted when the flag
       is set after none or names another frame
   * - 0x02C
     - ``REPLAYS``
     - counter
     - 0
     - go-back events, from a negative acknowledge or the timer
   * - 0x030
     - ``TIMEOUTS``
     - counter
     - 0
     - go-back events started by the timer
   * - 0x034
     - ``CONTROL_CRC_ERRORS``
     - counter
     - 0
     - received non-payload beats with a bad control CRC
   * - 0x038
     - ``RX_OVERFLOWS``
     - counter
     - 0
     - frames closed because the receive FIFO was full
   * - 0x03C
     - ``RESTARTS``
     - counter
     - 0
     - link restarts begun while the core was out of reset. A tx reset counts
       one whether or not the link is up, unless it begins within 11 core
       cycles after ``core_rst_n`` rises, when it may join the restart of the
       core reset and not count. An rx reset or a cleared
       ``link_enable`` counts one only while the link is up, because while it
       is down such a cause only starts a new round.
   * - 0x040
     - ``SEGMENT_ERRORS``
     - counter
     - 0
     - host beats dropped or wrongly flagged (Segment rules)

Counters are 32 bits and saturate at 0xFFFF_FFFF. A write of any value clears
a counter. Unused bits read 0, writes to read-only registers and to unused
addresses are ignored, and unused addresses read 0. An address with bits 1:0
not zero is unused.

``STATUS[1]`` and ``STATUS[2]`` show the tx and rx domains' resets as the core
sees them (Resets), so they stay set until the PHY's clocks run. ``STATUS[0]``
follows the transmitter's state a few cycles late, through a value crossing.

Events of the tx and rx domains are counted when they reach the core. Each
domain keeps a 3-bit count of each event, and the core adds one per cycle until
its counter has caught up with the count it last received. A burst of eight or
more events of one kind before the core catches up is therefore counted short
by a multiple of eight. The other counted events come at most once per
frame, so only ``CONTROL_CRC_ERRORS``, which can count every beat, is exposed
to this.


Link beats
==========

``u_phy`` takes one 288-bit beat on ``tx_data`` per ``tx_clk`` cycle and gives
one on ``rx_data`` per ``rx_clk`` cycle. Symbol *s* (0 to 31) is bits
9 *s* + 8 to 9 *s*, with the K flag in bit 9 *s* + 8 and byte *s* below it.
PHY lane *l* carries symbols 4 *l* to 4 *l* + 3 (bits 36 *l* + 35 to 36 *l*).

A payload beat has every K flag clear, and byte *b* is bits 8 *b* + 7 to 8 *b*
of the 256-bit beat. A non-payload beat has K set in symbol 0 only.

.. list-table:: Non-payload beat
   :header-rows: 1
   :widths: 12 88

   * - byte
     - field
   * - 0
     - K code: IDLE 0xBC, START 0xFB, END 0xFD, RESYNC 0xF7
   * - 1
     - ``ack_seq``: last frame received in sequence with a good CRC
   * - 2
     - ``nak_seq``: frame that must be sent again
   * - 3
     - flags: [0] ``nak_valid`` (0 in RESYNC), [1] ``pause``, [2] ``heard``
       (RESYNC only), [3] ``ack_valid`` (0 in RESYNC, and after a restart
       until the first frame is accepted), [4] ``up`` (RESYNC only, the
       sender is already up), others zero
   * - 4
     - ``credit``: frames beyond the sender's last commit that may be sent
   * - 5
     - ``commit_seq``: last frame delivered on ``m_axis`` with ``tlast`` and
       no error
   * - 6
     - RESYNC: my expected sequence (commit_seq + 1). Otherwise zero.
   * - 7
     - RESYNC with ``heard``: the partner's expected sequence as last heard.
       Otherwise zero.
   * - 8
     - RESYNC: [1:0] the sender's restart round. Otherwise zero.
   * - 9
     - RESYNC with ``heard``: [1:0] the partner's round as last heard.
       Otherwise zero.
   * - 10, 11
     - zero
   * - 12 to 15
     - control CRC-32 over bytes 0 to 11, byte 12 holding CRC bits 7:0
   * - 16 to 23
     - START: header. END: bytes 16 to 19 the frame CRC-32, bits 7:0 first,
       20 to 23 zero. IDLE and RESYNC: zero.
   * - 24 to 31
     - zero

.. list-table:: START header
   :header-rows: 1
   :widths: 12 88

   * - byte
     - field
   * - 16
     - sequence number
   * - 17
     - kind: 0 data, 1 delta
   * - 18, 19
     - tag, byte 18 holding bits 7:0
   * - 20
     - stripe number (8-bit running count from 0 after a core reset)
   * - 21
     - [6:4] source, [3:0] frame index
   * - 22
     - payload beat count (32, 33 or 21)
   * - 23
     - zero

Both CRCs are CRC-32/MPEG-2: polynomial 0x04C11DB7, initial value
0xFFFFFFFF, no reflection, no final XOR, bytes fed in order 0, 1, 2 and so on,
each byte most significant bit first (check value 0x0376E6E7 over "123456789").
The frame CRC covers START bytes 16 to 23 and then each payload byte in
order. For example an IDLE beat with ``ack_valid`` clear, credit 32 and
``commit_seq`` 0xFF has bytes 0 to 11 of BC 00 00 00 20 FF 00 00 00 00 00 00
and bytes 12 to 15 of 18 0B 52 0D. A RESYNC with ``heard`` set, credit 32,
``commit_seq`` 6, round 1, and the partner's expected 2 and round 3 as heard
has bytes 0 to 11 of F7 00 00 04 20 06 07 02 01 03 00 00 and bytes 12 to 15
of 80 E6 60 A0.

From the second or third ``tx_clk`` edge after ``tx_rst_n`` falls until the
first beat formed after the reset, a side's PHY data is all zero, a payload beat
with no K code. The partner drops it outside a frame, and a frame it has open
fails its count or CRC. The protocol rules are in the Mirror engine
specification (Link protocol).


Resets
======

Each reset port is asserted asynchronously and released inside the block after
it rises, ``rx_rst_n`` at the second ``rx_clk`` edge and ``core_rst_n`` at the
fourth core edge. The receive path to ``m_axis`` in the core domain and the
whole tx domain take their reset at clock edges instead, because they load the
registers that keep the commit number and the restart epoch across a reset.
The receive path enters reset at the second or third core edge after
``core_rst_n`` falls and leaves it at the seventh after it rises. The port
itself takes the core reset at once: ``m_axis_tvalid`` is low from the moment
``core_rst_n`` falls, at power-on too, until the eighth core edge after it
rises, and no beat is transferred at an edge with ``core_rst_n`` low. A beat on
offer when the reset asserts is dropped. The tx domain
enters reset at the second or third ``tx_clk`` edge after ``tx_rst_n`` falls
and leaves it at the fifth after it rises. The core sees the tx and rx domains'
resets through three more flops each, which assert at the second or third
``core_clk`` edge after the port falls and release at the third to fifth
after it rises. The link comes up again after a RESYNC exchange with the
partner, which the host ports do not wait for.

A reset of the core and tx domains together clears the restart round and the
commit number, as a power-on does, so the handshake that follows can repeat
the rounds and expected numbers of the one before. If RESYNC beats of that
earlier handshake are still on the line, one of them can complete the new
handshake, and acknowledges and commits behind it on the line can then be
taken for frames of the new numbering, which loses those frames. Such a reset
must therefore not begin until the link has been up at both ends for longer
than the line's round trip plus 1.5 us, the longest an up end takes to answer
a RESYNC. No RESYNC beat is on the line after that. A reset of a single
domain moves the round on instead and keeps the commit number.

.. list-table:: Ports during and after a reset of one domain
   :header-rows: 1
   :widths: 12 22 22 22 22

   * - reset
     - ``s_axis_tready``
     - ``m_axis_tvalid``
     - ``cpl_valid``
     - ``reg_ack``
   * - core
     - low
     - low from the fall of ``core_rst_n``, then a closing beat first
     - low, tags in flight lost
     - low, then normal
   * - tx
     - low from the edge after the core's view of the reset, which can still
       take a beat
     - a beat on offer stays, an open packet is closed by a closing beat
     - low from the core's view of the reset, tags kept
     - normal, ``STATUS[1]`` set
   * - rx
     - low from the edge after the core's view of the reset, which can still
       take a beat
     - low from the third or fourth edge, then a closing beat if a packet was
       open
     - low from the core's view of the reset, tags kept
     - normal, ``STATUS[2]`` set

A transfer offered in the first cycle after a reset ends has this outcome:

``s_axis``
   The beat waits with ``s_axis_tvalid`` high. After a core reset
   ``s_axis_tready`` rises at the fifth core edge after ``core_rst_n`` rises,
   and after a tx or rx reset at the fourth to sixth. The beat is then accepted
   into the banks, whether or not the link is up yet. After a core reset it
   must carry ``first``, or it is dropped and counted. After a tx or rx reset
   the open segment continues, and its data frames are read from the banks.

``m_axis``
   ``m_axis_tready`` high in that cycle has no effect, because
   ``m_axis_tvalid`` is still low. The first beat then offered is the closing
   beat (core reset, or rx reset with a packet open) or the first beat of a
   frame resent by the partner.

``cpl``
   After a core reset nothing is pending. After a tx or rx reset the kept
   completions are offered again from the third to fifth core edge after the
   port rises, and stripes whose frames were sent again return ``cpl_status`` 1.

``reg``
   A request raised in that cycle after a core reset is held until the core
   logic leaves reset and is then served, so a read returns the reset value.
   After a tx or rx reset the port is unaffected.

The commit number survives a reset of any single domain, so the partner never
delivers a frame twice because of a reset here. A core reset loses the
stripes in the engine, and the partner may have delivered some of their data
frames without the deltas. Recovering from that is the host's job.


Where requests meet
===================

Where two requests can meet on one register, bank, slot, FIFO or frame, the
outcome is given below. Where the design leaves the order free, the table says
so.

.. list-table:: Registers
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Counter cleared by a write in the cycle an event counts
     - The counter reads 1 afterwards.
   * - Counter read in the cycle an event counts
     - The read returns the value before the event.
   * - Event at a saturated counter
     - The counter stays at 0xFFFF_FFFF.
   * - ``WINDOW`` or ``PAUSE_MARK`` written while the link runs
     - The value crosses to the link domains within a few cycles and goes out
       in the next non-payload beat after that. Frames that the partner has
       already sent are not affected.
   * - ``REPLAY_TIMEOUT`` written while the timer runs
     - Applies from the next timer comparison. A value at or below the count
       already reached makes the timer expire in the next cycle.
   * - ``CONTROL.link_enable`` cleared with frames outstanding
     - The link restarts and stays down, and ``RESTARTS`` counts it. Frames are
       kept and resent when it is set again.
   * - ``reg_req`` still high in the cycle after ``reg_ack``
     - A new access of the values then on the port.

.. list-table:: Banks, slots and stripes
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - A new segment needs bank *k* while every slot of bank *k* is held, or
       four stripes are held, or the tracker holds 32 tags
     - The input slice takes its first beat and the next, and then
       ``s_axis_tready`` stays low until a slot or tag is freed. A slot freed
       in one cycle can be taken in the next. The engine takes the lowest free
       slot, which no port shows.
   * - Host beat for the banks and a lane read in the same cycle
     - The read goes first, and ingest writes in the cycles that the
       scheduler leaves free. While ingest has a beat waiting, a pass read
       leaves it four bank cycles in five.
   * - Data frame read from the banks (a replay, or a segment that started with
       the link down) before ingest has written its words
     - The frame waits until ingest has written its 32 words.
   * - New segment into the slot of a stripe that is being released
     - A slot is released only when the partner's commit covers the stripe's
       last frame and no lane read of the stripe is left. A new segment cannot
       overwrite words still to be read.
   * - Old data (parity-only) and new data of the same source in one stripe
     - They are different segments and take banks *k* and *k* + 1, so both
       are in the deltas.
   * - Two segments with the same tag
     - Tags are not checked, and each is returned.
   * - Link goes down while a segment is sent from the data FIFO
     - Pushes to the data FIFO stop at once, and the rest of the segment's
       data frames are read from the banks after the restart.

.. list-table:: Lane FIFO and coefficient sets
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Lane reads of two frames need lane FIFO entries
     - Reads are issued in frame order, each only when its entries (three for
       a pass read, one for a data read) are free beyond those already
       reserved. No lane is stalled.
   * - Delta frames of two stripes need a coefficient set
     - A frame uses the set that holds its stripe, or else a set that no held
       stripe owns, or else the set that the previous delta frame did not use.
       The load waits until no pass read of that set is between the
       scheduler's plan register and the lane's read-data register.

.. list-table:: Link
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Negative acknowledge of *n* while a replay from *n* runs
     - Ignored until ``REPLAY_TIMEOUT`` cycles (1,024 while it is 0) after that
       replay started.
   * - Negative acknowledge of *n* after a restart that resumed at *n*
     - A go-back to *n*, counted in ``NAKS_RECEIVED`` and ``REPLAYS``.
   * - Negative acknowledge of a later frame *m* while a replay from *n* runs
     - A new go-back to *m*, counted in ``NAKS_RECEIVED`` and ``REPLAYS``.
   * - Negative acknowledge and timer expiry in the same cycle
     - One go-back, counted in ``REPLAYS`` as a negative acknowledge and not in
       ``TIMEOUTS``.
   * - Acknowledge, commit or negative acknowledge outside the frames sent
     - Ignored by the scheduler. ``NAKS_RECEIVED`` still counts a negative
       acknowledge.
   * - Commit ahead of the acknowledge
     - The scheduler holds its commit point at its acknowledge point.
   * - Acknowledge that covers frames of a running replay
     - A frame not yet handed to the transmitter is skipped, and one already
       handed over is sent. The receiver drops it as behind, so ``m_axis`` is
       the same either way.
   * - Partner pause, or a host stall inside a data frame being sent
     - The frame waits open and the replay timer stops, so no replay follows.
   * - Commit in the cycle a tx or rx reset is asserted
     - The commit is kept (it is held in the core) and is announced in the
       restart.
   * - Commit in the last cycle before a core reset
     - The commit is kept. A ``tlast`` beat accepted before ``core_rst_n``
       falls commits its frame, and the commit number moves two core edges
       after the transfer even when the reset falls in between. A frame whose
       ``tlast`` beat was not accepted before the fall is delivered again after
       the closing beat.
   * - RESYNC received while a frame is open
     - The frame is closed with ``tlast`` and the error flag and negatively
       acknowledged. The link restarts unless the RESYNC has the ``up`` flag
       set or belongs to the handshake that brought the link up.
   * - Resets of two domains overlapping
     - One restart, which completes after both are released. Only the core and
       tx domains in reset together clear the commit number.
   * - Completion waiting on ``cpl_ready`` when a reset is asserted
     - Lost at a core reset. Withdrawn at a tx or rx reset and offered again
       after it.
   * - ``m_axis`` beat on offer when ``rx_rst_n`` is asserted
     - Withdrawn at the third or fourth core edge, and its frame is resent by
       the partner.


Parity lane (``parity_lane``)
=============================

The lane is hardened once and placed four times. Each request port is
registered inside the lane. Edges are counted from the edge that launches a
request from the request register of the top, and the request register of the
lane samples it at edge 1.

.. list-table:: ``parity_lane`` ports
   :header-rows: 1
   :widths: 24 10 7 59

   * - port
     - width
     - dir
     - function
   * - ``core_clk``
     - 1
     - in
     - clock
   * - ``rst_n``
     - 1
     - in
     - the top's synchronized core reset, released again by the lane's own
       synchronizer two edges later
   * - ``test_mode``
     - 1
     - in
     - 1 in test, passes ``rst_n`` straight to the lane's flops
   * - ``scan_en``
     - 1
     - in
     - scan enable and clock gate test enable
   * - ``scan_in``, ``scan_out``
     - 2 each
     - in, out
     - scan chains
   * - ``req_write``
     - 1
     - in
     - write the slice to one bank
   * - ``req_write_bank``
     - 3
     - in
     - bank
   * - ``req_write_addr``
     - 9
     - in
     - {slot, word}
   * - ``req_write_data``
     - 64
     - in
     - slice
   * - ``req_read``
     - 1
     - in
     - read
   * - ``req_read_pass``
     - 1
     - in
     - 1: pass (every bank, P, Q, R). 0: data read of one bank.
   * - ``req_read_set``
     - 1
     - in
     - coefficient set of a pass
   * - ``req_read_bank``
     - 3
     - in
     - bank of a data read
   * - ``req_read_slots``
     - 2 x ``SOURCES``
     - in
     - slot of each bank, bank *k* in bits 2 *k* + 1 to 2 *k*
   * - ``req_read_word``
     - 7
     - in
     - word
   * - ``req_coef_load``
     - 1
     - in
     - load one source's coefficients
   * - ``req_coef_set``
     - 1
     - in
     - set to load
   * - ``req_coef_source``
     - 3
     - in
     - source (bank) to load
   * - ``req_coef_used``
     - 1
     - in
     - source present: P coefficient 1, else P, Q and R zero
   * - ``req_coef_q``, ``req_coef_r``
     - 8 each
     - in
     - Q and R coefficients
   * - ``rsp_valid``
     - 1
     - out
     - response cycle
   * - ``rsp_data``
     - 64
     - out
     - P, Q or R of a pass, or a data slice

.. list-table:: Lane timing (edges from the launch in the top)
   :header-rows: 1
   :widths: 30 70

   * - request
     - response
   * - pass read
     - P after edge 5, Q after 6, R after 7. No read in the next 2 cycles.
   * - data read
     - slice after edge 5. Another read may follow in the next cycle.
   * - write
     - bank written at edge 2
   * - coefficient load
     - set written at edge 3, used by a pass launched in the same cycle or
       later

.. list-table:: Where lane requests meet
   :header-rows: 1
   :widths: 40 60

   * - case
     - outcome
   * - Write and read of the same bank in the same cycle
     - The write takes the bank and the read of that bank does not reach it.
       The read returns the previous read data of that bank. The top never
       issues a read and a write in one cycle.
   * - Read in the cycle after a pass, or two cycles after
     - The P of the later read replaces the Q or the R of the pass. The top
       does not issue it either.
   * - Write, then a read of the same word in a later cycle
     - The read returns the new data.
   * - Coefficient load and a pass of the same set
     - A pass launched in the same cycle as the load or later uses the new
       coefficients, and a pass launched earlier the old ones.
   * - Two loads of the same set and source
     - The later one stays.
