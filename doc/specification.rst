============================
Mirror engine specification
============================

The mirror engine copies dirty cache segments from this RAID controller to its
partner over an eight-lane serial link, together with the P, Q and R parity
deltas of each stripe. The host writes a 4 KB segment as 128 beats of 256 bits
on ``s_axis``. The engine keeps a copy of each segment in on-chip banks until
the partner has delivered everything that depends on it, sends the segment as
data frames, computes the stripe's parity deltas over GF(2^8) and sends them as
delta frames. When the partner has delivered all frames of a stripe, the
stripe's tags come back on ``cpl``. In the other direction the engine receives
the partner's frames and forwards them on ``m_axis``. One engine sits on each
chip, and the partner is another copy of the same block.

It is built in IHP SG13G2 at 115 MHz. It contains four hardened parity lanes
of four 512x64 single-port SRAMs each and a black-box link PHY. This document
makes the Mirror engine architecture plan exact. Everything seen at the ports
and registers, including the byte layout of a link beat, is specified in the
interface specification (Mirror engine interface), the block as the chip sees
it in the Integration notes, and the faults found in the plan and how they are
covered in the design review table (Design review of the architecture plan).
Figures marked *estimate* are replaced by run results as the flow reaches them.


Data flow
=========

Every host beat is split into four 64-bit slices, one per lane
(``u_lane_nw`` takes bits 63:0, ``u_lane_ne`` 127:64, ``u_lane_sw`` 191:128
and ``u_lane_se`` 255:192). The four lanes write their slices to the same
bank, slot and word, so one segment occupies one slot of one bank in each
lane. Unless the segment is parity-only, the whole beat also goes to the
transmit data FIFO and leaves as a data frame. We send data from the ingest
copy rather than from the banks, because reading 896 beats a stripe (512 data
and 384 delta) through each lane's 64-bit response port would leave no bank
cycles for replays.

When a stripe is complete, the scheduler runs a pass over it. A pass reads
word *w* of all source banks at once, and the lane's multiply-accumulate
array returns the P, Q and R deltas of that word on three consecutive cycles.
The four lanes' slices of each delta form one 256-bit beat in the transmit
lane FIFO. The link transmitter takes frames from the two FIFOs in sequence
order, adds a start beat, an end beat with the frame CRC and the control
fields, and paces the payload to the rate at which the partner can drain it.

.. list-table:: Units
   :header-rows: 1
   :widths: 22 12 66

   * - unit
     - clock
     - function
   * - ``ingest``
     - core
     - Input register slice, command decode, slot allocation, bank writes
       through the lanes, pushes to the transmit data FIFO.
   * - ``scheduler``
     - core
     - Stripe table (bank, slot and coefficients of each source), passes, data
       and delta replays, replay table (sequence number to stripe, kind and
       index), reservation of lane FIFO entries.
   * - ``completion_tracker``
     - core
     - 32 tags, returned on ``cpl`` once the partner has committed the
       stripe's last frame.
   * - ``register_block``
     - core
     - Register port, configuration, status and error counters.
   * - ``parity_lane`` (4)
     - core
     - Banks, read-data registers, GF(2^8) multiply-accumulate array with two
       coefficient sets, response register.
   * - ``link_tx``
     - tx
     - Frame assembly, CRC-32, control fields, pacing, restart handshake, 288
       bits per cycle to the PHY.
   * - ``link_rx``
     - rx
     - Beat decode, CRC checks, acknowledge and negative acknowledge
       generation, forwarding of partner frames to the receive FIFO.
   * - ``partner_port``
     - core
     - ``m_axis`` output stage and the commit register.
   * - ``async_fifo``
     - two
     - Gray-pointer crossings between core, tx and rx.
   * - ``stream_slice``
     - core
     - Register slice with a skid entry between the receive FIFO and
       ``partner_port``.

The parity deltas over the stripe's sources *D0* to *D3* are, bytewise over
GF(2^8) with the polynomial 0x11D,
P = D0 + D1 + D2 + D3, Q = q0·D0 + ... + q3·D3 and R = r0·D0 + ... + r3·D3,
where + is XOR.
The P coefficient is 1 for each present source, and an absent bank
contributes zero. For example 0x02·0x80 = 0x1D. Each lane expands an 8-bit
coefficient into the 8x8 bit matrix whose column *j* is the coefficient times
x^j, so the array is a tree of AND and XOR gates with no reduction step.

A read-modify-write shows how the host uses this. To update one block of
source 2, the host sends the old contents as a parity-only segment with the
coefficients of source 2, then the new contents as a normal segment with the
same coefficients and ``stripe_last`` set. The two segments land in banks 0
and 1, and the pass gives P = old + new and Q = q2·(old + new), which is
exactly the change the partner must apply to its parity. Only the new data is
sent as data frames.


Sizes
=====

.. list-table::
   :header-rows: 1
   :widths: 28 22 50

   * - item
     - size
     - derivation
   * - segment
     - 4 KB, 128 beats
     - 128 x 32 bytes
   * - lane slice of a segment
     - 128 words of 64 bits
     - one slot of one bank
   * - bank
     - 512 x 64, 4 slots
     - address is {slot[1:0], word[6:0]}
   * - stripe
     - up to ``SOURCES`` (4) segments
     - the *k*-th segment goes to bank *k*, in any free slot
   * - data frame
     - 32 payload beats
     - 4 per segment, 16 per full stripe
   * - delta frame
     - 11 words, 33 beats
     - 12 per stripe: 11 of 11 words and one of 7 words (21 beats)
   * - full stripe on the link
     - 28 frames, 896 payload beats
     - 512 data and 384 delta beats
   * - window
     - 32 frames
     - more than a stripe, with 8-bit sequence numbers well inside half the
       sequence space
   * - completion tracker
     - 32 tags
     - see below
   * - transmit data FIFO, receive FIFO
     - 16 entries each
     - see FIFO depths
   * - transmit lane FIFO
     - 32 entries
     - see FIFO depths

A stripe closes on a segment with ``stripe_last`` set or when ``SOURCES``
segments are in. A delta frame always carries whole words, so a word's P, Q
and R beats never straddle two frames, and a replay of one delta frame reads
a whole number of words.

Four slots per bank are enough for the steady state. A stripe holds its slots
from its first beat until its last frame is committed by the partner. Its
ingest takes one stripe period (900 core cycles, set by the link), its delta
frames go out during the next period, interleaved with the next stripe's data,
and the commit of its last frame returns a round trip later (about 200 core
cycles, *estimate*). That is about 2,000 cycles, or 2.2 stripe periods, so
three slots are busy and the fourth is slack for replays and for a slow
partner. The tracker holds the tags of all stripes in the banks (at most 4 x
``SOURCES``, so 16 to 20) plus tags waiting on ``cpl_ready``, which 32 entries
cover.

``SOURCES`` is 4 as planned. It may be set to 3 or 5 in the package after the
first synthesis, and the RTL and the floorplan script work for 3 to 5.


Parity lane pipeline
====================

Every lane port is registered inside the lane. Edges are counted from the
scheduler's read request register (edge 0). The stages behind the lane's
request register run on its gated clock (Scan and clock gating), which adds no
stage.

.. list-table:: Read latency from the scheduler to the transmit lane FIFO
   :header-rows: 1
   :widths: 15 85

   * - edge
     - stage
   * - 0
     - scheduler read request register
   * - 1
     - lane request register
   * - 2
     - SRAM clock (address and enables set up from edge 1)
   * - 3
     - read-data register beside the SRAM output pins
   * - 4
     - P, Q and R result registers
   * - 5, 6, 7
     - lane response register holds P, then Q, then R
   * - 6, 7, 8
     - lane FIFO entries written with P, Q and R

The limit is 8 cycles from every lane (Mirror engine requirements, Known
risks), and it is met with no spare stage. All lanes have the same depth, so
the four slices of a beat arrive in the same cycle. The SRAM clock-to-output
at the slow corner is about 6.4 ns, so the read data goes straight into the
register at the pins with no logic in between. The wire from a lane's response
register to the FIFO in the link column is one cycle with repeaters and no
pipeline flop, up to about 2.6 mm from ``u_lane_nw``.

A pass read returns three cycles of response, so the next read must wait two
cycles. A data read (one bank, used for data replays) returns one cycle at
edge 5 and can be followed by another read in the next cycle. Ingest writes
in the cycles in which no read is issued, and the scheduler plans each read a
cycle ahead so that ingest knows which cycles are free.

A pass every third cycle gives one delta beat per core cycle but leaves ingest
only two bank cycles in three, and the data FIFO then fills more slowly than a
data frame drains it. So while ingest has a beat waiting, a pass read leaves
two extra cycles, and ingest keeps four bank cycles in five. A stripe's 128
pass reads and 512 bank writes then fit in 640 cycles, well inside a stripe
period.

The Q and R matrices are held in two coefficient sets. Each read carries its
set number down the pipeline, so a pass of the next stripe, or a delta replay
of an older one, loads the other set while the last reads of the current set
are still in flight. How a set is chosen is described under Scheduler.

A coefficient load is taken by the lane's request register at edge 1. At edge 2
the load register takes the source's Q and R matrices, expanded from the
coefficients in the cycle before (zero for an absent source), and a select bit
for the set and source. At edge 3 the selected set takes the matrices straight
from the load register. A pass read issued in the same cycle as the load is
then in its read-data stage, so it already uses the new coefficients.


Transmit path and pacing
========================

Link beats and frames
---------------------

A link beat is 288 bits per ``tx_clk`` cycle: 32 symbols of 9 bits (a K flag
and a byte), four to each of the eight PHY lanes. A payload beat is a host or
delta beat with all K flags clear. Any other beat is a non-payload beat with
a K code in symbol 0 and the control fields. The byte layout is in the
interface specification (Link beats).

.. list-table:: Beat kinds
   :header-rows: 1
   :widths: 18 14 68

   * - beat
     - K code
     - use
   * - START
     - 0xFB
     - Opens a frame. Carries the control fields and the frame header
       (sequence number, kind, tag, stripe, index and payload count).
   * - END
     - 0xFD
     - Closes a frame. Carries the control fields and the frame CRC-32.
   * - IDLE
     - 0xBC
     - Fills any gap, inside a frame too. Carries the control fields.
   * - RESYNC
     - 0xF7
     - Sent only while the link restarts. Carries the expected sequence
       numbers of the handshake.
   * - payload
     - none
     - 256 bits of a data or delta frame.

