Antenna diodes behind the levels' input ports, and both levels laid out again
=============================================================================

Read through the lanes, the top's GDS of 0ca13b3 had nets into the lanes over
the antenna limit on Metal4, counting a driver or diode only from the metal
that joins it and summing the metal over the layers: ``req_coef_load`` of
``u_lane_se`` at 243, ``req_write_data[16]`` of ``u_lane_ne`` at 242 and
``req_write_data[12]`` of ``u_lane_se`` at 228, against 200. The lane's
abstract carries no antenna areas, so neither the top's router nor sign-off's
antenna check sees the lane's gates behind its pins or the lane's wire up to
them, and the top's diode beside the lane's pin, put down before global
routing, was joined to those nets only through a higher metal.

The mend
--------

``flow/block_antennas.tcl`` puts an ``sg13g2_antennanp`` beside each gate on an
input port's net when ``ANTENNA_INPUT_PORTS`` is set (b17523e). The lane sets
it, so the lane's own router joins a diode to each gate behind a lane pin from
the lowest metal on, whatever the top's route does above. The top sets it too
(80b582c), since its own abstract, handed to the chip, carries no antenna
areas either. The diodes at the SRAMs' inputs, at the lanes' and the PHY's
input pins and beside each gate that a lane or the PHY drives stay as they
were. The ECO round takes all of them out for its repair and puts them back
on the nets that then reach those pins and gates.

``make antenna-strict-mirror_engine`` now counts the places inside each lane's
outline apart, from the GDS, and every strict report counts the places over a
ratio of 220 beside its verdict, which still counts every item
(``scripts/antenna_report.py``). ``make antenna-strict-selftest`` passes, and
its new case, a layout without the named block, ends in exit 2 as it must.

Both levels laid out again
--------------------------

This machine's build folder was empty, so ``make final THREADS=8`` in the
project's build took both levels from synthesis, the lane on b17523e and the
top from its clock tree on with 80b582c's settings (the top at 14 threads).

.. list-table::
   :header-rows: 1

   * - step
     - lane
     - top
   * - diodes before global routing
     - 304 at the SRAMs' inputs, 129 beside gates on 126 input ports
     - 788 at lane and PHY inputs, 558 beside gates that they drive, 377
       beside gates on 386 input ports
   * - detailed route
     - no violation
     - no violation after 28 minutes; the router's check found 341 nets over
       its antenna rule
   * - ECO round
     - full reroute, no violation
     - 1,723 block diodes taken out and put back, 4,628 nets changed, first
       detailed route clean; 18 cells sized for setup on the routed wires, 57
       nets routed again, clean after five iterations, so the routing repair
       did not run

The top's round converged in its second detailed route this time, so the
final top has the round's sizing, which the final top of runs/25 lacked.

Antenna ratios, strict reading
------------------------------

``make antenna-strict`` on the two final GDS (KLayout, 4 threads):

