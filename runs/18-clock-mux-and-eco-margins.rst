The link clock muxes' place, the ECO round's margins and the clean-checkout run
================================================================================

Three things were settled on 2026-12-23, each at the stage that shows it: the
receive clock's lateness in the trial top of runs/17 (at global route), the
setup that the lane's ECO round lost (after the round), and whether the lane
repeats from an empty build folder (its databases). The clean-checkout
``make signoff`` then started from an empty build folder on the resulting
flow. The layouts in runs/ and the README's figures are still run H's.

The lane from an empty build folder
-----------------------------------

A fresh clone of commit 4b5ceab with an empty build folder ran
``make parity_lane-abstract THREADS=4``: synthesis to the ECO round's layout and
its views in 58 minutes (14:53 to 15:51). The ECO round's ``6_final.odb`` and
``6_final.sdc`` and the four views (LEF and three Liberty files) have the same
SHA-256 sums as the next run's lane of runs/17, built in another folder, so at a
fixed thread count the lane repeats bit for bit.

Its sign-off run (``signoff run signoff/parity_lane.toml --out ... -j 4``,
without ``--record``, about 10 minutes) passed 25 groups, drc, lvs, antenna, ir
and routing among them, and left slack and electrical open:

- setup -1.655 ns at the slow corner, 542 of 5,467 endpoints, from
  ``g_read_data[1].word[34]`` to ``result_r[33]``; hold +0.054 ns;
- 32 pins over slew (3.706 ns against 2.507) and 34 over capacitance
  (586.5 fF against 300) at the slow corner.

The record group failed, as it does for any run whose figures differ from the
recorded rows (run H's lane) and that does not record.

The worst path shows the cause. The ECO round's own repair put a
``sg13g2_buf_1`` (``fanout4753``) on the read word's fanout, sized on placement
estimates; routed, it drives 586 fF with a 3.67 ns transition and takes 3.0 ns
of the path::

   g_read_data[1].word[34]$_DFF_P_/Q    0.32    2.38
   fanout3363/X  (328 fF)               1.44    3.82
   fanout4753/X  (586 fF)               2.99    6.81
   u_mac/fanout3361/X                   1.55    8.36
   ...
   result_r[33]$_DFF_P_/D                      11.46   slack -1.655

The ECO round's margins
-----------------------

The round now repairs slew and capacitance to 60% of the capacitance limit and
70% of the slew limit (``ECO_CAP_MARGIN`` 40 and ``ECO_SLEW_MARGIN`` 30,
``mk/eco.mk``), and leaves the routes the room that the estimates leave out. On
the same routed lane (4 threads), the round's own report:

.. list-table::
   :header-rows: 1

   * - figure
     - before the round
     - after, no margins (runs/17)
     - after, with the margins
   * - setup WNS, slow (ns)
     - -1.470
     - -1.642
     - -0.520
   * - setup TNS, slow (ns)
     - -145.4
     - -174.3
     - -40.9
   * - hold WNS, fast (ns)
     - +0.025
     - +0.054
     - +0.003
   * - pins over max slew
     - 28
     - 32
     - 20
   * - pins over max capacitance
     - 49
     - 32
     - 8
   * - clock pins over 0.18 ns, slow
     - 0
     - 0
     - 1
   * - nets routed again
     -
     - 364
     - 901
   * - routing violations
     -
     - 0
     - 0

Its sign-off run (``--out`` of its own, ``-j 3``, without ``--record``)::

   OPEN  slack        setup -0.517 ns at the slow corner, load_q[4] to coef_q_matrix[189],
                      207 of 5,467 endpoints, 40.67 ns in all
   OPEN  electrical   20 pins over slew (3.451 ns against 2.507), 8 over capacitance
                      (533.2 fF against 300) at the slow corner; SRAM A_DIN[41] slew
                      0.539 ns against 0.476 at the typical corner
   FAIL  clocks       clock slew 175.18 ps against 150 at the typical corner,
                      coef_r[0]$_DFF_P_/CLK, 1 of 1,711 pins

The clock pin is new. Its net (``clknet_5_3_0_core_clk_regs``, a
``sg13g2_buf_8`` with 6 loads) has the same driver and loads before and after
the round; the round routed 901 nets again, and why this pin's slew rose was
not traced. The round's own clock-pin repair looks only at the database it
reads, so it does not see a pin that the round itself slows. The change is in
the flow (commit 7f6fc79); the clock pin is listed in ``signoff/pending``.

The receive clock mux
---------------------

In the trial top of runs/17 the receive clock mux stood at (3011, 1848) um
after the tree, though placement had put it at (3519, 1312) um beside the PHY's
``rx_clk`` pin. The tree builder moves a cell that drives a clock net to the
middle of its output net's sinks, and the receive domain's sinks reach from the
PHY (x 4,024 um) to the receive FIFO's write side and the core-to-receive
crossing in the west of the spine (x 449 to 1,000 um). The PHY pin then drove
about 800 um of wire to the mux and the mux about as much to its tree.

The fix (commit 70a4118): before the tree, each link clock mux is set FIRM
where placement put it, if that is within ``LINK_MUX_REACH`` (150 um) of its
PHY pin, and the stage stops otherwise (``flow/mirror_engine/pre_cts.tcl``).
A scratch session confirmed that the tree builder leaves a FIRM mux in place.
After the tree, each buffer load further than 300 um from its driver on the
trunk from the mux to the trees' first buffers gets a chain of ``sg13g2_buf_8``
(``flow/mirror_engine/clock_trunks.tcl``). Judged on the same placement with
``scripts/grt_slack.tcl`` at global route:

.. list-table::
   :header-rows: 1

   * - top, global route
     - setup WNS (ns)
     - setup TNS (ns)
     - hold WNS (ns)
     - recovery (ns)
     - overflow
   * - run H (runs/15)
     - -0.85
     - -4.10
     - -0.45
     - +0.16
     - 20
   * - trial, mux moved by the tree (runs/17)
     - -3.21
     - -64.74
     - -3.13
     - -3.19
     - 0
   * - trial, every clock wire over 300 um buffered (runs/17)
     - -1.82
     - -27.98
     - -0.42
     - -0.73
     - 24
   * - mux FIRM, trunk and tree branches buffered
     - -3.33
     - -62.07
     - -1.31
     - +0.69
     - 0
   * - mux FIRM, trunk buffered (the flow)
     - -1.07
     - -14.98
     - -0.29
     - +0.65
     - 0

Buffering the long branches inside the trees too put buffers on some branches
and not on others: the receive registers' tree then reached
``capture[69]`` at 3.05 ns and a gated branch at 2.04 ns, and the worst path
(-3.33 ns, ``capture[69]`` to ``stage1_data_term[13]``) also carried an
unrepaired 0.64 pF net on the capture register's output that placement had
left at about 300 um. With only the trunk buffered, 8 buffers went in (2 on
the transmit trunk, 6 on the receive one) and the worst paths are:

- setup: receive ``nak_seq`` -1.07 ns, transmit ``u_data_fifo/pop_data[241]``
  -0.85 ns, core ``u_ingest/head[127]`` -0.73 ns;
- hold: ``SCD`` pins of core and receive FIFO scan flops, -0.29 and -0.23 ns,
  which the ECO round on the routed top repairs; transmit +0.01 ns;
- receive capture: in the deep-trunk trial, where the capture registers' clock
  arrived at 3.07 ns, their hold was met (+0.20 ns) with the three delay cells of
  ``flow/mirror_engine/rx_capture_hold.tcl`` and one from hold repair; in the flow's trial no
  capture register is among the receive group's five worst hold endpoints
  (-0.23 to -0.22 ns, receive FIFO ``SCD`` pins), and its exact slack was not
  reported.

Global route took 13 min 50 s with 21 extra iterations and ended without
overflow.

The trial top in detail
-----------------------

The flow's trial top of the previous part (muxes FIRM, trunks buffered, on the
lane's views from before the ECO round's margins) went on from its global route
through ORFS's ``do-5_2_route`` at 10 threads. Detailed routing ended with no
violation after 14 iterations in 1 h 29 min 35 s; run H's took 3 h 40 min at
12 threads and stopped after iteration 15 with 260, most of them at the
north-east lane's corner. The violations after each iteration::

   150,775  59,067  54,657  3,554  542  271  156  140  95  82  19  7  7  0

