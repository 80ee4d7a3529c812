Two restart faults, the link's edge resets, and the top laid out again
======================================================================

On 2026-12-25 two faults of the top's RTL were mended in one round, each
with a check that fails before the mend and passes after it. The lane's RTL
is untouched, so the lane of runs/23 stands. The top was laid out again from
synthesis, in the clone that ran runs/23's clean-checkout build, on commit
11a543d (later pulls: documents, the bench and ``signoff/pending``).

The RTL round
-------------

.. list-table::
   :header-rows: 1

   * - fault
     - cause
     - mend (commit)
     - check, before and after
   * - a negative acknowledge of the first frame after a link restart is
       ignored
     - at every resume the scheduler set ``goback_last`` to the resumed frame
       and ``goback_age`` to 0, as if a go-back had started there, so the
       first negative acknowledge of that frame was taken for a repeat
     - a resume, and the reset, leave the repeat window closed
       (``goback_age`` all ones, 7719816)
     - ``first_frame_nak`` (``REPLAY_TIMEOUT`` 4,000): after power-on
       ``REPLAYS`` 2 and ``TIMEOUTS`` 1, the frame sent three times and the
       stripe committed 5,075 cycles after the fault; after a core reset the
       frame went again only after 3,943 cycles. After the mend it is resent
       after 159 cycles and committed after 1,093
   * - registers kept across a reset of their own domain load from logic
       that this reset clears at once
     - ``commit_seq``, ``commit_copy`` and ``epoch`` are cleared only by the
       commit-retention resets, but their enables and data came from flops
       cleared asynchronously by ``core_rst_n`` or ``tx_rst_n``
     - the tx domain and the core logic behind ``m_axis`` take their reset
       through ``reset_edge`` (a first flop with the reset, then flops without
       one), and the crossings' sides there through ``reset_cross`` with
       ``OWN_AT_EDGE`` (200afb4, narrowed in 11a543d)
     - ``make reset-crossings``: 3 registers listed on 338b906, 10 on 200afb4,
       none on 11a543d
   * - the same mend, first form
     - 7719816 took the whole link through ``reset_edge`` from the ports, which
       also delayed the reset that the crossings' far sides take, and a short
       reset then left a side in reset for about one cycle
     - the far sides keep the domain's reset as it comes (200afb4)
     - by reasoning on the crossings' reset timing, before any run

The sign-off command's crossings check judges clock domains only (its help
lists reset-domain crossings as not judged), so it cannot treat the
retention resets as domains of their own. ``scripts/reset_crossings.py``
stands in, a ``tool:`` row of ``signoff/pending``. It builds a flat RTL
netlist with ``test_mode`` and ``scan_en`` at 0 and lists every register whose
inputs come, within its clock, from a register that some reset clears at
once while its own reset does not. On 338b906::

  u_link.u_link_tx.commit_copy
    reset    u_link.u_commit_tx_keep.stage2 (synchronous)
    from     u_link.u_core_to_tx.dst_update, cleared at once by tx_rst_n
    from     u_link.u_core_to_tx.dst_value, cleared at once by tx_rst_n
  u_link.u_link_tx.epoch
    from     u_link.u_link_tx.fresh, cleared at once by tx_rst_n
    ... 15 more, among them u_tx_reset.stage2 (the rst_n of round_entry && rst_n)
  u_link.u_partner_port.commit_seq
    reset    u_link.core_commit_keep (synchronous)
    from     u_link.u_partner_port.out_valid, cleared at once by core_rst_n
    ... out_error, out_last, out_seq, u_link.u_rx_slice.out_active
  summary: 587 flops judged, 952 flops without an asynchronous reset not judged
  as loading registers, 50 cross-clock pairs left out, 22 synchronizer stages
  left out, 3 registers listed
  RDC FAIL

On 200afb4, where all of the link's core-domain crossing sides took the edge
reset, it named the descriptor, data and lane FIFOs' write sides (``full``,
``wr_binary``, ``wr_gray``, ``wr_level``), which load from ingest, the
scheduler and the lanes. On 11a543d: 571 flops judged, 0 listed, RDC PASS in
8 s. ``make rdc-bad-input`` sees its two bad designs listed and the good one
pass. Both run in CI.

The reset timing at the ports changes with it: ``m_axis_tvalid`` falls at
the second or third core edge after ``core_rst_n`` falls, and a ``tlast``
beat accepted up to that edge commits its frame. The PHY data is zero from
the second or third ``tx_clk`` edge after ``tx_rst_n`` falls, and the tx
domain leaves reset at the fifth ``tx_clk`` edge after it rises. The bench
follows the interface specification (9209a19), and ``make sim`` passes 26 of
26 on 11a543d. CI passed on 052bac1 in 731 s and on f768cfa (comments of the
RTL only since 11a543d) in 859 s: top coverage 1,248 of 1,250 lines and 500
of 502 branches, mutants 28 of 30 and 17 of 20, the same survivors as
before.

Documents
---------

``RESTARTS`` after a core reset, from a scratch probe on 200afb4's RTL (not
kept): a core reset of 3 cycles, a tx reset of 4 falling just after the
*k*-th core edge after ``core_rst_n`` rises, ``RESTARTS`` read 400 cycles
later, eight start phases each.

.. list-table::
   :header-rows: 1

   * - core period
     - tx reset not counted
     - counted at some phases
     - always counted
   * - 8.695 ns
     - *k* up to 8
     - *k* = 9
     - *k* from 10
   * - 8.0 ns
     - *k* up to 10
     - none seen
     - *k* from 11

The register map now says that a tx reset beginning within 11 core cycles
after ``core_rst_n`` rises may join the core reset's restart and not count.

