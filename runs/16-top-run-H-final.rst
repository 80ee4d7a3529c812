Run H's top to GDS and its sign-off run
=======================================

Run H's top had stalled in detailed-route iteration 16 in two sessions
(runs/15). With the route stage ending after iteration 15
(``DETAILED_ROUTE_END_ITERATION`` in ``flow/mirror_engine/backend.mk``), a third
session ran ``make mirror_engine-final`` on the same build folder from the
clock tree on, at 12 threads. No other flow input changed, and the lane is
run H's.

Route and final stage
---------------------

The tree took 5 minutes and global route 27, again with 20 edges over capacity
in the north-east lane's corner window. Detailed route repeated run H's counts
after every iteration, down to 260 violations after iteration 15, and took 3
hours 40 minutes (the second session's iterations 0 to 15 had taken 2 hours 58).
The final stage wrote ``6_final.odb`` and, with the PHY listed as an empty cell,
``6_final.gds`` (5 minutes of reports, 16 seconds of merge). So the top has a
routed database and a GDS for the first time, with the 260 violations in it.

Its final report at the slow corner gives 1.63% of static drop on VDD and VSS
(19.6 mV). Of the 9,875,640 um2 of instances, 5,514,440 are the five macros and
1,734,860 filler, which leaves 2,626,340 um2 of standard cells (300,410
instances, 25,051 of them flops, 24,608 repair buffers, 10,185 clock buffers and
1,820 antenna diodes).

Sign-off on the final top
-------------------------

Two runs of the command started as soon as the GDS was written. The full one
(``signoff run signoff/mirror_engine.toml --record -j 4``) was still in its drc
group when this record was written, 58 minutes in, with three of the deck's seven
parts done and its ir, routing, gatesim, macros, mutants and rtl groups waiting
behind it. So it gave no verdict and wrote no ``--record`` rows, and
``runs/signoff.csv`` has no figures of the top yet. Of its finished groups, lvs
fails on 9 shorts, and the other 22 gave the second run's results. The second (``--only`` every group but the decks and ``record``, ``--out
build/signoff/mirror_engine.nodecks -j 4``) took 23 minutes and ends::

   SIGNOFF FAIL mirror_engine (not signed off): 19 passed; failed: routing, antenna, ir,
   parasitics, slack, clocks, electrical; open: size, levels; not run: drc, lvs, record

