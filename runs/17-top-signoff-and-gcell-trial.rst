Run H's complete top sign-off, and the next run's lane and trial top
===================================================================

Two things happened side by side on 2026-12-23. The full sign-off run of run
H's final top, which runs/16 left in its drc group, was run again from the start
and finished. And the flow changes for the next run (the lane at the frozen
outline, the ECO round's antenna diodes, the views' constraints and the lanes
set on the gcell grid) ran the lane to its repaired layout and a trial top
through global route, in a build folder of their own. The layouts in runs/ and
the README's figures are still run H's, made by commit 116545b's flow.

Run H's top: the complete sign-off run
--------------------------------------

``signoff run signoff/mirror_engine.toml --record -j 10`` on run H's
``6_final.odb`` and ``6_final.gds``, with run H's lane (commit f2bad30 holds
its rows in ``runs/signoff.csv``). It took 1 hour 28 minutes, almost all of it
the drc group (5,272 s). It ends::

   SIGNOFF OPEN mirror_engine (not signed off): 19 passed; open: size, routing, antenna, ir,
   drc, lvs, parasitics, slack, clocks, electrical, levels; not applicable: frozen, rebuilt,
   faults, record

Every group but the decks gave the same items and figures as the run without
decks in runs/16, and lvs again fails on the same 9 shorts. The drc group::

   gds/wires    pass  0 shapes of the database are missing from the GDS
   gds/cells    pass  0 cells differ between the GDS and the database
   deck         pass  ran 862 KLayout rules
   rule/M2.b    fail  9 markers    Metal2 space or notch 0.21 um
   rule/M3.b    fail  1 marker     Metal3 space or notch
   rule/M4.b    fail  13 markers   Metal4 space or notch
   rule/M5.b    fail  2 markers    Metal5 space or notch
   note: density was not checked

All 25 markers sit where detailed routing left its violations: 23 in the
north-east window (x 2,798 to 2,908 um, y 1,519 to 1,596 um) and 2 at the
south-east lane's corner (x 2,878 to 2,881 um, y 971 to 975 um). The routing
shorts show in lvs (9 shorts), not in the deck. The figures it recorded in
``runs/signoff.csv``::

   setup_slack_ns  -2.584     hold_slack_ns   -5.205 (shift)   power_mw   319.94
   die_area_um2    1.0547e7   cell_area_um2   2.6263e6         wire_length_um 1.3709e7
   timed_endpoints 107,644    excepted_endpoints 3,340         exceptions 22

Together with the lane's run (runs/12, runs/15), both levels now have a routed
database, a GDS and a complete sign-off run in both modes. Neither is signed
off: every miss is on ``signoff/pending``.

The next run's lane
-------------------

Flow changes on main since run H (commits 3c0058f, db6da56 and 4b69ebd):

- the lane at the frozen width, 1,361.76 um, from 316,078 um2 at 52%, and its
  global placement judging congestion by the global router (``-routability_use_grt``);
- a diode at each SRAM input that a signal drives (304), before the lane's
  global route (``flow/block_antennas.tcl``);
