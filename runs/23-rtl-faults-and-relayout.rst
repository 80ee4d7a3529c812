Five RTL faults at the ports, the size limits, and the layout that follows
==========================================================================

On 2026-12-25 five faults of the top's RTL were mended in one round, each
with a testbench run that fails before the mend and passes after it. The
limits of both levels were set back to the specification's cell estimates,
and CI's floorplan check moved to the legalized lane. A clean-checkout
``make signoff`` then started on commit cafc8c2, on a machine whose build
cache was empty. The clone's later pulls changed only documents and
``signoff/pending``.

The RTL round
-------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend (commit)
     - run, before and after
   * - the closing beat owed after a core reset is lost when an rx reset
       withdraws it
     - ``sink_open`` was cleared by the core reset, so the withdrawn closing
       beat was not owed again
     - ``sink_open`` is set by the core reset and cleared by an accepted
       ``tlast`` (d562555)
     - ``closing_beat_rx_reset``: "first m_axis beat after a core reset is not
       a zero closing beat (tlast 0 tuser 01000a000)", then a 31-beat frame;
       passes after
   * - ``CRC_ERRORS``, ``NAKS_SENT`` and ``NAKS_RECEIVED`` gain one at an rx
       reset, and a tx reset's own restart is not counted
     - the crossing's destination cleared at once through its reset
       synchronizer while the core's seen counts cleared an edge later; the
       core took the first count after a tx reset as its baseline
     - counts are taken only while the crossing is out of reset, and a reset
       of the far domain alone sets the seen counts to 0 (ea4a612)
     - ``counts_link_reset``: "counter 020 rose from 1 to 2 at an rx reset of
       1 cycles on an idle link", and 024, 028; ``restarts_each_reset``:
       "RESTARTS rose by 0 at reset 9 (tx, 5 cycles), expected 1"; both pass
       after
   * - a ``REPLAY_TIMEOUT`` below about 140 cycles livelocks the link
     - the timer was cleared only by ``ack_step``, which the frame in hand
       blocks, and every go-back put that frame in hand again
     - the timer is held at zero while a received acknowledge waits to be
       taken (e7cec74)
     - ``short_replay_timeout`` (``REPLAY_TIMEOUT`` 60, 30-beat line): "not
       quiet after 20000 cycles", 0 of 2 tags, ``TIMEOUTS`` 322; passes
       after with ``TIMEOUTS`` 16
   * - a reset of one domain reaches the other domains' logic asynchronously
     - each crossing's far side and the core's views of ``tx_rst_n`` and
       ``rx_rst_n`` were cleared by the far reset directly, and fed data
       logic (``data_ready``, ``desc_ready``, ``lane_free``, ``cpl_valid``)
     - each side takes the far domain's reset through ``reset_cross``, whose
       first flop alone sees the far reset, so the reset reaches the side's
       logic at an edge of its own clock; the reset waivers name only the
       synchronizer chains (a50ba67)
     - sign-off's crossings check with the narrowed waiver, below
   * - the restart round steps on every ``tx_clk`` edge of a tx reset
     - ``round_entry`` includes ``fresh``, which the tx reset holds high
     - the epoch steps once, at the reset's release (6173b4b)
     - ``tx_reset_round`` (``no_round`` with a tx reset of 10, 14, 18 and 21
       cycles second): "engine RESYNC after its tx reset of 10 cycles carries
       round 1, as before the reset"; passes after

Each new run failed on the RTL before its mend with the lines quoted, and all
25 runs of ``make sim`` pass after the round (``stripe_cycles`` 897).
Scratch probes outside the testbench gave the wider figures:

- closing beat: with rx resets of 3 and 8 cycles the closing beat was
  accepted 7 and 8 cycles after the release, and every partner frame was
  delivered.
- counters, the engine as its own partner: rx resets of 1 to 20 cycles on
  ten seeds raised the three counters to 2 in 130 of 130 runs before, and in
  none after, with ``RESTARTS`` up by exactly one a reset; a tx reset, seven
  rx resets and a tx reset missed the ninth restart in 40 of 40 seeds before,
  and none after.
- replay timer, the engine as its own partner at ``REPLAY_TIMEOUT`` 60 to 136
  and line delays of 8 to 70 beats: 0 of 40 seeds passed before, 40 of 40
  after (at most 24 timeouts); values of 1 to 59 and 137 to 2,000 pass too.