A frame is a START beat, its payload beats and an END beat, with IDLE beats
allowed anywhere between them. The receiver drops IDLE beats, and they are
outside the frame CRC, so a transmit source that runs dry for a cycle costs
one beat and never corrupts a frame. Both CRCs are CRC-32 with polynomial
0x04C11DB7, initial value 0xFFFFFFFF, no reflection and no final XOR
(CRC-32/MPEG-2, check value 0x0376E6E7 for the ASCII string "123456789").

The scheduler numbers frames in the order it sends them and hands
``link_tx`` one descriptor per frame. A new data frame takes its beats from
the data FIFO, and every other frame from the lane FIFO. The order of frames
is described under Scheduler.

Pacing by token bucket
----------------------

The partner drains its receive FIFO at one beat per core cycle, because
``m_axis`` is 256 bits at 115 MHz. That is exactly 23/25 of the link's 125 MHz
beat rate, so the transmitter must not send payload faster than 23 beats in 25
on average. ``link_tx`` paces with a token bucket. It stores *t* tokens (zero after
reset), and at each link beat

* 23 tokens arrive, and a payload beat may be sent if *t* + 23 is at least 25,
* a payload beat takes 25 tokens, and START, END, IDLE and RESYNC beats take
  none,
* the bucket then stores *t* = min(*t* + 23 - 25 *p*, 72), where *p* is 1 for
  a payload beat and 0 otherwise.

The cap sets both the burst and the throughput. An idle beat is forced only
when *t* is 0 or 1, after which *t* is 23 or 24, so the last payload beat of a
frame leaves at most 22 tokens. The END and START beats between two frames
then add 46, and the bucket must store 68 tokens, or a frame boundary throws
tokens away and costs extra idle beats later. We take 72. A full bucket allows
36 payload beats back to back (72 - 2 *k* must stay at least 0 after the
*k*-th), which is longer than any frame, and the excess over the drain rate
never exceeds (72 + 23) / 25, about 4 beats. With a cap of 33 a frame boundary
loses tokens in every frame, and a stripe takes 1,007 link beats (926 core
cycles), no better than the sliding window below.

A full bucket lets a frame run at the link rate for a while, which is faster
than either source refills. A frame that starts on an almost empty FIFO
therefore runs dry, and its IDLE beats waste the stored tokens. So ``link_tx``
sends a frame's START only once its source FIFO holds 8 beats, or the whole
frame if it is shorter.

The 900-cycle budget
--------------------

One full-stripe write of four 4 KB segments must take at most 900 core cycles
in steady state (Mirror engine requirements, Function).

.. list-table:: Link beats of one full stripe
   :header-rows: 1
   :widths: 40 15 15 30

   * - frames
     - count
     - beats each
     - framed beats
   * - data frames (32 payload + START + END)
     - 16
     - 34
     - 544
   * - delta frames of 11 words (33 + 2)
     - 11
     - 35
     - 385
   * - last delta frame of 7 words (21 + 2)
     - 1
     - 23
     - 23
   * - total
     - 28
     -
     - 952

The payload is 896 beats. At 23 tokens a beat and 25 a payload beat it needs
896 x 25 / 23 = 973.9, so 974 link beats. The bucket fits the 56 framing beats
and 22 idle beats into the 78 beats left over, so the stripe takes
974 x 8.0 ns = 7.792 us, which is 7.792 us / 8.695 ns = 896.2 core cycles.
The margin to 900 is 3.8 cycles (0.4%), and the binding limit is the
partner's ``m_axis`` rate, not the link. Every bubble in the transmit sources
beyond those 22 idle beats costs throughput directly.

The plan first paced with a sliding window of at most 23 payload beats in any
25 link beats (Mirror engine architecture plan, Link framing and throughput).
Every 25 consecutive beats must then contain two non-payload beats. The END of
one frame and the START of the next stand side by side, so they serve only the
windows that overlap them, and a 32-beat frame body needs two IDLE beats of its
own. A stripe becomes 16 x 36 + 11 x 37 + 23 = 1,006 link beats, which is
8.048 us or 926 core cycles, over the budget. The token bucket replaces it.
The measured figure is under Verification.


FIFO depths
===========

Each FIFO is sized from its own loop. At the paced rate the link takes one
beat per core cycle on average, so a loop of *n* core cycles holds *n*
entries, and the bucket's burst comes on top.

Lane FIFO (core to tx)
   The lanes cannot be stalled, so the scheduler reserves the entries of a
   read when it plans it (three for a pass read, one for a data read). An
   entry becomes free to the scheduler again only when the read pointer has
   come back to ``core_clk``. The loop from a pass read is about 16 core
   cycles:

   .. list-table::
      :header-rows: 1
      :widths: 70 30

      * - step
        - core edge
      * - pass read in the scheduler's request register
        - 0
      * - lane FIFO written with P, Q and R
        - 6 to 8
      * - write pointer through its Gray register and two flops into
          ``tx_clk``, then the read-side level register
        - about 11
      * - ``link_tx`` pops the entry
        - about 12
      * - read pointer through two flops back into ``core_clk``, then the
          write-side level register
        - about 16

   At one delta beat per core cycle 16 entries are always in the loop, so a
   16-entry FIFO would only just match the rate with no margin, and a frame
   body that the bucket sends at the link rate drains it faster still. With
   16 entries the sustained workload ran dry 219 times inside frames and took
   920 cycles a stripe. The FIFO has 32 entries. With 8 entries only two pass
   reads fit in the loop (Design review of the architecture plan, R1).

Data FIFO (core to tx)
   ``ingest`` pushes on ``data_ready``, which comes from the synchronized read
   pointer. The loop is about 7 core cycles (push, write pointer to tx, read,
   read pointer back). A data frame starts only once 8 beats are in the FIFO
   (see Pacing by token bucket), so 16 entries hold the 8 waiting beats and the
   7 in the loop. Replays never use this FIFO.

Receive FIFO (rx to core)
   The FIFO forwards cut-through. With the partner paced, the occupancy stays
   below about 6 entries: the paced burst of about 4 beats plus the beats in
   each pointer's synchronizer. The write side sees the level through the
   synchronized read pointer, so its view runs up to about 8 in steady state
   (*estimate*, from the pacing rule and two-flop synchronizers). One of the 16
   entries is reserved for a closing error beat, so a frame that finds the FIFO
   full can still be ended. The pause mark (``PAUSE_MARK``, reset 10) sits
   above the steady-state level, so pause is sent only when the sink holds
   ``m_axis_tready`` low. The 5 entries above the mark do not cover the link's
   round trip of about 100 beats, so a long hold still ends in an overflow, a
   closed frame and a replay. It costs time and never data.

A store-and-forward receive buffer that covers the round trip would need about
100 beats, or 25,600 flops, which is more than the whole top's cell budget of
20,000. It was not taken. Instead the sink must hold ``m_axis_tready`` high in
steady state, and the engine recovers from holds by replay.

The three FIFOs come to about 17,100 flops of storage (16 x 256, 32 x 256 and
16 x 303), so the top misses its estimate of 20,000 cells (75,601 after
synthesis in runs/20), and ``signoff/pending`` lists the miss.

Every crossing FIFO has a registered read port. The read side prefetches the
oldest entry into an output register as soon as it sees it, so the reader
takes its data from a flop and the 16:1 or 32:1 read multiplexer ends inside
the FIFO. The first placement of the top showed why: the multiplexer, 2.6 mm
of wire and the reader's own logic made a 10.4 ns path in one tx cycle. The
prefetch adds no latency, because the output register loads in the cycle in
which the synchronized write pointer shows the entry, where ``empty`` used to
be registered. ``empty`` and ``rd_level`` keep their meaning, and an entry
keeps its place in the storage until the reader pops it, so each FIFO still
holds exactly its depth. The prefetch selects its entry with a one-hot copy of
the read pointer, which rotates with it, because a binary select of all 8,192
storage bits of the lane FIFO spent 3.9 ns in its own buffer tree.

The write side forms each of its next values (pointer, level, ``full``) for
both outcomes of a push from registered values, and the push only selects
between them, because the receive FIFO's push comes late, behind the CRC
check of ``link_rx`` (4.4 ns of the rx cycle at the second placement).

Between the receive FIFO beside the PHY and the ``m_axis`` stage on the west
edge stands a register slice with a skid entry (``stream_slice``). Its ready
toward the FIFO and its entry toward the stage both come from flops, so the
2 mm between them are crossed from register to register, and
``m_axis_tready`` ends in the stage and the slice beside the pins. At the
second placement the path from ``m_axis_tready`` through the stage's choice
to the FIFO's pop was the worst of the top (-0.74 ns). The slice passes one
entry a cycle while the sink is ready, adds one core cycle to the partner's
path to ``m_axis`` and two entries of buffering behind the receive FIFO, and
holds nothing while the FIFO's read side is in reset. Its two entries are
not counted in the receive FIFO's sizing above, which therefore stays
conservative.


Link protocol
=============

The link carries frames in both directions, and every non-payload beat in one
direction carries the control fields for the other direction. The fields are
cumulative, so a lost beat is repaired by the next one. A beat's control
fields are used only if its control CRC (over bytes 0 to 11) is good. If the
CRC fails, all of them are ignored and counted in ``CONTROL_CRC_ERRORS``.

Sequence numbers
   Frames carry 8-bit sequence numbers modulo 256. The transmitter may send a
   frame whose number is at most ``credit`` (at most 32) beyond the partner's
   last commit. Because 32 is far below 128, a number compares unambiguously as
   ahead of or behind another one across the wrap.

