ECO round on the routed lane
============================

``flow/eco.tcl`` is an ECO round on a routed level, run by
``make parity_lane-eco`` (``mk/eco.mk``). It reads the level's routed
database, extracts the routed wires once a corner in a session of its own
(slow and fast, with the same factors on the platform's rules as the flat
timing), and then repairs on them: clock pins over 0.18 ns of slow-corner
slew (the typical limit is 150 ps) get a larger leaf buffer or one of their
own, then ``repair_design``, setup and hold repair. Only new and resized
cells are legalized; every net whose pins changed or moved loses its wires
and is routed again globally, incrementally. Detailed routing then works
over the whole level with every net's guides (the measured round's log shows
the whole level's guides, 52,898 on Metal1), since the router cannot move
the wires around a changed net when only that net has guides. The round writes ``6_1_fill.odb`` of a
new flow variant (``eco``), whose final report and GDS the stock flow then
makes. A round that leaves a routing violation or an open net fails and
writes its database aside. ``make eco-bad-input`` gives the round a copy of
the routed lane with one net's wiring removed, and the round refuses it::

   removing the wiring of _0000_
   Error: eco.tcl, 26 ECO: build/eco_case/6_final.odb is not completely routed
   eco-bad-input: failed as expected

The round ran on a copy of the routed lane of ``runs/08`` in a scratch build
(6 threads). Its own report (``6_0_eco.rpt``), slow corner for setup and fast
for hold, on its own extraction::

                                       before      after
   setup WNS, slow (ns)                -1.859     -0.684
   setup TNS, slow (ns)              -256.839    -24.103
   hold WNS, fast (ns)                  0.040     -0.032
   pins over max slew                      46         26
   pins over max capacitance               72         34
   clock pins over 0.18 ns, slow            1          0
   clock pins repaired                                  1
   nets routed again                                  331
   routing violations                                   0

Its figure before the round equals the sign-off run's setup (-1.859 ns).
Hold at the fast corner fell below zero by 32 ps, which a further hold
repair has to take back.

The same round in the project's own build (``make parity_lane-eco``, 8 threads)
made the same repairs (89 buffers for slew and load, 10 for setup, 9 for hold,
331 nets routed again) and routed clean. The
sign-off command then read its result, through a scratch configuration that
points ``[files]`` at the ``eco`` variant (``--only
corners,parasitics,slack,clocks,electrical,routing,antenna,drc,lvs``)::

   fail setup/func/slow_1p08V_125C: -0.69461 ns (at least 0), g_read_data[0].word[3]$_DFF_P_/Q
        to result_q[0]$_DFF_P_/D; 118 of 5467 endpoints miss, by 24.15 ns in all
   fail hold/func/fast_1p32V_m40C: -0.030085 ns (at least 0), write_data[26]$_DFF_P_/Q
        to g_bank[1].u_bank/u_sram/A_DIN[26]; 6 of 5467 endpoints miss, by 0.1044 ns in all
   fail slew/func/slow_1p08V_125C: 26 pins over
   fail capacitance/func/slow_1p08V_125C: 34 pins over
   fail capacitance/func/fast_1p32V_m40C: 5 pins over; worst g_bank[2].u_bank/u_sram/A_DOUT[12] 71.71 fF (at most 64)
   PASS clocks, routing, antenna, lvs, drc

So sign-off agrees with the round's own extraction within 11 ps. The clock pin
over its slew limit is gone. New are six hold misses into the SRAMs' data
inputs and five SRAM outputs over their 64 fF limit at the fast corner.

The round's result is now the lane's final layout (``mk/flow.mk``): its
views are written from it, one session a corner, and the lane's sign-off, the
top's GDS merge and the own checks read it. The lane's whole sign-off run on
it (``signoff run signoff/parity_lane.toml --record``, 18 minutes at ``-j
8``) ends::

   SIGNOFF OPEN parity_lane (not signed off): 26 passed; open: slack, electrical

with the figures above, cell area 316,078 um2 (313,895 before the round).
The clock check now passes. The top of ``runs/13`` was built on the views of
the routed lane of ``runs/08``, so its next run starts again from its clock
tree at the latest.

The scan shift check ran on the round's netlist (``make
scan-shift-parity_lane``) and passed: chains of 856 and 855 flops, 1,776
shift cycles. The lane's idle power and the four-state check were not run
again on it.