- the ECO round takes those diodes out before its repair and puts them back at
  the pins afterwards, on whatever net then drives each pin. With the diodes left
  in, fanout repair had handed SRAM pins to new buffers while their diodes stayed
  on the old nets (633 fF on an ``sg13g2_buf_1``, setup -1.241 to -2.144 ns in
  runs/16's scratch lane). The round now also reads the final stage's settings,
  where the lane lists its antenna blocks. A first try locked the returned
  diodes in place, since they take their old names, and legalization failed with
  304 cells off the site grid (DPL-0033); the lock now skips them;
- the lane's abstract and timing views come from the final constraints less the
  clock port's driving cell (``scripts/views_sdc.sh``), since ``write_timing_model``
  counts that cell into every arc; the mode constraints keep it, because
  sign-off's sdc check asks for a driving cell on every input. The script fails
  on constraints without that driving cell (``make views-sdc-bad-input``, in CI).

``make parity_lane-eco parity_lane-abstract`` at 4 threads rebuilt the lane
from synthesis, since its constraints differ from the scratch lane's. Detailed
routing ended with no violation. The ECO round's report::

                                       before      after
   setup WNS, slow (ns)                -1.470     -1.642
   setup TNS, slow (ns)              -145.419   -174.335
   hold WNS, fast (ns)                  0.025      0.054
   pins over max slew                      28         32
   pins over max capacitance               49         32
   nets routed again                                 364
   routing violations                                  0

So the diodes no longer cost the round 0.9 ns, but the round still leaves setup
0.17 ns worse than it found it. It repairs on placement estimates for the nets
that it changes (``est::set_parasitics_src placement``), and those estimates
miss the routed detours. That is open. Neither sign-off nor the strict antenna
check was run on this lane.

The floorplan check (``scripts/check_floorplan.tcl``), which CI runs on the
lane after global placement, then failed on utilization: 45.5% of 608,743 um2,
against 52% within 3. The plan counts the clock tree, repair and tie cells in
the lane's utilization, and the frozen outline was drawn from the final lane's
area, so after global placement, before the tree and the repairs, the lane is
bound to read low. The check now judges utilization on the final layout only
(``CHECK_STAGE=final``, ``make check-lane-utilization``, among the own checks of
``make signoff``) and prints it as SKIP at earlier stages. On this lane's final
layout::

   PASS utilization            52.3% of 608743 um2 outside the banks and halos (target 52% within 3)
   PASS bank_halos             0 cells within 10 um of a bank
   check_floorplan parity_lane: PASS

Judged as final, the same lane's placed database (before the tree) fails as it
should::

   FAIL utilization            47.8% of 608743 um2 outside the banks and halos (target 52% within 3)
   check_floorplan parity_lane: FAIL (1)

The next run's trial top
------------------------

``flow/mirror_engine/macros.tcl`` now sets the lanes against global routing's
gcell grid (7.2 um squares from the die's origin, GRT-0023 and the congestion
report's boxes). The east lanes' east edges, along the link column, lie on a grid
line (2,995.2 um); the west lanes follow at the 60 um channel (west x 211.68 um).
Each pin edge reaches 1.08 um past a grid line into the spine's gcells (south
lanes at y 12.96 um, top edge 973.08; north lanes at y 1,618.92 um), so that the
lanes' 0.72 um pins stand in gcells that are free but for that strip. In run H
the north-east lane's east edge ended 0.48 um short of a grid line and the
south-east lane's pin edge 0.54 um short of one, and its 20 edges over capacity
and 238 of its 248 routing violations sat at those two corners.

The trial top ran from synthesis to the clock tree at 3 threads (09:17 to
09:37) on the scratch lane's views of runs/16, which have the same outline and
the same pin script, then global route at 12 threads (15 minutes) after the lane
above had written its views, which that stage and the timing check below read.
The two lanes' abstracts were not compared. On the frozen
die of 4,151.52 x 2,594.76 um (core 10,619,248 um2)::

   [INFO GRT-0096] Final congestion report:
   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          835917        439482           52.57%             0 /  0 /  0
   Metal3         1443888        789813           54.70%             0 /  0 /  0
   Metal4         1009126        262753           26.04%             0 /  0 /  0
   Metal5         1511628        435944           28.84%             0 /  0 /  0
   TopMetal1       170721         13437            7.87%             0 /  0 /  0
   Total          4971280       1941429           39.05%             0 /  0 /  0

No edge is over capacity. Timing at global route is worse than run H's on the
same check (the flow's constraints, global-route parasitics, both corners;
``scripts/grt_slack.tcl`` on each ``5_1_grt.odb``)::

                                      run H      trial
   worst setup (ns)                   -0.85      -3.21  (trial: u_link_rx/nak_seq[0], rx_clk)
   setup TNS (ns)                     -4.10     -64.74
   worst hold (ns)                    -0.45      -3.13  (trial: u_link_rx/capture[242], rx_clk)
   recovery at u_rx_reset_seen (ns)   +0.16      -3.19

The trial's receive tree explains all three. The clock mux ``u_rx_clock_mux``
stands at (3,011.5, 1,848.4) um, just east of the north-east lane, while the
tree's root buffers stand in the spine at about (2,237, 1,603) um. The mux drives
that wire alone: 0.69 pF at a slew of 1.41 ns, and the first root buffer's stage
takes 3.46 ns. So each receive register gets its clock about 3 ns late, and the
capture registers, whose data come straight from the PHY, miss hold by that much.
In run H the same mux stood at (2,641.4, 1,576.3) um, 440 um from its roots. The
tree's settings include ``-repair_clock_nets``, and still the mux's output wire
has no buffer; the mux stands between the clock's source pin (the PHY's rx_clk)
and the tree. The mux's place should be fixed next to the
PHY's clock pins, with the tree's trunk buffered from it, before the next top is
routed. The picture of the trial at global route is
``runs/mirror_engine.trial-grt.png``.

Second trial: buffers on the long clock wires
---------------------------------------------

``repair_clock_nets -max_wire_length 300`` after the tree, 300 um being the
tree's own buffer distance, found 2,116 clock wires longer than that and put
3,499 buffers into them (on placement parasitics it had taken setup from -0.71
to -0.20 ns and hold from -1.21 to -0.60 ns). The trial top ran again from the
clock tree, at 6 threads, on the same placement; global route took 39 minutes
and ended::

   Metal2          835917        443451           53.05%             0 /  2 / 10
   Metal3         1443888        813069           56.31%             1 /  0 /  8
   Metal4         1009126        261606           25.92%             0 /  1 /  1
   Metal5         1511628        434890           28.77%             1 /  0 /  5
   Total          4971280       1966404           39.56%             2 /  3 / 24

``scripts/grt_slack.tcl``::

                                      first trial   second trial
   worst setup (ns)                   -3.21         -1.82  (u_rx_fifo entry 14 clock-gate enable)
   setup TNS (ns)                    -64.74        -27.98
   worst hold (ns)                    -3.13         -0.42
   recovery at u_rx_reset_seen (ns)   -3.19         -0.73
   edges over capacity                 0             24

So the buffers mend most of the receive clock's lateness, but their wires bring
back overflow. Of the 23 gcells in the congestion report, 16 are at the
north-east lane's south-east corner (x 2,966 to 3,002 um, y 1,598 to 1,642 um),
one is at the south-east lane's corner (2,988, 965 um), and 6 are at the PHY's
corners. That setting is not in the flow on main. The next step is narrower: a
fixed place for the two clock muxes and a buffered trunk from each to its tree,
judged at global route again.

What was not run
----------------

Neither trial top was routed in detail. Neither the lane above nor the trial top had a
sign-off run. ``make signoff`` has not run end to end from a clean checkout: the
lane takes about an hour, the top about five hours to GDS at 12 threads (runs/16)
and its sign-off an hour and a half, about seven and a half hours in all.
