The clean-checkout sign-off run
===============================

On 2026-12-23 ``make signoff`` ran from a fresh clone with an empty build
folder on a machine with nothing built: every level from synthesis to GDS, the
sign-off command on each with ``--record``, and the project's own checks. This
record gives what each step measured. The clone was of commit 063fb1d; once the
lane's views were written it was pulled to commit 186c0a0, whose changes touch
only the ``signoff`` target and the top's thread counts, none of the lane's
inputs.

How the run was made
--------------------

``make parity_lane-abstract THREADS=4`` from 20:31 built the lane to its ECO
round's layout and views; ``make signoff THREADS=4`` then ran from 22:16 with
the Makefile of commit 186c0a0:

- the top's flow at 14 threads (``TOP_THREADS``, was 12), since its detailed
  route is most of a build;
- the lane's sign-off run (4 cores) and the lane's own checks
  (``check-lane-utilization``, ``power-lane``, ``antenna-strict-parity_lane``)
  beside the top's layout, as soon as the lane's ECO round was done;
- once the top was final, its sign-off run (10 cores, ``TOP_SIGNOFF_JOBS``)
  beside its own checks (``scan-shift``, ``xcheck``, ``power-top``,
  ``supply-current``, ``flat-timing``, ``antenna-strict-mirror_engine``);
- each step's exit status in ``build/signoff_status/`` and a summary
  (``make signoff-summary``) that fails on any failed or missing step.

Before that change the target ran the two sign-off runs and the eight checks
one after another after both levels were final, and the top's sign-off run had
4 cores, against the 10 that its drc group took 88 minutes with in run H.

The lane
--------

Synthesis to detailed route took 20:31 to 21:20 (global route 11 min 44 s,
detailed route 31 min at 4 threads), and the ECO round with its report, GDS and
views 21:20 to 22:16 (19 passes of detailed routing). The round's report is the
same as in runs/18:

.. list-table::
   :header-rows: 1

   * - ECO round (``6_0_eco.rpt``)
     - before
     - after
   * - setup WNS, slow (ns)
     - -1.470
     - -0.520
   * - setup TNS, slow (ns)
     - -145.419
     - -40.886
   * - hold WNS, fast (ns)
     - 0.025
     - 0.003
   * - pins over max slew
     - 28
     - 20
   * - pins over max capacitance
     - 49
     - 8
   * - clock pins over 0.18 ns, slow
     - 0
     - 1
   * - nets routed again, routing violations
     -
     - 901, 0

``signoff run signoff/parity_lane.toml --record -j 4`` (22:16 to 22:27):
SIGNOFF OPEN, 24 groups pass, open slack, clocks and electrical, all on
``signoff/pending``; lock, frozen, rebuilt, levels, goals, faults and record
not applicable (the clone has no locked limits beside it, so lock compares
nothing). Recorded in ``runs/signoff.csv``:

- setup -0.517 ns at the slow corner (``load_q[4]`` to
  ``coef_q_matrix[189]``), 207 of 5,467 endpoints, 40.67 ns in all; hold
  +0.002 ns; recovery +1.375 ns;
- cell area 324,881 um2 in a 1,361.76 x 960.12 um die, wire 1,934,218 um,
  0 routing violations, power 17.11 mW on the workload at the typical corner;
- drc (862 rules, 0 markers), lvs, antenna, ir (VSS 0.061%, VDD 0.032%),
  bench, coverage (100% lines and branches), mutants (28 of 30, control 19 of
  20), gatesim and equivalence pass;
- 20 pins over slew and 8 over capacitance at the slow corner, 2 SRAM
  ``A_DIN[41]`` pins over slew at the typical corner (electrical);
- clock slew 175.18 ps against 150 at ``coef_r[0]/CLK`` at the typical corner,
  1 of 1,711 pins (clocks).

These are the figures of the not-recorded run of runs/18 on the same flow.

The lane's own checks, beside the top's layout:

- ``make check-lane-utilization``: PASS, 53.4% of 608,743 um2 outside the
  banks and halos (target 52% within 3), the floorplan's other eight targets
  met, 1,711 scan flops on two chains of 856 and 855;
- ``make power-lane``: FAIL, idle standard-cell power 40.38% of the
  workload's (9.534 against 23.609 mW), limit 15%;
- ``make antenna-strict-parity_lane``: FAIL, 8 items at 2 places, worst ratio
  200.6 against 200 at (691.4, 267.6) um, from Metal4 up to TopMetal2.

