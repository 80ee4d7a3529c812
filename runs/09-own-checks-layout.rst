Own checks of the layout
========================

Five checks of the project's own cover what the sign-off command leaves to the
project. Each was seen failing on a bad input under ``tests/cases/``.

.. list-table::
   :header-rows: 1

   * - check
     - command
     - result
     - bad input, and how it failed
   * - scan shift
     - ``make scan-shift``
     - lane final netlist: chains of 856 and 855 flops pass (26 s); placed top
       (run B) with the final lane netlist: all 24,440 top scan flops on 26
       chains pass, the top's own at 1,358 at most, chains 20 and 21 through
       one lockup latch each (2 min)
     - ``make scan-shift-faults``: a scan input taken from the other chain
       ("scan_out[1] follows scan_in[0] after 857 cycles"), and a tied scan
       enable ("446 of 921 bits differ")
   * - four-state reset
     - ``make xcheck``
     - synthesized top, and placed top (run B), each with the final lane
       netlists: every control output and the link's control symbol known in
       reset and over 400 cycles (53 s and 33 s)
     - ``make xcheck-faults``: the core reset synchronizer's reset pins left
       open, X on four outputs and the control symbol
   * - idle power
     - ``make power-lane``, ``make power-top``
     - lane 41.4%, placed top with the lanes 31.0%, against 15%: fails
     - a made-up result at 20%, and an activity file that matches no pin
       ("only 0.0% of 62928 pins annotated")
   * - supply straps
     - ``make supply-current``
     - VDDA and VSSA straps 4.0 times the DC limit's width at 80 mA, the PHY's
       VDD joins 3.84 times at 25 mA
     - a strap narrowed to 4 um ("1 wires or vias over their DC limit, worst 0.80")
   * - flat timing
     - ``make flat-timing``
     - not run on a routed top; a development run on an older placed top and
       the routed lane timed all four sessions in 5 min
     - the functional constraints at a 1 ns clock ("FAIL setup WNS -12.374")

``scripts/check_floorplan.tcl`` on the placed top (run B of ``runs/07``) now
follows a chain through its lockup latch: all 24,440 scan flops sit on the 26
chains, the top's 18 at 1,358 flops at most, and none is broken. Before that
change it reported chains 20 and 21, which pass one latch each, as broken.

The idle figures come from gate-level runs of the testbench's ``idle`` and
``workload`` tests at the typical corner with placement parasitics: 1,024 idle
cycles against stripes 2 to 8 of the workload. In the lane, 2.27 of its
3.14 mW idle went to about 60 ``sg13g2_buf_16`` clock buffers on the
free-running branch, which feeds only 167 of 1,711 flops (the tree has since
been limited to ``sg13g2_buf_8``, not yet measured). At the top, flops take
17.6 of its own 18.9 mW idle, most in ``link_tx``, ``link_rx``, the stripe
table and the register counters, and the placed top has no clock tree, so its
figure is low. Both misses stand in ``signoff/pending``.

Not run: flat timing, idle power and the scan shift on a routed top, which
does not exist yet; static IR drop is the sign-off command's (the lane passes
it), and its current per segment is not read by the strap check yet.