Receiver
   The receiver holds the next expected number *E*. A START with sequence *E*
   opens a frame, whose payload is forwarded cut-through. The last payload beat
   (by the header's count) is held until the END beat. If the CRC is good, the
   beat goes out with ``tlast``, the frame is accepted, the acknowledge becomes
   *E*, any negative acknowledge is cleared and *E* advances. If the CRC fails, the beat goes out with ``tlast`` and
   the error flag and a negative acknowledge of *E* is set.

   A frame is also corrupt, closed at once with a ``tlast`` and error beat and
   negatively acknowledged, if a START or RESYNC arrives while it is open,
   if a payload beat has a K flag set, if a beat inside it fails its control
   CRC, or if its payload count differs from the header. A START with a number
   other than *E* is dropped with its frame. If the number is ahead of *E*
   (within 128) a negative acknowledge of *E* is set, and if it is behind, the
   frame is a late replay and is dropped silently. Payload and END beats outside
   a frame are dropped.

Negative acknowledge
   A negative acknowledge of *E* is repeated in every non-payload beat until
   frame *E* is accepted, so a lost or corrupted beat carrying it is covered by
   the next one (Design review of the architecture plan, R3).

Go-back-N
   A transmitter that receives a negative acknowledge of *n*, where *n* has
   been sent and not acknowledged, goes back to *n* and sends all frames from
   *n* again, rebuilt from the banks through the lanes. Data frames are rebuilt
   by data reads and delta frames by passes with the stripe's own coefficients.
   A repeated negative acknowledge of the same *n* is ignored for
   ``REPLAY_TIMEOUT`` core cycles after the replay from *n* started, or for
   1,024 cycles while ``REPLAY_TIMEOUT`` is 0.

Replay timer
   If frames are outstanding and the acknowledge has not advanced for
   ``REPLAY_TIMEOUT`` core cycles (reset 1,024), the transmitter goes back to
   the first unacknowledged frame. The default is about six times the worst
   acknowledge delay: a 37-beat frame, the round trip of about 100 beats and
   up to 36 beats until the partner's next non-payload beat make about 175
   link beats, or 160 core cycles (*estimate*).

   The timer counts only cycles in which the transmitter can make progress.
   It stops while the partner's pause flag is set, and while the frame being
   sent, or the next one due to start, is a data frame that waits for host
   beats in the data FIFO. A partner pause or a host stall longer than
   ``REPLAY_TIMEOUT`` therefore causes no replay. The transmitter's state
   reaches the timer through the tx-to-core value crossing, a few cycles late.
   A ``REPLAY_TIMEOUT`` of 0 turns the timer off, so that only negative
   acknowledges and restarts cause go-backs and ``TIMEOUTS`` stays 0.

Commit
   A frame is committed when its last beat leaves ``m_axis`` with ``tlast``
   and no error, and the commit number moves two core cycles later. The commit number is cumulative and is carried back in each
   non-payload beat. A stripe's slots and its stripe-table and replay-table
   entries are held until the stripe's last frame is committed, not only
   acknowledged, and its tags return then. An acknowledged frame can still be
   lost in the partner's receive FIFO by a partner reset, and it must then be
   rebuilt.

Pause
   The receiver sets the pause flag while its receive FIFO level (write side)
   is at or above ``PAUSE_MARK``. While the last good pause flag from the
   partner is set, the transmitter sends no payload beat. START, END and IDLE
   beats still go out, so the control fields keep flowing. A frame that finds
   the receive FIFO full is closed with ``tlast`` and the error flag in the
   reserved entry, the rest of it is dropped, a negative acknowledge is set and
   ``RX_OVERFLOWS`` counts. The partner resends once the pause clears.

Window credit
   The ``credit`` field is the number of frames beyond the sender's last commit
   that the other side may send, from ``WINDOW`` (reset 32, at most 32).

Link restart
------------

The link restarts when a local domain (core, tx or rx) is reset, when
``CONTROL.link_enable`` is cleared, and when a RESYNC arrives that starts a new
handshake (see below). The two sides then agree on where each direction
resumes. Each side announces *my expected*, its commit number plus one, and
both resend from what the other announced, so a frame delivered before the
restart is never delivered twice, and a frame acknowledged but not delivered
is sent again.

Every restart begins with a flush, whatever caused it. ``link_tx`` drops the
frame it was sending and empties its descriptor, data and lane FIFOs, and the
scheduler stops and drops its lane reads. ``link_rx`` closes an open frame.
Each receive FIFO entry carries the restart epoch in which its frame opened,
and the ``m_axis`` stage drops entries of an older epoch, so the FIFO is
emptied from its read side. An open ``m_axis`` packet is closed with ``tlast`` and the
error flag. The commit number then stays frozen for the whole handshake.
Ingest goes on taking segments into the banks while the link is down, and
every data frame not yet sent is later read from the banks.

A side in restart moves to a new restart round (2 bits, counted modulo 4) and
sends IDLE beats. It switches to RESYNC beats only when the core has stopped
issuing, the ``m_axis`` stage has no packet open and no good ``tlast`` beat
waiting, the transmit FIFOs are empty, and the core's commit number for this
round has reached ``link_tx``. Its first RESYNC therefore carries the final
*my expected*. A RESYNC carries *my expected* and the sender's round. Once the
side has heard a RESYNC from the partner, it sets the heard flag and also
echoes the partner's expected number and round as last heard.

A side's expected number is fixed for its round, and the line delivers beats
in order. So once a side has recorded a RESYNC, one whose round or expected
number differs from the recorded ones comes from a later restart of the
partner, and is called *later* below.

.. list-table:: RESYNC handling (beats with a good control CRC only)
   :header-rows: 1
   :widths: 40 60

   * - RESYNC received
     - action
   * - while in restart, heard clear, or heard set and echoing our round
     - Record the partner's expected number and round. The side comes up if
       it is already sending RESYNC beats, the heard flag is set and the echo
       equals *my expected*.
   * - while in restart, heard set, echoing another round, later
     - Record the partner's expected number and round.
   * - while in restart, heard set, echoing another round, not later, or
       before any record
     - Dropped like a lost beat, because it was sent before this restart.
   * - while up, heard clear
     - New handshake. The beat already counts as heard in the new round.
   * - while up, up flag clear, heard set, later
     - New handshake. The beat already counts as heard in the new round.
   * - while up, up flag clear, heard set, another round echoed, not later
     - New handshake.
   * - while up, up flag clear, heard set, our round echoed, not later
     - Answered once, between frames, with a RESYNC that has the up flag set.
   * - while up, with the up flag set
     - Never answered and never starts a handshake.

A side can come up on the first RESYNC it hears from the partner, before it has
sent a heard RESYNC of its own, and an up side sends no more RESYNC beats. The
single answer with the up flag gives the partner the heard RESYNC it still
needs, and because an up RESYNC is never answered, two up sides never keep
each other busy.

The echoed round keeps a RESYNC of an earlier handshake from completing a new
one, and because a later RESYNC is taken whatever it echoes, no earlier beat
can hold a new handshake back. Two sides that restart again while RESYNC beats
of their last handshake are still on the line may each record the other's
RESYNC of a round that has since ended, and each replaces that record when the
other's later beats arrive. A domain that goes down during a handshake starts
a new round too.

The round counts modulo 4 and is cleared with the commit number when the core
and tx domains are both in reset, as at a power-on (see below). A partner that
restarts four times between two of its RESYNC beats that reach a side, or takes
such a reset, can send the recorded round again, and the expected number then
tells the later beat apart unless it repeats as well. Where an end takes such
a reset while beats of its last handshake are still on the line, a beat of
that handshake can complete the new one (interface specification, Resets).

When a side comes up, the transmitter numbers its next frame with the expected
number from the confirming RESYNC, and the receiver sets *E* to its own
*my expected*. While ``CONTROL.link_enable`` is 0 the side stays in restart
and sends IDLE beats, so the partner's link stays down as well once it
restarts.

A RESYNC that arrives inside an open frame closes that frame with ``tlast``
and the error flag and sets a negative acknowledge. Whether the link also
restarts follows the table, so a RESYNC with the up flag does not restart it.

The commit number must survive a reset of any single domain, or a partner
whose receive domain alone was reset would announce a stale expected number
and have delta frames applied twice, which cancels them (case S2 of the design
review table). It is held in a core register in the ``m_axis`` stage that is
cleared only while the core and tx domains are both in reset, and it is never
restored from the copy in ``link_tx``. A restore from the tx copy would lose
commits still in the crossing, and those frames would be delivered twice. The
copy in ``link_tx`` follows the core register through the crossing. Both reset
to 0xFF, so after a power-on a side announces expected 0.

The core sees the tx domain's reset through a synchronizer, whose view stays
in reset for up to three core cycles after the tx domain has left it. The core
register is therefore cleared only after the core has seen both domains in
reset for four core cycles in a row, so a tx domain that leaves reset as the
core domain enters it never clears the commit. The copy in ``link_tx`` is
cleared only while the tx domain is in reset and sees the core register's
clear through a synchronizer in ``tx_clk``. No OR of the two domains' resets
drives a reset pin, because it would glitch when one domain leaves reset as
the other enters it.

After a reset of one side of a crossing, the first value that arrives only
sets a baseline. ``link_tx`` records the RESYNC count it sees then and acts on
no field of it, because the fields may be left from a RESYNC received long
before or be reset values. After a core reset the core takes the event
counts of the rx and tx domains as they stand in the same way, because those
domains keep their counts across it. A reset of the rx or tx domain starts
that domain's counts again from 0, so the core counts from 0 too and takes the
events of the domain's own restart, such as the one restart that a tx reset
begins. No event is counted while the crossing is in reset.

While ``link_tx`` is in reset the output register at the PHY holds all zeros, a
payload beat with no K code, so nothing stale with a good control CRC reaches
the partner (interface specification, Link beats).

After a core reset the scheduler holds no frames and starts new ones at the
partner's expected number.

A partner whose core and tx domains were reset together, as at its power-on,
has lost its commit and announces an expected number *n* that need not be
among our uncommitted frames. When it is not, the transmitter renumbers the
frames it holds. The oldest uncommitted frame becomes *n*, the next *n* + 1,
and so on, and all of them are sent again from the banks, in order. The replay
rows, the stripe table, the acknowledge and commit points and the completions
follow the new numbers, and the window stays 32 frames. A frame sent for the
first time since the partner lost its commit does not count as sent twice, so
its stripe completes with status 0 unless a later go-back sends it again.


Scheduler
=========

Frame order
-----------

New frames come from two cursors. The data cursor walks the data frames of the
segments in arrival order, four per segment, skipping parity-only segments.
The delta cursor walks the delta frames of complete stripes in stripe order,
and it enters a stripe only after the data cursor has left it. A stripe's last
delta frame is therefore its last frame, and its commit releases the stripe.
When both cursors have a frame, the scheduler alternates between them, so the
lanes fill the lane FIFO for the next delta frame while a data frame is on the
link. With a data frame ready, a delta frame is not taken right after its own
stripe's last data frame, because that frame's last beats are written just
before the stripe can start its pass. In steady state the delta frames of
stripe *n* alternate with the data frames of stripe *n* + 1.

The scheduler takes a frame in three steps: it selects the frame, checks
that its data and window are ready, and hands the descriptor to ``link_tx``.
The frame's stripe number, source and tracker index are looked up in the
stripe table during the first cycle of the check and registered, and its tag
is read from the completion tracker at that index in the second, so a frame
spends at least three cycles in the check. The lookups in series were 11 ns at
the first placement. A frame takes at least 21 link beats, so the extra cycles
never hold the link.

A new data frame of a segment that started while the link was up is sent from
the data FIFO as ingest pushes it, and it is issued as soon as the segment has
started. Every other data frame is read from its bank, and it waits only until
ingest has written that frame's 32 words.

Replays
-------

A go-back (negative acknowledge, replay timer or link restart) sets the next
sequence number back, and the frames from there up to the newest are rebuilt
from their replay table rows. A row is selected by the number its frame was
first sent with, which the scheduler keeps as an offset from the sequence
number, so a renumbering (Link restart) moves only the offset. Data frames are
rebuilt by data reads and never use the data FIFO. Delta frames are rebuilt by
passes with the stripe's own coefficients. A frame that the acknowledge has
passed meanwhile is skipped. A
go-back to the frame already in hand keeps that frame, so a timer that keeps
expiring while the frame waits cannot keep throwing it away.

Acknowledge and commit points
-----------------------------

The scheduler takes the partner's acknowledge and commit only if they point
into the frames it has sent. Its own acknowledge point then advances one frame
a cycle, and never past a frame that still has lane reads queued, running or
in the lane, so a frame's rows and slots outlive every read of it. The commit
point never passes the acknowledge point. A stripe's entry, slots and tags are
released when the commit point covers its last frame.

Coefficient sets
----------------

A delta frame uses the set that already holds its stripe's coefficients. If
neither does, it loads a set that no stripe owns, or else the set that the
previous delta frame did not use. The load takes one cycle per source and waits
until no pass read of that set is between the scheduler's plan register and
the lane's read-data register. A set is owned until its stripe's entry is
freed, and a link restart ends all ownership.

For example, take three one-source stripes A, B and C with different
coefficients, all in the window. C's pass is running in one set when B's delta
frame is negatively acknowledged. B's set has since been reused for C or A, so
B's replay loads a set, and it must wait for C's reads of that set to leave
the read-data register before it writes the matrices.


Model checking
==============

The link protocol and the scheduler pipeline were checked in Murphi before
their RTL was written, and ``make model`` runs the checks again. The models,
their runs and what each one leaves out are described in Protocol models.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - model
     - what it checks
     - sizes, and what it leaves out
   * - ``link_messages.m``
     - Two ends over channels that keep beats in order and lose or corrupt
       any beat, with the acknowledge, negative acknowledge, commit, pause,
       replay, receive FIFO and restart rules. Every frame is committed
       exactly once and in order, a packet is one frame, a frame is released
       only after delivery, and once faults and resets stop every frame held
       is committed and both ends are up. Two runs restart both ends, or one
       end twice, over channels that still hold beats of the earlier
       handshake, and one of them also resets the core and tx domains of
       either end together within the limit of the interface specification
       (Resets).
     - Sequence numbers modulo 4, frames of 2 payload beats, a 2-entry
       receive FIFO. The full-size run has a window of 2, one-beat channels
       and one domain reset. The runs with two resets have two-beat channels,
       a window of 1, one frame in each epoch of the sender and no
       corruption, and stand for the reset limit by a power-on only while
       both ends are up with no RESYNC on the line or owed. Frames from the
       receiving end, the sending end's expected number, pacing, credit, the
       real CRC, timer timing, most crossing delays, time itself and three or
       more resets are left out.
   * - ``scheduler_pipeline.m``
     - The scheduler, lane read pipeline and completion tracker cycle by
       cycle. Every read finds its own stripe's words and coefficients, no
       slot is written while its stripe is in the table, and tags return once
       per stripe, in stripe order.
     - 2 banks of 3 slots, segments of 2 words, 3 stripe entries, a window of
       5, one delta frame a stripe. Parity-only segments, the lane FIFO
       reservation, the data values and the completion handshake are left
       out.

The models forced the restart round, the judging of a RESYNC by the sender's
round, the up flag, the flush on every restart, the IDLE beats before the
commit has crossed, the retention of the commit register, the limit on resets
of the core and tx domains together, the acknowledge point that waits for
lane reads, the choice of coefficient set and the data replay that waits for
ingest. Each is described above. Each variant below puts one fault back into
a model, and ``make model-faults`` fails unless every variant finds its error.
Each counterexample but ``power-on-early`` maps to a testbench run.

.. list-table:: Counterexamples and their runs
   :header-rows: 1
   :widths: 20 30 50

   * - variant
     - error found
     - testbench run
   * - ``no-control-crc``
     - commit of a frame never sent
     - ``bad_nak``: a commit byte changed on the line in an idle beat must
       only count a control CRC error.
   * - ``release-at-ack``
     - partner expects a frame the sender no longer holds
     - ``rx_reset``: a frame acknowledged but still in the receive FIFO at the
       reset must be resent from the banks.
   * - ``commit-from-tx``
     - frame delivered twice
     - ``core_reset``: a frame delivered just before the reset must not
       appear on ``m_axis`` again.
   * - ``early-resync``
     - commit of a frame never sent
     - ``core_reset``: the first RESYNC after the reset must announce every
       frame delivered before it. ``no_round``: the same after the partner's
       core reset right after a delivery.
   * - ``no-flush``
     - commit of a frame never sent
     - ``core_reset``: an ``m_axis`` packet open at the reset must be closed
       with ``tlast`` and the error flag before the resent frame.
       ``partner_power_on``: the same for a packet open at the partner's
       reset.
   * - ``no-round``
     - ack of a frame never sent
     - ``no_round``: a core reset after a tx reset's restart, while RESYNC
       beats of the first handshake are still on the line, must not bring the
       engine up.
   * - ``stale-record``
     - the receiving end never comes up
     - ``both_ends_restart``: core resets at both ends and tx resets 20 to 60
       cycles later, on lines of 12 to 50 beats, must leave the link up and
       carrying frames.
   * - ``power-on-early``
     - ack of a frame never sent
     - None, because the reset breaks the limit in the interface
       specification (Resets). After a handshake in round 1 the core and tx
       domains of one end are reset together while a RESYNC of that handshake
       and an acknowledge are still on the line, and the repeated round lets
       the RESYNC complete the new handshake.
   * - ``set-overwrite``
     - pass read used another stripe's coefficients
     - ``delta_nak``: a delta frame replayed while a later stripe's pass runs
       must match the reference model.
   * - ``free-at-ack``
     - tags returned out of stripe order
     - ``delta_nak``: a stripe acknowledged with its commit held keeps its
       slots while the next stripes arrive, and its tags return only at the
       commit of its last frame.
   * - ``early-replay``
     - read of a word never written
     - ``bad_start``: a go-back while the host stalls in a segment must read
       only words that ingest has written.


Verification
============

The testbench (``tb/``) runs the engine in Verilator with a partner model
behind a PHY model. The partner runs the same link protocol, checks every beat
the engine sends and injects line faults by rule. The bench also resets the
partner's own core, tx and rx domains, and the partner then follows the
restart rules above. A reference model computes the expected data and delta
frames. ``make sim`` runs twenty-eight runs, selected with ``+test=NAME``. A run
may name several, separated by commas, which then follow one another after one
bring-up, each from the registers' reset values. Sign-off takes at most twelve
runs, so its bench runs the last sixteen behind others, for example
``+test=tx_reset,no_round,tx_reset_round,both_ends_restart``
(``designs/mirror_engine.json``).

.. list-table:: Test plan
   :header-rows: 1
   :widths: 16 56 28

   * - run
     - what it checks
     - design review case
   * - ``workload``
     - Ten full stripes back to back. Prints ``FIGURE stripe_cycles``, which
       must be at most 900. No transmit FIFO may run dry inside a frame (an
       IDLE beat inside a frame while the bucket allows a payload beat), and
       no IDLE beat may show a bucket cap below 72.
     - R1, R4, S4
   * - ``idle``
     - Register reset values, writes and limits, reads that leave a register
       as written, credit after a ``WINDOW`` write, no traffic and no control
       CRC error on an idle link. After the idle stretch, a stripe enters the
       banks while ``CONTROL.link_enable`` is clear, no frame leaves until it
       is set again, and the stripe then completes with status 0.
       ``RESTARTS`` counts that restart and is cleared by a write. The first
       ``STATUS`` read after a tx and rx reset still shows both domains in
       reset, and in test mode it shows them out of reset.
     - none (idle activity for power)
   * - ``rmw``
     - Read-modify-write stripes, parity-only segments (one of them in the
       last bank), stripes shorter than ``SOURCES``, completions with a
       stalling ``cpl_ready``. Then two one-segment stripes and a full one
       enter the banks with the link disabled. With the commit held and a
       credit of 28, the first stripe's last delta frame fills the window,
       fails its CRC and is sent again, and the next new frame must be a
       data frame although the second stripe's deltas are waiting.
     - R5
   * - ``core_reset``
     - Core reset in mid-segment with an ``m_axis`` packet open. Ports held
       during the reset, closing beat first, beats dropped until a first beat
       and counted, a read in the first cycle after the reset.
     - R6, S5
   * - ``tx_reset``
     - tx reset in mid-traffic with an acknowledged frame waiting in the
       receive FIFO. Nothing with a good control CRC or a START leaves during
       the reset, and the restart resends from the partner's expected frame.
     - R6
   * - ``rx_reset``
     - rx reset with acknowledged frames in the receive FIFO and ``m_axis``
       held. Open packet closed, frames resent from the banks, none delivered
       twice.
     - R6, S2, S3
   * - ``bad_start``
     - Corrupted START beats both ways, including the last delta frame of a
       stripe. Negative acknowledges, replays and one timer replay. Then
       ``REPLAY_TIMEOUT`` is set to 65535 and the partner holds its
       acknowledge over two stripes while it goes on committing. The engine
       must stop exactly 32 frames past the held acknowledge, and it must send
       the first of them again between 65435 and 65835 cycles after first
       sending it, counted once in ``TIMEOUTS``. Before that, with the link
       down, the host stops a few words into a segment's third frame. Once the
       link is up the frame before it fails its CRC, its replay starts during
       the stall, and the stalled frame leaves only after its words are
       written.
     - R3, M6
   * - ``bad_nak``
     - Corrupted payload, a payload beat with a K flag, lost negative
       acknowledges and a commit byte changed in an idle beat. Then, with
       ``REPLAY_TIMEOUT`` at 200, the partner holds its acknowledge for each
       of twenty single segments and releases it 194 to 203 beats after the
       segment's first START, one beat later each time, twice over. The late
       acknowledges then arrive in the cycles around the timer's go-back,
       where the frame to send can fall behind the acknowledge.
     - R3, S1
   * - ``delta_nak``
     - A delta frame negatively acknowledged, with the negative acknowledge
       held back until the next stripe's pass runs. The replay must come from
       the negative acknowledge, not the timer. Then a full stripe is
       acknowledged with its commit held while four more arrive. The fifth
       cannot start and no tag returns before the commit, and after a partner
       rx reset the acknowledged frames come again from the banks.
     - R4, R5, S3
   * - ``partner_stream``
     - Paced back-to-back partner frames with ``m_axis_tready`` high. No
       overflow, error packet or negative acknowledge.
     - R2
   * - ``tready_bursts``
     - ``m_axis_tready`` dropped in random bursts. Pause, overflow and replay
       lose no frame. The run ends with a restart from the partner's side
       while the sink holds the tail of an acknowledged frame in the receive
       FIFO: delivery stays exactly once and ``RESTARTS`` rises by exactly 1.
     - R2, S3
   * - ``flow_control``
     - Partner credit of 4, partner pause, a ``WINDOW`` write while frames
       flow, short stripes. A partner credit of 48 with its commit held must
       stop the engine exactly 32 frames past the commit, and an acknowledge
       held while the commit goes on must stop it exactly 32 frames past the
       acknowledge.
     - R2
   * - ``partner_power_on``
     - The partner's core and tx domains are reset together while the engine
       holds frames of several stripes, some acknowledged and waiting for
       delivery, some delivered with the commit not yet back, and while a
       partner frame is open on ``m_axis``. After the restart every held frame
       is delivered once, in the order in which it was first sent and from no
       later than the frame after the partner's last delivery, with the right
       content. ``RESTARTS`` rises by exactly 1. A frame sent again with a new
       number counts as sent once, so every stripe completes with status 0.
     - S3, M3
   * - ``partner_pause``
     - With ``REPLAY_TIMEOUT`` at 200, the partner holds its pause flag for
       1,000 cycles inside a data frame and again inside a delta frame. The
       frame waits open, no frame is sent twice, ``TIMEOUTS`` does not count
       and every stripe completes with status 0.
     - R2, R3
   * - ``host_stall``
     - With ``REPLAY_TIMEOUT`` at 200, the host stops ``s_axis_tvalid`` for
       1,000 cycles in the middle of a data frame that is being sent, twice.
       Checks as in ``partner_pause``.
     - R3
   * - ``timer_off``
     - ``REPLAY_TIMEOUT`` written as 0. The partner holds its acknowledge for
       8,000 cycles over two stripes, and the engine stops exactly 32 frames
       past it, sends nothing more and resumes when it comes. A data frame that
       fails its CRC once is sent exactly twice, with one replay and one
       negative acknowledge counted. A stripe's last frame that fails twice is
       sent the third time 1,024 cycles (-50 to +100) after the second.
       ``TIMEOUTS`` stays 0.
     - R3
   * - ``no_round``
     - On a line that delays the partner's beats by 200 beats, a tx reset
       restarts the link, and once the partner has accepted a frame the
       engine's core is reset while RESYNC beats of the first handshake are
       still on the line. The engine must not come up before a RESYNC of the
       new handshake can have reached it. Then the partner's own tx reset, and
       its core reset right after the engine delivered one of its frames, with
       exactly two restarts counted.
     - M1, M4
   * - ``reset_access``
     - Core reset in mid-traffic with a first beat offered through it. The beat
       is taken in the first cycle in which ``s_axis_tready`` is high, and its
       segment, read from the banks after the restart, and its stripe's deltas
       match the reference model.
     - R6, S5
   * - ``idle_wake``
     - 3,000 idle cycles with the link up, then one segment, which is sent as
       16 frames and completes with status 0. Then 3,000 more and one partner
       frame, which is delivered.
     - none (clock gating)
   * - ``short_core_reset``
     - Four core resets of one cycle, each inside a delta frame and a few
       payload beats later than the one before, so that pass reads are in
       the lanes. Every lane drops its reads with the top (the read-to-FIFO
       assertion), the closing beat comes first, and a stripe after the last
       reset matches the reference model. ``RESTARTS`` reads 0.
     - R6
   * - ``closing_beat_rx_reset``
     - A core reset of three cycles with ``m_axis_tready`` held low, then an
       rx reset of three cycles while the closing beat is on offer, after
       which the sink takes every beat. The closing beat comes again before
       the first beat of the partner's next frame, and it is the only one.
     - S5
   * - ``counts_link_reset``
     - One frame in each direction fails its CRC, so ``CRC_ERRORS``,
       ``NAKS_SENT``, ``NAKS_RECEIVED`` and ``REPLAYS`` read 1. Then rx
       resets of 1, 7 and 20 cycles, each after 300 idle cycles. Every
       counter keeps its value, and ``RESTARTS`` rises by exactly 1 at each.
     - none
   * - ``restarts_each_reset``
     - A tx reset, seven rx resets and a tx reset, of 1 to 10 cycles, each
       followed by the link coming up again. ``RESTARTS`` rises by exactly 1
       at each.
     - none
   * - ``short_replay_timeout``
     - ``REPLAY_TIMEOUT`` at 60 while the partner sends back to back on a
       line of 30 beats toward the engine, and three full stripes from the
       host. Timeouts repeat, but every frame is delivered and every tag
       returns.
     - R3
   * - ``tx_reset_round``
     - The first part of ``no_round`` with a tx reset in place of the core
       reset, of 10, 14, 18 and 21 cycles in turn. The engine's RESYNC after
       each carries a new round, and the engine comes up only on a RESYNC of
       the new handshake.
     - M1
   * - ``first_frame_nak``
     - With ``REPLAY_TIMEOUT`` at 4,000, the first data frame after power-on
       fails its CRC on its first payload beat, and so does the first after a
       core reset of three cycles. Each is sent again once, within 600 cycles,
       ``REPLAYS`` and ``NAKS_RECEIVED`` rise by 1 and ``TIMEOUTS`` does not.
       The stripe is committed within 2,000 cycles of the frame's first START.
       Behind another run a tx reset of three cycles takes the place of the
       power-on.
     - none
   * - ``core_reset_port``
     - Core resets that fall 1 ns after a core edge. Resets of three cycles
       fall on a partner beat that the sink refuses throughout, on the closing
       beat and on a frame's ``tlast`` beat with ``m_axis_tready`` high from
       the fall on, and just after the sink took a frame's ``tlast`` beat. Two
       resets of 3 ns follow on refused beats, the second across the falling
       core edge. The frame whose ``tlast`` beat was on offer at the fall is
       delivered after the closing beat, and the frame taken before the fall
       is not delivered again.
     - R6, S5
   * - ``both_ends_restart``
     - Both ends take a core reset of three cycles together, then a tx reset
       of four cycles together 20, 30, 42 and 60 cycles after it, on lines of
       12, 18, 30 and 50 beats each way. Each end may then hear the other's
       RESYNC of the round that its tx reset ended. Every case runs first with
       a partner that judges a RESYNC by its echo alone, so that the engine
       must replace a stale record by itself, and then with the partner on
       the rules above. At each line length the partner then takes a tx reset
       as the engine comes up from a tx reset of its own, with the engine's
       heard=0 RESYNC beats still on the line. Last, on the 50-beat line, the
       partner is powered on in the same way after a handshake in its round
       1, so that it repeats the recorded round with another expected number.
       In every case the link comes up within 20,000 cycles and frames pass
       both ways.
     - none

Every run also checks that:

* every tag returns exactly once, in stripe and segment order, and only after
  the partner has committed the stripe's last frame,
* every ``m_axis`` packet without the error flag is the partner's next frame,
  with the right header and data,
* ``m_axis_tvalid`` is 0 at every core edge with ``core_rst_n`` low, from
  power-on, and 0.1 ns after ``core_rst_n`` falls, and once ``core_rst_n`` has
  risen a beat on offer leaves only by a transfer,
* every payload beat the engine sends is allowed by the token bucket,
* a RESYNC with the up flag comes from the engine only within 1.5 us of a
  RESYNC from the partner, since it answers one,
* after every restart the engine announces exactly the frames it has
  delivered,
* a new frame follows the frame order (Scheduler, Frame order) whenever both
  cursors had a frame waiting, also as the first new frame after a go-back.

The read-to-FIFO latency is an assertion in the RTL (``mirror_engine``). A
read in the request register must come back from all four lanes after edge 5,
and a pass also after edges 6 and 7, so the lane FIFO is written within 8
cycles.

A partner of our own design never commits a frame before it acknowledges it.
The held acknowledges above break that rule on purpose, because the scheduler
limits the commit point to the acknowledge point and only such a partner
reaches that path.

Over the twelve runs, line coverage of the RTL is 1,268 of 1,270 lines at the
top and 117 of 117 in the lane. Branch coverage is 504 of 506 at the top and
31 of 31 in the lane. At the top the ``else if (load)`` at line 137 of
``completion_tracker.sv`` never falls through, and no run reaches the
"frame behind the acknowledge" branch of the scheduler's check step (line 664
of ``scheduler.sv``, two lines). One item is excluded: the default
item of the scheduler's issue state, whose fourth code no reset or assignment
produces. ``make sim`` takes about 25 s for all runs, a quarter of it in the
65535-cycle timer of ``bad_start`` and a fifth in ``both_ends_restart``.