Passed: lock, design, bench, coverage, mutants, gatesim, equiv, rtl, structure,
crossings (run G failed it), placement, macros, grid, power (319.9 mW), corners,
sdc, constrained (107,640 timed endpoints), exceptions (22) and goals. The size
row and the lane's ``levels`` row are open as listed. The misses::

   routing      248 rule violations (210 short, 38 spacing, 113 shorted net pairs): 231 in the
                north-east lane's corner window (2,860 to 2,915, 1,550 to 1,605 um), 7 at the
                south-east lane's corner (2,878, 972 um), 9 just below the window, and one
                Metal2 short of VSS at (270.5, 1,523.3) um
   lvs          9 shorts, the same corner's nets and that VSS short
   antenna      375 nets over, worst coef_r[5] on Metal3, ratio 438.0 against 200
   ir           VDD and VSS 1.83% (21.9 mV at u_phy) against 1%
   parasitics   33 nets without parasitics: phy_refclk and the serial pins
   slack        func setup -2.584 ns slow (scan_in[24] to u_link_rx/stage1_word[142] SCD,
                230 of 50,880 endpoints); func hold -0.376 ns slow, -0.143 ns fast
                (u_link_rx stage1_word[75] to push_data[75]); recovery -0.755 ns
                (rx_rst_n to u_rx_reset_seen); shift hold -5.205 ns slow, -2.258 ns fast
                (u_core_to_rx request to its synchronizer's first stage); removal
                -3.056 ns (rx_rst_n); output hold -0.386 ns (m_axis_tdata[175])
   clocks       port skew core_clk 0.612 ns (0.5), rx_clk 0.536 ns, scan_clk 4.342 ns
                (1.2); clock slew 417.9 ps at typical (150) on 310 pins
   electrical   186 pins over slew (5.93 ns at block_antenna_85/A), 121 over capacitance
                (894 fF at place66049/X)

Against run G's sign-off the functional setup went from -11.41 to -2.58 ns and
the functional hold from -1.477 to -0.376 ns, and crossings now pass. The
setup is the scan hops from the west-edge ``scan_in`` ports into the link's first
scan flops, which the functional constraints bound at 8.0 ns as crossings (runs/15).
The functional hold miss is a skew between two receive branches::

   u_link/u_link_rx/stage1_word[75]/CLK   2.660   free rx_clk register branch
   u_link/u_link_rx/push_data[75]/CLK     3.792   behind the clock gate u_hold_gate
   slack -0.376 at the slow corner (library hold 0.283)

The tree builder balances the gated branch against the free one only coarsely,
and nothing repairs hold after global routing. The top's ECO round on the
routed database would, but it needs a route without violations.

The project's own checks on the final top
-----------------------------------------

Scan shift through every chain of both final netlists (``make
scan-shift-mirror_engine``)::

   25049 scan flops in mirror_engine, 0 on no chain
   SCAN TRACE PASS
   chain 25  length  1385  lockup latches  0  pass  (1463 bits compared)
   SCAN SHIFT PASS: 26 chains, 2848 shift cycles

The four-state reset check on the final netlist (``make xcheck``)::

   XCHECK PASS: 6 outputs known in reset and over 400 core cycles after the release

Flat timing over the top's and the lanes' final netlists and extracted
parasitics (``make flat-timing``, both modes and corners) fails::

   func  slow  setup        WNS  -2.380  TNS -189.642  failing 701 of 74863 endpoints
   func  slow  hold         WNS  -0.375  TNS  -38.735  failing 354 of 74863 endpoints
   func  slow  u_lane_nw     setup  in -0.213  out -0.689  hold  in  1.339  out  0.801
   func  slow  PHY transmit  setup  1.981 (check 2.200)  hold  1.527 (check 0.550)
   func  slow  PHY receive   setup  3.576 (launch 2.804)  hold  0.324 (launch 0.546)
   func  slow  ports         core_clk  1069 at 3.988..5.599  mean 4.964  furthest from the mean 0.975
   func  fast  hold         WNS  -0.144  TNS  -13.376  failing 384 of 74863 endpoints
   func  fast  PHY transmit  setup  4.194 (check 2.200)  hold  0.253 (check 0.550)
   shift slow  FAIL hold WNS -5.208
   shift fast  FAIL hold WNS -2.246

The PHY interface meets setup and hold at both corners, and the receive capture
holds against the 0.55 ns turn. The lanes' inputs miss setup by up to 0.213 ns
in flat timing and the north-west lane's outputs by 0.689 ns. Sign-off times
the lanes by their views, and flat timing through their netlists. The lanes'
registers get core_clk 0.4 to 1.4 ns before the top's at the slow corner.
3,014 drivers have no parasitics, none of them with a load.

Idle power on the final netlists with extracted parasitics (``make power-top``,
typical corner) fails, worse than the placed top's 31.0%::

   idle: standard cells 48.013 mW, macros left out 126.723 mW
   workload: standard cells 101.963 mW, macros left out 165.698 mW
   IDLE POWER FAIL: idle standard-cell power is 47.09% of the workload's, above 15%

Of the 48.0 mW at idle the top's own cells take 39.1 mW and each lane 2.2 mW.

The strap current check (``make supply-current``) first stopped on ``TECH_LEF is
not set``: make handed the script the technology LEF under another name, and its
bad input had stopped the same way. With that mended (``mk/power.mk``) it
passes on the final top, and the narrow-strap case fails as it should::

   SUPPLY CURRENT PASS: worst margin 3.84 at VDD TopMetal2 wire at 3533.76 1710.02

The layout pictures of both final levels are ``runs/mirror_engine.route.png`` and
``runs/parity_lane.route.png`` (``make route-pictures``).

Strict antenna ratios
---------------------

The kit's antenna deck gives a gate the diode limits when diffusion is anywhere on
its net, so it passes a gate whose driver is joined only through a higher metal.
``make antenna-strict`` runs a copy of the deck, generated at run time, that holds
each net at each metal step to the no-diode limit (Ant.b, 200) until diffusion is
joined to it up to that layer. Its self-test (``make antenna-strict-selftest``)
fails the two bad cases and passes the good one, and the kit's deck passes the
case with the driver joined on Metal2.

On run H's final lane the kit's deck has no item and the strict copy has 14 gates,
all inside the SRAMs of banks 1 to 3, next to their Metal2 input pins::

   antenna strict parity_lane: FAIL, 66 items at 14 places, 31 rules, klayout 242 s
     Ant.b_Metal3 10   Ant.b_Metal4 14   Ant.b_Metal5 14   Ant.b_TopMetal1 14   Ant.b_TopMetal2 14
          249.2  (389.690, 318.890)  Ant.b_Metal3 and 4 more up to Ant.b_TopMetal2
          235.2  (401.420, 306.538)  Ant.b_Metal3 and 4 more up to Ant.b_TopMetal2
          210.0  (594.460, 761.570)  Ant.b_Metal4 and 3 more up to Ant.b_TopMetal2

A gate's ratio counts again at every step above its first, so 66 items stand for
14 gates.

On run H's final top (``make antenna-strict-mirror_engine``, 36 minutes on one
core) the strict copy finds 901 gates, against 375 nets that sign-off's antenna
check names::

   antenna strict mirror_engine: FAIL, 4020 items at 901 places, 31 rules, klayout 2131 s
     Ant.b_Metal2 10   Ant.b_Metal3 428   Ant.b_Metal4 879   Ant.b_Metal5 901
         1064.4  (1862.350, 1547.030)  Ant.b_Metal4 and 3 more up to Ant.b_TopMetal2
         1042.0  (2643.595, 1578.820)  Ant.b_Metal4 and 3 more up to Ant.b_TopMetal2
          898.3  (1119.310, 1581.185)  Ant.b_Metal3 and 4 more up to Ant.b_TopMetal2

