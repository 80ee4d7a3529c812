Runs
====

One row per run that decided something. Timing is at the slow corner with the
flow's parasitics estimate, 5% derate and 3% setup uncertainty; hold at the
fast corner. Cell area includes tie and repair cells. A dash means the stage
did not produce that figure.

.. list-table::
   :header-rows: 1

   * - run
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - cell area (um2)
     - record
   * - plan outline
     - ``parity_lane``
     - placed, before timing repair
     - -0.783
     - -16.8
     - -0.12 (ideal clocks)
     - 7,708 (trial route)
     - not run
     - 287,800
     - `03 <03-lane-placement.rst>`_
   * - 52% outline, channel fences
     - ``parity_lane``
     - placed, repaired
     - +0.043
     - 0
     - not repaired
     - 2,066 (trial route)
     - not run
     - 290,663
     - `03 <03-lane-placement.rst>`_
   * - first RTL
     - ``mirror_engine``
     - placed, before timing repair
     - -35.5
     - -35,410
     - not run
     - not run
     - not run
     - -
     - `04 <04-top-placement.rst>`_
   * - CRC as parity masks
     - ``mirror_engine``
     - placed, 1,000 repair moves
     - -3.11
     - -2,367
     - not run
     - GRT-0229 (trial route)
     - not run
     - 2,330,000
     - `04 <04-top-placement.rst>`_
   * - lane, tree with wide-spacing rules
     - ``parity_lane``
     - detailed route, stopped
     - -
     - -
     - -
     - 0 (Metal2 0.3)
     - 86 after 14 passes
     - -
     - `08 <08-lane-route.rst>`_
   * - lane, tree with the default rule
     - ``parity_lane``
     - final, GDS, sign-off run
     - -1.859 (sign-off)
     - -255.9
     - +0.025
     - 0
     - 0 (sign-off drc passes)
     - 313,895
     - `08 <08-lane-route.rst>`_
   * - lane, ECO round on the routed lane (scratch copy)
     - ``parity_lane``
     - ECO round, routed again
     - -0.684 (own extraction)
     - -24.1
     - -0.032
     - -
     - 0 (detailed route)
     - -
     - `12 <12-lane-eco.rst>`_
   * - lane, the same ECO round in the project's build (the lane's final)
     - ``parity_lane``
     - ECO round, routed again, GDS, whole sign-off run
     - -0.695 (sign-off)
     - -24.15
     - -0.030
     - -
     - 0 (sign-off drc passes)
     - 316,078
     - `12 <12-lane-eco.rst>`_
   * - A: registered FIFO read ports and lookups
     - ``mirror_engine``
     - placed, 1,000 repair moves
     - -1.74
     - -305.8
     - not run
     - not run
     - not run
     - 2,394,100
     - `07 <07-top-placement-2.rst>`_
   * - B: one-hot prefetch, timing-driven, shared ties
     - ``mirror_engine``
     - placed, 4,000 repair moves
     - -0.74
     - -36.4
     - not run
     - 7,516 (trial route)
     - not run
     - 2,181,580
     - `07 <07-top-placement-2.rst>`_
   * - C: lanes on the core's edges, rebuffer chains undone
     - ``mirror_engine``
     - placed, stopped
     - -1.23
     - -159.3
     - not run
     - not run
     - not run
     - -
     - `07 <07-top-placement-2.rst>`_
   * - D: slice before the ``m_axis`` stage, lanes on the core's edges
     - ``mirror_engine``
     - placed, 4,000 repair moves
     - -1.17
     - -52.4
     - not run
     - 2,574 (trial route)
     - not run
     - not recorded
     - `10 <10-top-placement-3.rst>`_
   * - D3: west pins in bands at the spine, hard channel blockage
     - ``mirror_engine``
     - detailed placement, stopped (DPL-0036)
     - -
     - -
     - -
     - -
     - -
     - -
     - `10 <10-top-placement-3.rst>`_
   * - E: wider legalization reach
     - ``mirror_engine``
     - placed, 4,000 repair moves
     - -0.015
     - -0.02
     - not run
     - 1,620 (trial route)
     - not run
     - not recorded
     - `10 <10-top-placement-3.rst>`_
   * - E: first tree (buffer every 100 um)
     - ``mirror_engine``
     - clock tree, repair stopped
     - -2.1 during repair
     - -
     - -
     - -
     - -
     - -
     - `11 <11-top-layout.rst>`_
   * - E: tree with a buffer every 300 um
     - ``mirror_engine``
     - clock tree, repaired
     - -0.930
     - -4.92
     - -0.239 (flow, after 6,523 hold buffers)
     - -
     - -
     - -
     - `11 <11-top-layout.rst>`_
   * - E: global route
     - ``mirror_engine``
     - global route, failed
     - -
     - -
     - -
     - 8,527 after 30 passes
     - -
     - -
     - `11 <11-top-layout.rst>`_
   * - F: west column open only near the spine
     - ``mirror_engine``
     - global route, failed
     - -1.970 (tree), -0.01 (placed)
     - -0.01 (placed)
     - -0.685 (flow, after 6,686 hold buffers)
     - 297 after 30 passes
     - -
     - -
     - `11 <11-top-layout.rst>`_
   * - F: less reserve on Metal3 and Metal5
     - ``mirror_engine``
     - detailed route, not ended after 14 iterations
     - -0.549 (global route, before repair)
     - -
     - -
     - 0 after 14 passes
     - 138 (router, iteration 13)
     - 2,580,891
     - `13 <13-top-route.rst>`_
   * - run G, both levels from an empty build
     - ``mirror_engine``
     - final database, no GDS, sign-off FAIL
     - -0.636 (global route); -11.41 (sign-off)
     - -10.0 (global route)
     - -0.246 (global route); -1.477 (sign-off)
     - 0
     - 6 after 16 iterations
     - 2,597,790 (sign-off)
     - `14 <14-top-run-G.rst>`_
   * - run H, GDS list, capture delay cells
     - ``mirror_engine``
     - detailed route, iteration 16 stalled in two sessions
     - -2.08 (global route, ``scan_in`` ports across clocks)
     - -16.79 (global route)
     - -0.12 slow, -0.01 fast (global route)
     - 20 after 30 passes
     - 260 (router, iteration 15), 205 of them at one lane corner
     - -
     - `15 <15-top-run-H.rst>`_
   * - run H, route ended after iteration 15
     - ``mirror_engine``
     - final database, GDS, sign-off FAIL
     - -2.584 (sign-off, ``scan_in`` ports across clocks); -2.380 (flat)
     - -95.84 (sign-off, 230 endpoints)
     - -0.376 slow, -0.143 fast (sign-off func); -5.205 (shift)
     - 20 after 30 passes
     - 260 (router); 113 shorts, 38 spacing (sign-off routing)
     - 2,626,263 (sign-off)
     - `16 <16-top-run-H-final.rst>`_
   * - scratch lane at the frozen width, SRAM input diodes
     - ``parity_lane``
     - final, GDS, sign-off FAIL (not used)
     - -2.161 (sign-off); -1.241 before the ECO round
     - -166.9
     - +0.051
     - 0
     - 0 (sign-off drc passes)
     - 318,840 (sign-off)
     - `16 <16-top-run-H-final.rst>`_
   * - run H, complete sign-off run with ``--record``
     - ``mirror_engine``
     - sign-off OPEN, every miss listed
     - -2.584 (sign-off)
     - -95.84 (sign-off)
     - -0.376 slow (func); -5.205 (shift)
     - -
     - 25 markers (sign-off drc), 9 shorts (lvs)
     - 2,626,340 (sign-off)
     - `17 <17-top-signoff-and-gcell-trial.rst>`_
   * - next run's lane: ECO round with diodes moved
     - ``parity_lane``
     - ECO round, views (no sign-off run)
     - -1.642 (ECO report); -1.470 before the round
     - -174.3
     - +0.054
     - 0
     - 0 (router)
     - -
     - `17 <17-top-signoff-and-gcell-trial.rst>`_
   * - trial top, lanes on the gcell grid
     - ``mirror_engine``
     - global route
     - -3.21 (global route, receive clock behind the mux wire)
     - -64.74 (global route)
     - -3.13 (global route, receive capture)
     - 0
     - not run
     - -
     - `17 <17-top-signoff-and-gcell-trial.rst>`_
   * - trial top, long clock wires buffered (not in the flow)
     - ``mirror_engine``
     - global route
     - -1.82 (global route, receive FIFO clock-gate enable)
     - -27.98 (global route)
     - -0.42 (global route)
     - 24
     - not run
     - -
     - `17 <17-top-signoff-and-gcell-trial.rst>`_
   * - lane from an empty build folder (commit 4b5ceab)
     - ``parity_lane``
     - ECO round, views, sign-off run (not recorded)
     - -1.655 (sign-off)
     - -168.5 (sign-off)
     - +0.054 (sign-off)
     - 0
     - 0 (sign-off drc, lvs)
     - 318,620 (sign-off)
     - `18 <18-clock-mux-and-eco-margins.rst>`_
   * - lane, ECO round with repair margins
     - ``parity_lane``
     - ECO round, views, sign-off run (not recorded)
     - -0.517 (sign-off); -0.520 (ECO report)
     - -40.67 (sign-off)
     - +0.002 (sign-off)
     - 0
     - 0 (sign-off drc, lvs)
     - 324,880 (sign-off)
     - `18 <18-clock-mux-and-eco-margins.rst>`_
   * - trial top, muxes FIRM, trunks and tree branches buffered
     - ``mirror_engine``
     - global route
     - -3.33 (global route, receive capture to decode)
     - -62.07 (global route)
     - -1.31 (global route, receive FIFO)
     - 0
     - not run
     - -
     - `18 <18-clock-mux-and-eco-margins.rst>`_
   * - trial top, muxes FIRM, trunks buffered (the flow)
     - ``mirror_engine``
     - global route
     - -1.07 (global route, receive ``nak_seq``)
     - -14.98 (global route)
     - -0.29 (global route, scan ``SCD`` pins)
     - 0
     - not run
     - -
     - `18 <18-clock-mux-and-eco-margins.rst>`_
   * - the same trial top, detailed route
     - ``mirror_engine``
     - detailed route (not extracted)
     - -
     - -
     - -
     - 0
     - 0 (router, 14 iterations)
     - -
     - `18 <18-clock-mux-and-eco-margins.rst>`_
   * - clean-checkout run (commit 7f6fc79), top
     - ``mirror_engine``
     - global route (stopped in detailed route)
     - -0.44 (global route, ``u_ingest``)
     - -0.97 (global route)
     - -0.35 (global route, scan ``SCD`` pin)
     - 0
     - not run
     - -
     - `18 <18-clock-mux-and-eco-margins.rst>`_
   * - clean-checkout ``make signoff`` (commit 186c0a0), lane
     - ``parity_lane``
     - ECO round, GDS, sign-off run recorded (OPEN)
     - -0.517 (sign-off)
     - -40.67 (sign-off)
     - +0.002 (sign-off)
     - 0
     - 0 (sign-off drc, lvs)
     - 324,881 (sign-off)
     - `19 <19-clean-checkout-signoff.rst>`_
   * - the same lane, far clock pins moved (not in the flow)
     - ``parity_lane``
     - global route
     - -0.21 (global route); -0.14 without
     - -1.43; -0.33 without
     - +0.01; -0.09 without
     - 0
     - not run
     - -
     - `19 <19-clean-checkout-signoff.rst>`_
   * - clean-checkout ``make signoff`` (commit 186c0a0), top
     - ``mirror_engine``
     - final, GDS, sign-off run recorded (FAIL in crossings)
     - -2.065 (sign-off, receive capture)
     - -124.6 (sign-off)
     - -0.294 (sign-off, slow, scan ``SCD``)
     - 0
     - 31 after 15 iterations; sign-off drc 2 M2.b
     - 2,635,500 (sign-off)
     - `19 <19-clean-checkout-signoff.rst>`_
   * - RTL round, lane's first pass (not recorded)
     - ``parity_lane``
     - route, final report; ECO round stopped (GRT-0232, then not converging)
     - -0.91 (final report)
     - -12.11 (final report)
     - -
     - 0
     - 0 after detailed route
     - -
     - `20 <20-rtl-round-and-top-trials.rst>`_
   * - RTL round, third top trial (commit 2e0b5be and the mux placement)
     - ``mirror_engine``
     - global route
     - -0.66 (global route, ``u_rx_fifo/full``)
     - -11.10 (global route)
     - -0.73 (global route, lane FIFO entry)
     - 0
     - not run
     - -
     - `20 <20-rtl-round-and-top-trials.rst>`_
   * - the same top with the routed lane's views
     - ``mirror_engine``
     - global route
     - -0.75 (global route, ``u_partner_port/packet_open``)
     - -8.74 (global route)
     - -0.22 (global route)
     - 0
     - not run
     - -
     - `20 <20-rtl-round-and-top-trials.rst>`_
   * - chains stitched after placement, ECO round with full reroute
     - ``parity_lane``
     - ECO round, routed
     - -0.875 (``scan_en`` paths; sign-off -0.204 with ``scan_en`` held)
     - -115.5
     - +0.039
     - 0
     - 0 (sign-off drc passes)
     - 347,910
     - `21 <21-stitch-eco-and-top-trials.rst>`_
   * - trial 7: setup and hold repair at global route
     - ``mirror_engine``
     - global route
     - 0.00
     - 0
     - -0.09
     - 0
     - not run
     - -
     - `21 <21-stitch-eco-and-top-trials.rst>`_
   * - clean-checkout ``make signoff`` on bb8607c
     - ``parity_lane``
     - final, ECO round, sign-off OPEN
     - -0.515 (sign-off)
     - -3.485 (sign-off)
     - +0.030 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 346,483
     - `22 <22-clean-checkout-signoff-2.rst>`_
   * - the same run
     - ``mirror_engine``
     - global route
     - -0.46 (``u_link_rx/frame_crc[1]``)
     - -4.39
     - -0.09
     - 0
     - not run
     - -
     - `22 <22-clean-checkout-signoff-2.rst>`_
   * - clean-checkout ``make signoff`` on cafc8c2
     - ``parity_lane``
     - final, ECO round, sign-off OPEN
     - +0.164 (sign-off)
     - 0 (sign-off)
     - +0.041 (sign-off)
     - 0
     - 0 (sign-off drc)
     - 346,750
     - `23 <23-rtl-faults-and-relayout.rst>`_
   * - the same run
     - ``mirror_engine``
     - detailed route
     - +0.02 at global route (``u_rx_fifo/pop_data[128]``)
     - 0 at global route
     - -0.10 at global route
     - 0
     - 0 (router)
     - -
     - `23 <23-rtl-faults-and-relayout.rst>`_
   * - the same clone on 11a543d
     - ``mirror_engine``
     - detailed route; ECO round not finished
     - -1.454 (sign-off, before the ECO round)
     - -54.26 (sign-off)
     - -0.125 fast, -0.401 slow (sign-off)
     - 0
     - 0 (router)
     - 2,520,310
     - `24 <24-restart-faults-and-edge-resets.rst>`_
   * - release clone on 45fd2a0, ECO round and routing repair
     - ``mirror_engine``
     - final, sign-off recorded
     - -1.113 (sign-off)
     - -38.89 (sign-off)
     - -0.103 fast, -0.061 slow (sign-off)
     - 0
     - 0 (router), clean (sign-off drc)
     - 2,551,781
     - `25 <25-m-axis-core-reset.rst>`_
   * - build on 80b582c, diodes behind the input ports, ECO round
     - ``parity_lane``
     - final, sign-off recorded
     - +0.069 (sign-off)
     - 0 (sign-off)
     - +0.042 (sign-off)
     - 0
     - 0 (router), clean (sign-off drc)
     - 348,142
     - `26 <26-antenna-diodes-at-edges.rst>`_
   * - the same build, ECO round without routing repair
     - ``mirror_engine``
     - final, sign-off recorded
     - -0.236 (sign-off)
     - -1.89 (sign-off)
     - -0.019 fast, -0.022 slow (sign-off)
     - 0
     - 0 (router), clean (sign-off drc)
     - 2,559,839
     - `26 <26-antenna-diodes-at-edges.rst>`_
   * - antenna stage on that round's top, build on 96007e0
     - ``mirror_engine``
     - final, sign-off recorded
     - -0.729 (sign-off)
     - -4.14 (sign-off)
     - -0.013 fast, -0.033 slow (sign-off)
     - 0
     - 0 (router), clean (sign-off drc)
     - 2,562,849
     - `27 <27-top-antenna-repair.rst>`_
   * - build on 25a6897, restart by the sender's round
     - ``mirror_engine``
     - routed; the ECO round stopped with DRT-0222
     - +0.001 (global route), -1.43 (routed, extracted)
     - -
     - not measured
     - 0
     - 0 (router)
     - 2,531,072
     - `28 <28-restart-by-sender-round.rst>`_