A scratch probe of short tx resets (1 to 5 cycles, at random times and
phases) during eight stripes of traffic, on 11a543d's RTL and bench, passed
30 of 30 seeds with three resets each and 59 of 60 with six. Seed 71 failed
on "engine payload beat with 0 tokens stored" after a reset of one cycle. The
probe of runs/23 had failed 1 of 30 seeds, and 2 of 30 before the reset
crossings were rebuilt (seed 22 both times). The cause is not traced.

The top laid out again
----------------------

The clone's ``make final THREADS=4`` (the top at 14 threads) took the top from
synthesis on 11a543d: 75,585 cells, 70,851 of them logic cells by sign-off's
size check (runs/23: 70,472 of 75,172). The tree stage left setup at -0.287 ns
after its repair (``u_rx_slice``'s skid clock gate, 4 endpoints) and hold met.
Sign-off's crossings check passes on the tree's netlist (11 of 11 items).

The route stage's repair after global routing ran a hold repair that
legalizes the whole top after every few buffers. After 90 minutes and 360
passes it stood on one endpoint, ``u_link/u_link_rx/push_data[53]`` at
-0.455 ns, whose path met hold by 0.13 ns on the placed tree and has 6.8 ns of
setup to spare, so the run was stopped there. The stage now repairs setup
only (4bc99e1) and took 7 minutes, with no overflow::

  worst slack max -0.19
  worst slack min -0.50
  tns max -0.47

Detailed routing ended with no violation after 51 minutes. The picture in
``runs/mirror_engine.route.png`` is this routed top, before its ECO round.

A sign-off run with this routed database in place of the final one (its own
configuration and folder, not recorded) gave:

.. list-table::
   :header-rows: 1

   * - group
     - result
   * - structure, crossings, placement, macros, grid, routing, power, corners,
       sdc, constrained, exceptions
     - pass
   * - ir
     - pass, 0.871% (10.4 mV) on VDD and VSS at the workload's 310.5 mW
   * - slack
     - func setup -1.454 ns slow (``u_rx_fifo/wr_active`` to ``g_entry[12]``'s
       clock gate, 130 endpoints); func hold -0.401 ns slow, -0.208 ns typical,
       -0.125 ns fast (``u_link_rx`` stage 1 to ``push_data``); shift hold
       -1.130 ns slow (``u_data_fifo/rd_gray`` to its synchronizer)
   * - clocks
     - port skew tx_clk 0.899 ns and rx_clk 0.827 ns slow, the reset
       synchronizers' flops; scan_clk 1.465 ns; clock slew 444.1 ps at
       typical on 110 pins of ``u_rx_fifo``'s entries
   * - electrical
     - 67 slew pins (3.708 ns) and 77 capacitance pins (507.1 fF) at the slow
       corner; 10 scan ports with no port buffer
   * - antenna
     - 317 nets, worst ratio 491.62 on ``control_crc_error``
   * - parasitics
     - the 33 serial and reference-clock nets

The slack, electrical, clock slew and antenna misses are the ECO round's work,
and the serial nets' parasitics its final stage's. The port skew and the scan
ports' buffers are not addressed by it.

The ECO round at the top
------------------------

The top's ECO round of runs/23, stopped then, had kept every unchanged net's
guides from the incremental global route. Its detailed route fell only from
788 to 357 violations over passes 3 to 9, where the route stage's own had gone
from 1,645 to 0::

  violation type: Short
    srcs: net:u_link/u_lane_fifo/_03453_ net:u_link/u_link_tx/net49995
    bbox = (3000.3800, 992.3600) - (3000.5800, 992.5600) on Layer Metal2

Nearly all were Metal2 shorts beside the south-east lane's inner north-east
corner, among the lane FIFO's gated clocks, the spine's buffers and the
round's new nets. The 100 x 100 um window there holds 45% cells on the routed
top (169 cells, 47 of them ``sg13g2_buf_8`` and 31 clock gates), so the
guides rather than crowding are the suspect. The top's round now routes the
whole top again from a fresh global route (``ECO_REROUTE = full`` in
``flow/mirror_engine/final.mk``, 0873eea), as the lane's does.

On runs/24's routed top the round took out 1,346 block antenna diodes, put
433 hold buffers in, moved 132 repair cells out of the lanes (the farthest
970.1 um) and changed 3,115 nets. Its global route of the whole top took
96 seconds, and the router's antenna repair put 130 diodes in. The round was
stopped in its detailed route (117,332 violations after the first pass, as in
the route stage's own), before it finished, so it wrote no database.

Tool rows tried again
---------------------

Sign-off 1.6d's antenna check passes the final lane again (``--only
antenna``). The strict deck was not rerun, so the ``antenna_strict`` row keeps
runs/23's figures.

Not run
-------

* The top's ECO round did not finish, so the top has no final layout on
  11a543d. Its sign-off run with ``--record``, ``drc``, ``lvs``, ``gatesim``,
  ``equiv`` and ``rtl``, its own checks (``make scan-shift``, ``xcheck``,
  ``power-top``, ``supply-current``, ``flat-timing``, ``antenna-strict``) and
  the hand-off views were not run on it.
* The lane was not laid out or signed off again. Its synthesis ran again for
  ``rtl/reset_sync.sv``, which now also holds ``reset_edge``, and gave the same
  netlist, so its later stages were kept and its figures are runs/23's. The
  strict antenna deck was not rerun.
* The two probes were scratch copies of the bench, not kept.
* During the ECO round a second copy of the round was started by mistake in the
  same work area and stopped after 28 minutes. It rewrote the round's first
  extraction files with the same database's results after the round had read
  them, and the round's log file, so that log is not complete.
