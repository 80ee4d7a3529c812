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
of each iteration and its minutes::

   iteration    0        1       2       3      4      5      6      7      8      9     10    11    12    13    14    15
   violations   143,242  54,438  51,237  3,787  1,593  1,177  1,167  1,153  1,093  1,091  861   581   558   413   391   260
   minutes      12       10      10      8      5      2      3      5      9      16     12    8     12    23    24    16

After iteration 15 the 260 violations are 221 shorts and 39 spacing
violations on Metal2 to Metal5. Run G had 16 after its iteration 14. The late iterations run
nearly on one core (CPU time about equal to elapsed time), which points at
the single crowded window above. The last iteration and the final stage were
still running when this record landed, so the top's GDS, its sign-off run,
flat timing and the top's own checks of run H are not in this record.


Next
----

The nets over capacity in that window include the receive capture and stage
words, so the 864 capture delay cells and the 252 hold buffers added before
global routing likely crowd it further. Placing the capture's delay cells
along the PHY's west side instead, away from the lane corner, or giving the
capture registers a shorter clock branch (design review R7) would take them
out of the window. The functional timing of scan hops across clocks needs
either chains that change clock only through lockup latches kept short, or
a written exception for the SCD pins in functional mode.