The sign-off command's mutant check catches 28 of 30 mutants over all modules
and 17 of 20 in control logic at the top, and 29 of 30 and 19 of 20 in the lane
(``signoff run ... --only mutants`` after the RTL round). We found no port that
can show any of the seven survivors:

* ``u_lane_sw.u_reset.stage2`` stuck at 1: the south-west lane never enters
  reset, so a pass read in flight at a core reset still answers after the
  release. Only the top's read-to-FIFO assertion reads that lane's
  ``rsp_valid``, because the lane FIFO is written on the north-west lane's,
  and all four lanes reload ``rsp_data`` at the same edge for every response.
  ``short_core_reset`` trips the assertion, but the mutant check simulates the
  RTL without its assertions. The same fault in the north-west lane, whose
  response writes the lane FIFO, pushes a stale beat after the release, and
  the lane reader's count of reserved entries goes wrong: no delta frame
  follows and ``short_core_reset`` fails at the ports, where every other run
  passes.
* ``u_desc_fifo``, first stage of read-pointer bit 1, never reset: while the
  write side is held in reset it is clocked at least twice with the read
  pointer at zero, so it is zero when the side is released. In test mode,
  where the reset comes straight from the port, a reset shorter than a cycle
  can leave it set for one cycle, but from a write pointer of 0 or 1 that bit
  alone gives a level of 5 or 6, never the full mark of 4, and the descriptor
  FIFO's level drives nothing else.
