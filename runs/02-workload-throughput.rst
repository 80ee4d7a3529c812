Workload throughput: from 920 to 897 core cycles a stripe
=========================================================

The sustained workload (``make sim``, run ``+test=workload``) streams full
four-source stripes and prints ``FIGURE stripe_cycles``. The goal is 900, and
the link's own budget is 896.2 cycles (974 link beats a stripe).

First run
---------

With a 16-entry lane FIFO and the scheduler walking each stripe in order
(16 data frames, then its 12 delta frames), the bench reported::

   BENCH ERROR at 5012.0 ns: engine ran dry inside delta frame 0 (tag 53e1 index 0, beat 0): IDLE with 69 tokens available
   summary: engine dry-outs inside frames 219 (219 in delta frames)
   FIGURE stripe_cycles 920

An instrumented copy of ``link_tx`` showed two causes. The reservation loop of
the lane FIFO (pass read at edge 0, FIFO written at edges 6 to 8, Gray pointer
into tx, popped, pointer back, level register) is about 16 core cycles, so 16
entries only just match one beat a cycle, and the token bucket's bursts drain
them. And because delta frames ran back to back after the stripe's last data
beat, each run of them started with an empty FIFO, so the first START went out
about 9 beats ahead of its data.

Fixes
-----

1. The lane FIFO went to 32 entries, which the plan allows when the bench
   shows less margin than 16.
2. ``link_tx`` starts a frame only once its source FIFO holds 8 beats or the
   whole frame.
3. The scheduler keeps two cursors, data frames of live segments and delta
   frames of complete stripes, and alternates them, so each delta frame's
   reads run while a data frame is on the link.
4. The bench measures between the third and the ninth of ten stripes. With six
   stripes and the last stripe's delta frames running back to back with no
   data behind them, the figure read 837, which is below the link's budget and
   would hide a regression.

.. list-table::
   :header-rows: 1

   * - step
     - dry-outs
     - stripe_cycles
   * - first run
     - 219
     - 920
   * - lane FIFO 32, START threshold 8
     - 0
     - 909
   * - same, no START threshold
     - 63
     - 903
   * - two cursors, alternating (ten stripes, steady state)
     - 0
     - 897

The last figure is from ``make sim`` on the committed RTL and bench, and
``signoff run signoff/mirror_engine.toml --only lock,design,bench`` reports the
same ``bench_stripe_cycles=897``. The margin to 900 is 0.3%.
