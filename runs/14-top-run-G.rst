Both levels from an empty build folder (run G)
==============================================

``make final`` ran on an empty ``build/`` at the commit that introduced this
record's inputs (the reset ports' budgets from their own clocks, the frozen
top cell area, half-density corners at the east lanes, detailed route bounded
at 16 iterations). The lane ran at 8 threads, the top at 12
(``TOP_THREADS``). Nothing was carried over from earlier builds.

Lane
----

The lane went from synthesis through routing, the ECO round
(``make parity_lane-eco``) and its four views, one session a corner, in 68 minutes
(24 to the routed lane, 44 for the ECO round and the views). Its sign-off run on the final layout
(``signoff run signoff/parity_lane.toml --record -j 3``) is in
``runs/signoff.csv``. It took 17 minutes and ends::

   OPEN  slack        39 of 42 items passed
         fail setup/func/slow_1p08V_125C: -0.69461 ns, 118 of 5467 endpoints miss, by 24.15 ns in all
         fail hold/func/fast_1p32V_m40C: -0.030085 ns, 6 of 5467 endpoints miss
   PASS  lvs, macros, coverage, drc, bench, power, exceptions, constrained, clocks, sdc, gatesim, ir, mutants
   SIGNOFF OPEN parity_lane (not signed off): 26 passed; open: slack, electrical

Every figure equals that of the lane's earlier build (runs/12), and the
record left ``runs/signoff.csv`` unchanged (cell area 316,078 um2, wire
length 1,853,870 um, setup -0.69461 ns, hold -0.030085 ns), so the lane's flow
repeats exactly at 8 threads on another machine of the same kind.

The scan shift check on the final lane netlist (``make
scan-shift-parity_lane``)::

   1711 scan flops in parity_lane, 0 on no chain
   chain  0  length   856  lockup latches  0  pass  (920 bits compared)
   chain  1  length   855  lockup latches  0  pass  (921 bits compared)
   SCAN SHIFT PASS: 2 chains, 1776 shift cycles

The lane's idle power on the final lane (``make power-lane``)::

   IDLE POWER FAIL: idle standard-cell power is 40.58% of the workload's, above 15%

Top floorplan and placement
---------------------------

With the frozen cell area (``TOP_CELL_AREA`` 2,580,891 um2) and the lane at
1,304.64 x 960.12 um, the floorplan gives a die of 4,107.84 x 2,567.46 um
(core 10,398,813 um2). The frozen outline (lane 1,361.76 um wide, die
4,151.52 x 2,594.76 um) is wider because it sizes the lane at 52% from the
final lane's cell area; the lane's floorplan still sizes it from the plan.

Global placement kept the two east lanes' inner corners at half density
(``flow/mirror_engine/corner_blockages.tcl``)::

   corner_blockages: u_lane_se 2779.52 911.46 2999.52 1091.46 at 50%
   corner_blockages: u_lane_ne 2779.52 1475.16 2999.52 1655.16 at 50%
   pre_resize: 2 partial blockages removed

After the tree the flow's repair left setup at -0.597 ns (19 endpoints, the
receive FIFO's entry clock-gate enables) and hold at -0.722 ns (the receive
capture, ``u_link/u_link_rx/capture[40]``) after 6,699 hold buffers.

Global route
------------

No edge over capacity (``5_1_grt.log``, 10 minutes of routing, 17 minutes
with antenna repair: 384 diodes, 0 violations left)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          838346        412519           49.21%             0 /  0 /  0
   Metal3         1442878        767248           53.17%             0 /  0 /  0
   Metal4         1011312        246014           24.33%             0 /  0 /  0
   Metal5         1514090        416000           27.48%             0 /  0 /  0
   TopMetal1       171188         13364            7.81%             0 /  0 /  0
   Total          4977814       1855145           37.27%             0 /  0 /  0

Timing after global route
-------------------------

Read from ``5_1_grt.odb`` in a scratch session a corner, with the flow's
constraints, propagated clocks and placement parasitics (slow corner for
setup, fast for hold)::

   WNS -0.636 TNS -10.0      (slow)
   HOLD -0.246 TNS -14.4     (fast)

