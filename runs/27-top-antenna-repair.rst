Antenna repair on the routed top
================================

The strict reading of the top's GDS on 80b582c (runs/26) found 5,037 items at
1,080 places, 906 of them over a ratio of 220, and sign-off's antenna check
found 485 nets over the kit's ratio on the same top. This record reads those
places again, repairs the top's antennas on its routed wires in a stage of
their own, and signs the result off.

Reading the places again
------------------------

Each place of the strict report carries the ratio that each layer adds to it
(``m1_ratio`` to ``tm2_ratio``), and sign-off's report (``antenna/antenna.rpt``)
gives the partial ratio of each layer at each pin that it names. A scratch
script (not committed) took the layer that adds most to each place, looked for
a pin of sign-off's report with the same partial ratio on that layer (within
0.1), and kept the match only where the place lies inside that pin's cell on
the final database.

.. list-table::
   :header-rows: 1

   * - places of 80b582c's top
     - count
   * - inside a cell whose pin sign-off names with the same ratio
     - 1,066, all 906 over 220 among them, on 485 nets: every net that
       sign-off names
   * - matching a named pin's ratio elsewhere
     - 2, at most 202.8
   * - matching none
     - 10, at most 202.8
   * - inside a lane's outline
     - 2, the lane's own places at 200.2

The 12 places without a located match are where the strict sum takes in
Metal1, which sign-off's check leaves out (Metal1 adds 0.7 to 3.9 there). So on this top the
strict reading and sign-off's check name the same gates, and the places over
220 are the nets that the flow left over the ratio after detailed routing: the
route stage and the ECO round repair antennas at global routing only, and the
ECO round's detailed route then left 485 nets. runs/26 read the places back
to the nearest input pin of the cell under each place and named wrong pins
where a cell has several inputs; its record now says so. Its worst case,
given as ``write_beat[20]`` at a flop's scan input, is the D input of
``u_ingest/write_beat[15]`` on ``u_ingest/net63678``: 786 um of Metal3 from a
wire buffer, joined to that buffer only through Metal4, 723.69 on Metal3 in
sign-off's report and 724.7 in the strict one.

Repair after the ECO round's detailed route
-------------------------------------------

The first trial turned on the repair that the ECO round already has after its
detailed routes (``route_with_antennas`` in ``flow/eco.tcl``, the flow's
``repair_antennas`` and ``detailed_route``), for the top alone (7fdb23b). The
round ran as before up to its first detailed route, clean after 41 minutes;
``repair_antennas`` then found 483 nets, put in 851 diodes, and the next detailed route
(29,701 violations after its first pass) stood at 364 violations from its
seventh to its ninth pass, about 8 minutes a pass on one core. Of the 460
violations in its fifth pass's report, 393 lay in a window at the south-east
lane's north-east corner (2,860 to 3,040 um by 960 to 1,000 um) among the lane
FIFO's nets. It was at 240 after its eleventh pass (the router's count), with passes left
before the route stage's limit of fifteen and up to two more rounds of repair
and routing behind it, when the run was stopped after 1 hour 47 minutes; the
setting was taken out again (96007e0).

The antenna stage
-----------------

``flow/antenna_repair.tcl`` (``mk/antenna_repair.mk``, 96007e0) reads the ECO
round's result, takes the fill out and runs ``check_antennas``. Each gate that
it finds over the ratio gets an ``sg13g2_antennanp`` put down at the gate; the
diodes are legalized with every other cell locked, the nets with a new diode
lose their wires, and the incremental global route and a detailed route with
the flow's settings route them again. The stage checks again and repeats, up
to three rounds, refills and writes the top's final database, report and GDS
in the variant ``antenna``. A round that leaves a routing violation or an open
net stops it, and it refuses a database that is not completely routed (``make
antenna-repair-bad-input`` on the lane with one net's wiring removed fails as
it must).

This machine's build held the ECO round's result of 80b582c (runs/26); that
round's folder, saved before the first trial overwrote it, was put back
unchanged as the round's result, and the round's stamp, whose checksums match
it, marked current again, and the stage ran on it at
14 threads:

.. list-table::
   :header-rows: 1

   * - round
     - gates over the ratio before
     - diodes (nets)
     - farthest diode from its gate
     - detailed route
   * - 1
     - 523 on 485 nets
     - 523 (485)
     - 40.3 um
     - clean after 7 passes, 13.4 minutes
   * - 2
     - 24 on 22 nets
     - 24 (22)
     - 10.0 um
     - clean, 10.5 minutes
   * - 3
     - 6 on 6 nets
     - 6 (6)
     - 5.2 um
     - clean, 14.4 minutes
   * - after
     - none
     - 553 in all
     -
     -

No gate that got a diode was over the ratio after its round. The 24 gates
left after the first round are other gates, on 10 nets that had diodes from it
and 12 whose wires its detailed route moved; the 6 after the second are again
other gates, 2 of them on its nets. With the report and GDS the stage took 45
minutes.

Antenna ratios of the final top
-------------------------------

Sign-off's antenna check passes the final top (below). ``make
antenna-strict-mirror_engine`` on its GDS (KLayout, 4 threads, 39 minutes):

.. list-table::
   :header-rows: 1

   * - reading
     - runs/26 (80b582c, ECO round)
     - this record (antenna stage)
   * - items, places
     - 5,037 at 1,080
     - 58 at 14
   * - places over 220
     - 906, worst 858.9
     - none, worst 202.8
   * - inside the lanes' outlines
     - 2, the lane's own at 200.2
     - the same 2

