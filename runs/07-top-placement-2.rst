Top placed again: from -3.11 to -0.74 ns
========================================

Three placements of the top followed the paths of the first one
(``runs/04``). Each is ``make mirror_engine-place`` on the placed lane's views
(``LANE_VIEWS_STAMP=build/parity_lane/stamps/early_abstract.done``), timed at
the slow corner with placement parasitics, 5% derate and 3% setup
uncertainty.

.. list-table::
   :header-rows: 1

   * - run
     - change
     - WNS before repair (ns)
     - WNS / TNS after repair (ns)
     - failing endpoints
     - standard cells
     - cell area (um2)
   * - A
     - FIFO read ports registered, descriptor lookups registered, register port
       inputs registered, 18 top chains, die 4,043 x 2,527 um from the cell area
     - -10.39
     - -1.74 / -305.8
     - 579
     - 120,023
     - 2,394,100
   * - B
     - one-hot prefetch select, tracker read in its own cycle, timing-driven
       placement, tie cells shared, 4,000 repair moves
     - -2.21
     - -0.74 / -36.4
     - 100
     - 92,048
     - 2,181,580
   * - C
     - lanes on the core's edges, channel kept free, rebuffer chains undone
     - -1.69
     - -1.23 / -159.3 (-1.38 after the chains were undone; stopped)
     - 244
     - not recorded
     - not recorded

Run A removed the three structures that the first placement blamed, but the
FIFO read paths moved into the FIFOs and stayed long::

   u_link/u_lane_fifo/pop_data[126]$_DFF_P_/D    7.40   9.14  -1.74   binary read pointer, 3.9 ns of buffer tree to 8,192 selects
   u_scheduler/look_tag[10]$_DFF_P_/D            8.05   9.55  -1.50   stripe table, tag index add, tracker read
   u_link/u_rx_fifo/pop_data[196]$_DFF_P_/D      8.01   9.48  -1.48   same structure, core side

Run B selected the prefetch entry with a one-hot copy of the pointer and gave
the tracker read its own cycle. Timing-driven global placement (17 minutes
against 7) and the shared tie cells did the rest: the floorplan's tie repair
had given each of the 21,911 flops without a reset its own tie-high cell, and
sharing them by up to 8 within 30 um removed 17,304 cells, so that
``repair_design`` took 61 s instead of 27 minutes. Repair reached -0.378 ns
before legalization and -0.737 ns after it. The worst path::

   u_link/u_partner_port/close_owed$_DFF_PN1_/D  8.10   8.84  -0.74   m_axis_tready, then 24 rebuffer cells in series (2.5 ns)

That chain is repair's own: single-fanout ``rebuffer`` cells strung along a
side path. Removing all 73 of them in a scratch session took the placement to
-0.548 ns before any further repair.

A trial global route of run B at the adjustments the lane uses (Metal2 0.3,
Metal3 0.15) overflowed on 7,516 edges after ten passes, and at 0.65 and 0.5 on
52,192. The overflow sat in the 60 um channel between the lanes (x 1,500 to
1,575 um) and in the 141 um strips above and below them, where the placer had
put logic that could only route out through that channel. Run C put the lanes
on the core's north and south edges, so the spine was 582 um tall and no strip
remained, kept the channel free of cells with a soft blockage, and after setup
repair removed repair's rebuffer cells and repaired again by sizing and
cloning only.

Run C was worse. Repair stopped at -0.815 ns before legalization and -1.23 ns
after it, and the worst paths became the partner stream, which crosses the
die from the receive FIFO beside the PHY to the ``m_axis`` pins on the west
edge::

   u_link/u_partner_port/m_axis_tdata[174]$_SDFF_PP0_/D   -0.82 before legalization

Without the rebuffer cells, sizing and cloning alone did not recover the
paths they had served (-1.38 ns after 530 moves), so the run was stopped. The
flow went back to run B's floorplan and repair, and keeps only the global-route
adjustments of 0.3 and 0.15 for the top. Run B's database is the top's current
placement.

What is left for the placed top: the partner stream needs a register stage
between the receive FIFO and the west edge (its output budget of 3.9 ns leaves
4.8 ns for the last register and 2 mm of wire), the channel and the strips need
a floorplan that neither starves the spine nor strands logic, and repair needs
a guard against its rebuffer chains. Not done here: the clock tree, routing
and the fast corner of the top. Hold is not repaired at placement.
