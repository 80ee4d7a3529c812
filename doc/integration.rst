=================
Integration notes
=================

``mirror_engine`` is a hard block in IHP SG13G2 that runs at 115 MHz. It
contains four placements of the hardened ``parity_lane``, each with four 512x64
SRAMs, and the link PHY ``u_phy`` (``mirror_link_phy``), a black box on the east
edge. The chip places the block as one macro. Ports and registers are described
in the interface specification (Mirror engine interface), and the sizes below
are derived in the Mirror engine specification (Floorplan, Power).

Each figure names the run record that measured it (Run records, at the end).
The RTL rounds of runs/20, runs/23, runs/24 and runs/25 came after the first
complete layout of both levels (runs/19). Both levels' final layouts, their
sign-off runs and the hand-off views are those of runs/26, which laid both out
again with antenna diodes behind their input ports, but for the top: its final
layout, sign-off run and views are those of runs/27, which repaired its
antennas on the routed wires of runs/26's top. Figures below that name an
earlier run were measured on that run's layout and not again on the final ones.


Outline
=======

The outline was frozen from the measured cell areas (README, RTL freeze). The
die is 4,151.52 x 2,594.76 um (10.772 mm2) and each lane 1,361.76 x 960.12 um.
Runs/19 was built on that outline.

From west to east the core holds a 200 um column for ingest, completions,
registers and the ``m_axis`` stage, two lanes side by side with a 60 um channel
between them, the link column with the crossing FIFOs and the link units, a
25 um keep-out and the PHY. Two lanes stand on the north edge of the core and
two on its south edge, and the spine between them carries the traffic from west
to east.


Pins
====

Signal pins are on the west edge, except the serial pins and the reference
clock, which leave on the east edge in line with the matching PHY pins. The pin
placer puts the west pins on Metal3 and Metal5 (``IO_PLACER_H`` in the flow
settings of the top), in three bands beside the part of the west column that is
open to cells. The band limits below follow from the lane positions on the
frozen die (Parity lanes). The spine band spans the height between the 10 um
lane halos, and the other two take 300 um above and below it.

.. list-table:: Block pins
   :header-rows: 1
   :widths: 20 18 42 8 12

   * - edge
     - y (um)
     - pins
     - count
     - layer
   * - west, spine band
     - 983.08 to 1,608.92
     - ``m_axis_*``, ``core_clk``
     - 293
     - Metal3, Metal5
   * - west, above the spine
     - 1,608.92 to 1,908.92
     - ``s_axis_*``
     - 307
     - Metal3, Metal5
   * - west, below the spine
     - 683.08 to 983.08
     - ``cpl_*``, ``reg_*``, ``scan_in``, ``scan_out``, ``scan_en``,
       ``test_mode``, ``core_rst_n``, ``tx_rst_n``, ``rx_rst_n``
     - 155
     - Metal3, Metal5
   * - east, in line with the PHY
     - 1,109 to 1,495
     - ``phy_txp``, ``phy_txn``, ``phy_refclk``, ``phy_rxp``, ``phy_rxn``
     - 33
     - TopMetal2
   * - east, beside the PHY
     - see Power
     - ``VDDA``, ``VSSA`` and the PHY's ``VDD`` and ``VSS`` strips
     -
     - TopMetal2
   * - across the die
     - see Power
     - ``VDD``, ``VSS`` straps
     -
     - TopMetal2

The host DMA should sit next to the west edge, because the ``s_axis`` budget is
the tightest (Constraints). The register path from the CPU may cross the die.
The serial and reference clock nets are drawn on TopMetal2 from each PHY pin to
the die edge, where each ends in a 2 um deep pin, and no other signal uses that
layer. The abstract of the block obstructs all the layers it uses, and the chip
must route nothing over it.

The abstract carries no antenna areas, so the chip's router sees neither the
gates behind the input pins nor the block's wire up to them. Each gate on one
of the block's input ports therefore has an ``sg13g2_antennanp`` diode beside
it inside the block, joined by the block's own routing. Each output pin but
``phy_txp`` and ``phy_txn`` is driven by a standard cell of the block, whose
diffusion the chip's wire meets at the pin; those two come from the PHY, an
empty cell in the block's GDS. The gates that the chip drives from an output
pin are the chip's to protect.


PHY black box
=============