* ``packet_epoch`` loaded from every head entry in ``partner_port``: it
  differs from the packet's own epoch only if an entry of another epoch
  reaches the head while the packet is open. A packet opens only on an entry
  of the current epoch, a new epoch closes it at once as stale, and entries
  of the new epoch arrive only after the link is up again, which waits for
  ``settled``.
* ``bank_read`` stuck at 1 in the south-east lane (a write still takes its
  bank): the banks are read in every cycle of the lane clock. The results
  take a read-data register only in the cycle after a requested read has
  loaded it, the P sum of a data read leaves out the banks it does not name,
  and the Q and R registers load only for a pass, which reads every bank. The
  lane clock no longer stops, which costs power only.
* ``resync_count[2]`` inverted at its flop's output in ``link_rx``: the count
  runs through another order of the same 16 values. ``link_tx`` compares each
  update only with the one before and takes the first after a reset of either
  side as a baseline, so it sees every RESYNC as before.
* ``coef_select`` never reset in the lane: a coefficient load in flight at a
  core reset still reaches its set. After a core reset the scheduler owns no
  set, so every delta frame loads its set for all four sources before its
  first pass.
* ``coef_load`` stuck at 1 in the lane: the set and source of the last load
  are written again in every cycle, with that load's values. The top changes
  the lane's coefficient ports only with a load, so the set already holds
  them.

