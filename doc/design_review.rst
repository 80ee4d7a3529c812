==========================================
Design review of the architecture plan
==========================================

Cases R1 to R9 are the faults of the architecture plan (Design review of the
architecture plan, R1 to R9). Cases S1 to S5 were found when the fixed
protocol and pacing were worked through again, and cases M1 to M6 are faults
that the Murphi models found beyond the plan. Each row gives the fix and what
covers it: a testbench run (``+test=NAME``), a model variant that must fail
(``make model-faults``, described in ``model/README.rst``) or a project script.
Every S and M case is fixed in the RTL. The test plan is in the specification
(Verification).

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A pass read holds three transmit FIFO entries for the whole
       reservation loop, so an 8-entry FIFO allows two reads in flight and a
       stripe takes about 1,125 cycles.
     - high
     - Each FIFO is sized from its loop (specification, FIFO depths), and a
       frame's START waits until its source holds enough beats.
     - ``workload`` (``FIGURE stripe_cycles`` at most 900, no transmit FIFO
       dry-out inside a frame)
   * - R2
     - Back-to-back 34-beat frames arrive faster than ``m_axis`` drains them,
       so an 8-beat receive FIFO overflows by the fifth frame and replays
       livelock when ``tready`` drops.
     - high
     - Payload paced to the drain rate, 16-entry receive FIFO with one entry
       reserved for the closing beat, pause flag, overflowing frame closed
       with error and resent after the pause.
     - ``partner_stream``, ``tready_bursts``, ``flow_control``
   * - R3
     - The negative acknowledge for a bad frame is lost, later frames are
       dropped without answer, the window runs out and the link waits for
       ever.
     - high
     - Negative acknowledge repeated in each non-payload beat, control fields
       on idle beats, replay timer.
     - ``bad_start``, ``bad_nak``, ``link_messages.m``
   * - R4
     - No unit sends a commit, so completions never return and the fifth
       stripe finds no slot.
     - high
     - Commit on delivery of the last beat without error, cumulative commit
       in each non-payload beat, tags returned on the stripe's last commit.
     - ``workload`` (every tag returns exactly once), ``scheduler_pipeline.m``
       (every stripe completes), variant ``free-at-ack``
   * - R5
     - A replayed delta frame has no record of the stripe's slots or
       coefficients, and a new pass overwrites the coefficients still in use,
       so wrong Q and R parity is committed.
     - high
     - Stripe table with slots and coefficients, replay rows by stripe, kind
       and index, whole-word delta frames, two coefficient sets carried down
       the pipeline.
     - ``delta_nak`` and ``rmw`` against the reference model,
       ``scheduler_pipeline.m``
   * - R6
     - A reset of one domain leaves the other side of a crossing FIFO
       running, so stale or repeated entries are sent and the link's
       sequence numbers no longer match.
     - high
     - Both sides of a crossing FIFO reset together, link restart handshake,
       ports held not ready, open ``m_axis`` packet closed with error.
     - ``core_reset``, ``tx_reset``, ``rx_reset`` (reset in mid-traffic and a
       transfer in the first cycle after), restart in ``link_messages.m``
   * - R7
     - The receive window's late end was timed only at the slow corner and
       its early end only at the fast corner, hiding a hold miss of about
       0.35 ns on all 288 capture registers.
     - medium
     - Both ends timed at both corners in repair and signoff, about 0.4 ns of
       delay cells budgeted at each capture register.
     - flat timing script on the placed and the routed design
   * - R8
     - The lane reached 52% only by leaving out the SRAM halos (62% with
       them), and the die columns left almost no margin.
     - medium
     - 10 um halos, lane 1,190 x 960 um (53%), die about 3,580 x 2,240 um,
       re-derived at RTL freeze.
     - utilization and channel script on the placed lane and top
   * - R9
     - Five banks are 957 um of SRAM, more than the lane's height, after the
       spine, PHY and pins were placed around it.
     - medium
     - ``SOURCES`` settled at the first synthesis, floorplan script derives
       the SRAM column from it.
     - first-synthesis run record in ``runs/``, floorplan run at the chosen
       ``SOURCES``
   * - S1
     - Control fields in idle beats are outside the CRC, so a line error can
       turn an acknowledge or commit into a wrong one.
     - high
     - Control CRC over bytes 0 to 11 of every non-payload beat, all control
       fields of a beat ignored when it fails.
     - Fixed. ``bad_nak`` (commit byte changed in an idle beat), variant
       ``no-control-crc``
   * - S2
     - After delivering frames, the partner's receive domain alone is reset
       and forgets what it delivered, so replayed delta frames are applied
       twice and cancel.
     - high
     - Commit number kept across single-domain resets and exchanged in the
       RESYNC handshake, replay from the partner's expected frame.
     - Fixed. ``rx_reset``, variant ``commit-from-tx``
   * - S3
     - A frame already acknowledged but still in the partner's receive FIFO is
       lost by a partner rx reset, and its slots have been freed.
     - high
     - Slots and replay entries held until commit, restart replays from the
       first undelivered frame.
     - Fixed. ``rx_reset`` (acknowledged frames in the receive FIFO at the
       reset), variant ``release-at-ack``
   * - S4
     - Pacing by a sliding 23-in-25 window needs two idle beats in every
       frame, and a stripe misses 900 cycles.
     - high
     - Token bucket in ``link_tx`` (specification, Pacing by token bucket).
     - Fixed. ``workload``, ``FIGURE stripe_cycles`` within 900
       (specification, Verification)
   * - S5
     - A core reset in the middle of a host segment misframes ingest, and a
       packet left open on ``m_axis`` runs into the next one.
     - medium
     - First flag in ``s_axis_tuser[47]``, beats dropped until a first beat,
       first ``m_axis`` beat after a core reset closes any open packet with
       ``tlast`` and the error flag.
     - Fixed. ``core_reset`` (reset in mid-segment with a packet open)
   * - M1
     - A RESYNC left from the previous handshake completes a new restart,
       and the side acknowledges a frame never sent.
     - high
     - Restart round sent and echoed in RESYNC beats. A heard RESYNC counts
       only if it echoes the side's own round.
     - Fixed. Variant ``no-round``, ``no_round`` (a core reset while RESYNC
       beats of the first handshake are still on the line).
   * - M2
     - A side comes up on the partner's first RESYNC before sending a heard
       RESYNC of its own, so the partner never comes up.
     - high
     - Up flag in RESYNC beats. An up side answers such a RESYNC once with
       the flag set, and a RESYNC with the flag is never answered and never
       restarts the link.
     - Fixed. Progress property of ``link_messages.m`` (no separate
       variant). ``core_reset``, ``tx_reset``, ``rx_reset`` bring both sides
       up.
   * - M3
     - A restart that keeps the receive FIFO merges a half-forwarded frame
       into the next ``m_axis`` packet.
     - high
     - Every restart drops the open frame, empties the receive FIFO and
       closes an open ``m_axis`` packet with ``tlast`` and the error flag.
     - Fixed. Variant ``no-flush``, ``core_reset``
   * - M4
     - RESYNC beats sent before the core's commit reaches ``link_tx``
       announce an expected number that is not final.
     - high
     - IDLE beats instead of RESYNC until the core commit has reached the tx
       copy for the current round.
     - Fixed. Variant ``early-resync``, ``core_reset``
   * - M5
     - A delta replay loads a coefficient set while another stripe's pass
       reads of that set are still in the lane, so wrong Q and R parity is
       sent.
     - high
     - Reuse the stripe's set, else an unowned set, else the other one, and
       load only while no pass read of that set is in flight.
     - Fixed. Variant ``set-overwrite``, ``delta_nak``
   * - M6
     - A data replay of a segment that ingest is still writing reads a word
       that was never written.
     - high
     - A data replay waits until its own frame's words are written.
     - Fixed. Variant ``early-replay``, ``bad_start``