The PHY is an instance of ``mirror_link_phy``, 560 x 900 um. Its LEF, Liberty
and Verilog stub are written by the project from the figures of the SerDes team
(``views/make_phy_views.py``) and are not delivered by that team. The chip
integrator must replace them with the released views and time the PHY boundary
again. In the GDS of the block the PHY is an empty cell of its name, and its LEF
is handed off beside it.

The floorplan script places the PHY in R0 against the east edge of the core at
mid-height, with its y on the 4 um TopMetal2 track pitch so that the serial pins
line up with the die pins. On the frozen die that puts its origin at
(3,581.44, 848.00) um. The IR report of runs/19 agrees, since it locates the
middle of the PHY supply strips at (3,851.4, 1,298.4) um, 270 um in from the
west side.

A placement blockage keeps cells 25 um away from the west, north and south
sides of the PHY (x from 3,556.44 um, y 823 to 1,773 um), and the east side is
the core edge. All routing layers are closed over the PHY, except the first
1.6 um of Metal3 on its west side, where the signal pins are, and TopMetal2
within 28 um of its north and south ends, where the supply strips are.

.. list-table:: ``mirror_link_phy`` pins (project views)
   :header-rows: 1
   :widths: 18 8 6 20 48

   * - pin
     - width
     - dir
     - side, layer
     - figure
   * - ``tx_data``
     - 288
     - in
     - west, Metal3
     - setup 2.0 ns and hold 0.5 ns to ``tx_clk``
   * - ``tx_clk``
     - 1
     - out
     - west middle, Metal3
     - 8.0 ns, high for 45% to 55% of the period
   * - ``rx_data``
     - 288
     - out
     - west, Metal3
     - changes 0.6 to 2.4 ns after ``rx_clk`` rises
   * - ``rx_clk``
     - 1
     - out
     - west middle, Metal3
     - 8.0 ns, high for 45% to 55% of the period
   * - ``refclk``
     - 1
     - in
     - east, TopMetal2
     - no figure given
   * - ``txp``, ``txn``, ``rxp``, ``rxn``
     - 8 each
     - out, in
     - east, TopMetal2
     - 2 um pins at a 12 um pitch
   * - ``VDD``, ``VSS``
     -
     -
     - north and south ends, TopMetal2
     - 10 um strips, 25 mA
   * - ``VDDA``, ``VSSA``
     -
     -
     - east, TopMetal2
     - two 20 um strips each, 80 mA

The PHY timing figures are the same at all corners. The constraints therefore
give its arcs 10% each way and its checks 10% more at both ends. The block
captures the receive data on the falling edge of ``rx_clk``, which is why the
views state the duty cycle. Both ends of the receive window must be timed at
both corners.

.. list-table:: PHY interface slack (ns)
   :header-rows: 1
   :widths: 40 15 15 30

   * - check
     - slow
     - fast
     - run
   * - receive setup, falling-edge capture
     - +1.688
     - +1.332
     - runs/20, third trial top at global route
   * - receive hold, falling-edge capture
     - +3.657
     - +4.145
     - runs/20, the same trial
   * - transmit setup, hold
     - +2.503, +1.518
     - +4.204, +0.333
     - runs/20, the same trial
   * - receive hold, rising-edge capture
     - -0.172
     - +0.272
     - runs/19, flat timing of the final layout

The runs/20 figures use placement parasitics at global route. The RTL round
replaced the rising-edge capture of runs/19 because of its hold miss.


Power
=====

.. list-table:: Supply rails
   :header-rows: 1
   :widths: 14 50 36

   * - rail
     - block pins
     - current
   * - ``VDD``, ``VSS``
     - TopMetal2 straps 10 um wide and 10 um apart at a 120 um pitch, running
       west to east across the die, and a 6 um strap in line with each of the
       PHY's supply strips. Each of the PHY's two ``VDD`` and two ``VSS`` strips
       also reaches the east edge as a 10 um tall pin.
     - not measured by rail. The PHY draws 25 mA of it.
   * - ``VDDA``, ``VSSA``
     - two east-edge pins each, 20 um tall, on 20 um TopMetal2 straps that run
       straight onto the PHY's pins
     - 80 mA, the figure of the PHY