The lane's clock pin
--------------------

``coef_r[0]/CLK`` is the one clock pin over the limit. Placement put
``coef_r[0]`` at (1,022, 828) um, and the tree builder put it on the leaf
``clknet_5_3_0_core_clk_regs``, whose ``sg13g2_buf_8`` stands at (965, 197) um,
689 um of wire away; the leaf's other four registers are within 125 um of it.
At the typical corner the pin read 114.5 ps on the routed lane before the ECO
round and 175.2 ps after it: the round's detailed route rerouted the net
(wire capacitance 146 to 159 fF). Measured on the lane's final database, 11
register clock pins stand 230 um or more from their leaf buffer, all of them
control registers (``coef_r``, ``coef_q``, ``load_q``, ``load_r``,
``read_word``) placed near the middle of their fanout.

A trial (``scripts/clock_far_sinks.tcl``, sourced at the start of
``flow/post_cts.tcl`` in a copy of the lane's build) moved each register clock
pin farther than 150 um from its leaf to the nearest leaf of the same tree with
a free load (20 pins), and gave the others a ``sg13g2_buf_4`` of their own
beside them on the net feeding their nearest leaf (26 pins). At global route
(``scripts/grt_slack.tcl``):

.. list-table::
   :header-rows: 1

   * - lane at global route
     - setup (ns)
     - setup TNS (ns)
     - hold (ns)
   * - the flow
     - -0.14 (``result_q[34]``)
     - -0.33
     - -0.09 (SRAM ``A_DIN[23]``)
   * - far pins moved
     - -0.21 (``coef_q_matrix[60]``)
     - -1.43
     - +0.01

The new buffers hang on the tree's fourth level and stretch its nets, so the
flow does not take the script; the pin stays on ``signoff/pending``.

The top
-------

The top ran from 22:16 to 00:33 at 14 threads, on the lane's views:

- synthesis 1 min 30 s, floorplan 20 s, placement 22:18 to 22:39 (global
  placement 17 min 36 s);
- the tree in 3 min 42 s: the link clock muxes FIRM 67.2 and 78.3 um from
  their PHY pins, two trunk buffers on ``tx_clk`` and two on ``rx_clk``, 201
  delay buffers from the tree builder, and 6,544 hold buffers from the tree
  stage's repair;
- global route 16 min 14 s with its repairs (routing itself 7 min 52 s), no
  overflow, 864 delay cells at the receive capture registers, and the same
  slacks as the run of runs/18 at that stage (``scripts/grt_slack.tcl`` on a
  copy of ``5_1_grt.odb``): setup -0.44 ns at ``u_ingest/spare[111]``, TNS
  -0.97 ns, hold -0.35 ns at ``u_tx_reset_seen/stage1`` ``SCD``, receive
  FIFO clock gate -0.01 ns, transmit +0.01 ns, recovery +2.56 ns;
- detailed route 1 h 27 min 38 s (15 iterations, the flow's end): 150,597
  violations after the first, 1,182 after the fifth, 252 after the tenth and
  31 after the last: 30 shorts and one Metal spacing, all in a window of 17 by
  39 um at (3,566 to 3,583, 1,748 to 1,787) um, between the PHY's
  ``rx_data`` nets and the receive capture registers' nets beside the PHY's
  west edge, where the 864 delay cells stand; after routing the flow's
  antenna check found 376 nets over (the route stage's antenna repair is off);
- fill, final report and GDS 00:27 to 00:33; the flow's own static drop
  analysis read 18.9 mV at the worst point.

The trial top of runs/18 had routed with no violation after 14 iterations, on
the lane's views from before the ECO round's margins; on this lane's views the
receive capture window is where detailed routing stops.

The top's sign-off run
----------------------

``signoff run signoff/mirror_engine.toml --record -j 10`` from 00:33 to 02:10
(the drc group 97 minutes): SIGNOFF FAIL, 17 groups pass (design, placement,
bench, grid, structure, equiv, coverage, gatesim, corners, macros, power,
exceptions, constrained, sdc, mutants, rtl, goals); failed: crossings; open:
size, routing, antenna, ir, drc, lvs, parasitics, slack, clocks, electrical and
levels (the lane's run is OPEN). Recorded: setup -2.065 ns, hold -5.977 ns (shift),
cell area 2,635,500 um2 in the 10.772 mm2 die, wire 14,246,000 um, power
323.07 mW on the workload.

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - crossings
     - FAIL: ``reset/core_rst_n``, the chain left the transmit clock branch on
       ``u_tx_reset/stage1``, whose Q fed ``scan_lockup_1`` as well as its
       second stage (not on ``signoff/pending`` at the run)
   * - routing
     - the 31 violations of detailed route (18 shorts)
   * - lvs
     - 8 shorts, the routing shorts beside the PHY's receive data pins
   * - drc
     - 2 M2.b markers at (3,570.6 to 3,570.9, 1,785.2) um, in the routing
       window; the deck's other rules leave none
   * - antenna
     - 376 nets, worst ``desc_index[1]`` on Metal3 (ratio 935.69)
   * - ir
     - VDD and VSS 1.758% (21.1 mV) at the PHY
   * - parasitics
     - the 33 serial and reference-clock nets
   * - slack
     - func setup -2.065 ns (350 of 50,855 endpoints), ``capture[6]`` to
       ``stage1_control_bad``; func hold -0.294 ns slow, -0.158 ns fast at
       scan ``SCD`` pins of the lane FIFO; recovery -0.421 ns at
       ``u_rx_reset_seen/stage2``; shift hold -5.977 ns, removal -3.722 ns,
       output hold -0.399 ns
   * - clocks
     - clock slew 546.4 ps at typical on 569 pins, port skew ``rx_clk``
       0.718 ns, ``scan_clk`` 4.522 ns
   * - electrical
     - 199 slew and 118 capacitance pins at the slow corner
   * - size
     - 72,592 cells against 60,000

The worst setup path shows the cause of the largest miss: the receive capture
register ``capture[6]`` (``sg13g2_sdfrbpq_1``) drives 335 fF with a 2.1 ns
transition, and two ``sg13g2_xnor2_1`` after it switch with 1.2 ns transitions;
the path takes 9.2 ns from the register's clock pin. Global route's capture
delay cells came after the last repair of the flow, and the top has no ECO round
on its routed database, whose slew, capacitance and setup repair such a path
needs. The receive tree's insertion is 3.1 ns at the slow corner, with the mux,
four trunk buffers and ten levels.

The top's own checks
--------------------

Beside the sign-off run, in ``make signoff``'s chain:

- ``make scan-shift``: PASS, the lane's 2 chains (856, 855) and the top's 26
  (at most 1,392 flops, 25,049 in all, two lockup latches) shift a pattern
  through;
- ``make xcheck``: PASS, 6 outputs known in reset and over 400 core cycles
  after its release (14 s);
- ``make power-top``: FAIL, idle standard-cell power 46.76% of the workload's
  (48.19 against 103.06 mW), limit 15%;
- ``make supply-current``: PASS, VDDA and VSSA straps 4.00 times their 80 mA,
  the PHY's VDD and VSS pieces 3.84 times their 25 mA;
- ``make flat-timing`` (8 minutes): FAIL. Functional, slow: setup -2.057 ns,
  hold -0.295 ns, the north-west lane's outputs -0.719 ns, PHY receive hold
  -0.172 ns against the 0.6 ns turn, PHY transmit and receive setup met;
  fast: hold -0.152 ns, PHY receive hold +0.272 ns. Shift: hold -5.979 ns slow
  and -2.579 ns fast, with the scan clock at the top's port registers between
  3.8 and 11.4 ns (mean 6.4) at the slow corner;
- ``make antenna-strict-mirror_engine``: FAIL, 3,979 items at 879 places,
  worst ratio 941.3 at (2,295.6, 1,040.3) um, from Metal2 to TopMetal2
  (39 minutes in a run of its own beside the chain, ``ANTENNA_DIR`` apart;
  the chain's own run of it gave the same, 01:06 to 01:47).

The summary
-----------

``make signoff`` ended at 02:10, 5 hours 39 minutes after the lane started
(``make signoff-summary``): pass for the lane's sign-off run (OPEN, exit 0),
``check-lane-utilization``, ``scan-shift``, ``xcheck`` and ``supply-current``;
FAIL for ``power-lane``, ``antenna-strict-parity_lane``, the top's sign-off run,
``power-top``, ``flat-timing`` and ``antenna-strict-mirror_engine``; so the
target failed, as it must while any of them does. Both levels' recorded rows
are in ``runs/signoff.csv``.
