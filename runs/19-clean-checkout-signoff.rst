The clean-checkout sign-off run
===============================

On 2026-12-23 ``make signoff`` ran from a fresh clone with an empty build
folder on a machine with nothing built: every level from synthesis to GDS, the
sign-off command on each with ``--record``, and the project's own checks. This
record gives what each step measured. The clone was of commit 063fb1d; once the
lane's views were written it was pulled to commit 186c0a0, whose changes touch
only the ``signoff`` target and the top's thread counts, none of the lane's
inputs.

How the run was made
--------------------

``make parity_lane-abstract THREADS=4`` from 20:31 built the lane to its ECO
round's layout and views; ``make signoff THREADS=4`` then ran from 22:16 with
the Makefile of commit 186c0a0:

- the top's flow at 14 threads (``TOP_THREADS``, was 12), since its detailed
  route is most of a build;
- the lane's sign-off run (4 cores) and the lane's own checks
  (``check-lane-utilization``, ``power-lane``, ``antenna-strict-parity_lane``)
  beside the top's layout, as soon as the lane's ECO round was done;
- once the top was final, its sign-off run (10 cores, ``TOP_SIGNOFF_JOBS``)
  beside its own checks (``scan-shift``, ``xcheck``, ``power-top``,
  ``supply-current``, ``flat-timing``, ``antenna-strict-mirror_engine``);
- each step's exit status in ``build/signoff_status/`` and a summary
  (``make signoff-summary``) that fails on any failed or missing step.

Before that change the target ran the two sign-off runs and the eight checks
one after another after both levels were final, and the top's sign-off run had
4 cores, against the 10 that its drc group took 88 minutes with in run H.

The lane
--------

Synthesis to detailed route took 20:31 to 21:20 (global route 11 min 44 s,
detailed route 31 min at 4 threads), and the ECO round with its report, GDS and
views 21:20 to 22:16 (19 passes of detailed routing). The round's report is the
same as in runs/18:

.. list-table::
   :header-rows: 1

   * - ECO round (``6_0_eco.rpt``)
     - before
     - after
   * - setup WNS, slow (ns)
     - -1.470
     - -0.520
   * - setup TNS, slow (ns)
     - -145.419
     - -40.886
   * - hold WNS, fast (ns)
     - 0.025
     - 0.003
   * - pins over max slew
     - 28
     - 20
   * - pins over max capacitance
     - 49
     - 8
   * - clock pins over 0.18 ns, slow
     - 0
     - 1
   * - nets routed again, routing violations
     -
     - 901, 0

``signoff run signoff/parity_lane.toml --record -j 4`` (22:16 to 22:27):
SIGNOFF OPEN, 24 groups pass, open slack, clocks and electrical, all on
``signoff/pending``; lock, frozen, rebuilt, levels, goals, faults and record
not applicable (the clone has no locked limits beside it, so lock compares
nothing). Recorded in ``runs/signoff.csv``:

- setup -0.517 ns at the slow corner (``load_q[4]`` to
  ``coef_q_matrix[189]``), 207 of 5,467 endpoints, 40.67 ns in all; hold
  +0.002 ns; recovery +1.375 ns;
- cell area 324,881 um2 in a 1,361.76 x 960.12 um die, wire 1,934,218 um,
  0 routing violations, power 17.11 mW on the workload at the typical corner;
- drc (862 rules, 0 markers), lvs, antenna, ir (VSS 0.061%, VDD 0.032%),
  bench, coverage (100% lines and branches), mutants (28 of 30, control 19 of
  20), gatesim and equivalence pass;
- 20 pins over slew and 8 over capacitance at the slow corner, 2 SRAM
  ``A_DIN[41]`` pins over slew at the typical corner (electrical);
- clock slew 175.18 ps against 150 at ``coef_r[0]/CLK`` at the typical corner,
  1 of 1,711 pins (clocks).

These are the figures of the not-recorded run of runs/18 on the same flow.

The lane's own checks, beside the top's layout:

- ``make check-lane-utilization``: PASS, 53.4% of 608,743 um2 outside the
  banks and halos (target 52% within 3), the floorplan's other eight targets
  met, 1,711 scan flops on two chains of 856 and 855;
- ``make power-lane``: FAIL, idle standard-cell power 40.38% of the
  workload's (9.534 against 23.609 mW), limit 15%;
- ``make antenna-strict-parity_lane``: FAIL, 8 items at 2 places, worst ratio
  200.6 against 200 at (691.4, 267.6) um, from Metal4 up to TopMetal2.

The lane's clock pin
--------------------

``coef_r[0]/CLK`` is the one clock pin over the limit. Placement put
``coef_r[0]`` at (1,022, 828) um, and the tree builder put it on the leaf
``clknet_5_3_0_core_clk_regs``, whose ``sg13g2_buf_8`` stands at (965, 197) um,
689 um of wire away; the leaf's other four registers are within 125 um of it.
At the typical corner the pin read 114.5 ps on the routed lane before the ECO
round and 175.2 ps after it: the round's detailed route rerouted the net
(wire capacitance 146 to 159 fF). Measured on the lane's final database, 11
register clock pins stand 230 um or more from their leaf buffer, all of them
control registers (``coef_r``, ``coef_q``, ``load_q``, ``load_r``,
``read_word``) placed near the middle of their fanout.

A trial (``scripts/clock_far_sinks.tcl``, sourced at the start of
``flow/post_cts.tcl`` in a copy of the lane's build) moved each register clock
pin farther than 150 um from its leaf to the nearest leaf of the same tree with
a free load (20 pins), and gave the others a ``sg13g2_buf_4`` of their own
beside them on the net feeding their nearest leaf (26 pins). At global route
(``scripts/grt_slack.tcl``):

.. list-table::
   :header-rows: 1

   * - lane at global route
     - setup (ns)
     - setup TNS (ns)
     - hold (ns)
   * - the flow
     - -0.14 (``result_q[34]``)
     - -0.33
     - -0.09 (SRAM ``A_DIN[23]``)
   * - far pins moved
     - -0.21 (``coef_q_matrix[60]``)
     - -1.43
     - +0.01

The new buffers hang on the tree's fourth level and stretch its nets, so the
flow does not take the script; the pin stays on ``signoff/pending``.
