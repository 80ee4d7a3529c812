m_axis at a core reset, and the top laid out again
===================================================

The receive path behind ``m_axis`` took the core reset only at the second or
third core edge after ``core_rst_n`` fell, through ``reset_edge``, whose two
later stages have no reset. ``m_axis_tvalid`` (``out_valid & fifo_active`` in
``partner_port``) followed it, so a beat on offer stayed valid for two edges
in reset and could be taken there, and at power-on the valid was unknown up to
the second edge. The stream protocol wants TVALID low during reset. The
interface specification and the bench had been changed to match the delay,
which does not meet the rule.

The mend
--------

``reset_edge`` now also gives ``live``, a flop cleared at once by the reset
and set one edge after the edge reset releases, from the AND of all its
stages (45fd2a0). ``partner_port`` gates ``m_axis_tvalid`` and the transfer
with it, so the valid is low from the moment ``core_rst_n`` falls until the
eighth core edge after it rises, and a beat on offer is dropped in the reset.
The rest of the port keeps the edge reset, so the commit register still loads
only from flops that change at edges. The transfer of a good ``tlast`` beat
reaches the commit through ``close_caught``, which samples it with ``live``
and can go metastable when the reset falls in its setup window, and
``close_settled``, which gives it a cycle to settle. The beat's sequence
follows in ``close_seq``, two flops without reset, and the commit moves two
edges after the transfer, all or nothing. Until then ``next_seq`` takes the
sequence from the internal view of the same two stages (``close_queued``,
with the edge reset), so a frame that follows at once is not dropped.

``make reset-crossings`` passes on 45fd2a0 (573 flops judged, none listed).

.. list-table::
   :header-rows: 1

   * - check
     - 0720dca (before)
     - 45fd2a0 (after)
   * - bench, ``core_reset_port`` (new): three-cycle resets 1 ns after an edge
       on a refused beat, on the closing beat and on a frame's ``tlast`` beat
       with ``m_axis_tready`` high from the fall, and just after a ``tlast``
       beat was taken; two resets of 3 ns on refused beats
     - fails: "m_axis_tvalid high as core_rst_n falls", "m_axis_tvalid high at
       an edge with core_rst_n low", "m_axis beat transferred at an edge with
       core_rst_n low", then the frame taken in reset committed and missing
       after the restart; the 3 ns resets also "m_axis beat changed or
       withdrawn while stalled"
     - passes
   * - bench, the edge check in every run (no waiver after the fall)
     - ``core_reset`` and ``reset_access`` fail on the same messages
     - 27 of 27 runs pass
   * - ``make xcheck``, ``m_axis_tvalid`` sampled 1 ns into the power-on
       reset and after each of its 16 core edges
     - final netlist of 11a543d: not low in 2 of 17 samples, first at 1.0 ns
     - synthesized top of 45fd2a0: low in all 17; final netlist: low in all 17

