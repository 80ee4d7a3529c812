Own checks seen failing
=======================

The project's own checks were run once on a bad input and once on the good one.
Both use the placed or globally placed lane from ``make parity_lane-place``.

``scripts/check_floorplan.tcl`` with bank 1 moved 30 um down (a scratch copy of
the placed database)::

   FAIL pin_channels           channels 43.3 73.3 um (about 70)
   FAIL bank_halos             46 cells within 10 um of a bank
   check_floorplan parity_lane: FAIL (2)

and on the placed lane::

   PASS utilization            52.4% of 554333 um2 outside the banks and halos (target 52% within 3)
   PASS macro_orientation      4 banks, 1 column, MX R0 MX R0
   PASS pin_channels           channels 73.3 73.3 um (about 70)
   PASS pin_sides              0 pins off the south edge of the logic column
   PASS scan_chains            1711 of 1711 scan flops on chains (856 855), broken: 0
   check_floorplan parity_lane: PASS

``flow/flow_checks.tcl`` (the checks that end ``make ci-flow``) with the lane's
functional constraints plus a delay on a port that does not exist::

   FLOW CHECK: bad.sdc: [WARNING STA-0366] port 'req_missing_port' not found.
   [ERROR FLW-0902] 1 flow checks failed

and with the committed constraints::

   [INFO PSM-0040] All shapes on net VSS are connected.
   [INFO PSM-0040] All shapes on net VDD are connected.
   Flow checks passed

The other failure classes of ``flow_checks.tcl`` (an output without a delay, a
moved macro, a disconnected SRAM supply) were also each run once on a bad
input while the script was written, and each failed; their output was not
kept. On the top, ``check_floorplan.tcl`` fails only on the chain length of
the 12-chain stitching (about 1,950 flops a chain), which is in
``signoff/pending``.
