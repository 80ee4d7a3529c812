Top with GDS and receive capture delay cells (run H)
=====================================================

Run G's top stopped at the GDS merge and its sign-off run showed where the
layout fell short. Run H rebuilt both levels on an empty build folder of a new
machine with these changes:

- The final stage's list of empty cells (``GDS_ALLOW_EMPTY``) is an override
  in ``flow/mirror_engine/final.mk``. The platform sets the list after the
  design's configuration is read, so run G's entry for the PHY was lost and
  the merge stopped on ``mirror_link_phy``.
- The functional constraints hold ``scan_en`` low by case analysis. Run G's
  func setup of -11.41 ns was the scan enable's tree, timed as a functional
  path. The flow frees it again (``unset_case_analysis`` in
  ``flow/mirror_engine/flow.sdc``) so that shift paths keep their budget.
- ``test_mode`` is freed from case analysis for the placement's slew repair
  (``flow/mirror_engine/pre_resize.tcl``). The resizer leaves a constant net
  alone, and after run H's first placement the port still drove both clock
  muxes and every reset synchronizer's bypass unbuffered::

     u_tx_clock_mux/u_mux/S                  2.51    9.60   -7.09 (VIOLATED)
     u_link/u_lane_fifo/u_rd_reset/_4_/A     2.51    9.58   -7.07 (VIOLATED)

  With the case lifted, repair put 13 buffers on the net and the placed top
  has no slew, capacitance or fanout violation left (scratch session at the
  slow corner, placement parasitics).
- Each receive capture register gets three delay cells before global routing
  (``flow/mirror_engine/rx_capture_hold.tcl``), and hold is repaired once more
  there. After the tree the flow's repair gave each capture bit one delay cell
  and then stayed at -0.718 ns on ``capture[287]`` for 6,000 more buffers
  (RSZ-0064). The capture's clock is 2.09 ns down the receive tree at the slow
  corner against the PHY's 0.55 ns turn.
- The top's synthesis now has the lane's LEF among its inputs. ORFS writes the
  lane's abstract into ``1_synth.odb``, and every later stage starts from that
  database. A first pass of run H synthesized the top on the placed lane's
  abstract (obstructions 4.8 um inside the lane's west and east edges, against
  1.775 um in the routed lane's, and ``core_clk`` marked as a clock pin), and
  the floorplan kept them after the routed abstract arrived. That pass was
  stopped in detailed routing and its results were not used.
- The sign-off configuration lists the top's crossings and the reserved
  command bits (``[[crossing]]``, ``[[allow]]``).

Lane
----

The lane's flow inputs did not change, and it rebuilt to the same layout. Its
sign-off run (``--record -j 3``) ended ``SIGNOFF OPEN parity_lane``, 26
passed, open slack and electrical, with setup -0.69461 ns and hold -0.030085
ns. ``runs/signoff.csv`` did not change. Lane scan shift passes (856 and 855
flops) and its idle power is 40.58% again.

Top through global route
------------------------

The clock tree's repair left 7,244 hold buffers (run G 6,699) and the same
stop at the receive capture. Before global routing the new step reported::

   rx_capture_hold: 864 delay cells at the receive capture registers
   [INFO RSZ-0046] Found 252 endpoints with hold violations.
   [INFO RSZ-0032] Inserted 252 hold buffers.

Global route ended with 20 edges over capacity after 30 extra passes (run G
had none)::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          838346        410700           48.99%             0 /  1 /  3
   Metal3         1442878        783328           54.29%             2 /  0 /  9
   Metal4         1011312        241546           23.88%             0 /  1 /  4
   Metal5         1514090        415178           27.42%             2 /  0 /  4
   Total          4977814       1864275           37.45%             4 /  2 / 20

Every overflowing edge is in the window (2,844 to 2,909 um, 1,555 to 1,613 um),
the north-east lane's south-east corner where run G's detailed route left its
last violations. The lane FIFO's entries, the receive path's stage words and
capture nets, and the ingest head meet there.

Timing after global route, one corner a session, functional constraints,
propagated clocks, placement parasitics::

   slow  setup -2.08 ns   TNS -16.79   hold -0.12 ns
   fast  setup +1.34 ns                hold -0.01 ns

The receive capture now meets hold at both corners (the worst ``rx_clk``
hold endpoints are other registers, at +0.06 ns slow and +0.04 ns fast); in
a scratch session on the tree the three cells gave the capture +0.93 ns of
hold and left 4.0 ns of setup at the slow corner. The worst setup paths are scan hops into the
scan data pins (SCD) of ``u_link_rx.stage1_word``, ``u_link_tx.stage2_word``
and receive FIFO entries from another clock's flop, which the functional
constraints bound as crossings at 8.0 ns. The kit's scan flop has no
condition on its SCD checks, so holding ``scan_en`` low does not remove
them. Then come the receive FIFO's entry clock-gate enables (-0.64 ns, as in
run G). Slow-corner hold misses are register-port inputs
(``u_register_block/wdata_q``, -0.12 ns), and fast-corner ones are output
ports (-0.01 ns).