The 12 places of the top all stand where the cells' own Metal1 takes the sum
over 200: without Metal1, which sign-off's check leaves out, they are at 196.6
to 199.7. The check still fails, since it counts every item over 200; a ratio
up to 220 may stand, so the top has no antenna place left to repair. The lane
is unchanged from runs/26: 8 items at 2 places, both at 200.2 from Metal4 up.

Sign-off
--------

``signoff run signoff/mirror_engine.toml --record -j 10`` on the final top took
112 minutes, 107 of them in drc. Sign-off's antenna group failed at first on
the pending row that it no longer needed, so the row was taken out and the run
started again; the run below is that second one::

  SIGNOFF OPEN mirror_engine (not signed off): 24 passed; open: size, rtl,
  slack, clocks, electrical, levels

Antenna passes (no net over the ratio; the inputs of the lanes and the PHY are
not checked, for want of gate areas in their abstracts), and so do routing,
drc, lvs, ir (0.87%, 10.4 mV), parasitics and the rest. Every group that did
not pass is on a row of ``signoff/pending``.

.. list-table::
   :header-rows: 1

   * - group
     - this record
     - runs/26, the same top before the antenna stage
   * - slack
     - func setup -0.729 ns slow, 36 endpoints, TNS -4.14 ns; hold -0.033 ns
       slow, -0.017 ns typical, -0.013 ns fast; shift hold -1.240 ns slow,
       -0.567 ns fast
     - setup -0.236 ns, 18 endpoints; hold -0.022 ns slow, -0.019 ns fast;
       shift hold -1.238 ns slow
   * - clocks
     - port skew ``tx_clk`` 0.624 ns and ``rx_clk`` 1.040 ns slow,
       ``scan_clk`` 1.296 ns; one clock pin at 192.3 ps at typical
     - 0.630, 1.015 and 1.300 ns; 195.8 ps
   * - electrical
     - 8 slew pins (worst 3.366 ns against 2.507) and 3 capacitance pins
       (worst 360.4 fF against 300) at the slow corner, 10 scan ports
     - 2 slew pins, no capacitance pin, 10 scan ports
   * - antenna
     - pass
     - 485 nets, worst 289.92
   * - rtl, size
     - the same 13 tx commit retention registers and 118 undecided points;
       70,934 cells
     - the same

The worst setup path, from ``u_link/u_desc_fifo/pop_data[37]`` to
``u_link/u_link_tx/stage1_word[168]``, ends in ``place46627``, an
``sg13g2_buf_2`` that drives 536 fF with a 1.69 ns transition. Its net got a
diode in the first round and was routed again at 2,483 um, against 1,105 um
before the stage; the two nets behind the worst slew and capacitance pins grew
from 764 to 1,687 um and from 749 to 1,500 um. 6 of the 8 slew pins and all 3
capacitance pins are on nets with a diode from the stage; the other 2 slew
pins are runs/26's. The diode itself adds 1.1 fF. The stage routes those nets
again among the routed wires of all the others, and nothing in it repairs
timing or the electrical limits on the longer routes. Cell area 2,562,849 um2 (+3,010),
wire 12,576,077 um (+0.5%), power 312.30 mW.

Own checks of the top
---------------------

.. list-table::
   :header-rows: 1

   * - check
     - result
   * - ``make flat-timing``
     - FAIL: func setup -0.719 ns slow (36 endpoints), hold -0.024 ns slow
       and -0.012 ns fast, ``u_lane_ne``'s outputs -0.008 ns fast in both
       modes, PHY transmit and receive met (receive setup +1.315 ns and hold
       +3.201 ns at 45% and 55% duty, slow); shift hold -1.239 ns slow and
       -0.569 ns fast
   * - ``make scan-shift``
     - FAIL: both lane chains and 25 of the top's 26 shift through; chain 20
       follows ``scan_in`` after 1,412 cycles for its 1,413 flops, as before
   * - ``make xcheck``
     - pass, ``m_axis_tvalid`` low in all 17 samples in reset
   * - ``make supply-current``
     - pass, worst margin 3.84 at the PHY's ``VDD`` TopMetal2 piece
   * - ``make power-top``
     - FAIL: idle standard-cell power 21.017 mW, 21.62% of the workload's
       97.224 mW against 15%

``make handoff`` wrote and checked the views of both final levels again:
flat timing on the views func setup -0.719 ns and hold -0.024 ns slow; their
own IR report keeps each level's cells within their share (top 0.49% on VDD,
0.67% on VSS) and puts the PHY's pieces at 1.08% against 1.0%, marked OVER,
as before. ``make route-pictures`` drew the final top again.

Not run
-------

* CI (``.ci/run`` on a clean clone with an empty HOME) passed on ab00211 in
  642 s; the commit after it changes this record alone.

* The antenna stage ran on 96007e0. 98cd426 changed only comments in its
  script and make file, so the next ``make final`` runs the stage again.
* The ECO round of this build is runs/26's, put back from a copy (above);
  the round was not run again on these inputs.
* The lane was not laid out or signed off again; its figures are runs/26's.
* No repair of timing or electrical limits on the stage's routed wires was
  tried, nor a stage that keeps each net's wires and routes only its diode.