The kind of the last new frame, never loaded, used to survive as well. It
shows only after a go-back whose newest frame is a stripe's last delta frame,
because right after that frame is sent the next stripe's pass is not yet
offered. The partner now checks the kind of every new frame against the frame
order (Scheduler, Frame order) whenever both cursors have had a frame waiting
since before the START five frames earlier, which the descriptor FIFO's depth
makes safe. The ``rmw`` run builds that go-back on purpose. With the
register's load removed in a scratch copy of the RTL, ``rmw`` fails on the
next stripe's first delta frame sent in place of a data frame, and all twelve
runs pass on the design (``make sim``).

``make sim`` gives ``FIGURE stripe_cycles 897``, within the goal of 900 and
0.8 cycles above the pacing budget (The 900-cycle budget). The figure is the
steady state between the third and the ninth of ten stripes. The first stripes
fill the pipeline, and the last one's delta frames run back to back with
nothing behind them, so both ends are left out.


Known weaknesses
----------------

These were found by reasoning, by probes on the RTL or by the project's own
checks, and are not fixed yet.

* A partner that loses its commit announces expected 0. If our uncommitted
  frames include frame 0, this cannot be told from a normal restart in which
  the partner has committed up to frame 255, so we resume at 0 without
  renumbering and take the frames before it as committed. Their stripes then
  complete although the partner no longer holds them. This happens whenever
  the held frames span the wrap from 255 to 0. A flag in the RESYNC beat for
  a commit cleared since the last handshake would tell the two apart.
* In the same way, a partner that loses its commit again before it has
  committed anything announces exactly our commit plus one. We resend from
  there as after a normal restart, and the stripes of frames already sent
  once since the first loss complete with status 1.
* The message model checks a partner that loses its commit, and the
  renumbering that follows, only at a window of 1 with one frame in each
  epoch of the sender, where the announced number never falls after the
  first frame held, so the case above is not reached there.
* Two ends cannot tell a handshake that a reset of the core and tx domains
  together repeats from the one before, so the interface specification
  limits when such a reset may begin (Resets). No testbench run breaks that
  limit, and neither end checks it.
* A delta frame can directly follow its own stripe's last data frame when no
  other data frame is ready.
* Of the scheduler's two "frame behind the acknowledge" branches, only the
  one in the select step is reached, by the ``bad_nak`` run and only with
  its present latencies. A change of pipeline depth can leave it uncovered
  too without any run failing.
* The reset check (``make xcheck``) runs idle inputs only, so unknown values
  that need traffic or a register access to reach an output are not looked
  for.
* The scan stitcher puts a lockup latch, clocked like the launching flop,
  wherever a chain leaves a clock branch. Behind the falling-edge capture
  registers that latch holds the bit until the next rising edge, so a chain
  that passes from them to a rising-edge branch shifts one bit late. No latch
  is needed there, because the rising edge follows half a cycle later.
* A value crossing's destination register loads only through its clock gate,
  which stays shut while the crossing is in reset. An RTL run whose reset is
  low from time zero makes no reset edge, so it starts from zero and not from
  ``RESET_VALUE`` until the first transfer. Only the pause mark has another
  reset value, and the first few IDLE beats of such a run carry the pause
  flag.
* A reset of one domain reaches the other domains' logic only at edges of
  their own clocks, so each side of a crossing learns of a far reset only
  while its clock runs. A link clock that stops while its domain is out of
  reset takes a reset of another domain only when it runs again, and its side
  of a crossing can then act on pointers from before that reset for up to two
  cycles.
* ``m_axis_tvalid`` falls on a receive reset, and ``cpl_valid`` on a transmit
  or receive reset, while a beat or a tag is on offer and not yet accepted.
  AXI4-Stream does not allow this, so the sink must tolerate it.
* Event counts cross from the link domains as 3-bit counts. Eight or more
  events of one kind before the core samples them are counted short by a
  multiple of eight. ``CONTROL_CRC_ERRORS`` is the counter that can see such a
  burst, because it can count every beat.
* ``WINDOW`` and ``PAUSE_MARK`` have no lower limit, and 0 in either stops the
  partner from sending without any error.
* The lane does not check its own requests. A read and a write of one bank in
  the same cycle return the old word to the read, and a read within two cycles
  of a pass overwrites the pass's Q or R. Only the scheduler's reservations
  keep these apart, and the lane's assertion on them is removed by synthesis.
* A probe of short tx resets (1 to 5 cycles) at random phases during traffic
  failed in 1 of 60 seeds with six resets each, and in none of 30 with three,
  where the partner model reported a payload beat with no token stored after
  a reset of one cycle (runs/24). The cause has not been traced, and no run of
  the testbench repeats it.


Clocks, resets and modes
========================

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 26 12 12 36

   * - SDC name
     - source
     - period
     - modes
     - domain
   * - ``core_clk``
     - port ``core_clk``
     - 8.695 ns
     - func
     - everything but the link, lanes included
   * - ``tx_clk``
     - PHY pin ``u_phy/tx_clk``
     - 8.0 ns
     - func, shift
     - ``link_tx``, read side of the core-to-tx FIFOs
   * - ``rx_clk``
     - PHY pin ``u_phy/rx_clk``
     - 8.0 ns
     - func, shift
     - ``link_rx``, write side of the rx FIFOs
   * - ``scan_clk``
     - port ``core_clk``
     - 40 ns
     - shift
     - every flop while shifting

The three functional clocks are asynchronous. Setup uncertainty is 3% of the
period and hold uncertainty is 50 ps. Every crossing goes through a wrapper
(Gray-pointer FIFO, two-flop synchronizer or reset synchronizer) and has
``set_max_delay -ignore_clock_latency`` of 8.0 ns, the shorter period of any
pair, with ``set_false_path -hold``.

