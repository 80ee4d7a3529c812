The RTL round after the first full pass, and the top's trials on it
===================================================================

The first full pass (runs/19) left both levels open. This record covers the one
round of RTL corrections that followed, the flow changes that the new netlist
needed, and the trials of the top up to global route on it. No clean-checkout
``make signoff`` ran on this RTL yet, so nothing here is recorded in
``runs/signoff.csv``.

The RTL round
-------------

Each change answers a report line or a listed weakness of the specification.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - change
     - reason and test
   * - lane: expanded Q and R matrices registered in the load stage, the
       absent source's zero applied behind the expansion
     - lane setup -0.517 ns from ``load_q[4]`` to ``coef_q_matrix[189]``
       (runs/19); the set is still loaded on the third edge
   * - lane: own reset synchronizer (``u_reset``) on the ungated clock, with a
       ``test_mode`` pin; the top's core logic released on the same edge
       (``u_core_reset_aligned``)
     - lane recovery and removal ran from the top's synchronizer across the
       spine; run ``reset_access`` and the lane's assertion that no request
       arrives in reset
   * - lane: clock gated inside the lane (``u_lane_gate``, ``u_request_gate``)
     - idle power 40.38% (runs/19); runs ``reset_access`` and ``idle_wake``
   * - core modules: state registers behind clock gates (55 gates, 1,279
       flops)
     - idle power 46.76% at the top (runs/19)
   * - link: beat stages, retime, control fields and the value crossings'
       values behind clock gates (34 gates, 1,810 flops)
     - the same
   * - link: receive data captured on the falling edge of ``rx_clk``
       (``capture_fall``) and retimed per PHY lane on the next rising edge
     - design review C1: 288 registers and 864 delay cells in a 17 x 39 um
       window, 31 routing violations, func setup -2.065 ns and PHY receive
       hold -0.172 ns (runs/19)
   * - scheduler: frames renumbered when the partner announces a number
       outside our uncommitted frames
     - known weakness; run ``partner_power_on``
   * - scheduler: replay timer held during a partner pause and while a data
       frame waits for host beats; ``REPLAY_TIMEOUT`` = 0 turns it off
     - known weaknesses; runs ``partner_pause``, ``host_stall``, ``timer_off``
   * - link: commit retention reset from each domain's own synchronized reset
     - the OR of two domains' resets could glitch; crossing entry rewritten
   * - partner model: resets of its own domains
     - runs ``no_round``, ``bad_start`` with an ``s_axis`` stall, ``delta_nak``
       with a held commit

