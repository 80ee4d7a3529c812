Mutants: from 24 to 26 of 30
============================

``signoff run signoff/mirror_engine.toml --only lock,design,bench,mutants -j 4``
(13 minutes) drew 30 mutants over all modules and 20 more in control logic. The
first run caught 24 of the 30 (the bar is 26) and passed the control bar. The
lane's own run (``signoff/parity_lane.toml``, the lane tested where it stands
in the top's bench) passed both bars.

Survivors of the first run, over all modules::

   survivor 1: rtl/stripe_table.sv:222 u_ingest.segment_start stuck at 1 as the condition of 'q[open_entry][segment_bank] <= segment_q'
   survivor 6: rtl/scheduler.sv:504 ack_point[2] stuck at 0 in '(commit_lead > ack_lead) ? ack_point : commit_target'
   survivor 8: rtl/mirror_link.sv:651 the value after 'if (tx_to_core_update)' inverted, in u_link.tx_counts_taken
   survivor 20: rtl/sync_bit.sv:14 u_link.u_desc_fifo.g_rd_sync[1].u_sync.stage1 is never reset
   survivor 27: rtl/partner_port.sv:96 drop_head stuck at 0 in 'send_head | drop_head'
   survivor 28: rtl/scheduler.sv:463 u_scheduler.frame_index is never reset

Better tests
------------

* The ``idle``, ``core_reset``, ``tx_reset`` and ``rx_reset`` runs read
  ``RESTARTS`` and require exactly 0, 0, 1 and 1. Mutant 8 reads 1, 2, 2 and 3.
* ``tready_bursts`` now ends with a restart from the partner's side while the
  sink holds the tail of an acknowledged frame in the receive FIFO, then checks
  exactly-once delivery, the closing beat and one more restart. Mutant 27 never
  drops the old epoch's entries and stalls ``m_axis`` until the watchdog.

After this the check caught 26 of 30 over all modules and passed the control
bar.

Survivors that stay
-------------------

These four were not caught, and we believe no port can show them:

* 1: the extra write stores the value that the entry already holds, because
  ``segment_q``, ``segment_bank`` and ``open_entry`` change only when a segment
  starts.
* 6: the partner's commit never leads its acknowledge within one link-up
  period (both travel in the same beat under the same CRC), so the changed
  mux arm only delays a completion by a few cycles, which the specification
  does not bound.
* 20 and 28: both differ only at reset, and the next write overwrites them
  before anything reads them.

Not yet run: coverage, which the project turns on at RTL freeze.