Detailed route
--------------

Detailed routing (12 threads, at most 16 iterations), violations at the end
of each iteration and its minutes. A second session on the same build folder
ran the route stage again from the tree's database and repeated global route
(20 edges over capacity) and every iteration's count exactly. The minutes are
that session's::

   iteration    0        1       2       3      4      5      6      7      8      9     10    11    12    13    14    15
   violations   143,242  54,438  51,237  3,787  1,593  1,177  1,167  1,153  1,093  1,091  861   581   558   413   391   260
   minutes      12       10      10      9      5      3      4      6      10     18     10    9     13    25    36    14

After iteration 15 the 260 violations are 221 shorts and 39 spacing
violations on Metal2 to Metal5. Run G had 16 after its iteration 14. Of the
260, 205 lie in one 25 um square, (2,875 to 2,900, 1,575 to 1,600) um, and
most of those within 5 um of the north-east lane's south-east corner
(2,879.52, 1,595.16), in the cell-free halo strip below the lane::

   Short Metal3 68   Short Metal4 52   Short Metal5 42   Short Metal2 19
   spacing Metal4 14   Metal2 7   Metal5 3

The global route's guides put 17, 26, 25 and 13 nets on Metal2 to Metal5
through the 7.2 um gcell at that corner, against 9, 14, 14 and 15 in a gcell
of the spine's east end. The lane covers all of that gcell but its lower
half and a 0.48 um strip on its east side, since the lane's east edge ends
0.48 um short of the gcell grid.

Iteration 16 stopped at 40% of its work on one core and was still there
after 55 minutes in the second session (CPU 100% of one core, the log
unchanged since its 40% line). The first session had also not finished it.
So neither session has a routed top, a GDS, a sign-off run or the own checks
on run H's top. The stage now ends after iteration 15
(``DETAILED_ROUTE_END_ITERATION`` in ``flow/mirror_engine/backend.mk``),
which leaves the 260 violations above to the sign-off run instead of a stall.

A trial on the globally routed top lowered the capacity of the two east
corner windows by half with ``set_global_routing_region_adjustment``. That
command set the layer adjustments back to zero over the whole core, so the
trial's resources doubled and it ended with 143 edges over capacity, against
20 for the same script without it. It does not serve as written.

Scratch timing on the global route
----------------------------------

Two probes on the globally routed top (one corner a session, placement
parasitics, propagated clocks) looked at what the next run should change.
Neither changed a flow input.

Functional mode, slow corner. The five worst path-delay endpoints are scan
data pins of the link's stage words and receive FIFO entries, and each path
starts at a ``scan_in`` port on the west edge::

   scan_in[24] (in)                             7.30   (input delay 2.6 after the mean core_clk arrival)
   u_link/u_link_rx/place69129/X (sg13g2_buf_2) 8.58
   u_link/u_link_rx/place69128/X (sg13g2_buf_2) 9.42
   u_link/u_link_rx/stage1_word[142]$_DFF_P_/SCD 9.59   slack -2.08 against the 8.0 ns crossing bound

With the ``scan_in`` ports cut from functional timing in the scratch session,
setup went from -2.08 to -0.64 ns (TNS -16.79 to -10.01 ns). The same figures
came with every scan data pin cut, so no other scan hop fails. What remains
are the receive FIFO's entry clock-gate enables and ``overflow_count``
(-0.64 ns, rx_clk) and the receive slice's output gate (-0.15 ns, core_clk).

Shift mode. scan_clk reaches the core domain's registers 4.25 ns after the
port and the link's registers 9.6 to 9.8 ns after it at the slow corner, since
it crosses the die to the clock muxes beside the PHY and then runs down the
link trees. Hold fails by 5.00 ns slow and 2.51 ns fast on the functional
inputs of the link's crossings (``g_rd_sync[*].u_sync/stage1`` D from
``rd_gray``), and removal by 3.06 ns slow at ``u_rx_reset`` from ``rx_rst_n``.
In shift, ``scan_en`` selects every flop's scan data pin, but the kit's
``sg13g2_sdfrbpq`` checks on D carry no condition on SCE, so case analysis
leaves them timed.

Next
----

The top needs its routed database first. With the stage ending after
iteration 15, the route stage takes about 3 hours from the tree. The corner
window wants the lanes' edges on the 7.2 um gcell grid (the east lanes 0.48
um further east), or fewer cells at the corner, and that moves the floorplan.
Functional timing wants ``scan_in`` held by case analysis in the functional
constraints and freed in the flow, as ``scan_en`` is. Shift mode needs the
link's clocks balanced against the core's in shift, or its crossings' data
pins bounded as in the functional mode. Each of these reruns the top from its
synthesis or floorplan.