against run H's 143,242, 54,438, 51,237, 3,787, 1,593, 1,177, 1,167 and so on
(runs/15). The gcell-aligned lane edges of runs/17 therefore settled the corner
windows in detailed routing too. The trial's routed database was not extracted
or timed, its antennas were not checked, and it had no fill, GDS or ECO round:
it served to judge the floorplan. ``mirror_engine.trial-route.png`` is its
layout (``scripts/layout_picture.py`` on the DEF of ``5_2_route.odb``).

The clean-checkout sign-off run
-------------------------------

A fresh clone of commit 70a4118 with an empty build folder (the lane's stages
already done there, from the first part) ran ``make signoff THREADS=4
TOP_THREADS=12``. Its top went through synthesis, floorplan, placement and the
tree; the muxes stood FIRM 73.3 and 60.1 um from their PHY pins, the tree's
hold repair added 6,952 buffers and left -1.279 ns at the receive capture
registers for the next stage's delay cells, and global route ended without
overflow after 23 extra iterations (10 min 38 s). It was stopped in detailed
routing's first iteration at 17:40, when the ECO round's margins changed the
lane. The same clone, pulled to commit 7f6fc79, ran ``make signoff`` again from
17:41. The lane's ECO round and views ran again (26 detailed-routing
iterations, 0 violations, the same report as the trial above: setup -0.520 ns).
``make check-lane-utilization`` on it reads 53.4% of 608,743 um2 outside the
banks and halos (target 52% within 3), against 52.3% without the margins.
Since the lane's views changed, the top ran again from synthesis: placement
18:49 to 19:08, the tree in 3 min 17 s (the muxes FIRM 67.2 and 78.3 um from
their pins, setup +0.007 ns after the tree's repair, whose hold repair added
6,544 buffers and left -1.338 ns at the receive capture registers for the next
stage's delay cells), and global route without overflow after 15 extra
iterations (7 min 18 s). ``scripts/grt_slack.tcl`` on its ``5_1_grt.odb``:

.. list-table::
   :header-rows: 1

   * - group
     - worst setup (ns)
     - worst hold (ns)
   * - ``core_clk``
     - -0.44 (``u_ingest/spare[111]``)
     - -0.35 (``u_tx_reset_seen/stage1`` ``SCD``)
   * - ``rx_clk``
     - -0.01 (receive FIFO clock-gate enable)
     - -0.19 (receive FIFO ``SCD``)
   * - ``tx_clk``
     - +0.01 (data FIFO clock-gate enable)
     - +0.02
   * - recovery, removal
     - +0.79 (``u_rx_reset_seen``), +2.56
     - +0.19

Setup TNS is -0.97 ns. The run was stopped at 19:33 in detailed routing's first
iteration, since the landing ends every job before routing could end. Its build
folder keeps every stage up to the tree, stamped by content, so ``make
signoff`` in it goes on from the top's routing.
