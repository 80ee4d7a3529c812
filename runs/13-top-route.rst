Top routed to GDS (run F)
=========================

Run F's placement and tree (``runs/11``) went on through routing and the
final stage (``make mirror_engine-final``, 8 threads), on the routed lane's
views of ``runs/08``.

Global route
------------

Run F's global route had stopped with 297 edges over capacity, by one or two
tracks each, nearly all on the horizontal layers in the spine's east end, while
Metal5 was 31% used over the core. The top now keeps 0.10 in reserve on Metal3
and 0.05 on Metal5, against 0.15 before (``flow/mirror_engine/pre_global_route.tcl``).
The same tree then routed with no edge over capacity after 14 extra passes
(pin access 11 minutes, routing 7.5 minutes)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          781710        405030           51.81%             0 /  0 /  0
   Metal3         1347192        755474           56.08%             0 /  0 /  0
   Metal4          943247        241310           25.58%             0 /  0 /  0
   Metal5         1413062        377785           26.74%             0 /  0 /  0
   TopMetal1       159260         13431            8.43%             0 /  0 /  0
   Total          4644471       1793030           38.61%             0 /  0 /  0

A trial of the same settings on the same tree had 11 edges over after ten
passes, 9 of them in gcells that the south-east lane covers all but half a
micron of, at its pins' east end. Those edges cleared by the 14th pass. Global
routing is allowed to go on past such edges (``-allow_congestion``), so the
count is read from each run's congestion report.

The stage's setup repair on global-route parasitics then made no move in ten
minutes on its first endpoint (``u_rx_reset/stage1`` RESET_B at -0.549 ns),
each move rerouting incrementally among 110,000 nets, and was stopped. The
stage now repairs slew and load only (47 buffers on 44 nets), and leaves
timing to the step after the tree and to the ECO round on the routed top.

Timing after global route
-------------------------

Read from ``5_1_grt.odb`` in a scratch session with propagated clocks and
placement parasitics (slow corner for setup, fast for hold), 5% derate::

   worst slack max -1.990     tns max -7.70     5 endpoints in core_clk's crossings
   worst slack min -0.666     tns min -24.39    302 endpoints

The setup misses are the reset inputs into the link's reset synchronizers.
The port's budget counts from the mean arrival of ``core_clk`` (4.625 ns of
tree), and the crossing's 8 ns maximum delay ignores clock latency but not
that offset, so 0.53 ns is left for 3 mm of wire from the pin band below the
spine to the synchronizer beside the PHY::

   2.600    7.225 ^ input external delay
   0.145    7.369 ^ rx_rst_n (in)
   0.620    8.322 ^ u_rx_reset/place71885/X (sg13g2_buf_16)
   1.387    9.708 ^ u_rx_reset/place71883/X (sg13g2_buf_16)
            9.749 ^ u_rx_reset/stage1$_DFF_PN0_/RESET_B
   8.000    max_delay, -0.241 library recovery time, slack -1.990

``tx_rst_n`` misses the same way by 0.92 ns. So the miss comes from how the
constraints bound these two crossings rather than from the layout. The
ports' budgets must count from the mean arrival, as the port limits say, so
the fix belongs in the crossing bound: for a reset that is synchronized
inside, the 8 ns should start at the port. It is left open, since the
constraints are an input of synthesis and changing them places the top
again. In a scratch copy of the stage's constraints with the two ports' input
delays counted from ``core_clk`` alone (which shows the size of the effect,
but breaks the port rule), the same database reads -0.618 ns (TNS -1.87 ns). The
worst path is then ``m_axis_tready`` to the slice's skid gate, the clock-gate
enable of ``runs/11``, whose last ``nor3_2`` drives the gate with a 0.82 ns
transition.

The worst hold miss is a scan path inside ``tx_clk``
(``u_link_tx/frame_crc[2]`` to ``u_lane_fifo/pop_data[220]/SCD``, the
capture clocked 1.05 ns later). The flow's constraints leave ``scan_en`` free
so that shift paths get hold repair. The receive capture
(``u_link_rx/capture[278]``) misses hold by 0.077 ns.

Detailed route
--------------

Detailed routing started from that database at 8 threads, after 8 minutes of
pin access. Violations at the end of each iteration, and the iteration's time
in minutes::

   iteration    0       1       2      3     4     5     6     7     8     9    10    11    12    13
   violations   137,879 52,412  48,764 3,243 560   380   357   312   311   265   168   153   140   138
   minutes      36      28      23     14    4     3     5     5     10    11    5     8     11    29

Iteration 0's shorts were spread over Metal2, Metal3 and Metal5 (33,041,
30,047 and 22,378). From iteration 5 on nearly all that is left sits in one
100 x 100 um window at the south-east lane's north-east corner (x 2,850 to
2,950 um, y 950 to 1,050 um), where the spine meets the link column: 334 of
380 markers after iteration 5, 160 of 168 after iteration 10. They are
shorts and spacing on Metal2 (88) and Metal5 (46) between the lane FIFO's
entries, their gated clocks (``clknet_1_1_0_u_link/u_lane_fifo/g_entry[13].entry_clk``
in 25 markers) and the grid's ``VSS``. The lane has no pin there; the cells
around the corner fill 75% of the window, against 90% and more in many 50 um
bins of the spine, so the corner is short of tracks rather than of room. It is
the same spot where global routing had its edges without capacity.

The router cut the count by 1 to 35% an iteration from iteration 7 on, at 5
to 29 minutes each, and had not ended when this record was written, after
iteration 13 and 3.5 hours in all. The stage's post-route antenna repair reruns
detailed routing after each round. So the top has no routed database, GDS,
sign-off run, flat timing or own checks of its layout from this run.

``runs/mirror_engine.place.png`` now shows run F's placement (``make
pictures``). The densest cells stand in the bright bands just east of the
lanes, where the lane FIFO meets the link column; the router's last markers
sit at the inner end of the lower band, at the south-east lane's corner.

Next: keep the lane FIFO out of the corner (a partial placement blockage over
the lanes' inner corners beside the link column) and give the reset ports
their own budget, both of which place the top again; build that top on the
lane's ECO round (``runs/12``); and bound detailed routing's iterations,
leaving what remains to the ECO round on the routed top.
