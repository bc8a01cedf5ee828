Out-of-context timing of the link receiver
==========================================

The lane receiver (``lane_rx``, one lane), the window writer with its buffers
(``link_window``), the whole receiver (``link_rx``, eight lanes with training,
the crossings and ``link_window``) and the record matching with the window
readers (``rec_match``) are placed and routed out of context on the
LFE5U-85F, CABGA381, grade 8, against 133 MHz. That is a third above the
100 MHz of ``link_clk`` and ``proc_clk``. You can repeat the runs with::

    bash runs/ooc-link/run.sh build/ooc-link
    SEED=2 bash runs/ooc-link/run.sh build/ooc-link-seed2

The script runs ``synth_ecp5 -nowidelut`` in Yosys (``read_slang``) and
``nextpnr-ecp5 --out-of-context --freq 133 --placer static`` for each unit,
and ``TOPS`` selects the units, ``SPEED`` the grade (8 unless set). nextpnr
exits with an error when a clock misses its target, and the script then
prints ``nextpnr failed``. A seed that runs longer than ``OOC_LIMIT``
seconds (1,800 unless set) is stopped and reported without a result. The
script prints the routed figures and exits with 1 when a unit failed or
was stopped. The log also holds the placer's estimate of each clock, which
comes first and is not the result.

Whole receiver and record matching
----------------------------------

The runs before this work were made at commit ``ac6c1b8``, and the runs
after it at commit ``29af71d``, which has the same sources in ``rtl/link``
as the commit that adds this record. Both used seed 1, and the final
sources were also run with seed 2. The unit checks
(``bash tb/unit/link/run.sh``) passed on the final sources, 33 of 33.

In ``link_rx`` the worst ``link_clk`` path started at the settle counter of
the group gatherer, formed the group flush, and ran through five levels of
the write decision into the clock enable of the window write pointer:

.. code-block:: text

   clk-to-q  0.40  0.40 Source u_window.flush_..._TRELLIS_FF_CE_1.Q
   routing   0.71  3.57 Net u_window.flush (46,52) -> (53,52)
   routing   0.67  7.10 Net u_window.write_now (42,53) -> (42,54)
   setup     0.00  7.87 Source u_window.write_pointer_TRELLIS_FF_Q_7.CE

The flush and the group's readiness are now registered one cycle ahead.
Both depend only on the gatherer and the engine, so their next values are
known a cycle early and no decision moves. The next two paths were inside
the lanes. The lock-loss decision added the newest miss to the 64-frame
count and compared the sum, so the two comparisons are now registered
ahead of each header slot, since the count is settled 31 cycles before it,
and the count follows one cycle after the slot. The search counted its
failing offsets with four chained subtractions, so the failures are now
summed first and subtracted once. The worst path is now in the training
controller of lane 0, from its result code through the tap comparison
into the delay direction flop (6.79 ns, 4.66 ns of it routing).

In ``rec_match`` the record queues were flip-flops. The worst path read the
queue head through an 8:1 multiplexer, took the 32-bit age, compared it
with 925 and popped the queue in the same cycle (10.85 ns, 6.13 ns of it
routing). Each band's queue is now its own array in distributed RAM. The
purge judges the head's age from registered copies of its firing time and
presence two cycles before it acts, so the match takes two cycles more
and two cycles for each stale record it discards. Which record a window
takes does not change. The next path was the Gray-to-binary conversion of
the 32-bit time crossing, a 31-gate ripple of 7.49 ns inside ``gray_sync``.
The time now crosses in two halves of 16 and 17 bits that share bit 15, and
a cycle in which the halves disagree on that bit keeps the previous time.
After that the reader's count of written beats was subtracted and compared
in the cycle that issued the read, so it is now registered, and the first
cycle of each window, whose count still belongs to the last window, issues
no read. The worst path is now the reader's issue decision into its beat
count (6.54 ns).