.. list-table::
   :header-rows: 1

   * - level
     - result
   * - lane
     - FAIL: 8 items at 2 places, both at a ratio of 200.2 from Metal4 up,
       none over 220 (runs/23's lane: 34 items at 8 places, worst 204.3);
       4 minutes
   * - top
     - FAIL: 5,037 items at 1,080 places, 906 of them over 220, worst 858.9
       at (3,433.1, 1,261.5) um from Metal3 up (runs/25: 4,758 items at
       1,047 places, worst 1,005.0); 30 minutes. Inside the four lanes'
       outlines 2 places, the lane's own two at 200.2 seen through the first
       lane's copy, and none on a net from the top

So no gate of a lane is now over the limit on a net from the top.

The top's own places were first read back to the nearest input pin of the cell
under each place (a scratch script, not committed), and that named the wrong
pin wherever a cell has several inputs: the 517 nets, the 151 of them not named
by sign-off's check and the eighteen nets into a lane or the PHY that this
record first gave came from that reading and do not hold. Read back instead by
the ratios that each place carries (runs/27), 1,066 of the top's 1,078 places
lie in the cell of a pin that sign-off's antenna check names with the same
ratio, all 906 over 220 among them, on all of its 485 nets and no other; the
other 12 are at most 202.8, with sums that include Metal1, which sign-off's
check leaves out. The place given for ``write_beat[20]`` at
724.6, for one, is on the D input of ``u_ingest/write_beat[15]``, whose net
``u_ingest/net63678`` runs 786 um on Metal3 from a wire buffer and joins it only
through Metal4; sign-off's check names that pin at 723.69 on Metal3. The top's
own places are therefore the nets that sign-off's antenna check counts (485),
which the flow left unrepaired after detailed routing.

Sign-off
--------

The lane's run, ``make signoff-lane-steps`` (``--record -j 4``), is OPEN in its
electrical group alone, 28 groups pass: setup +0.069 ns, hold +0.042 ns,
18.07 mW; 6 pins over capacitance at the slow corner (the delay cells
``hold5284/X`` 379.5 fF and ``hold4778/X`` 378.8 fF against 300) and 3 at
typical, no slew pin, and ``scan_out[0]`` and ``scan_out[1]`` meet their
chains' last flops with no port buffer. Every input port with its diode
beside the port buffer passes the port buffer rule. ``make
check-lane-utilization`` reads 57.2% against 52% within 3, ``make power-lane``
8.05% idle.

The top's run, ``signoff run signoff/mirror_engine.toml --record -j 10``:

took 89 minutes, most of it in drc::

  SIGNOFF OPEN mirror_engine (not signed off): 23 passed; open: size, rtl,
  antenna, slack, clocks, electrical, levels

Every group that did not pass is on a row of ``signoff/pending``, with its
figures there. Routing, DRC, LVS, IR drop (0.87% on VDD and VSS at the PHY),
parasitics and the rest pass.

.. list-table::
   :header-rows: 1

   * - group
     - figures
   * - slack
     - func setup -0.236 ns slow, 18 endpoints, TNS -1.89 ns, worst from
       ``m_axis_tready`` to the enable of ``u_rx_slice``'s cloned output clock
       gate; func hold -0.022 ns slow, -0.009 ns typical, -0.019 ns fast;
       shift hold -1.238 ns slow (150 endpoints), -0.567 ns fast (runs/25:
       setup -1.113 ns, hold -0.103 ns, shift hold -1.137 ns)
   * - clocks
     - port skew ``tx_clk`` 0.630 ns and ``rx_clk`` 1.015 ns slow against 0.5
       (the reset synchronizers), ``scan_clk`` 1.300 ns against 1.2; one clock
       pin at 195.8 ps against 150 ps at typical
   * - electrical
     - 2 slew pins at the slow corner (2.516 ns against 2.507), no
       capacitance pin, 10 scan ports without a port buffer; every input port
       with its diode beside its buffer passes the port buffer rule
   * - antenna
     - 485 nets, worst ``coef_q[0]`` at ``hold64270/A``, 289.92 on Metal3
       (runs/25: 430 nets, worst 340.10)
   * - rtl
     - the same 13 tx commit retention registers as on runs/25's and
       cafc8c2's tops; 118 points undecided
   * - size
     - 70,934 cells against 30,000
   * - levels
     - the lane's report is OPEN

Own checks of the top
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make scan-shift``
     - FAIL: the lane's two chains and 25 of the top's 26 shift through;
       chain 20 follows ``scan_in`` after 1,412 cycles for its 1,413 flops,
       as on runs/25's top
   * - ``make xcheck``
     - pass, ``m_axis_tvalid`` low in all 17 samples in reset
   * - ``make supply-current``
     - pass, worst margin 3.84 at the PHY's ``VDD`` TopMetal2 piece
   * - ``make flat-timing``
     - FAIL: func setup -0.212 ns slow, hold -0.013 ns slow and -0.018 ns
       fast, ``u_lane_ne``'s outputs -0.016 ns fast in both modes, PHY
       transmit and receive met (receive setup +1.318 ns and hold +3.203 ns
       at 45% and 55% duty, slow); shift hold -1.237 ns slow and -0.569 ns
       fast
   * - ``make power-top``
     - FAIL: idle standard-cell power 21.024 mW, 21.63% of the workload's
       97.211 mW against 15%

``make handoff`` wrote and checked the views of both final levels again.
Flat timing on the views: func setup -0.243 ns and hold -0.013 ns slow. Their
own static IR report (vectorless, typical) keeps each level's cells within
their share (top 0.50% on VDD, 0.68% on VSS; lane 0.61% on VSS) and puts the
PHY's ``VDD`` and ``VSS`` pieces at 1.08% against its 1.0%, marked OVER, as in
runs/25.

Trial: a diode beside each of the top's own gates on nets into blocks
---------------------------------------------------------------------

A scratch script (not committed) read the final top before its serial wires
were converted, put an ``sg13g2_antennanp`` beside each of the top's gates on
a net into a lane's or the PHY's input, 690 diodes on 400 nets, legalized them
with every other cell locked, routed those nets again (clean after 15
iterations) and wrote a GDS in a variant of its own. The strict reading of
that GDS: 4,971 items at 1,066 places, 894 over 220, worst 858.9, none inside
the lanes. In this record's final top, the places over 220 in the ``write_beat``
flops lie on their D inputs but one (runs/27), on nets that the trial did not
touch.
The trial is not in the flow and its layout is not the final one.

Not run
-------

* CI (``.ci/run`` on a clean clone with an empty HOME) passed on 9b00e69 in
  616 s; the commit after it changes this record alone.
* The routing repair of ``mk/route_repair.mk`` did not run, since the ECO
  round ended clean.
* The antenna diode beside each of the top's own gates on a net into a block
  was tried only as the scratch trial above.