The bench's power-on case separates the two RTLs only from a random start
(Verilator's ``--x-initial unique``), since with zero initial values the old
edge reset starts cleared. The netlist check in Icarus shows it in four
states. CI passed on 9e0f390 in 714 s and on da1430a in 502 s: top coverage
1,268 of 1,270 lines and 504 of 506 branches, mutants 28 of 30 and 17 of 20,
with the same survivors as before. No mutant fell in the new logic. Of 15
probe mutants of it in scratch copies, 11 were caught. ``live`` loaded from
``stage1`` alone or from the later stages alone survives, because the edge
reset only ever releases at an edge. So does ``close_queued`` without a reset,
whose bits shift out while the port is in reset, and ``settled`` without
``close_queued``, which ``link_tx``'s drain wait of seven cycles hides.

The top laid out again
----------------------

The release clone's ``make final THREADS=8`` took the top from synthesis on
45fd2a0 (the top itself at 14 threads). The lane's synthesis ran again for
``rtl/reset_sync.sv`` and gave the same netlist, so the lane of runs/23 stands.
Synthesis gave 70,934 cells by sign-off's size check (runs/24: 70,851). The
tree stage left setup at -0.408 ns after its repair (the cloned clock gate of
``u_rx_slice``'s output, 9 endpoints) and put in 1,389 hold buffers. Global
routing took 7 minutes with no overflow and left setup at -0.152 ns
(``u_rx_fifo/full``). Detailed routing ended with no violation after 48
minutes.

The ECO round took out 1,349 block antenna diodes, put 201 hold buffers in,
moved 56 repair cells out of the lanes (the farthest 226.1 um) and changed
3,178 nets. Its full reroute took 69 seconds of global routing and 39 minutes
of detailed routing, which ended with one short::

  violation type: Short
    srcs: net:u_link/u_rx_fifo/_01934_ net:VSS
    bbox = (2010.4200, 1576.1150) - (2010.6200, 1576.4050) on Layer Metal2

On the extracted wires the round then sized 72 cells for setup (the worst
path from ``m_axis_tready`` to ``sink_open`` went from -1.174 to -0.813 ns)
and 2 drivers over their limits, and routed the level again. That second
detailed route stood at 13,767, 402, 164 and then 158 violations after ten
iterations, nearly all in the receive FIFO's window at (2,950 to 3,050, 1,550
to 1,650) um, the same corner where runs/23's incremental round had stalled.
It would have ended at iteration 15 with violations, so the round was stopped
there.

The top's final stage now runs the round and, where it fails on routing
violations, a routing repair on the round's database from after its first
detailed route (``mk/route_repair.mk``, ``flow/mirror_engine/route_repair.tcl``,
909cb62 and the next commit). Here ``make mirror_engine-route-repair`` ran
that step by hand on the stopped round's database. Rerouting the shorted net
alone left the short and a second beside it after 15 iterations. The short
lies on the Metal1 rail under a TopMetal1 strap's via stack, between an
``sg13g2_a221oi_1`` below the rail and the ``sg13g2_nand4_1`` above it that it
drives. The repair now moves the cells of a net shorted against a supply 6 um
off to their side, legalizes, and routes every net of a moved cell again: 2
cells moved, 10 nets, 55 violations at the first iteration and none after the
fourth. The final layout therefore lacks the round's 74 sized cells.

Sign-off
--------

``signoff run signoff/mirror_engine.toml --record -j 10`` on that final
layout took 90 minutes, most of it in drc::

  SIGNOFF FAIL mirror_engine (not signed off): 17 passed; failed: rtl,
  routing, ir, drc, lvs, parasitics, levels; open: size, antenna, slack,
  clocks, electrical

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - design, placement, bench, structure, equiv, crossings, grid, coverage,
       corners, macros, gatesim, power, constrained, sdc, exceptions,
       mutants, goals
     - pass
   * - routing, ir, drc, lvs, parasitics
     - failed only on their rows of ``signoff/pending``, whose misses are
       gone: the routing has no violation, the IR drop is 0.87% (10.4 mV) on
       VDD and VSS at 311 mW, DRC and LVS are clean, and the serial nets have
       parasitics. The rows were removed after the run.
   * - levels
     - the lane's report of runs/23 is older than the RTL files it names,
       among them ``rtl/reset_sync.sv``, so the lane's sign-off was run again
       (below)
   * - rtl
     - 13 registers' next states and 12 resets differ from the RTL, all in
       the tx commit retention (``u_commit_tx_keep.stage1``, ``commit_copy``,
       ``epoch``). A scratch run of the check on cafc8c2's routed top against
       that commit's RTL (not recorded) names the same registers, so the
       difference predates this round. In the netlist ``u_commit_tx_keep``'s
       flops hold the complement of their RTL values, set flops mapped to
       reset flops between inverters with the reset pin tied high, which the
       check may not match. That reading is not tested
   * - slack
     - func setup -1.113 ns (139 endpoints, TNS -38.89 ns), func hold -0.061
       ns slow and -0.103 ns fast, shift hold -1.137 ns (130 endpoints)
   * - clocks
     - port skew tx_clk 0.595 ns and rx_clk 0.729 ns (the reset
       synchronizers), scan_clk 1.260 ns; clock slew passes
   * - electrical
     - 2 slew and 3 capacitance pins at the slow corner, 11 scan ports with
       no port buffer
   * - antenna
     - 430 nets, worst 340.10 on ``credit[0]``
   * - size
     - 70,934 cells against 30,000

After the rows were removed, ``--only routing,ir,parasitics,lvs`` passed in a
folder of its own (not recorded). The lane's sign-off was run again with
``--record`` on the unchanged final lane of runs/23: OPEN in its electrical
group alone, 27 groups passed, the same 1 slew and 7 capacitance pins, and
18.02 mW. The top's levels group then reads the lane as OPEN and is itself
OPEN (``--only levels``, its own folder).

The worst setup paths now run from ``m_axis_tready`` into ``partner_port``
(``sink_open`` -1.113 ns, ``close_caught`` -0.970 ns, ``close_queued[0]``
-0.890 ns) through a chain of 23 ``sg13g2_buf_1`` rebuffer cells that repair
strung after the port's two ``sg13g2_buf_16``, about 2.8 ns of the path. The
new flops add two loads to ``m_axis_tready``. Taking that chain out is the
next step and was not done here. Next come ``u_rx_fifo``'s ``pop_data`` and
entry clock gates (-0.85 to -0.26 ns), as in runs/24.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make xcheck``
     - pass: every watched output known in reset and over 400 cycles,
       ``m_axis_tvalid`` low in all 17 samples in reset
   * - ``make xcheck-faults``
     - the open-reset case fails as it must
   * - ``make scan-shift``
     - FAIL: the lane's two chains and 25 of the top's 26 shift through.
       Chain 20 follows ``scan_in`` after 1,412 cycles for its 1,413 flops.
       It enters the 288 falling-edge capture registers of ``u_link_rx``
       (``capture_fall``) from a rising-edge ``rx_clk`` flop
       (``retime_loaded[1]``) and leaves them to another
       (``g_retime[0].capture_retime[12]``), so that group shifts in one cycle
       less than its count. The stitcher orders each chain by location and
       does not put that group at a chain's head
   * - ``make flat-timing``
     - FAIL: func setup -0.867 ns slow, hold -0.084 ns slow and -0.098 ns
       fast, the north lanes' outputs -0.007 ns fast, PHY transmit and
       receive met; shift hold -1.138 ns slow and -0.631 ns fast
   * - ``make supply-current``
     - pass
   * - ``make power-top``
     - FAIL: idle standard-cell power 20.783 mW, 21.70% of the workload's
       95.767 mW against 15% (runs/19: 46.76%). The first attempt stopped at
       ``read_saif`` (STA-0169) on ``u_completion_tracker/tags[25][13]``, a
       chain's last flop wired straight to its ``scan_out`` port, whose net had
       kept its escaped name; ``scripts/power_names.tcl`` now renames such a net
       (f26d4c2)
   * - ``make antenna-strict``
     - FAIL: 4,758 items at 1,047 places, worst ratio 1,005.0 at (2,244.7,
       1,412.6) um from Metal3 up (runs/19: 3,979 items at 879 places, worst
       941.3), 34 minutes of KLayout
   * - ``make handoff``
     - views of both levels written and checked; flat timing on the views
       func setup -1.113 ns and hold -0.057 ns slow, hold -0.098 ns fast;
       static IR drop (vectorless, typical) within each level's share for
       the cells (top 0.43% VDD, 0.35% VSS) but 12.92 mV, 1.08%, at the PHY
       on VDD and VSS against its 1.0%, which the report marks OVER while
       the target does not stop on it

Not run
-------

* The lane was not laid out again. Its layout and figures are runs/23's, and
  only its sign-off run was repeated.
* The ECO round's own report (``6_0_eco.rpt``) was not written, since the
  round was stopped in its second detailed route, and a clean ``make final``
  has not yet run the round and the repair in one go.
* The rebuffer chain on ``m_axis_tready`` was not taken out.