Results
-------

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Before, seed 1
     - After, seed 1
     - After, seed 2
     - LUT4 before, after
     - FF before, after
   * - ``lane_rx``
     - ``clk``
     - 148.13 MHz
     - 193.27 MHz
     - 192.20 MHz
     - 522, 532
     - 581, 586
   * - ``link_window``
     - ``link_clk``
     - 176.62 MHz
     - 180.73 MHz
     - 158.70 MHz
     - 950, 935
     - 343, 345
   * - ``link_window``
     - ``proc_clk``
     - 236.69 MHz
     - 248.02 MHz
     - 257.07 MHz
     -
     -
   * - ``link_rx``
     - ``link_clk``
     - 127.08 MHz, fail
     - 147.34 MHz
     - no result
     - 7,648, 7,670
     - 6,142, 6,184
   * - ``link_rx``
     - ``proc_clk``
     - 178.99 MHz
     - 207.25 MHz
     - no result
     -
     -
   * - ``link_rx``
     - ``ctrl_clk``
     - 334.67 MHz
     - 357.40 MHz
     - no result
     -
     -
   * - ``rec_match``
     - ``proc_clk``
     - 92.14 MHz, fail
     - 153.00 MHz
     - 150.06 MHz
     - 2,039, 1,455
     - 1,819, 892
   * - ``rec_match``
     - ``ctrl_clk``
     - 265.18 MHz
     - 275.18 MHz
     - 289.10 MHz
     -
     -

With seed 2 the static placer did not converge on ``link_rx``. Its penalty
grew steadily for 5,644 iterations (about 500 are needed with seed 1), and
the run was stopped after 16 minutes with no result. Seeds 3 and 4 were run
in its place and met 133 MHz: 150.90 MHz and 146.63 MHz on ``link_clk``,
220.26 MHz and 196.19 MHz on ``proc_clk``, and 329.49 MHz and 362.32 MHz on
``ctrl_clk``. Every other unit meets 133 MHz on seeds 1 and 2.
``link_window`` uses 4 DP16KD and 68 distributed RAM cells, and
``rec_match`` uses 51 distributed RAM cells. The figures that this
record gave earlier (180.70 MHz for ``lane_rx``, 178.73 MHz for
``link_window``, 115.25 MHz for ``link_rx`` and 93.83 MHz for
``rec_match``) were the placer's estimates and not routed results.

Window path fixes
-----------------

Three changes to the window path were run again with seed 1 on the sources
of ``rtl/link`` as committed with this section. A link reset now cuts every
busy reader, a record that arrives in the cycle in which its band's window
start is taken waits until the match ends, and an end or abort descriptor
that finds the descriptor crossing full waits in its register in front of it.
The unit checks (``bash tb/unit/link/run.sh``) passed on these sources, 38 of 38.

The record hold puts the descriptor decision into the record queue's push,
and the worst ``proc_clk`` path of ``rec_match`` now runs from the record
FIFO's read pointer through its RAM, the band compare with the head
descriptor and the push into the carry chain of the queue count (7.43 ns).
It meets 133 MHz with 1 % to spare.

.. code-block:: text

   clk-to-q  0.40  0.40 Source u_records.rd_bin_TRELLIS_FF_Q_1.Q
   routing   0.62  2.06 Net incoming[40] (75,55) -> (71,53)
   routing   0.86  3.64 Net u_records.wr_gray_meta_..._LUT4_D_Z[2] (71,53) -> (74,57)
   routing   0.87  6.22 Net queue_pop_LUT4_Z_1_A_LUT4_C_Z_LUT4_D_Z (72,53) -> (72,51)

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Before (``29af71d``)
     - After
     - LUT4 before, after
     - FF before, after
   * - ``rec_match``
     - ``proc_clk``
     - 153.00 MHz
     - 134.52 MHz
     - 1,455, 1,462
     - 892, 892
   * - ``rec_match``
     - ``ctrl_clk``
     - 275.18 MHz
     - 281.21 MHz
     -
     -
   * - ``link_rx``
     - ``link_clk``
     - 147.34 MHz
     - 144.11 MHz
     - 7,670, 7,662
     - 6,184, 6,184
   * - ``link_rx``
     - ``proc_clk``
     - 207.25 MHz
     - 192.98 MHz
     -
     -
   * - ``link_rx``
     - ``ctrl_clk``
     - 357.40 MHz
     - 359.45 MHz
     -
     -

Seeds 2 to 4 and ``link_window`` alone were not run again.

Size of the receiver
--------------------

The whole receiver takes 7,670 LUT4 against the estimate of 5,200 for the
eight lane receivers. Synthesised one by one, with each carry cell counted
as two LUT4, the units take about:

.. list-table::
   :header-rows: 1

   * - Unit
     - Copies
     - LUT4 each
     - LUT4 in all
   * - lane receiver (``lane_rx``)
     - 8
     - 532
     - 4,256
   * - delay training (``lane_train``)
     - 8
     - 279
     - 2,232
   * - deskew, window writer and buffers (``link_window``)
     - 1
     - 935
     - 935
   * - status and control crossing (``lane_cdc``)
     - 1
     - 283
     - 283