Which of the 901 are the lanes' SRAM gates and which are the top's own was not
sorted out in this session.

Lane at the frozen outline (scratch)
------------------------------------

A scratch build of the lane at the frozen width (1,361.76 um, from 316,078 um2 at
52%) ran on three spare cores beside the top's route. It took two changes besides
the width:

- The placer diverged in global placement (GPL-0307) after five rounds of
  routability inflation to +78% with its default congestion estimate. With
  ``-routability_use_grt`` it stopped at +51% (minimum congestion 1.05). The
  narrower lane had stopped after two rounds, when the target density reached 0.99.
- Each SRAM input that a signal drives (304 of 1,132, the rest are tied) got an
  ``sg13g2_antennanp`` before global routing (``flow/block_antennas.tcl`` with
  inputs only). The strict antenna check then passes the lane's GDS (no item, 210 s).

Global route had no overflow and detailed route ended clean after its iterations
(35 minutes on three threads). Timing did not hold up. Setup was -1.241 ns before
the ECO round and -2.144 ns after it, and sign-off read -2.161 ns (551 of 5,467
endpoints) with hold +0.051 ns. The round's own repair had reached +0.026 ns on its
estimate. After it, the placement's ``sg13g2_buf_1`` on a read word's net into the
multiply-accumulate array (``fanout3496``) drove 633 fF with 3.99 ns of slew, against
300 fF before the round, and led the worst path. The round's fanout repair had put
a new buffer beside it and moved the net's far gates onto that buffer, about 600 um
away in the array, but the antenna diodes that global routing had placed beside
those gates stayed on the old net. So both nets now run out to the same place::

   before: fanout3496 drives 4 gates, a scan flop, 2 buffers and 4 diodes   300 fF
   after:  fanout3496 drives fanout4763, u_mac/fanout3495 and 2 diodes      633 fF

The round should move or drop a gate's diode with the gate.

The scratch run also left the lane's clock port without a driving cell, so that
its timing views would carry none, and its sign-off run (without ``--record``)
failed the sdc check on it (``driver/func: core_clk: no set_driving_cell``), so
the views need constraints of their own. That run also failed record, against the
recorded lane's figures, and had slack and electrical open. Its drc, lvs, ir,
crossings and 20 other groups passed. None of this reached the top, which still
uses run H's lane, and the scratch build's changes are not in the repository's
flow, so that make still builds the layouts recorded here.

Next
----

The top has its first routed database and GDS, so the layout's misses can now
be worked one by one. The next top run changes these inputs, and each reruns
the top from its synthesis or floorplan:

- The lanes at the frozen width, with the SRAM input diodes, once the lane's ECO
  round moves a gate's antenna diode with the gate.
- The lanes' edges on the 7.2 um gcell grid at the corner window, or fewer cells
  there, so that global route has no overflow and detailed route ends clean.
- ``scan_in`` held low by case analysis in the functional constraints and freed
  in the flow, as ``scan_en`` is.
- In shift mode the link's registers get scan_clk through the clock muxes beside
  the PHY, about 5 ns after the core's registers. That wants a shorter path to the
  muxes, or the shift crossings' data pins bounded as in the functional mode.
- The serial pins drawn as regular wires, so that they get parasitics.
- The lane's timing views from constraints of their own, without the clock
  port's driving cell.