``make sim`` passes all 19 runs (``stripe_cycles`` 897). Sign-off allows 12
bench runs, so the seven new ones run chained behind existing ones in the
sign-off bench (``designs/*.json``). ``signoff run signoff/mirror_engine.toml
--only lock,design,bench,coverage,mutants``: all five PASS. Mutants leave five
survivors, each still to get a better test: ``u_lane_sw.u_reset.stage2`` stuck
at 1, a FIFO read-pointer synchronizer's first stage never reset,
``send_head`` stuck at 1 in ``partner_port``, ``bank_read`` stuck at 1 in the
lane, and ``resync_count[2]`` inverted in ``link_rx``. The top synthesizes to
75,601 cells, and sign-off's size check passes against the new limit of 80,000
(``signoff/pending`` no longer lists it).

Idle power before the gates
---------------------------

``scripts/power_groups.py`` sums each cell's power from ``cell_power.tcl`` by
module and by clock, register and logic cells. On runs/19's final top the
idle run took 38.68 mW of the top's own cells against 79.47 mW at full load:
15.70 mW in the clock trees (all three ungated at their leaves), 8.43 mW in the
registers of ``link_tx`` and ``link_rx``, 7.56 mW in the scheduler's tables,
the register block and the completion tracker, which loaded as often in idle
as at full load, and 2.02 mW in the value crossings. The specification holds
the table. The gates above stop those registers; the gated design's figure
needs its final netlists and was not measured here.

Flow changes checked on runs/19's databases
-------------------------------------------

- IR at the PHY: sign-off draws the PHY's current at the middle of its supply
  strips, 270 um from their west ends. Each strip now reaches the east edge as
  a block pin as well (``flow/mirror_engine/phy_supply.tcl``). Sign-off's VDD
  drop script of runs/19, rerun on that top with the pieces and pins added,
  read 0.87% (1.189534 V) at the PHY against 1.758%. A 2 um pin alone changed
  nothing, since the solver found no grid node in it.
- Serial nets: ``flow/mirror_engine/serial_wires.tcl`` turns each special
  TopMetal2 stripe into an ordinary wire of the same shape in the ECO round's
  final stage. On runs/19's top OpenRCX then wrote parasitics for all 33 nets
  (``phy_txp[0]``: 0.94 fF, 77 mohm).
- Scan trace: ``scripts/scan_chains.py`` fails a chain that leaves a clock
  branch on a synchronizer's first stage. On runs/19's netlist it names
  ``u_tx_reset/stage1`` ahead of ``scan_lockup_1``, and it refuses
  ``tests/cases/scan_first_stage`` in CI.
- Clock insertion by group (``scripts/clock_insertion.tcl``) on runs/19's
  final top at the slow corner: core registers 4.507 ns mean, transmit link
  2.092 ns, receive link 3.620 ns in func; in shift the link's registers took
  ``scan_clk`` at 8.80 and 10.92 ns, 4.3 and 6.4 ns after the core's.

The top's trials
----------------

All trials ran in a clone of the working tree, the first three on the placed
lane's views.

First trial. The fence for the capture registers stopped global placement
twice: at 80 um wide the registers filled 62% of it, and at 120 um the placer
still saw no free area in it (GPL-0302 adjusted the density to -0.01) and
diverged (GPL-0307). The registers are now placed FIRM in rows level with their
pins before global placement (``flow/mirror_engine/capture_rows.tcl``), three
to a row, and released before repair. Moving repair's cells out of the lanes
then sent some into the hard blockages of the channels between the lanes, and
65 cells failed to legalize within 300 x 200 um (DPL-0036). The move now treats
hard blockages as obstacles too (921 cells moved, farthest 566 um, all legal).

Placed setup was +0.060 ns after the placement repair. At the tree stage the
scan trunk stopped with EST-0104: the muxes' test inputs were moved in the
database directly, and ``insert_buffer`` appends a number to the name that it
is given, so the trunks found no buffer after their first. Both are fixed
(connect_pin, and the new buffer found through the net it drives). The same
naming had left the link clock trunks of runs/19 with one buffer each.

With the tree built:

- setup -2.19 ns before repair, -1.19 ns after, at the retime gates' enables:
  the tree builder had hung the capture clock's inverter on a receive leaf
  and built nothing below it, so it drove all 288 registers (1.25 pF, 1.95 ns
  slew, 1.44 ns). ``flow/mirror_engine/capture_clock.tcl`` moves it onto the
  mux's output and builds 36 leaves and 5 branches below it. On that tree
  (placement estimates): retime enables +1.77 ns, PHY receive setup +1.36 ns
  and hold +3.62 ns, against -1.25 ns before.
- hold repair inserted 10,925 buffers (6,544 in runs/19) and left -0.835 ns;
  of the 533 endpoints left, 507 were scan inputs. Chains stitched by location
  crossed between gated subtrees at most hops. The top's chains now keep each
  clock gate's flops together, with a lockup latch between groups (178 groups,
  176 latches; ``SCAN_CLOCK_GROUPS``). The lane keeps its chains by branch: its
  tree needed 194 hold buffers, and with groups its global placement diverged.
- global routing ran into extra iterations to remove overflow; the trial was
  stopped there for the next one.

Second trial. With the chains grouped, placement left the transmit clock mux
533 um from its PHY pin, and the tree stage stopped on its reach check. The
muxes are now placed FIRM beside the PHY's clock pins before global placement
(``flow/mirror_engine/clock_muxes.tcl``).

Third trial, with every fix above (commit 2e0b5be with the mux placement on
top, at 10 threads). Placement moved 190 cells out of the lanes and blockages
(farthest 971 um before legalization) and legalized them all within 300 x
200 um; the muxes ended 56 and 59 um from their PHY pins. The tree stage left
setup -0.685 ns after its repair and inserted 2,114 hold buffers (10,925 in the
first trial, 6,544 in runs/19); the scan chains have 178 clock groups and 176
lockup latches. Global routing ended with no overflow after six extra passes.
``scripts/grt_slack.tcl`` on the globally routed top:

.. list-table::
   :header-rows: 1

   * - at global route
     - runs/19
     - third trial
   * - setup WNS, TNS (ns)
     - -0.44, -0.97
     - -0.66, -11.10
   * - hold WNS (ns)
     - -0.35
     - -0.73
   * - overflow
     - 0
     - 0

``scripts/clock_insertion.tcl`` on the same database (placement estimates),
mean clock arrival at the registers in ns and the PHY window's slack:

.. list-table::
   :header-rows: 1

   * - mode, corner
     - core
     - lanes' clock pins
     - transmit link
     - receive link
     - PHY receive setup, hold
     - PHY transmit setup, hold
   * - func, slow
     - 6.948
     - 2.315
     - 2.267
     - 3.312
     - 1.688, 3.657
     - 2.503, 1.518
   * - func, fast
     - 3.334
     - 1.316
     - 1.059
     - 1.680
     - 1.332, 4.145
     - 4.204, 0.333
   * - shift, slow
     - 6.948
     - 2.315
     - 4.520
     - 6.288
     - 4.986, none
     - 4.748, none

The receive window now has 1.33 ns of setup and 3.66 ns of hold at its worst
corner, close to the review's 1.6 and 3.8 ns, and in shift the link's
registers take the scan clock within 2.4 ns of the core's mean, against 4.3
and 6.4 ns in runs/19 (the receive group's maximum of 23.3 ns is the falling-edge
capture registers, timed from the scan clock's falling edge at 20 ns). The
misses that are left have three causes, each seen on its worst path:

- The core tree's mean insertion grew from 4.5 to 6.9 ns at the slow corner:
  the tree builder balanced about 180 gated subtrees with 481 delay buffers
  (CTS-0036). The lanes' clock pins stayed at 2.3 ns, so a lane's registers
  run about 3 ns ahead of the top's. That gives the hold miss of -0.73 ns
  from ``u_lane_se`` into ``u_link/u_lane_fifo/g_entry[23].value[247]`` and
  costs the top's requests into the lanes the same time. The lane's views
  carry its clock tree path (``max_clock_tree_path``), which the tree builder
  can take into its balancing (``-insertion_delay``) once the views are the
  routed lane's; the placed lane's views of these trials gave it as 0 to
  4.6 ns.
- ``u_link/u_rx_fifo/full`` at -0.66 ns: 7.4 ns of logic from the receive
  stage 1 through the decode and the receive FIFO's push into ``full`` within
  the 8 ns ``rx_clk`` cycle, launched from a gated subtree 0.7 ns later than
  the ungated capture (a ``sg13g2_nor3_1`` drives 60 fF with a 1.15 ns slew on
  it). The tree stage repairs the worst tenth of the endpoints only; the
  top's ECO round, which repairs on routed parasitics, has not run on it.
- ``u_link/u_partner_port/packet_open`` at -0.60 ns from ``m_axis_tready``,
  whose port budget follows the core tree's mean arrival.

Detailed routing was not started: the rule is no overflow and timing within
about 0.1 ns.

Fourth trial: the same placement, with the views of the lane's routed layout
(before its ECO round) in place of the placed lane's, and no other change. The
placed lane's views give the lane's clock tree path as 0 to 4.6 ns, since the
placed lane has no tree, and the tree builder balances the top's registers
against that path: it padded them to 6.9 ns. The routed lane's views give 2.07
to 2.59 ns at the slow corner.

.. list-table::
   :header-rows: 1

   * - at global route
     - third trial (placed lane's views)
     - fourth trial (routed lane's views)
   * - delay buffers in the tree (CTS-0036)
     - 481
     - 360
   * - hold buffers after the tree
     - 2,114
     - 879
   * - core registers' mean insertion, slow (ns)
     - 6.948
     - 5.789
   * - lanes' clock pins, slow (ns), with the lane's own 2.6 ns
     - 2.315
     - 2.667
   * - setup WNS, TNS (ns)
     - -0.66, -11.10
     - -0.75, -8.74
   * - hold WNS (ns)
     - -0.73
     - -0.22
   * - overflow
     - 0
     - 0

The lane's registers now run about 0.5 ns ahead of the top's, against 3 ns.
What is left at global route is ``u_partner_port/packet_open`` at -0.75 ns from
``m_axis_tready`` and the receive domain's ``u_rx_fifo/full`` at -0.69 ns,
with hold at -0.22 ns; the PHY window is unchanged (+1.33 ns setup, +3.66 ns
hold). So the top's trials must use the routed lane's views, as the flow's own
top does (``LANE_VIEWS_STAMP``); CI's early views serve synthesis and the early
checks only.

The miss at ``packet_open`` runs through a chain of 25 ``rebuffer*`` cells
(``sg13g2_buf_1``, about 2.9 ns) that setup repair strung after
``m_axis_tready``'s input. Taking out all 37 ``rebuffer*`` cells of the tree
stage's database in a scratch session made that stage worse on placement
estimates (setup -0.91 to -1.07 ns, TNS -2.81 to -6.67 ns), so the flow keeps
them; the chain itself is still to be dealt with.

The lane
--------

The lane's first full pass on the new RTL (before the absent-source zero
moved behind the expansion) routed clean with setup -0.91 ns and TNS -12.11
ns at the final report, against -1.47 and -145.4 ns for runs/19's routed lane.
Its ECO round stopped in incremental global routing with GRT-0232 (583 buffers
from slew and capacitance repair, 1,653 nets to route again), although the
lane's own global route had no overflow (Metal2 61% used). A second attempt
let global routing go on past overflow: detailed routing then fell from
29,582 violations to 2,510 in four passes and only to 2,136 in the next nine,
about five minutes a pass, and was stopped; the round again stops on
overflow. The round's repair margins (60% of the capacitance limit, 70% of the
slew limit) ask for more buffers than the multiply-accumulate array's area can
route since the RTL round. A third attempt with margins of 20% and 15% still
found 86 slew, 405 capacitance and 123 fanout violations and put in 502
buffers (1,306 nets to route again), and its incremental global route stopped
with GRT-0232 again after 30 minutes on one core. The fanout misses sit on the repair's own
``fanout*`` buffers in and around ``u_mac`` (up to 29 loads against 8), and the
routed lane carries about 2.6 times the antenna diodes of runs/19's (1,090
against 422 mentions of ``ANTENNA_`` in the final DEF), each a load on those
nets. That is the lead for the next attempt.

A second lane, built from the same RTL with the absent-source zero already
behind the expansion, in a working copy of its own (place, tree, route, ECO
round), routed clean and its ECO round stopped the same way (601 buffers,
GRT-0232). On its routed layout before the round, at the slow corner: into the
coefficient sets +5.21 ns (was -0.517 ns), into the load registers +1.76 ns,
the enables of ``u_request_gate`` +1.10 ns and of ``u_lane_gate`` +1.76 ns,
``u_reset`` recovery +2.95 ns, and the worst setup -2.17 ns (TNS -13.86 ns) on
the multiply-accumulate path into ``result_q[19]`` through weak buffers, which
the ECO round's repair is there for; worst hold -0.07 ns. ``make power-lane``
on that layout: idle standard-cell power 7.23% of full load, IDLE POWER PASS
(40.38% in runs/19). The tree balances the five ungated flops against the
gated subtrees with a chain of about 25 ``sg13g2_buf_8`` on ``core_clk``,
which still toggle in idle.

Not run
-------

No sign-off run of either level on the new RTL, no flat timing, scan shift,
idle power, strict antenna or strap current on it, and no top detailed route.