The lane receivers alone fit the estimate. The excess is the per-lane
delay training, which sweeps, scores and centres each lane on its own, and
the window writer. A single training engine shared by the lanes would save
most of the training logic, but start-up training would then take eight
sweeps in turn (about 2.6 ms instead of 330 µs). No logic was added or removed
to meet the estimate.

What failed or went unchecked
-----------------------------

Grade 7 was not run at the time (see the next section). The runs are out of context, so the routes to the
IDDRX2F and DELAYF cells in bank 6 and the crossing paths between
``link_clk``, ``proc_clk`` and ``ctrl_clk`` are not timed here. The
crossings carry only Gray-coded pointers, synchronised levels and the
dual-clock EBR, and their skew bounds belong to the placed top level.
Any other ``gray_sync`` of 32 bits on ``proc_clk`` will miss 133 MHz in the
same way as the old time crossing.

Grade 7
-------

The four units were placed and routed again on grade 7 (``--speed 7``)
against the same 133 MHz::

    SPEED=7 SEED=1 bash runs/ooc-link/run.sh build/ooc-g7

The before figures come from commit ``827d344`` on seed 1. There
``link_rx`` stayed in the static placer's spreading loop and was stopped
after 21,237 iterations without a routed result. The after figures come
from commit ``c4d3f16``, which holds the final sources of ``rtl/link``.
The unit checks (``bash tb/unit/link/run.sh``) passed 40 of 40 after every
change, and their log is the same line for line as at ``827d344``, trained
taps and progress lines included. ``make recovery`` at ``c4d3f16`` gives
the release figures for the two lane holds (STOP 1.49 and 1.50 µs after the
first held frame, relock 7.11 and 7.12 µs after the lane returned).

In ``link_window`` the worst ``link_clk`` path (7.24 ns) decoded step 31
of the group engine from the carry chain of the step counter, took the
next group, chose the descriptor and added one to the write pointer for the
end descriptor:

.. code-block:: text

   clk-to-q  0.46  0.46 Source flush_..._CCU2C_B1_B0_TRELLIS_FF_Q.Q
   routing   0.78  3.07 Net flush_..._CCU2C_S0_S1[0] (58,49) -> (58,50)
   routing   0.99  5.97 Net descriptor_LUT4_Z_10_D_LUT4_Z_1_C[1] (58,45) -> (57,47)
   setup     0.00  7.24 Source descriptor_..._CCU2C_S1_S0_TRELLIS_FF_Q.DI

Step 31 now has a flop of its own, and each band keeps its write pointer
plus one beside the pointer, so the end descriptor needs no adder. In
``rec_match`` the worst ``proc_clk`` path (7.14 ns) ran from the reader's
beat count through the issue decision into the adder that sets a cut
reader's real count. The count plus one is now formed before the issue
decision, which only selects it. The worst path of ``rec_match`` is then
the stale test of the queue head, a 32-bit subtraction followed by the
compare with 925 (6.83 ns). Splitting it into 16-bit halves was tried and
gave 142.51 MHz on seed 1 against 146.50 MHz, so it was not kept.

``link_rx`` puts eight lanes and their training beside the window writer,
and its worst paths were in the lanes. At ``c48e14b`` (the window and
matcher changes only) seed 1 reached 127.99 MHz. The path ran from the
activity compare of lane 0 (``quiet != 511``) through the training
controller's abort branch into the enables of its registers:

.. code-block:: text

   clk-to-q  0.46  0.46 Source g_lane[0].u_train.active_..._TRELLIS_FF_CE.Q
   routing   1.69  4.54 Net active[0] (61,36) -> (65,49)
   routing   0.61  7.81 Net g_lane[0].u_train.delay_direction_..._CE (64,52) -> (64,51)
   setup     0.00  7.81 Source g_lane[0].u_train.delay_direction_..._TRELLIS_FF_Q.CE
   1.92 ns logic, 5.90 ns routing

The active flag is now a flop that always equals that compare. Seeds 2 and
3 then reached 130.99 and 131.68 MHz, with the worst paths in carry chains
of the training controller that fed its enables: the end of the dwell
(``dwell == 1023``) and the finish step's compare of the tap with the
centre or stored tap (7.63 and 7.59 ns). The last dwell cycle is now
flagged a cycle ahead, the run length compare needs no add, and the finish
step always hands its target to MOVE, whose compare ends the move in a new
REPORT state. Seed 4 then reached 145.26 MHz, and the worst path was the
lock search of lane 7: the four header checks, the count of failing
offsets and the subtraction from the live count (6.88 ns). The header
checks are now made a cycle ahead on the next gearbox word. With that,
seeds 5 and 6 reach 158.35 and 149.19 MHz, and the worst path runs from
the lock flag of one lane over 1.6 ns to 1.9 ns of routing into the
window writer's abort and write enables:

.. code-block:: text

   clk-to-q  0.46  0.46 Source g_lane[4].u_rx.locked_TRELLIS_FF_Q.Q
   routing   1.59  2.05 Net locked[4] (57,64) -> (57,52)
   routing   0.45  5.45 Net u_window.write_now (69,57) -> (69,56)
   setup     0.00  6.32 Source u_window.write_pointer_TRELLIS_FF_Q_12.CE
   1.50 ns logic, 4.82 ns routing

Registering the lock flags would abort a window a cycle later and write one
beat more, so they were left as they are.

Every change keeps the output of each unit cycle for cycle, with two
exceptions. A lane's header error count follows each miss a cycle later,
and a training sweep or an aborted sweep whose finish tap is already the
current tap reports two cycles later, passing through MOVE, which sets the
DELAYF direction input low without a move pulse. The load of the stored tap
after a link reset reports in the same cycle as before, so relock is
unchanged.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Before (``827d344``), seed 1
     - After (``c4d3f16``)
     - After, second seed
     - LUT4 before, after
     - FF before, after
   * - ``lane_rx``
     - ``clk``
     - 172.00 MHz
     - 179.63 MHz, seed 1
     - 181.13 MHz, seed 2
     - 532, 527
     - 586, 591
   * - ``link_window``
     - ``link_clk``
     - 138.20 MHz
     - 174.70 MHz, seed 1
     - 166.78 MHz, seed 2
     - 935, 964
     - 345, 368
   * - ``link_window``
     - ``proc_clk``
     - 200.24 MHz
     - 212.00 MHz, seed 1
     - 196.27 MHz, seed 2
     -
     -
   * - ``link_rx``
     - ``link_clk``
     - no result
     - 158.35 MHz, seed 5
     - 149.19 MHz, seed 6
     - 7,704, 7,582
     - 6,200, 6,263
   * - ``link_rx``
     - ``proc_clk``
     - no result
     - 190.19 MHz, seed 5
     - 219.64 MHz, seed 6
     -
     -
   * - ``link_rx``
     - ``ctrl_clk``
     - no result
     - 308.74 MHz, seed 5
     - 315.86 MHz, seed 6
     -
     -
   * - ``rec_match``
     - ``proc_clk``
     - 139.96 MHz
     - 146.50 MHz, seed 1
     - 155.38 MHz, seed 2
     - 1,482, 1,487
     - 1,068, 1,068
   * - ``rec_match``
     - ``ctrl_clk``
     - 264.20 MHz
     - 217.44 MHz, seed 1
     - 256.67 MHz, seed 2
     -
     -

The ``link_window`` and ``rec_match`` figures of seed 1 were run at
``c48e14b``, whose sources of both units are those of ``c4d3f16``. The
``link_rx`` runs on the way were:

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed
     - ``link_clk``
     - Worst path
   * - ``c48e14b``
     - 1
     - 127.99 MHz, fail
     - lane 0 activity compare into the training enables
   * - ``a8361a5``
     - 2, 3
     - 130.99, 131.68 MHz, fail
     - training controller compares into its enables
   * - ``f867edf``
     - 4
     - 145.26 MHz
     - lock search of lane 7
   * - ``c4d3f16``
     - 5, 6
     - 158.35, 149.19 MHz
     - lock flag into the window writer's enables

The same sources still meet 133 MHz on grade 8: ``lane_rx`` 209.03 MHz,
``link_window`` 201.86 MHz (``link_clk``) and 242.42 MHz (``proc_clk``),
``rec_match`` 173.40 MHz (``proc_clk``) and 275.03 MHz (``ctrl_clk``) on
seed 1, and ``link_rx`` 157.01 MHz (``link_clk``), 252.78 MHz (``proc_clk``)
and 345.90 MHz (``ctrl_clk``) on seed 5, after seed 1 had stayed in the
spreading loop.