Function runs:

.. list-table::
   :header-rows: 1

   * - run
     - result
     - record
   * - first synthesis, both levels
     - lane 17,093 cells, top 94,285 then 86,432; ``SOURCES`` stays 4
     - `01 <01-first-synthesis.rst>`_
   * - sustained workload
     - ``FIGURE stripe_cycles`` 920, then 897 (goal 900)
     - `02 <02-workload-throughput.rst>`_
   * - mutants, top
     - 24 then 26 of 30 over all modules; control bar passed
     - `05 <05-mutants.rst>`_
   * - Murphi models
     - both pass; nine known-bad variants fail
     - ``model/README.rst``
   * - own checks on bad inputs
     - floorplan check and flow checks fail on a moved bank and an unknown port
     - `06 <06-own-checks.rst>`_
   * - coverage and mutants
     - lines and branches 100% at both levels (one exclusion); top mutants
       27 of 30 and 16 of 20, lane 28 of 30 and 19 of 20
     - ``doc/specification.rst``, test plan
   * - own checks of the layout
     - scan shift, four-state reset, idle power, strap current and flat timing,
       each failing on its bad input
     - `09 <09-own-checks-layout.rst>`_
   * - frame-order check
     - top control mutants 18 of 20 (CI): the scheduler's never-loaded kind of
       the last new frame is caught by ``rmw``
     - ``doc/specification.rst``, test plan
   * - RTL round: nineteen bench runs
     - all pass, ``stripe_cycles`` 897; sign-off's lock, design, bench,
       coverage and mutants pass at the top, five mutant survivors listed
     - `20 <20-rtl-round-and-top-trials.rst>`_
   * - ``short_core_reset`` and the mutant survivors
     - twenty runs pass; top mutants 28 of 30 and 17 of 20, lane 29 of 30 and
       19 of 20; seven survivors listed with their reasons
     - ``doc/specification.rst``, test plan
   * - RTL round of five faults at the ports
     - five new runs fail before their mends and pass after; 25 runs pass;
       sign-off's crossings check with the narrowed reset waiver fails on the
       RTL before the round (24 unlisted crossings) and passes after
     - `23 <23-rtl-faults-and-relayout.rst>`_
   * - two restart faults, the link's edge resets
     - ``first_frame_nak`` fails before its mend and passes after; ``make
       reset-crossings`` lists 3 registers before and none after; 26 runs pass
     - `24 <24-restart-faults-and-edge-resets.rst>`_
   * - ``m_axis`` at a core reset
     - ``core_reset_port`` and the edge check fail on 0720dca and pass on
       45fd2a0; ``make xcheck`` finds ``m_axis_tvalid`` not low in the
       power-on reset of 11a543d's netlist and low in 45fd2a0's; 27 runs pass
     - `25 <25-m-axis-core-reset.rst>`_
   * - link restart judged by the sender's round
     - ``both_ends_restart`` fails on 59c3834 and on each of three partial
       mends, and passes on 25a6897; 28 runs pass; ``make sim-pair``
       leaves 150 of 576 cases down on 59c3834 and none on 25a6897; the
       message model's two-end run fails with the rule before and passes with
       the new one
     - `28 <28-restart-by-sender-round.rst>`_

Pictures: ``mirror_engine.trial-route.png`` (the flow's trial top after
detailed routing, runs/18), ``parity_lane.place.png`` and ``mirror_engine.place.png`` (placed
databases, ``make pictures``, the top from run F), ``parity_lane.route.png`` (final lane of runs/26, the lane's line of ``make route-pictures``),
``mirror_engine.route.png`` and ``mirror_engine.route.small.png`` (the final top of runs/27, after its antenna stage, ``make route-pictures``),
``mirror_engine.trial-grt.png`` (the trial top at global route, runs/17),
``mirror_engine.route-28.png`` (the top of runs/28 after its route stage, before its ECO round).