Each domain has its own reset port. A reset is asserted asynchronously and
released through a two-flop synchronizer in its own domain. The tx domain and
the core logic behind ``m_axis`` (the receive FIFO's read side, the output
slice, ``partner_port`` and the core side of the tx-to-core crossing, from
which the port takes the epoch) take it once more through ``reset_edge`` in the
link (``u_tx_edge_reset``, ``u_core_edge_reset``), whose first flop takes the
reset at once and whose two flops behind it have no reset. That logic therefore
enters reset at the second or third edge of its clock and leaves it at the
third edge after the domain's reset does. The commit registers and the epoch
are kept across a reset of their domain alone and load from that logic, so its
reset must never change their inputs between edges. No register behind
``reset_edge`` loads from logic that the domain's reset clears at once (``make
reset-crossings``). The ``m_axis`` handshake is the exception, because the
stream protocol wants TVALID low during reset. ``reset_edge`` also gives a
``live`` flag, cleared at once by the reset and set one edge after its output
releases, and ``m_axis_tvalid`` and the transfer are gated with it. The transfer
of a good ``tlast`` beat reaches the commit register through a flop that
catches it and a second that gives it a cycle to settle, with the beat's
sequence number in two flops beside them, so the commit moves two edges after
the transfer and is all or nothing. Until then the port takes its next
sequence from those flops. Every crossing FIFO and value crossing is reset on both
sides while either of its domains is in reset, because a FIFO with one pointer
reset and the other not would deliver stale or repeated entries (Design review
of the architecture plan, R6). Each side takes its own domain's reset as the
logic beside it does (at an edge on the tx side, the receive FIFO's read side
and the tx-to-core crossing's core side, at once elsewhere) and the other
domain's as it arrives, through a ``reset_cross`` of three flops in its own
clock. The first flop holds a reset of any length until the next edge, so the
side enters reset at the second or third edge of its clock after the other
domain does, and leaves it at the third or fourth edge after the other domain's
release. Another domain's reset therefore reaches a domain's logic only at its
own clock edges.

A side reset with its own domain samples the far side no sooner than four of
its own cycles after the reset began, and by then the far side is in reset as
long as neither clock's period is more than 4/3 of the other's. It therefore
never takes a pointer or a value from before the far side's reset. The holding
register of a value crossing has no reset, so a value that the destination is
loading stays stable while the source is reset. While any domain behind a port
is in reset, the port accepts no transfer.

The core reset is released in two steps. ``u_core_reset`` gives
``core_reset_n``, which goes to the four lanes, and each lane releases it again
through a synchronizer of its own (``u_reset``) beside its pins, so no lane
flop's reset crosses the spine. The rest of the core domain takes
``core_reset_n`` through ``u_core_reset_aligned``, of the same depth. The top's
core logic and the lanes therefore leave reset at the same edge, the fourth
core edge after ``core_rst_n`` rises, and a request issued in the first cycle
after the release finds the lanes running. An assertion in the lane checks
that no request arrives while the lane is still in reset.

.. list-table:: Reset of one domain alone
   :header-rows: 1
   :widths: 14 86

   * - reset
     - effect
   * - ``core_rst_n``
     - Clears ingest, the scheduler and its tables, the tracker, the register
       block and the lanes. The banks are not cleared, but all slots are free.
       Tags of stripes in flight never return. The core-to-tx and rx-to-core
       FIFOs are emptied. The commit number is kept. The link restarts, and new
       frames start at the partner's expected number. Ingest drops beats until
       one with the first flag. The first beat on ``m_axis`` after the reset
       is a closing beat with ``tlast`` and the error flag.
   * - ``tx_rst_n``
     - Clears ``link_tx`` and the bucket, empties the core-to-tx and rx-to-tx
       FIFOs and restarts the link. The scheduler keeps its tables and resends
       from the partner's expected number, data frames included, from the
       banks.
   * - ``rx_rst_n``
     - Clears ``link_rx``, empties the rx-to-core and rx-to-tx FIFOs and
       restarts the link. Frames in the receive FIFO are lost and, being
       uncommitted, are resent by the partner. An open ``m_axis`` packet is
       closed with ``tlast`` and the error flag when the reset ends.

The port-by-port behaviour during and after each reset is in the interface
specification (Resets).

Modes
-----

There are two modes, ``func`` and ``shift``. In ``shift``, ``test_mode`` and
``scan_en`` are held at 1 by case analysis. A clock mux (``clock_mux``) at
each PHY clock pin selects ``core_clk``, so all flops shift on ``scan_clk``,
and the reset synchronizers pass the port reset straight through. The PHY keeps
running in ``shift``, so ``tx_clk`` and ``rx_clk`` are defined there too and
their paths to ``scan_clk`` are bounded like any other crossing.


Scan and clock gating
=====================

Full scan is inserted at each level, with chains stitched by location, at most
1,500 flops a chain, and no chain ending on the first stage of a synchronizer.
A lane has 2 chains and the top 18 of its own, so the top has 26 scan inputs
and outputs. The top's synthesis gives 24,386 flops with the registered read
ports of the crossing FIFOs, so 16 chains would hold 1,525 flops each, over
the limit. With 18 they hold 1,355.

The top's flops hang on three clock branches in shift: the ``core_clk`` tree
and the two trees behind the clock muxes of the link domains. The stitcher
groups the flops by branch before it cuts the chains, so only a chain that
spans two groups changes branch, and at that point it passes through a lockup
latch (``sg13g2_dllrq_1``, open while the launching clock is low). The latch
holds the shifted bit for half a scan cycle, so skew between the branches
cannot break hold in shift.

Idle standard-cell power must be at most 15% of full load. Every FIFO entry,
the lane datapath, the coefficient sets and the CRC registers sit behind clock
gates (``clock_gate``, ``sg13g2_slgcp_1``, with ``scan_en`` as the test
enable). The lane's gates sit at the lane's clock root and see early clock, so
their enables come straight from registers and not from deep logic. The idle
ratio is measured on the testbench's idle run against the workload run
(runs/19, The clean-checkout sign-off run, and runs/20, The RTL round after the
first full pass, and the top's trials on it).

In idle only ``core_clk``, ``tx_clk`` and ``rx_clk`` themselves must run. The
link sends and receives IDLE beats, which carry the acknowledge, commit and
pause fields, so its capture registers, state registers, FIFO pointers and
synchronizers see every beat. Everything that holds data between events stops
behind its gate. Before the gates below, the final top of runs/19 spent its
idle power on ungated clock trees and on the clock pins of registers that
load every cycle (``make power-groups``, typical corner):

.. list-table:: Top's own cells, idle against full load, runs/19 (before the gates)
   :header-rows: 1
   :widths: 46 18 18 18

   * - group
     - idle (mW)
     - full load (mW)
     - idle share
   * - clock trees (``core_clk`` 7.8, ``tx_clk`` 4.0, ``rx_clk`` 3.8 mW idle)
     - 15.70
     - 22.72
     - 69%
   * - registers: ``link_tx`` and ``link_rx``
     - 8.43
     - 12.56
     - 67%
   * - registers: stripe table, register block, scheduler, lane reader,
       completion tracker
     - 7.56
     - 7.05
     - 107%
   * - registers: value crossings
     - 2.02
     - 1.96
     - 103%
   * - registers: FIFOs, ingest, partner port and the rest
     - 2.27
     - 20.51
     - 11%
   * - logic
     - 2.70
     - 14.67
     - 18%
   * - total
     - 38.68
     - 79.47
     - 49%

A lane's own cells took 2.38 mW idle against 5.90 mW at full load in the same
run, 1.49 mW of it in its ungated clock tree and 0.83 mW in register clock
pins. The table is measured again on the gated design in the run that
follows the gates.

In the core modules every register that holds its value between events sits
behind a gate for its group (a table entry, a register, a pipeline stage),
and the group's load condition is the enable. A gate in front of flops with an
asynchronous reset is also open during reset, because a reset that is low from
power-on gives simulation no edge to act on. The completion tracker's output
gate leaves ``hold`` out of its enable, because a link reset raises it at any
time, and the load still selects behind the gate. What stays on the free clock
changes in most cycles, counts, or takes the register port's late inputs at
the pins.

.. list-table:: Core flops by clock after synthesis
   :header-rows: 1
   :widths: 20 12 12 56

   * - module
     - gated
     - free
     - on the free clock
   * - ``stripe_table``
     - 566
     - 1
     - ``release_valid``
   * - ``register_block``
     - 348
     - 48
     - request, write, address and write data registers at the pins, ``reg_ack``
   * - ``lane_reader``
     - 190
     - 27
     - active flag, reservation count, gap, set-read shift registers, tail
       timer, request strobes
   * - ``completion_tracker``
     - 617
     - 7
     - ``out_valid``, ``used``
   * - ``ingest``
     - 936
     - 9
     - input slice flags and ready, ``live``, event strobes, lane write and
       data FIFO valid

The PHY's ``tx_clk`` and ``rx_clk`` run in idle, and both link directions then
carry IDLE beats that repeat until a control field moves. The link's datapath
registers therefore load only when a beat brings something new, as listed
below. Every gate's enable comes from registers of its own domain, except the
retime compare, which runs from the falling edge to the rising edge and has
about 1.9 ns to spare in logic alone at the slow corner (*estimate*). A stage
that stops holds the same beat as the one ahead of it, so the PHY still sees
every beat and every received beat is still counted. The capture registers,
the link's state registers, the crossing FIFOs' pointers, read selects and
synchronizers, the value crossings' request and acknowledge toggles and the
reset synchronizers run on every cycle, because they must see each beat or the
other side's pointer.

.. list-table:: Link registers behind clock gates
   :header-rows: 1
   :widths: 34 50 16

   * - registers
     - loaded when
     - flops
   * - ``link_tx`` stage 1
     - a frame is open, a reply or RESYNC beat is due, a descriptor waits, or
       the IDLE beat held differs from the next
     - 259
   * - ``link_tx`` stage 2
     - stage 1 loaded in the cycle before
     - 291
   * - ``link_tx`` output register
     - stage 2 loaded in the cycle before
     - 288
   * - ``link_rx`` retime, one gate a PHY lane
     - the lane's captured bits differ from those held
     - 8 x 36
   * - ``link_rx`` stage 1 bytes, one gate a PHY lane
     - the lane's retime register loaded in the cycle before
     - 8 x 32
   * - ``link_rx`` frame header
     - a frame opens
     - 42
   * - ``link_rx`` first-beat flag and beat count
     - with the held beat and the frame CRC
     - 7
   * - ``link_rx`` partner's control fields
     - a good beat with new bytes, or one after a beat that was not good
     - 39
   * - ``link_rx`` RESYNC fields
     - a good RESYNC beat
     - 26
   * - value crossings, held and destination values
     - a transfer
     - 304
   * - ``partner_port`` tlast, error flag and sequence
     - with the output data
     - 10

The lane gates its own clock as a whole. Its reset synchronizer and the valid
bits of its request register run on ``core_clk`` itself. The request fields
load through ``u_request_gate``, which the request ports' valid bits open,
since they are read only beside a valid bit. Everything else, the banks'
clocks included, runs on ``lane_clk`` from ``u_lane_gate``. Its enable is the
OR of the request valid bits and every valid bit down the pipeline, so the gate
is open from the edge after a request is taken through the edge that ends its
last response. The gates of the coefficient sets, the read-data registers and
the result and response registers hang below it. An idle lane clocks five
flops and its two root gates.


Floorplan
=========

The die is a 1.6:1 rectangle, wider west to east. The host streams,
completions, register port, scan, clocks and resets are on the west edge, and
the PHY is on the east edge at mid-height with its signal side facing west. A
west-to-east spine runs through the middle, with ``u_lane_nw`` and
``u_lane_ne`` above it and ``u_lane_sw`` and ``u_lane_se`` below.

Parity lane
-----------

The SRAMs are not rotated, because their supply pins run upright on Metal4 and
must be crossed by Metal5 straps. They stand in one column as two facing
pairs, R0 above MX, so that each pin channel serves two banks. The read-data
registers sit in the channels under their bits. The multiply-accumulate array
and the control fill a logic column beside the SRAM column, and the pins are
on the edge toward the spine. Each SRAM has a 10 um halo on all sides, and
the channels are placement area beyond it.

.. list-table:: Lane outline (first estimate)
   :header-rows: 1
   :widths: 40 60

   * - item
     - figure
   * - SRAM (``RM_IHPSG13_1P_512x64_c2_bm_bist``)
     - 784.48 x 191.34 um
   * - SRAM column width
     - 784.48 + 2 x 10 = 805 um
   * - SRAM column height
     - 4 x 191.34 + 2 channels of 70 + 20 between pairs + 2 x 10 = 945 um
   * - lane outline
     - 1,190 x 960 um (logic column about 385 um)
   * - standard-cell area
     - 245,000 um2 (13,500 cells, *estimate*)
   * - placeable area
     - 1,142,400 - 4 x 804.48 x 211.34 = 462,300 um2
   * - utilization
     - 245,000 / 462,300 = 53%

Lane utilization is the standard-cell area (clock tree, repair and tie cells
in, fill and decap out) divided by the lane core less the SRAMs and their
halos. The target is 52%. Without the halos the same lane would look like 45%,
which is the mistake the first plan made (Design review of the architecture
plan, R8).

The target holds for the final layout, within 3 points. CI checks the lane
earlier, on its legalized placement, where the tie cells and the placement
repairs are in but the clock tree and the later repairs are not. On the lane
at the frozen outline the later stages added these cells:

.. list-table:: Lane standard-cell area by stage
   :header-rows: 1
   :widths: 40 30 30

   * - database
     - area (um2)
     - utilization
   * - legalized placement
     - 300,857
     - 49.4%
   * - clock tree and its repairs
     - 325,877
     - 53.5%
   * - global and detailed route
     - 333,703
     - 54.8%
   * - ECO round, final
     - 346,750
     - 57.0%

The final lane is 1.153 times the placed one, so the placed lane is held to
52% and 3 points divided by 1.153, which is 45.1% within 2.6. A placed lane
at 47.7% will end near 55%. The factor is measured again when the stages
after placement change what they add.

``SOURCES`` changes the column. At 5 it holds two pairs and a single bank with
its own channel, the lane is about 1,210 um tall and the die about 4,380 x
2,740 um (about 12 mm2). At 3 it holds one pair and a single bank, and the die
width (set by the columns) stays the same. ``SOURCES`` is therefore settled at
the first synthesis, before the floorplan is drawn, the floorplan script
derives the column from it, and the outline is derived again from measured
cell areas at RTL freeze.

Die
---

The width is the sum of the columns, and the height follows from 1.6:1.

.. list-table:: Die columns, west to east (first estimate)
   :header-rows: 1
   :widths: 40 15 45

   * - column
     - width (um)
     - x range (um)
   * - west column (ingest, completions, registers, ``m_axis`` output)
     - 200
     - 0 to 200
   * - ``u_lane_nw`` and ``u_lane_sw``
     - 1,190
     - 200 to 1,390
   * - channel between lanes
     - 60
     - 1,390 to 1,450
   * - ``u_lane_ne`` and ``u_lane_se``
     - 1,190
     - 1,450 to 2,640
   * - link column (FIFOs, ``link_tx``, ``link_rx``, PHY registers)
     - 350
     - 2,640 to 2,990
   * - PHY keep-out
     - 25
     - 2,990 to 3,015
   * - ``u_phy`` (560 x 900 um, R0)
     - 560
     - 3,015 to 3,575
   * - east margin
     - 5
     - 3,575 to 3,580

The die is therefore about 3,580 um wide, and 3,580 / 1.6 = 2,238 gives
2,240 um of height (8.0 mm2). Two lanes take 1,920 um of it, which leaves
320 um, and the spine is 300 um with 10 um at the north and south edges for the
supply straps. The spine carries about 900 west-east nets at its busiest cut
(the data FIFO input and ``m_axis``, 256 bits each, and the write and response
slices of the far lanes). Metal3 and Metal5 both have a 0.42 um pitch, so
300 um give 1,430 tracks, of which the nets use 63%. The PHY sits at mid-height
(y 670 to 1,570) with its 25 um keep-out on the west, north and south sides.

.. list-table:: Lane placement
   :header-rows: 1
   :widths: 20 20 60

   * - instance
     - orientation
     - origin (um, *estimate*)
   * - ``u_lane_nw``
     - N
     - (200, 1,270)
   * - ``u_lane_ne``
     - FN
     - (1,450, 1,270)
   * - ``u_lane_sw``
     - FS
     - (200, 10)
   * - ``u_lane_se``
     - S
     - (1,450, 10)

As built, the top's standard cells needed far more room than the plan's
20,000 cells. The core is sized from their measured area after placement
repair (2.4 mm2) at 55%, beside the lanes with their halos and the PHY with
its keep-out, and its width follows at 1.6:1: the die is 4,043.04 x 2,526.72
um. The extra width goes to the link column (568.6 um), next to the PHY where
the crossing FIFOs sit. The west column, the 60 um channel and the 300 um
spine keep the plan's sizes. The derivation is in
``flow/mirror_engine/config.mk``.

In its own view a lane has its SRAM column on the west, its logic column on
the east and its pins on the south edge. The four orientations turn each
logic column toward the other lane of its pair and each pin edge toward the
spine. The channel between the lanes of a pair is at most 60 um,
and the north and south lanes are separated by the spine. The west edge
carries about 740 signal pins (both streams, completions, register port, scan,
clocks and resets) over 2,240 um, a pitch of about 3 um. The PHY's west side
carries 578 signal pins over 900 um.

Routing layers: the lanes route signals on Metal1 to Metal5, with their grid on
Metal5 and TopMetal1 and their supply pins on TopMetal1. The top routes signals
up to TopMetal1 and power on TopMetal2. Only the PHY's serial and ``refclk``
nets use TopMetal2 for signals.


Power
=====

VDD and VSS enter on TopMetal2 straps at the north and south die edges, which
are the feed points for the static IR analysis. The lanes' TopMetal1 supply
pins connect to the top's TopMetal2 straps, and in the top's own rows the
straps reach the Metal1 rails through the layers between. The static drop
limit of 2% per rail is split between the levels because their drops add:
1.0% (12 mV) in the lane and 1.0% in the top.

``VDDA`` and ``VSSA`` enter on east-edge pins beside the PHY and reach its
TopMetal2 pins on short straps. TopMetal2 carries 16 mA per um of width
(the technology LEF's average DC current limit), so 80 mA needs 5 um, and the
straps are 20 um wide for a factor of 4. Over a run of about 20 um the drop is
80 mA x 0.0145 ohm/sq x 1 square, about 1.2 mV (0.1%). The signoff IR check
draws a macro's whole power on each of its rails, which overstates the PHY's
VDD drop, so the project's strap-current check uses 80 mA on ``VDDA`` and
25 mA on VDD. The PHY's digital VDD and VSS pins are at its north and south
ends on TopMetal2.


PHY interface timing
====================

The PHY's views are written by the project from the SerDes team's figures: a
560 x 900 um block, signal pins on Metal3 along the west side with ``tx_clk``
and ``rx_clk`` at the middle, serial pins, ``refclk``, ``VDDA`` and ``VSSA`` on
TopMetal2 along the east side, and obstructions on all layers.

The 288 transmit output registers and the 288 receive capture registers stand
in rows along the PHY's west side on short branches of their trees.

Transmit
   Data must be at the PHY pin 2.0 ns before the next ``tx_clk`` edge and held
   0.5 ns after it, at all corners. The launch clock comes from the PHY's own
   pin through the mux and the tree, so the path has 8.0 - 0.24 - 2.0 =
   5.76 ns for insertion delay, clock-to-output and the wire. We hold the
   insertion delay at the output registers to about 1.5 ns at the slow corner,
   which leaves about 3.3 ns after a 0.45 ns clock-to-output and 0.5 ns of wire
   (*estimate*) and covers the 5% OCV on the whole path.

Receive
   The PHY's outputs change between 0.6 and 2.4 ns after ``rx_clk`` rises, at
   every corner, because the PHY gives a window and not a corner. Setup is
   timed against 2.4 ns and hold against 0.6 ns at both the slow and the fast
   corner, in the flow's repair and at signoff. The capture registers
   (``capture_fall``) take the data on the falling edge of ``rx_clk``, in the
   middle of the window, and the retime registers (``capture_retime``) take it
   on to the next rising edge. The decode stage therefore sees each beat at the
   same edge as it would behind a rising-edge capture. With a capture branch of
   a mux and two buffer levels (about 0.63 ns at the slow corner) and a 50% duty
   cycle, setup has about 1.6 ns and hold about 3.8 ns to spare at the slow
   corner (*estimate*), so the capture needs no delay cells. The retime path
   has half a cycle, less the capture register's clock-to-output. In shift the
   capture registers run on the falling edge of ``scan_clk``. If one view per
   corner cannot give the timer both ends of the window, the flow reads a
   second view for hold, and the project's flat timing script checks both ends
   at both corners on the placed and the routed design. Runs/19 gives flat
   timing of the rising-edge capture, and runs/20 the falling-edge window at
   global route (Integration notes, PHY black box).