What failed or went unchecked on grade 7
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The static placer did not converge on ``link_rx`` for most seeds. Its
penalty rose past 1,500 and kept rising, where a converging seed leaves the
loop near iteration 500 with a penalty under 50. These runs were stopped by
hand and have no result: seed 1 of ``827d344`` (21,237 iterations), seed 1
of ``a8361a5`` without its header error change, seeds 1, 2 and 3 of
``f867edf`` and seeds 1 to 4 of
``c4d3f16`` (each after 2,000 to 6,000 iterations). The final sources were
therefore routed only on seeds 5 to 8, and no seed of ``link_rx`` is common
to the before and after runs. Seeds 7 and 8 reached 152.56 and 149.19 MHz
on ``link_clk``, 192.31 and 208.12 MHz on ``proc_clk`` and 287.36 and
324.78 MHz on ``ctrl_clk``, so every seed that left the spreading loop met
133 MHz. The other three units were run on
seeds 1 and 2 only.

The out-of-context limits of the grade 8 record still apply: the routes to
the IDDRX2F and DELAYF cells in bank 6 and the crossing paths are not timed
here, and the whole design has not been placed on grade 7 with these
sources.

``link_rx`` with the analytic placer: ``44339c7``
-------------------------------------------------

Because the static placer stays in its spreading loop on ``link_rx`` for most seeds,
``runs/ooc-link/run.sh`` places ``link_rx`` with ``--placer heap``, nextpnr's default
analytic placer; the other link units keep the static placer. The same netlist was
first placed this way by hand on seed 1 of both grades, then by ``make ooc-both`` in
``make full`` on a clean clone of ``44339c7`` with the same figures:

====== ============ ============ ============
Grade  ``link_clk`` ``proc_clk`` ``ctrl_clk``
====== ============ ============ ============
8      157.65 MHz   206.53 MHz   305.53 MHz
7      143.10 MHz   217.58 MHz   267.24 MHz
====== ============ ============ ============

Both meet 133 MHz on every clock, on seed 1. The placer's own estimate before routing
gave ``link_clk`` 112.02 MHz (grade 8) and 99.75 MHz (grade 7); the routed figures are
those above. Only seed 1 was run with the analytic placer.

Lane lock during training: ``989bcf4``
--------------------------------------

A lane in training read locked, because the lock that reached the status snapshot,
the window writer and ``ctrl_clk`` was the receiver's own lock, which relocks at every
setting of a sweep. ``lane_train`` now gives a lane lock that is low from the start of
a sweep until its result. The first form (``98cce97``) decoded the start of the sweep
from the command and the training state, so that the lane lock fell on the edge at
which training rose. With it ``link_rx`` missed 133 MHz on grade 7, seeds 1 and 3. The
worst path of seed 1 was the window start decision, spread across the device:

.. code-block:: text

   routing  2.51  4.95 Net u_window.start_window_LUT4_Z_B_LUT4_D_C[2] (62,20) -> (24,24)
   routing  2.61  8.53 Net u_window.start_window (24,24) -> (64,23)
   setup    0.00  9.08 Source u_window.g_buffer[0].u_released.binary_..._FF_Q_2.CE
   1.50 ns logic, 7.58 ns routing

The lane lock is now set and cleared from flops only (``989bcf4``) and falls a cycle
after training rises. The status snapshot and ``lane_ctrl`` mask it with training for
that cycle. No worst path of any run below passes the new flops. They lie in the
restart logic of one lane receiver or in the window start decision, with 1.3 to 1.7 ns
of logic and 5.3 to 7.6 ns of routing, so the spread between seeds is placement. Each
figure is the routed ``link_clk`` of ``SEED=N TOPS=link_rx SPEED=G bash
runs/ooc-link/run.sh`` against 133 MHz. Before is ``3f9fb49``, whose seed 1 gives the
figures of release 3.0 above.

===== ==== ========== ========== ==========
Grade Seed Before     First form After
===== ==== ========== ========== ==========
8     1    157.65     136.02     149.12
8     2    164.74     169.72     164.85
8     3    151.65     146.52     157.63
7     1    143.10     110.13     135.70
7     2    141.02     136.31     141.46
7     3    143.49     129.82     132.91
7     4    139.57     not run    139.37
===== ==== ========== ========== ==========

After the change, seed 1 gives 251.51 and 216.26 MHz on ``proc_clk`` and 354.48 and
291.89 MHz on ``ctrl_clk`` on grades 8 and 7. ``link_rx`` takes 7,617 LUT4 and 6,279
flip-flops against 7,582 and 6,263 before. Grade 7 misses 133 MHz on seed 3 by
0.09 MHz, and seed 1 lost 5.2% against the release. Seed 4 of grade 8 was not run.
The whole design was not placed and routed with these sources.