- restart round: tx resets of 1, 2, 3, 7, 15 and 100 ``tx_clk`` edges moved
  the epoch by 4, 5, 6, 10, 18 and 103 before, and by 1 each after.

The round changes some port timing, which the interface specification now
gives. The core's view of a tx or rx reset asserts at the second or third
core edge after the port falls, where it was at once; ``cpl_valid`` falls
with it, ``m_axis_tvalid`` at the third or fourth edge after ``rx_rst_n``
falls (the first before), and ``s_axis_tready`` rises again at the fourth to
sixth edge after the release (the third before). The testbench's check of a
withdrawn ``m_axis`` beat follows the new window.

Reset crossings
---------------

The reset entries of ``signoff/mirror_engine.toml`` now name, with ``to``,
the reset synchronizer chains that each reset may reach. With them, sign-off's
crossings check on the synthesized top (``--only crossings``, with the
synthesis database standing in for the layout's, since the check needs one)
failed on the RTL before the mend with 24 unlisted crossings, for example:

::

    func tx_rst_n asynchronous u_tx_reset_seen.stage2 core_clk UNLISTED
    func u_tx_reset.stage2 tx_clk u_link.u_data_fifo.u_wr_reset.stage2 core_clk UNLISTED

The same netlist passes every reset item under the old waiver. After the mend
no crossing is unlisted in func or shift, and 12 of 13 items pass. The one
that fails, before and after, is the ``scan_out`` entry, which matches nothing
before scan is inserted. The full check runs on the final layout in sign-off.

On this run's top after its tree stage, with the tree database standing in for
the final layout the same way (scan stitched, the lanes' final views), the
crossings check passes every item in func and shift. The only failure was the
``mirror_engine:crossings`` row of ``signoff/pending`` from runs/19 (a scan
lockup latch behind a synchronizer's first stage), which no longer fails and
has come out.

The top synthesizes to 75,172 cells, against 75,601 before the round.

Size limits
-----------

The limits now carry the specification's estimates, 13,500 cells for the lane
and 20,000 for the top. Sign-off's size check allows 1.5 times that. The lane
passes with 17,432 cells. On this run's synthesis the top's check reads

::

    fail cells: 70472 cells (at most 30000), buffers and ties aside; 20000 planned

of 75,172 cells in all, since the three crossing FIFOs keep about 17,100 flops
of storage. ``signoff/pending`` lists the miss.

CI's floorplan check
--------------------

CI now judges the lane's utilization and bank halos on the legalized
placement that it already builds for the early abstract
(``check-lane-placement``). The final target over the lane's growth from
placement to the final layout gives the placed window:

.. list-table::
   :header-rows: 1

   * - lane database (one build at 3 threads)
     - area (um2)
     - utilization
   * - legalized placement
     - 300,857
     - 49.4%
   * - clock tree
     - 325,877
     - 53.5%
   * - routed
     - 333,703
     - 54.8%
   * - ECO round, final
     - 346,750
     - 57.0%

52% within 3 over the factor 1.153 is 45.1% within 2.6. The lane reads
49.4%, the same miss as the final lane's, and the target prints it as open
while ``signoff/pending`` lists ``lane_utilization``; any other failing rule
fails CI. The bad input (``floorplan-bad-input``: one cell moved 2 um east of
the lowest bank and a copy of every other logic cell) fails both rules:

::

    FAIL utilization 79.8% ...
    FAIL bank_halos 1 cells within 10 um of a bank
    floorplan-bad-input: failed as expected

CI places only the lane. On this run's placed top, ``scripts/check_floorplan.tcl``
at the placed stage (``make check-floorplan``'s setting, outside CI) passes
every rule: no cell within 25 um of the PHY or within 10 um of a lane, 60 um
channels, every lane pin facing the spine, and 25,399 scan flops on chains.

CI (``.ci/run`` on a clean clone, empty ``HOME``) passed in 644 s on commit
bd76513 and in 738 s on d8fcd40, beside the top's ECO round.

The lane
--------

``make parity_lane-abstract THREADS=8`` stopped first at the lane's tree
stage, right after the split of clock buffers over the fanout limit:

::

    clock buffers added for the fanout limit: 2
    [ERROR EST-0104] inconsistent parasitics state
    Error: cts.tcl, 90 EST-0104

The split's new nets had no parasitics, and the hold repair that follows
refuses to start on that state. Commit 86b8535 estimates them first, and the
second attempt built the lane from the tree stage to its views at 8 threads
(02:52 to 03:49, the ECO round 24 minutes of it).

.. list-table::
   :header-rows: 1

   * - ECO round (``6_0_eco.rpt``)
     - before
     - after
   * - setup WNS, slow (ns)
     - -1.341
     - +0.166
   * - setup TNS, slow (ns)
     - -15.462
     - 0
   * - hold WNS, fast (ns)
     - +0.026
     - +0.040
   * - pins over max slew
     - 129
     - 1
   * - pins over max capacitance
     - 164
     - 7
   * - clock pins over 0.18 ns, slow
     - 1
     - 0
   * - nets changed, routing violations
     -
     - 1,279, 0

The round sized 1 cell for setup and 13 drivers over their limits on the
routed wires, and routed 59 nets again after that.

``signoff run signoff/parity_lane.toml --record -j 4`` (04:21 to 04:33):
SIGNOFF OPEN, 27 groups pass, electrical open and listed. A first start of
the run inside ``make signoff`` was stopped after two minutes, since
``signoff/pending`` still held the slack and clocks rows, which a run that
meets them fails ("nothing fails under the pending row ... remove the row",
seen in a run without ``--record`` on the same lane). Recorded in
``runs/signoff.csv``:

- setup +0.164 ns, hold +0.041 ns, 8,130 timed endpoints; port skew and
  clock slew pass;
- cell area 346,750 um2, wire 1,956,530 um, power 18.0 mW on the workload at
  the typical corner; IR drop VSS 0.109%, VDD 0.042%; drc and lvs clean;
- coverage 105 of 105 lines and 27 of 27 branches; mutants 29 of 30 and 19
  of 20 (control), the survivors ``coef_select`` never reset and
  ``coef_load`` stuck at 1.

The electrical group's items: 1 pin over slew (``_1285_/A`` 2.523 ns against
2.507) and 7 over capacitance at the slow corner (``write_addr[1]$_DFF_P_/Q``
396.3 fF, the delay cell ``hold5278/X`` 368.6 fF and five more, against
300), 2 at typical and 1 at fast, and ``scan_out[0]``, whose
chain's last flop meets the port with no buffer. The tree's fanout split
left no clock net over 8 loads, and the SRAMs' ``A_DIN`` slew passes.

The lane's own checks:

- ``make check-lane-utilization``: FAIL, 57.0% against 52% within 3 (runs/22:
  56.9%).
- ``make power-lane``: PASS, 8.20% against 15%.
- ``make antenna-strict-parity_lane``: FAIL, 34 items at 8 places, worst ratio
  204.3 against 200 at (935.7, 36.8) um from Metal3 up, the other places at
  200.1 from Metal4 up (runs/22: no item). Sign-off's antenna check passes
  the same GDS.

The top
-------

The top's flow ran at 14 threads beside the lane's sign-off. Synthesis to
detailed placement took 04:16 to 04:33, and the tree stage to 04:37 (its fanout
split added one clock buffer; its hold repair, on placement estimates, 1,522
hold buffers for 1,908 endpoints in 99 s). The placed top passes the
floorplan check above.

Global route had no overflow (Metal2 50.0%, Metal3 50.6% of capacity). Its
repairs then took the stage to 1 hour 42 minutes, against 18 minutes in
runs/22. The setup repair on global-route parasitics took the worst setup
from -0.355 to -0.128 ns in 40 passes. The hold repair started from 719
endpoints and ran 720 passes in 5,713 s:

::

    [INFO RSZ-0046] Found 719 endpoints with hold violations.
          0 |       0 |       0 |            0 |    +0.0% |  -0.333 | -20.898 | u_link/u_lane_fifo/g_entry[29].value[174]$_DFF_P_/D
        390 |       0 |      40 |            0 |    +0.1% |  -0.144 |  -0.181 | u_link/u_rx_slice/skid_data[141]$_DFF_P_/D
        720 |       0 |      35 |            0 |    +0.1% |  -0.144 |  -0.181 | u_link/u_rx_slice/skid_data[141]$_DFF_P_/D
    [INFO RSZ-0032] Inserted 6 hold buffers.

By pass 390 the total was down to -0.181 ns, and the last 330 passes put in
and took out buffers without changing it, for 6 hold buffers net. The worst
endpoint, a register of the receive slice in front of ``m_axis``, stayed at
-0.144 ns. The stage's repair has no pass limit that the flow sets. Since the
ECO round repairs hold again on the extracted wires, the next run can end the
global-route hold repair early (a negative ``HOLD_SLACK_MARGIN`` for that
stage alone, set in the top's global-route hook); it was not changed during
this run, so that the run's later stages keep their inputs.

``scripts/grt_slack.tcl`` on the globally routed top (both corners loaded):

::

    worst slack max 0.02
    worst slack min -0.10
    tns max 0.00

The worst setup endpoint is ``u_link/u_rx_fifo/pop_data[128]`` (+0.02 ns) and
the worst hold ``u_link/u_rx_slice/skid_data[111]`` (-0.10 ns). runs/22 read
setup -0.46 ns and hold -0.09 ns at the same point.

The clock figures at global route (``scripts/clock_insertion.tcl`` on
``5_1_grt.odb``, func mode, placement estimates):

.. list-table::
   :header-rows: 1

   * - corner
     - core mean (skew) (ns)
     - lanes' clock pins
     - link transmit mean
     - link receive mean
     - PHY receive setup / hold (ns)
     - PHY transmit setup / hold (ns)
   * - slow
     - 5.212 (1.578)
     - 1.921
     - 2.442
     - 3.216
     - +1.617 / +3.716
     - +2.329 / +1.797
   * - fast
     - 2.542 (0.810)
     - 1.091
     - 1.119
     - 1.642
     - +1.300 / +4.162
     - +4.130 / +0.462

The core's skew at the slow corner is 1.578 ns against 1.200 in runs/22 (4.214
to 5.793 ns over 17,402 pins).

Detailed route took 43 minutes at 14 threads (06:20 to 07:03) and ended
with no violation after twelve passes (123,976, 47,602, 43,336, 1,645, 85,
then single figures). runs/22 took 53 minutes. The picture
``runs/mirror_engine.route.png`` is this routed top, before its ECO round.

The top's ECO round started at 07:12 on the routed top. On the extracted
wires its repair found 152 setup endpoints (worst -0.913 ns at
``u_link/u_rx_fifo/pop_data[279]``) and 126 hold endpoints (worst -0.262 ns),
and left setup at -0.369 ns and hold met within its 0.05 ns margin (122 hold
buffers). The new step then moved the round's cells that had landed in a
lane or a blockage out of it and repaired again where they stood:

::

    legalize: 61 cells moved out of blocks and blockages, farthest 450.3 um
    [INFO RSZ-0094] Found 107 endpoints with setup violations.
    ...  -0.732 ... u_link/u_rx_fifo/pop_data\[18\]$_DFF_P_/D
    final ...  -0.194 ... clone_1_u_link/u_partner_port/u_out_gate/u_gate/GATE
    [INFO RSZ-0033] No hold violations found.
    legalize: 0 cells moved out of blocks and blockages, farthest 0.0 um

So the moved cells cost 0.36 ns where they now stand, which the second repair
took back to -0.194 ns on its estimates, and the legalization after it moved
cells 52.9 um at most. On the top of runs/22, without the step, legalization
moved 915 cells, one of them 970 um, after the repair.

The round changed 3,384 nets, and its detailed route of the whole top then
started. After five passes it held 527 violations (423
shorts and 104 Metal2 spacing), and after eight 417:

::

    [INFO DRT-0199]   Number of violations = 527.
    [INFO DRT-0199]   Number of violations = 504.
    [INFO DRT-0199]   Number of violations = 417.

Of the fifth pass's violations 477 lie in one window, x 2,900 to 3,100 um and
y 900 to 1,100 um, between the transmit logic of ``u_link_tx`` and the lane
FIFO's entries (shorts such as ``u_link/u_lane_fifo/net55247`` against
``u_link/net64225`` on Metal2), and 43 beside the PHY near (3,500, 1,700) um.
The main detailed route had cleared the same top in twelve passes, so the
crowding there is new with the round's cells, and its cause has not been
traced. The passes took about seven minutes each, and the run was stopped in the
round's ninth pass, before its limit of fifteen.

Not run
-------

- The top's ECO round to its end, the top's final report and GDS from it,
  the top's sign-off run and the top's own checks (scan shift, four-state
  reset check, idle power, PHY strap current, flat timing, strict antenna
  reading). The stages up to the detailed route have their stamps, so a
  ``make signoff`` from the same build folder goes on at the ECO round.
- ``make handoff``, ``signoff run --release`` and a release tag.
