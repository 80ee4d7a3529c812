Parity lane placed at 52%
=========================

The lane was first placed on the plan's outline of 1,190 x 960 um. It reached
64.4% utilization by the plan's definition (standard cells over the lane core
less the banks and their 10 um halos), and global placement reported 49.7% of
tiles overflowed. A trial global route of that placement showed the real
overflow running upright between the two pin channels, where the narrow logic
column forced nets across the middle banks.

Changes:

* The logic column is sized from the measured cell area after placement and
  repair (287,800 um2) at 52%, which gives a lane of 1,304.64 x 960.12 um with
  a 490 um logic column. The column width is derived in
  ``flow/parity_lane/config.mk``.
* Each pin channel is fenced for the read-data registers and the bank tie
  cells during global placement, and the fences are released before repair
  (fenced repair buffers did not legalize, DPL-0036).
* The global-route capacity adjustments moved from the placer's view to the
  global-route hook.

.. list-table::
   :header-rows: 1

   * - run
     - outline (um)
     - utilization
     - trial global-route overflow
     - slow-corner setup WNS / TNS (ns)
   * - plan outline, before repair
     - 1,190 x 960
     - 64.4%
     - 7,708
     - -0.783 / -16.8
   * - 52% outline
     - 1,304.64 x 960.12
     - 52.4%
     - 3,402
     - not timed
   * - 52% outline, channel fences, after repair
     - 1,304.64 x 960.12
     - 52.4%
     - 2,066
     - +0.043 / 0

Placed: 20,185 cells (290,663 um2, ties and repair cells in), 4 banks, 1,711
scan flops stitched into two chains of 856 and 855. Timing is at the slow
corner with placement parasitics, ideal clocks, 5% derate and 3% setup
uncertainty, from ``make parity_lane-place``. The worst path runs from the
read-data stage's ``data_set`` flop through a seven-level buffer tree
(4.3 ns) to the coefficient-set multiplexers and the multiply-accumulate
array, ending at ``result_r[10]``; 43 ps are left before the clock tree.

Left open: the remaining overflow is mostly write-data and read-data nets that
join pins in both channels. One write register per bank pair in the RTL would
shorten them, and a copy of ``data_set`` per source would take the buffer tree
off the worst path. Hold was not repaired at this stage (fast corner, ideal
clocks: -0.12 ns before the tree).
