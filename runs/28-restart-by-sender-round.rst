Link restart judged by the sender's round
========================================

Two engines whose ends both take a core reset and then a tx reset some 20 to
60 core cycles later, on a line of 12 to 50 beats, could stay down for good.
Each end heard the other's heard=0 RESYNC of the round that the other's tx
reset had just ended, recorded it, and from then on sent only heard=1 RESYNC
beats that echoed that stale round. Each dropped the other's beats for the
same reason (the second row of the RESYNC table), so neither ever recorded the
other's current round. A second path had an up end answer a heard=1 RESYNC
that echoed its own round but came from a later round of the partner: the
answer carried the stale recorded round, the partner dropped it, and the two
repeated that without end. The round guarded only the echo, never the
sender's own round.

The mend
--------

The line keeps beats in order and a side's expected number is fixed for its
round. So once ``link_tx`` has recorded a RESYNC, one whose round or expected
number differs from the recorded ones comes from a later restart of the
partner (``resync_newer``). In restart such a beat is recorded whatever it
echoes, and while up it starts a new handshake unless it has the up flag, and
counts as heard in the new round. 5b8ab72 compares the round, and 25a6897 adds
the expected number, which tells the later beat apart where the round has
repeated (four restarts, or a reset of the partner's core and tx domains
together). The partner model follows the same rule, and the specification's
RESYNC table (Link restart) states it. The change adds a comparison of 10
bits and a few gates to ``link_tx``.

Testbench run
-------------