The TopMetal2 straps of the grid are all block pins. TopMetal2 is the top
layer of the kit, and the chip grid joins the block in TopMetal2 where its
straps meet the pin shapes. The hand-off abstract gives those shapes. The PHY
supply strips should be fed from the east-edge pins as well as through the
grid. Fed from the grid alone, sign-off drew the whole PHY current at the middle
of the strips, 270 um from their west ends, and read 1.758% there (runs/19).
With the east-edge pins added, the drop script of sign-off read 0.87% on the
same layout (runs/20), and 0.87% (10.4 mV) on the final tops of runs/25,
runs/26 and runs/27.

The block drew 312.30 mW on the workload at sign-off (runs/27; runs/26:
312.17 mW, runs/19: 323.07 mW). The PHY views
carry the PHY supply currents as leakage, and how the figure splits between the
rails was not reported. The standard cells of the block, lanes included,
took 97.22 mW on the workload and 21.02 mW idle at the typical corner
(runs/27, ``make power-top``). The analog straps are 4.00 times as wide as the
DC current limit of TopMetal2 needs for 80 mA, and the pieces that join the PHY
``VDD`` and ``VSS`` strips 3.84 times as wide as 25 mA needs (runs/25; the
worst margin is 3.84 again on runs/27's top, ``make supply-current``).

The static drop limit is 2% per rail, split into 1% for the lane and 1% for
the top because the two drops add. The drop in the chip grid up to the block
pins comes on top of those 2%.

.. list-table:: Static IR drop
   :header-rows: 1
   :widths: 44 24 32

   * - level and rail
     - drop
     - run
   * - ``parity_lane`` ``VSS``, ``VDD``
     - 0.061%, 0.032%
     - runs/19, sign-off of the final lane
   * - ``mirror_engine`` ``VDD`` and ``VSS``, worst at the PHY
     - 1.758% (21.1 mV)
     - runs/19, sign-off of the final top
   * - ``mirror_engine`` ``VDD`` with the PHY strips' east-edge pins
     - 0.87%
     - runs/20, runs/19's top with the pins added
   * - ``mirror_engine`` ``VDD`` and ``VSS``, worst at the PHY
     - 0.87% (10.4 mV)
     - runs/27, sign-off of the final top
   * - ``VDDA``, ``VSSA``
     - not analysed
     -


Clocks
======

.. list-table:: Clocks
   :header-rows: 1
   :widths: 14 34 12 20 20

   * - clock
     - source
     - period
     - final top of runs/19
     - fourth trial top
   * - ``core_clk``
     - port ``core_clk``
     - 8.695 ns
     - 4.507 ns
     - 5.789 ns
   * - ``tx_clk``
     - PHY pin ``u_phy/tx_clk`` through ``u_tx_clock_mux``
     - 8.0 ns
     - 2.092 ns
     -
   * - ``rx_clk``
     - PHY pin ``u_phy/rx_clk`` through ``u_rx_clock_mux``
     - 8.0 ns
     - 3.620 ns
     -
   * - ``scan_clk``
     - port ``core_clk``, shift only
     - 40 ns
     - link registers 8.80 ns (transmit) and 10.92 ns (receive)
     -

The last two columns are the mean clock insertion at the registers at the slow
corner, measured in runs/20 (``scripts/clock_insertion.tcl``). The fourth trial
top is the RTL round's netlist at global route on the views of the routed lane.
On the third trial top, with the placed lane's views, the core registers took
``scan_clk`` at 6.948 ns and the link registers at 4.520 and 6.288 ns.

The three functional clocks are asynchronous, and all crossings between them
are inside the block. ``tx_clk`` and ``rx_clk`` have no port. Each comes from the
PHY through a clock mux (``sg13g2_mux2_2``) placed within 150 um of the PHY
pin, and ``test_mode`` selects ``core_clk`` in both muxes. The reference clock
goes straight to the PHY and nowhere else.

The port budgets count from the clock as it arrives at the registers of the
block, not at the ``core_clk`` pin (the hand-off constraints name a register
clock pin as the reference). The chip flops at the far end of a host port must
be clocked in step with those registers. On the final top of runs/19 that is
about 4.5 ns after the ``core_clk`` pin at the slow corner.


Resets
======

Each domain has an asynchronous, active-low reset port. The reset is asserted
at once and released through a two-flop synchronizer in the clock of that
domain. The tx domain and the core logic behind ``m_axis`` take it at clock
edges, the second or third after the port falls, because they load registers
that are kept across a reset of their domain alone. ``m_axis_tvalid`` is low
from the moment ``core_rst_n`` falls, so a sink may drive ``m_axis_tready`` at
any value during the reset.

.. list-table:: Reset release by domain
   :header-rows: 1
   :widths: 12 16 44 28

   * - domain
     - port
     - released
     - needs running
   * - core
     - ``core_rst_n``
     - at the fourth ``core_clk`` edge after the port rises, in the top's
       core logic (``u_core_reset_aligned``) and in the lanes (``u_reset``)
       together, and at the seventh behind ``m_axis``
       (``u_link/u_core_edge_reset``)
     - ``core_clk``
   * - tx
     - ``tx_rst_n``
     - at the fifth ``tx_clk`` edge (``u_tx_reset``, then
       ``u_link/u_tx_edge_reset``)
     - the PHY's ``tx_clk``
   * - rx
     - ``rx_rst_n``
     - at the second ``rx_clk`` edge (``u_rx_reset``)
     - the PHY's ``rx_clk``

The core domain sees the tx and rx domains' resets through three more flops
each (``u_tx_reset_seen``, ``u_rx_reset_seen``), which assert at the second or
third ``core_clk`` edge after the port falls and release at the third or
fourth after the domain does. ``cpl_valid`` is low while either of them shows
reset, and ``s_axis_tready`` from the next ``core_clk`` edge until the edge
after the release. Each crossing FIFO and value crossing is reset on both sides
while either of its domains is in reset. Each side sees the other domain's
reset only at edges of its own clock, so both clocks must run for the two sides
to reset together.

The three resets can be driven from one chip reset, or separately in any order.
The link comes up again after a RESYNC exchange with the partner, which the host
ports do not wait for. A power-on reset must hold ``core_rst_n`` and ``tx_rst_n``
low together with ``core_clk`` and ``tx_clk`` running, because only that clears
the commit number of the link. The core clears its commit register at the sixth
``core_clk`` edge at which both are low (a two-flop synchronizer, then four
cycles in a row), and the transmit copy follows through a synchronizer in
``tx_clk``. A shorter overlap may keep the commit, as a reset of one domain is
meant to.

For timing, ``core_rst_n`` must change within 2.6 ns of ``core_clk`` at the
registers of the block, and ``tx_rst_n`` and ``rx_rst_n`` within 2.4 ns of their
clocks, which is 30% of each period. A release outside that window costs at
most one more cycle in the synchronizer. In test mode the reset synchronizers
pass the ports straight to the flops.


Scan
====

The block has 26 scan chains, two through each lane and 18 in the top.

.. list-table:: Scan chains
   :header-rows: 1
   :widths: 24 30 46

   * - ``scan_in``, ``scan_out`` bits
     - chains
     - flops per chain
   * - 1:0
     - ``u_lane_nw``
     - 913 and 912 (runs/26)
   * - 3:2
     - ``u_lane_ne``
     - 913 and 912
   * - 5:4
     - ``u_lane_sw``
     - 913 and 912
   * - 7:6
     - ``u_lane_se``
     - 913 and 912
   * - 25:8
     - the top, stitched after placement
     - up to 1,413, with 25,426 flops on all 26 chains (runs/26)

.. list-table:: Test pins
   :header-rows: 1
   :widths: 22 12 12 54

   * - state
     - ``test_mode``
     - ``scan_en``
     - effect
   * - functional
     - 0
     - 0
     - The PHY clocks drive the link, and the reset synchronizers are in use.
   * - shift
     - 1
     - 1
     - ``core_clk`` clocks all flops through both clock muxes, the reset
       ports drive the flop resets directly, the clock gates are open and the
       scan flops take their scan inputs.

The shift clock is 25 MHz (40 ns), and the tester gets 12 ns (30% of the
period) on each input and output. Only shift is constrained. Capture with
``scan_en`` low in test mode has no constraints and has not been timed. The PHY
keeps running in shift, and the flops next to it cross to ``tx_clk`` and
``rx_clk`` and are bounded like any crossing. The receive capture registers
shift on the falling edge of ``scan_clk``. A lockup latch sits wherever a chain
passes from one clock group to another. The final top of runs/19 had two, and
the trial top of the RTL round groups the chains by clock gate with 176 latches
(runs/20).

All chains of both final netlists shifted a pattern through in runs/19
(``make scan-shift``). In runs/25 to runs/27 chain 20 of the top shifts in one cycle less
than its 1,413 flops, because it passes through the 288 falling-edge capture
registers between rising-edge flops, and a tester must allow for that. Shift timing failed there, with hold at -5.977 ns at
sign-off and at -5.979 ns slow and -2.579 ns fast in flat timing, because the
link registers took the scan clock 4.3 and 6.4 ns after the core registers
(runs/20). On the trial top of the RTL round that gap is within 2.4 ns
(runs/20).


Constraints
===========

The chip reuses the mode files of the block. Each reads a helper of the
sign-off tool for clock arrivals, and ``make handoff`` writes copies resolved on
the final layout that need no project tool. The files that the flow times with
(``flow/mirror_engine/flow.sdc``, ``flow/parity_lane/flow.sdc``) free
``scan_en``, and at the top also ``scan_in``, for buffering and hold repair.
They are not for reuse.

.. list-table:: Mode files
   :header-rows: 1
   :widths: 40 12 48

   * - file
     - mode
     - held by case analysis
   * - ``constraints/mirror_engine.func.sdc``
     - ``func``
     - ``test_mode``, ``scan_en`` and ``scan_in`` at 0
   * - ``constraints/mirror_engine.shift.sdc``
     - ``shift``
     - ``test_mode`` and ``scan_en`` at 1
   * - ``constraints/parity_lane.func.sdc``
     - ``func``
     - ``test_mode`` and ``scan_en`` at 0
   * - ``constraints/parity_lane.shift.sdc``
     - ``shift``
     - ``test_mode`` and ``scan_en`` at 1

Both top files define ``tx_clk`` and ``rx_clk`` at the PHY pins and cut the
mux input that their mode does not use, because the clock network of the timer
ignores case analysis. Setup uncertainty is 3% of the period in ``func``
(0.261 ns on ``core_clk``, 0.240 ns on the link clocks) and 1.2 ns on
``scan_clk``, with 50 ps for hold. Derates are 0.95 early and 1.05 late. Inputs
are driven by ``sg13g2_buf_4`` and outputs see 15 fF, apart from the serial pins
and ``phy_refclk``, which are analog and get neither. A crossing between two
clocks has a maximum delay of 8.0 ns without clock latency and no hold check.

.. list-table:: Port budgets outside the block, ``func`` (ns)
   :header-rows: 1
   :widths: 42 14 14 30

   * - ports
     - input
     - output
     - counted from
   * - ``s_axis_*``
     - 3.5
     - 3.5
     - ``core_clk``
   * - ``m_axis_*``
     - 3.9
     - 3.9
     - ``core_clk``
   * - ``cpl_*``
     - 3.9
     - 3.9
     - ``core_clk``
   * - ``reg_*``
     - 4.7
     - 4.7
     - ``core_clk``
   * - ``core_rst_n``
     - 2.6
     -
     - ``core_clk``
   * - ``tx_rst_n``
     - 2.4
     -
     - ``tx_clk``
   * - ``rx_rst_n``
     - 2.4
     -
     - ``rx_clk``
   * - ``scan_out``
     -
     - 2.6
     - ``core_clk``

The figures are maximum delays, and the minimum is 0 throughout. Each counts
from the mean arrival of the named clock at the registers of the block. In
``shift`` the digital inputs other than ``core_clk``, ``test_mode`` and
``scan_en`` have 12.0 ns, and so have the digital outputs, counted from
``scan_clk``.


Parity lanes
============

Each ``parity_lane`` is a hardened 1,361.76 x 960.12 um partition with four
SRAMs. It routes signals on Metal2 to Metal5, has its grid on Metal5 and
TopMetal1, and closes the layers up to TopMetal1 to the top. Only the TopMetal2
straps of the top pass over it. Unrotated, the lane has its SRAM column on the
west, its logic column on the east, and all its pins on the south edge under
the logic column, on Metal4 (``IO_PLACER_V``), from x 814.36 to 1,356.76 um.
Inside the lane each SRAM input and each gate on one of the lane's input ports
has an antenna diode beside it; at the top each lane input pin has one beside
it, and so has each gate that a lane output drives (``flow/block_antennas.tcl``).
The top's antenna stage then puts a diode beside each gate that is still over
the antenna ratio on the routed wires (``flow/antenna_repair.tcl``, runs/27).

.. list-table:: Lane placement (``flow/mirror_engine/macros.tcl``)
   :header-rows: 1
   :widths: 16 22 24 19 19

   * - instance
     - orientation
     - origin (um)
     - logic column
     - pins face
   * - ``u_lane_nw``
     - R0 (LEF N)
     - (211.68, 1,618.92)
     - east
     - south
   * - ``u_lane_ne``
     - MY (LEF FN)
     - (1,633.44, 1,618.92)
     - west
     - south
   * - ``u_lane_sw``
     - MX (LEF FS)
     - (211.68, 12.96)
     - east
     - north
   * - ``u_lane_se``
     - R180 (LEF S)
     - (1,633.44, 12.96)
     - west
     - north

The origins are those that the script gave on the frozen die in runs/17. The
east edge of the east lanes is on a gcell line of global routing (2,995.2 um),
and each pin edge reaches 1.08 um past a gcell line into the spine. The logic
columns of a pair face each other across the 60 um channel, which is a hard
placement blockage, and the pin edges face the spine.

Port budgets
------------

Each request port is registered inside the lane. The lane constraints give the
top half the period on each side of the lane pins, which was meant to cover up
to 2.6 mm of repeated wire from ``u_lane_nw`` to the link column. The split has
not been derived again from the layout of the top.

.. list-table:: Lane port groups as the top uses them
   :header-rows: 1
   :widths: 30 34 18 18

   * - ports
     - in the top
     - ``func`` (ns)
     - ``shift`` (ns)
   * - ``req_write*``
     - from the write register of ingest
     - in 4.35
     - in 12.0
   * - ``req_read*``, ``req_coef_*``
     - from the request registers of the lane reader
     - in 4.35
     - in 12.0
   * - ``rst_n``
     - from ``u_core_reset``, to ``u_reset`` in the lane only
     - in 4.35
     - in 12.0
   * - ``scan_en``
     - from the port
     - held at 0
     - held at 1
   * - ``scan_in``
     - from the port
     - in 4.35
     - in 12.0
   * - ``rsp_valid``, ``rsp_data``
     - into the lane FIFO entries in the link column, with no register
       between. Only the ``rsp_valid`` of ``u_lane_nw`` is used.
     - out 4.35
     - out 12.0
   * - ``scan_out``
     - to the port
     - out 4.35
     - out 12.0
   * - ``test_mode``
     - from the port
     - held at 0
     - held at 1

The minimum is 0 throughout, and each budget counts from the mean clock
arrival at the lane registers. The lane has 0.261 ns of setup uncertainty and
50 ps of hold uncertainty. In flat timing of the final layouts the outputs of
``u_lane_nw`` missed setup by 0.719 ns at the slow corner (runs/19). In run H
its inputs missed by 0.213 ns and its outputs by 0.689 ns, with hold met by
1.339 ns on the inputs and 0.801 ns on the outputs (runs/16).

Clock at the lane pin
---------------------

The constraints of the top set no latency or skew target at the ``core_clk``
pin of a lane. The tree builder balances the registers of the top against the
clock path inside the lane, which the views of the routed lane give as 2.07 to
2.59 ns at the slow corner (runs/20). The skew between the registers of the top
and those of the lane is what matters to the budgets above, because it comes
straight off the 4.35 ns.

.. list-table:: Clock at the lanes, slow corner
   :header-rows: 1
   :widths: 60 40

   * - figure
     - run
   * - mean arrival at the lane clock pins 2.667 ns, lane registers about
       0.5 ns ahead of those of the top
     - runs/20, fourth trial top at global route, on the views of the routed
       lane
   * - lane registers 0.4 to 1.4 ns ahead of those of the top
     - runs/16, flat timing of the final layout of run H
   * - clock at the lane port registers within the 0.5 ns port skew limit
     - runs/23, recorded sign-off of the final lane

The spread between the clock pins of the four lanes has not been reported.

Power pins and IR share
-----------------------

The ``VDD`` and ``VSS`` pins of the lane are its TopMetal1 straps, 4 um wide
and 4 um apart at a 60 um pitch, running north to south over the whole lane.
The TopMetal2 straps of the top cross them and join them with vias. A lane drew
18.0 mW on the workload at the typical corner at sign-off (runs/23).

The lane share of the drop is 1% per rail (12 mV at 1.2 V). On the final lane
layout the drop was 0.109% on ``VSS`` and 0.042% on ``VDD`` (runs/23). The drop at the lane pins inside the top has not been
measured, because the sign-off of the top reports only its worst point, which
is at the PHY.


Hand-off views
==============

``make handoff`` builds the views from the final databases that ``make signoff``
leaves, into ``build/handoff/mirror_engine/`` and ``build/handoff/parity_lane/``.
Each file is named after its level.

.. list-table::
   :header-rows: 1
   :widths: 16 84

   * - view
     - contents
   * - GDS
     - block layout with the PHY as an empty cell of its name. The PHY LEF
       ``mirror_link_phy.lef`` lies beside the GDS of the top.
   * - LEF
     - abstract with all used layers obstructed, the PHY and its 25 um
       keep-out among them. Supply pins are on TopMetal2 at the top and on
       TopMetal1 in the lane.
   * - Liberty
     - timing model of the ``func`` mode at the slow, typical and fast
       corners, each written with only that corner loaded
   * - netlist
     - gate-level Verilog without supply pins, with the lanes and the PHY as
       instances. The antenna diodes are kept, because the parasitics name
       their pins.
   * - SPEF
     - parasitics at the maximum (``.max.spef``) and minimum (``.min.spef``)
       RC corners
   * - SDC
     - ``func`` and ``shift`` constraints resolved on the final layout. The
       port delays count from a named register clock pin, the one nearest the
       mean clock arrival at both corners.

The timing models cover ``func`` only, in which the top holds ``scan_en`` and
the scan inputs low, so shift must be timed on the netlist with the ``shift``
constraints. Beside the views, ``build/handoff/flat_timing.txt`` times the top
with its four lanes on the hand-off netlists, parasitics and constraints,
including the receive window at 45% and 55% duty, and ``build/handoff/ir.txt``
gives the static drop of each rail with the shares of the lane and the top. The
target fails on a missing input, a tool error or a report without one of its
sections. It does not judge the figures, which is sign-off's part.


What was not checked
====================

* Neither level is signed off. The final lane of runs/26 is OPEN at
  sign-off in its electrical group alone (6 capacitance pins and two scan
  outputs without a port buffer). The final top of runs/27 is OPEN at
  sign-off: routing, antenna, DRC, LVS and IR are clean, and slack (setup -0.729 ns,
  shift hold -1.240 ns), clocks, electrical, size, rtl (the tx commit
  retention registers) and levels stay open.
* The top's antenna stage routed the nets that it gave a diode again, and they
  came out about twice as long: setup went from -0.236 ns (runs/26) to
  -0.729 ns, and 8 slew and 3 capacitance pins at the slow corner are over
  their limits, 9 of the 11 on such nets.
* The strict antenna reading finds 12 places of the final top and 2 of the
  lane between 200.1 and 202.8, none over the 220 that may stand; the top's
  are over 200 only with the cells' own Metal1. The top's idle standard-cell
  power is 21.62% of the workload's.
* The hand-off views of runs/27 come from that top and runs/26's lane. Their
  own IR report puts the PHY's ``VDD`` and ``VSS`` pieces at 1.08%
  (vectorless), over the 1.0% share.
* The PHY interface rests on the PHY views that the project wrote. The
  reference clock has no constraint and no figure.
* The lane port budgets are the half-period split of the plan, which the flat
  timing of runs/19 does not meet on the outputs of ``u_lane_nw``.
* Capture in test mode is not constrained.
* The drop from the chip feed points to the block pins, and the drop on
  ``VDDA`` and ``VSSA``, have not been analysed.


Run records
===========

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - record
     - title
   * - runs/16
     - Run H's top to GDS and its sign-off run
   * - runs/17
     - Run H's complete top sign-off, and the next run's lane and trial top
   * - runs/19
     - The clean-checkout sign-off run
   * - runs/20
     - The RTL round after the first full pass, and the top's trials on it
   * - runs/21
     - Scan stitch after placement, the lane's ECO reroute and the top's
       trials 5 to 7
   * - runs/22
     - The second clean-checkout sign-off run
   * - runs/23
     - Five RTL faults at the ports, the size limits, and the layout that
       follows
   * - runs/24
     - Two restart faults, the link's edge resets, and the top laid out again
   * - runs/25
     - ``m_axis`` at a core reset, and the top laid out again
   * - runs/26
     - Antenna diodes behind both levels' input ports, and both levels laid
       out again
   * - runs/27
     - Antenna repair on the routed top