Corrections after the first full pass
=====================================

The first full pass (runs/19) led to a round of RTL corrections, and these
were read again against the requirements (Design review of the architecture
plan, Review of the corrections after the first full pass). Cases C1 to C3 are
the faults found in them.

.. list-table::
   :header-rows: 1
   :widths: 5 31 8 30 26

   * - case
     - failing case
     - severity
     - fix
     - covered by
   * - C1
     - Receive capture on the rising edge of ``rx_clk`` needs the clock mux
       and two buffer levels to reach 288 registers with a fanout of 8, about
       0.63 ns at the slow corner, against a hold bar of about 0.48 ns, and
       the registers need about 4,840 um of row beside the PHY.
     - high
     - The PHY's data are captured on the falling edge (``capture_fall``,
       clocked through ``u_capture_clock_invert``) and retimed per PHY lane
       on the next rising edge, so downstream latency is unchanged. The PHY's
       views state a duty cycle of 45% to 55%. The capture registers stand in
       a fence along the PHY's receive pins (``flow/mirror_engine/capture_rows.tcl``),
       and the delay cells of the rising-edge capture are gone.
     - PHY receive setup and hold at both corners at global route
       (``scripts/clock_insertion.tcl``) and in ``make flat-timing``, also at
       the duty cycle limits; every bench run passes through the capture.
   * - C2
     - Idle gates as first proposed lose requests: a lane gate open only with
       a read in flight drops bank writes and coefficient loads, a gate at the
       lane's clock pin starves its reset synchronizer, and a FIFO side gated
       while empty or full never sees the other side's pointer.
     - high
     - The lane's gate (``u_lane_gate``) is opened by the valid bits of its
       request register, which runs on ``core_clk``, and by every valid bit down
       its pipeline, through the edge of the last response. The lane's reset
       synchronizer runs on ``core_clk``. The FIFOs gate only storage, prefetch
       and data registers.
     - ``reset_access`` (a host beat in the first cycle after a core reset,
       and the lane access it causes), ``idle_wake`` (3,000 idle cycles ended
       by one segment), the lane's assertion that no request arrives while it
       is in reset, ``make power-lane`` and ``make power-top``.
   * - C3
     - A register in the lane FIFO's write port, offered for the north-west
       lane's -0.719 ns, moves R from edge 8 to edge 9 against the 8-cycle
       bound.
     - medium
     - Withdrawn. The lane FIFO is still written at edges 6 to 8, and the
       path is left to placement and repeaters.
     - The read-to-FIFO latency assertion in ``rtl/mirror_engine.sv`` (every
       bench run) and ``make flat-timing`` (``u_lane_nw`` outputs).
