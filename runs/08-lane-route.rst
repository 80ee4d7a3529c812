Lane routed and signed off dirty
================================

The lane went from its placement (``runs/03``) through the clock tree,
routing and the final stage (``make parity_lane-final``, 8 threads), and then
through the whole ``signoff run signoff/parity_lane.toml``.

Three attempts were needed to route it:

.. list-table::
   :header-rows: 1

   * - attempt
     - setting
     - result
   * - 1
     - Metal2 / Metal3 global-route adjustment 0.65 / 0.5 (0.5 / 0.15 on the
       retry), clock tree with double-spacing rules
     - global route still overflowing after 30 and then 20 extra passes (26 min); stopped
   * - 2
     - Metal2 0.3, Metal3 0.15
     - no overflow after 12 extra passes; detailed route 20,828, 10,803, 1,174,
       ..., 86 violations after 14 passes (1 h 40 min); stopped
   * - 3
     - clock tree with the default rule (``-apply_ndr none``) and buffers up
       to ``sg13g2_buf_8``
     - no overflow; detailed route 18,113, 10,363, ..., 2, 0 violations (48 min)

A trial global route in a scratch session had shown the first setting's cause
in 44 s: with Metal2 at 0.3 the lane routed with no overflow. The stalled
detailed route of attempt 2 had its violations in the multiply-accumulate
array (x 950 to 1,150 um, y 200 to 550 um), and 60 of the last 86 were spacing
to clock nets that carried the tree's double-spacing rule, for example::

   violation type: Short
     srcs: net:u_mac/_07901_ net:clknet_2_0_0_qr_clk

Final stage (ORFS report, slow corner with its own extraction): WNS -1.108 ns,
TNS -82.2 ns, hold +0.030 ns, setup skew 1.59 ns; 21,475 cells (26,701
fillers aside), 313,895 um2, 49.6% of the core. After global routing the WNS
was -0.61 ns and after the tree -0.17 ns.

Sign-off
--------

``signoff run signoff/parity_lane.toml`` (22 min, 4 threads): 25 checks pass,
among them placement, structure, grid, antenna, crossings, equiv, rtl, lvs,
drc, routing, bench, gatesim, coverage, mutants, power (16.6 mW) and ir. Four
fail:

.. list-table::
   :header-rows: 1

   * - check
     - figure
     - cause
   * - slack
     - setup -1.859 ns, 365 of 5,467 endpoints, -255.9 ns in all (slow, func)
     - the coefficient-matrix load path (``load_r[5]`` to ``coef_r_matrix[380]``)
       on ``sg13g2_buf_1`` fanout trees with 1.4 ns slews, and 1.59 ns of skew
       between the free-running registers' tree and the gated trees
   * - electrical
     - 50 pins over slew (3.07 ns against 2.51), 73 over capacitance (474.5 fF
       against 300)
     - fanout buffers sized at placement for estimated wires, not repaired on
       the routed wires
   * - clocks
     - one clock pin at 163 ps (limit 150), ``coef_r_matrix[346]``
     - a leaf of a gated tree built of ``sg13g2_buf_8`` at most
   * - record
     - no row in ``runs/signoff.csv``
     - first run; the run with ``--record`` follows

Hold met at every corner (+0.025 ns at the fast corner). The idle power ratio
of the lane (41.4%, ``make power-lane`` on the database after the tree of the
first attempt) was taken before the tree moved to smaller buffers.

Next: an ECO stage on the routed lane (``repair_design`` and
``repair_timing`` with the extracted parasitics, incremental routing), and a
clock tree that balances the gated branches against the free-running one.

The lane's sign-off ran again on the same layout after the top's RTL changes
of ``runs/10`` had reached its bench (``signoff run signoff/parity_lane.toml
--record``, 23 minutes at ``-j 5``). Its figures are unchanged, and since
``signoff/pending`` lists the three misses it now ends ``SIGNOFF OPEN``::

   SIGNOFF OPEN parity_lane (not signed off): 25 passed; open: slack, clocks, electrical