The reset crossings that missed by 1.990 ns in run F now pass: the worst
reset maximum delay is ``u_rx_reset_seen/stage2`` RESET_B at +0.53 ns. The
setup misses are the receive FIFO's entry clock-gate enables in ``rx_clk``
(``u_link/u_rx_fifo/g_entry[5].u_gate`` GATE at -0.64 ns) and, in
``core_clk``, the slice's output gate at -0.04 ns. The hold misses are scan
paths into the lane and receive FIFOs' entries (``g_entry[12].value[5]`` SCD
at -0.25 ns in ``rx_clk``, ``u_lane_fifo/g_entry[3].value[112]`` SCD at -0.20
ns in ``core_clk``) and the receive capture (``capture[40]`` D at -0.22 ns).
``tx_clk`` meets hold (+0.05 ns).

Detailed route
--------------

Detailed routing (12 threads, at most 16 iterations), violations at the end
of each iteration and the iteration's minutes::

   iteration    0        1       2       3      4     5     6     7     8     9     10    11    12    13    14
   violations   141,941  54,783  51,105  3,393  766   617   586   578   358   358   210   102   92    92    16
   minutes      14       10      10      10     3     3     5     5     12    22    7     5     4     2     6

Pin access took 5 minutes before iteration 0. Run F had 138 violations left
after 14 iterations (runs/13); run G ended its 16th iteration with 6 (2 hours
10 minutes in detailed route), 5 of them shorts in one 10 um window at
(2,878, 1,590) um, the north-east lane's south-east corner, where the lane
FIFO, the receive path and the ingest meet.

Final stage
-----------

The final stage wrote ``6_final.odb``, its DEF, SPEF and netlist, but its GDS
merge stopped: ``[ERROR] LEF Cell 'mirror_link_phy' has no matching GDS/OAS
cell``. The PHY is a black box with a LEF and Liberty only, and the stage's
setting for empty cells (``GDS_ALLOW_EMPTY``) names only the SRAM's bit-cell
kit. So the top has no ``6_final.gds`` and ``make final`` ended with an error
after 4 hours 9 minutes in all.

Sign-off on the final top
-------------------------

``signoff run signoff/mirror_engine.toml --record -j 4`` ran once on that
database (started by the ``signoff`` target's recipe, 16:12 UTC). Its verdict is
SIGNOFF FAIL, and its ``--record`` rows were not kept in ``runs/signoff.csv``,
since its drc and lvs could not run. Passed: lock, design, bench, coverage
(99.8% lines, 99.8% branches), mutants (93.3%, control 85%), gatesim,
equiv, rtl, placement, macros, grid, power (318.7 mW), corners, sdc,
constrained (132,782 endpoints), exceptions (21), goals. Open as listed: size,
levels. Not run: drc and lvs (``files.gds``: no ``6_final.gds``). Failed::

   structure    10 unread inputs not listed under [[allow]] (s_axis_tuser[37..41] and 5 more)
   crossings    17,580 crossings with no [[crossing]] entry, among them rx_rst_n (rx_clk)
                to u_rx_reset_seen.stage2 (core_clk) and tx_rst_n likewise
   routing      5 shorts (Metal2 4, Metal3 1, Metal5 1 by rule) at (2,878, 1,590) um
   antenna      399 nets over, worst coef_q[5] on Metal4, ratio 389.9 against 200
   ir           VDD and VSS 1.83% (21.9 mV at u_phy) against 1%
   parasitics   33 nets without parasitics: phy_refclk, phy_rxn[*] and the other serial pins
   slack        func setup -11.41 ns slow (scan_en to u_link_rx/capture[74] SCE, 23,319 of
                76,018 endpoints); func hold -1.477 ns slow, -0.358 ns fast
                (u_phy/rx_data[53] to capture[53]); recovery -0.287 ns (rx_rst_n);
                shift hold -4.90 ns slow (scan_in[22] into the receive FIFO), removal
                -2.86 ns (rx_rst_n), output hold -0.14 ns (m_axis_tdata[175])
   clocks       core_clk port skew 0.621 ns (0.5), rx_clk 0.543 ns, scan_clk 3.89 ns (1.2),
                clock slew 594.6 ps at typical (150) on 271 pins
   electrical   190 pins over slew (6.89 ns at u_lane_fifo/u_rd_reset), 115 over capacitance
                (721 fF at u_lane_fifo/read_select[0])

The worst func setup path starts at ``scan_en``, and the worst slew pins sit
on the reset synchronizers' outputs (``u_rd_reset``, ``u_core_reset``). Why
these paths reach the functional mode's report, and how the reset nets are
buffered, has not been looked into yet.

Not run on the final top: flat timing, scan shift, the four-state check, idle
power and strap current, and the routed layout picture.