``both_ends_restart`` has the engine and the partner model take a core reset
of three cycles together, then a tx reset of four cycles together 20, 30, 42
and 60 cycles later, on lines of 12, 18, 30 and 50 beats each way (the partner
model now delays the engine's beats as well). Each of these 16 cases runs
first with the partner judging RESYNC beats by their echo alone
(``newer_round_rule`` clear), so that the engine must replace a stale record
by itself, and then with the partner on the full rule. At each line length the
partner then takes a tx reset as the engine comes up from one of its own,
with the engine's heard=0 RESYNC beats still on the line, and last, on the
50-beat line, the partner is powered on in the same way after a handshake in
its round 1, so that it sends the engine's recorded round again with expected
0 against the recorded 224. Every case must bring the link up within 20,000
cycles and carry frames both ways.

.. list-table::
   :header-rows: 1

   * - RTL
     - ``both_ends_restart``
   * - 59c3834 (before)
     - FAIL: link down 20,000 cycles after the tx reset 30 cycles after the
       core reset, 12-beat line (second case)
   * - 5b8ab72 without the in-restart rule (the run before its partner
       resets were added)
     - FAIL at the same case
   * - 5b8ab72 without the rule while up
     - FAIL at each of the four partner tx resets as the engine comes up
   * - 5b8ab72 (the round alone)
     - FAIL at the partner's power-on: link down 20,000 cycles after it
   * - 25a6897
     - pass, 4.4 s, and all 28 runs of ``make sim``

The partner model's line toward the engine used to move one beat a cycle
whatever its length, so behind ``no_round`` it still held 200 beats when the
run set 12. Sign-off's bench, which runs the new run behind ``no_round`` and
``tx_reset_round``, then failed on the partner's check that an answer with the
up flag follows its RESYNC within 1,729 ns. ``partner.set_lines`` now sets both
lines and drops the beats beyond a shorter length, under line faults.

Two engines back to back
------------------------

``make sim-pair`` (``tb/pair/``, outside CI) joins two engines through a delay
line and checks that both come up within 20,000 core cycles of the last reset
and stay up for 1,500 more. Scenario 1 is the first sequence above at both
ends (k from 0 to 140 cycles in steps of 4, lines of 12, 18 and 50 beats, the
ends 0 to 300 ns apart, the core reset alone or all three resets). Scenario 2
repeats all three resets followed by a tx reset 2 to 7 cycles later, 150 ns
after the link came up from the same sequence, on 50- and 80-beat lines with
the ends 10 to 100 ns apart. Scenario 3 loops one engine back to itself on
lines of 8 to 67 beats.

.. list-table::
   :header-rows: 1

   * - scenario
     - cases
     - 59c3834
     - 25a6897
   * - 1
     - 576
     - 150 down for good, each end one round behind the other in its record
     - all up
   * - 2
     - 48
     - all up
     - all up
   * - 3
     - 1,200
     - 400 run (lines 8 to 65 in steps of 3), all up
     - all up

Scenarios 2 and 3 found no hang on 59c3834 either, so they cannot show that
the mend covers those paths, which rest on ``both_ends_restart`` and the
model. In 41 of the 48
cases of scenario 2 both ends came up on beats of the earlier handshake, and
in 6 one end did, about 200 ns after the release, before any beat of the
other's new round could arrive (next section). The 7 cases of scenario 1 that
the probe flags the same way have the ends 40 or 300 ns apart, and there the
end came up on a beat the other sent before its own resets began.

A power-on repeats a handshake
------------------------------

The message model (below) found that a reset of the core and tx domains
together, which clears the round and the commit number as a power-on does,
can let a RESYNC of the handshake before it complete the new one, because the
new handshake repeats its rounds and expected numbers. Acknowledges and
commits behind that beat are then taken for frames of the new numbering. The
ends cannot tell the two handshakes apart, so the interface specification
(Resets) now states a limit: such a reset must not begin until the link has
been up at both ends for longer than the line's round trip plus 1.5 us. No
testbench run breaks that limit. Scenario 2 of the probe breaks it with no
frame in flight, where the repeated handshake is harmless.

Message model
-------------

Each end of ``model/link_messages.m`` now follows the new rule (the sending
end judges the round and expected number, the receiving end the round, since
the sending end's expected number is not modelled), and a run can restart both
ends over channels that still hold beats of the earlier handshake. Two
modelling gaps were closed on the way: the receiving end comes up only once it
sends RESYNC itself, and its answer with the up flag carries its round's
expected number, as in ``link_tx``. ``make model`` and ``make model-faults``
at 6 threads:

.. list-table::
   :header-rows: 1

   * - run
     - constants
     - result
     - states
     - time
   * - ``link_messages-safety``
     - none
     - pass
     - 65,728,366 (66,476,014 before)
     - 196 s
   * - ``link_messages-both-ends``
     - ``RESET_BUDGET=2 FORWARD_DEPTH=2 REVERSE_DEPTH=2 WINDOW=1 FRAME_LIMIT=1
       CORRUPTION=false``
     - pass, safety and liveness
     - 12,109,780
     - 293 s
   * - ``link_messages-stale-record``
     - as above, ``LINK_FAULT=6`` (the rule before 5b8ab72)
     - fails as it must: liveness violated
     - 12,109,780
     - 257 s
   * - ``link_messages-power-on``
     - as ``both-ends``, ``POWER_ON=true`` (guarded)
     - pass, safety and liveness
     - 23,153,002
     - 568 s
   * - ``link_messages-power-on-early``
     - as above, ``POWER_ON_GUARD=false``
     - fails as it must: ack of a frame never sent
     - 217,902
     - 0 s

The counterexample of ``stale-record`` has the sending end restart on a tx
reset and put heard=0 RESYNC beats on the line; the receiving end restarts on
the first, then takes a core reset while its heard=1 answer and the second
heard=0 beat are both in flight, and records that second beat. The sending end
comes up on the answer, and from then on answers every heard=1 RESYNC of the
receiving end's new round with the stale echo, which the receiving end drops.
``both_ends_restart`` gives the engine the same position. With a budget of two
resets the model does not reach a core reset followed by a tx reset at both
ends (four resets), nor channels three beats deep. A full-size run with two
resets had not finished after 224 million states, and its liveness pass was
stopped after 20 minutes.

The power-on runs stand for the interface's limit by letting a reset of the
core and tx domains together fire only while both ends are up, neither owes an
answer and neither channel holds a RESYNC. The model has no time, so the
1.5 us in the interface's limit is not checked by it.

Layout
------

The build folder was empty, so ``make final`` took both levels from synthesis
at their pinned thread counts (lane 8, top 14). The lane's RTL and flow are
those of 80b582c. It was built again from 14:54 to 16:52, through its ECO round
and views, and its final layout has the same cell area as runs/26's (348,142
um2). The lane was not signed off again.

The top, on 25a6897's RTL:

.. list-table::
   :header-rows: 1

   * - stage
     - result
   * - synthesis, floorplan
     - 3 minutes
   * - placement
     - 20 minutes, setup +0.02 ns after the stage's repair
   * - clock tree
     - setup -0.579 ns after the stage's repair, at the cloned clock gate of
       ``u_rx_slice``'s output as in runs/26 (-0.411 ns); 1,430 hold buffers
   * - global route
     - no overflow, Metal2 and Metal3 at 50%; setup +0.001 ns after the
       stage's repair
   * - detailed route
     - no violation, 75 minutes
   * - routed top, extracted (ECO round's first report)
     - setup -1.43 ns (core_clk, ``u_rx_fifo/pop_data[75]`` behind a
       ``sg13g2_nand4_1`` driving 130 fF at a slew of 2.35 ns), -0.55 ns
       (rx_clk), -0.85 ns (tx_clk), all before the round's sizing on the
       routed wires
   * - ECO round
     - stopped with ``DRT-0222`` at its first detailed route (below)

The detailed route ended with no violation in 75 minutes (4,502 s, against 28
minutes in runs/26), its first pass leaving 115,469 violations and its fourth
27; the CI run shared the machine for 16 minutes of it. The router's own
antenna check then found 358 nets over the rule (runs/26: 341), which the ECO
round and the antenna stage repair. ``runs/mirror_engine.route-28.png`` shows
the routed top before its ECO round.

The ECO round (``flow/eco.tcl``) took out the 1,732 block diodes, repaired
slew, capacitance, setup and hold on the routed wires, changed 3,144 nets and,
since the round routes the whole top again, destroyed every wire, ran
``pin_access`` and a new global route (118 s) with its antenna repair. Its
detailed route then stopped at once::

  [ERROR DRT-0222] Pin load_slew63343/X is not visited by any guide
  Error: eco.tcl, 316 DRT-0222

``load_slew63343`` is a buffer that the round's own ``repair_design`` put in.
Between the global route and the detailed route, the global router's antenna
repair found 663 nets over the ratio, put in 854 jumpers and 103 diodes and
legalized the whole top for the diodes::

  [INFO GRT-0015] Inserted 103 diodes.
  [INFO GRT-0009] rerouting 209 nets.

The legalization can move any cell, and only the 209 nets with a diode or
jumper were routed again, so a cell that it moved keeps the guides of its old
place. That is the likely cause, not yet confirmed: no cell's move was read
back from the database. The round of runs/26 took the same path on 80b582c's
top and routed clean. Locking every other cell while the diodes are legalized,
as the antenna stage does, or routing again every net of a moved cell, would
remove it. The make target stopped there, so the routing repair behind the
round and the antenna stage did not run.

Not run or still open
---------------------

* The top on 25a6897 is routed but not final. Its ECO round stopped with
  ``DRT-0222`` on a buffer of its own repair, untraced, so its antenna stage,
  sign-off, the project's own checks of the layout (flat timing, scan shift,
  xcheck, power, strict antennas, supply current) and the hand-off views were
  not run on it.
  The last finished layouts stay the top of runs/27 (96007e0) and the lane of
  runs/26 (80b582c).
* The lane was built again but not signed off again. Its inputs are those of
  runs/26.
* The probe does not repeat, on 59c3834, the hang of a second power-on-like
  sequence shortly after the first or the looped-back hangs (scenarios 2 and
  3). Only 400 of the 1,200
  cases of scenario 3 ran on 59c3834.
* The message model leaves out three or more resets, channels three beats
  deep, the sending end's expected number and time, so the 1.5 us of the
  interface's limit is not checked there. No testbench run breaks the limit,
  and neither end checks it.
* By reasoning, not probed: the round repeats after four restarts, so a
  RESYNC four restarts old can still complete a handshake where both expected
  numbers repeat as well.
* Both ``tool:`` rows were tried again against ``signoff`` 1.6d. Its crossings
  check still leaves reset-domain crossings out, and its antenna check still
  sees a hardened block only through its LEF, so both rows stay.
