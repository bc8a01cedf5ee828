Out-of-context timing of the lag tracker
=========================================

The tracker (``tracker``, with its low-band line buffer and the three cubic
interpolators) is placed and routed out of context on the LFE5U-85F, CABGA381,
against 133 MHz, a third above the 100 MHz ``proc_clk``, on grade 8 and on
grade 7. The figures below are from ``run.sh`` on the commits named. You can
repeat a run with::

    SPEED=7 SEED=1 TOPS=tracker bash runs/ooc-tracker/run.sh build/ooc-g7-s1

The script runs ``synth_ecp5 -nowidelut`` in Yosys (``read_slang``) and
``nextpnr-ecp5 --85k --package CABGA381 --speed SPEED --out-of-context
--freq 133 --placer static --seed SEED`` for each unit (``SPEED`` defaults to
8, ``SEED`` to 1, ``TOPS`` to ``tracker env_cordic compounder``). nextpnr exits
with an error when the clock misses its target, and the script then prints
``nextpnr failed``. Each Fmax below is the placer estimate and then the routed
figure, which is the one that counts.

Loop schedule
-------------

The high-band array delivers one point every three cycles. The last point of
block m is taken in cycle 0, and the first point of block m + 2 arrives in
cycle 15. The queue holds the lags of the next two blocks. A first point waits
while the queue is empty, and the lag of block m + 2 must be queued by the end
of cycle 20 so that the last point of block m + 2 is still taken on time. On
a tracking line the cycles after the last point of block m are:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - 1 to 3
     - block RAM read, lane and row selects one-hot, taps and coefficients
       into the multiplier cells
   * - 4 to 7
     - products, pair sums, sum with the range test beside it, clamp and
       early-late difference into the error multiplier
   * - 8, 9
     - products of the error and the energy, block sums complete
   * - 10
     - leading ones of the energy and of the error in 16-bit groups
   * - 11
     - groups joined, shift amount with its range compares beside the
       subtraction, one-hot shift selects, leaked correction
   * - 12
     - shift by eight bits and by single bits, overflow compare, leaked
       correction added to the knot profile and to the profile less each lag
       limit
   * - 13
     - saturated weight, its step added to the three sums, correction updated
   * - 14
     - lag of block m + 2 queued with the signs of the two side sums
   * - 15
     - first point of block m + 2 takes the lag, clamped by those signs

A restarted line registers the shifted error and its overflow in cycle 10,
saturates the error into the gain multipliers in cycle 11 and multiplies in
cycle 12. In cycle 13 it adds both gain steps to the integrator and to the lag,
and beside each add the same step to the state less its upper limit and plus
its lower limit. In cycle 14 it clamps the integrator by those signs, adds its
term to the lag and to both side sums, updates the state and queues the lag
with the side signs. The limits of the new state are registered in cycle 15.

Before the rework the lag of block m + 2 was also queued in cycle 14. The
rework keeps that cycle, so the loop has six cycles left before the bound of
cycle 20. No cycle of the loop holds two carry chains in a row, and no clamp
compares the result of an add in the cycle of the add.

Values written for the next block
---------------------------------

From a backlog (a high line that waited for its low line) blocks arrive at one
point per cycle and the last point of block m + 1 is taken in cycle 4. Every
value that block m writes for block m + 1 is then ready in time:

.. list-table::
   :header-rows: 1

   * - Value
     - Written by block m (end of cycle)
     - Read by block m + 1 (cycle)
   * - correction
     - 13
     - 15
   * - knot profile step
     - 12, base registered in 13
     - 16
   * - restart lag and integrator
     - 14
     - 17
   * - limits of the restart state
     - 15
     - 17
   * - block scale (changes every 64 blocks)
     - 11, less its shift range in 12
     - 14

Values prepared ahead of a line or of a knot step (the lags of blocks 0 and 1,
the next knot and its difference) are stable for at least 22 cycles before
they are read. Simulation assertions in ``tracker.sv`` check every prepared
value against its definition when it is read, and they check the registered
take and pairing decisions and the last-depth mark every cycle. No multicycle
path is used.

Cause and fix
-------------

At ``827d344`` the worst paths were the restart loop's normalisation into the
gain multipliers (seed 2 on grade 8, seed 1 on grade 7) and its lag sum with
the clamp after it (seed 1 on grade 8)::

    grade 7, seed 1:  acc_e[35] -> norm_next (7 LUT4) -> u_ki B15
                      1.98 ns logic, 6.71 ns routing, 115.04 MHz
    grade 8, seed 1:  integ_new[10] -> lag sum carry chain -> clamp compare
                      -> line_saturated CE, 3.25 ns logic, 4.26 ns routing

Both have more than one carry chain or more than five levels of logic in one
cycle, and the route to a multiplier cell or across the loop takes most of the
period. Once these were fixed, each run showed the next such path, first in
the point path (interpolator sum of four products, coefficient select into
the multiplier cells, range compare and difference) and then off the loop
(pairing test into the queue, cubic table read).

The fix splits each of these cycles at a register that the schedule already
had or takes the compare beside the add:

* The restart loop registers the shifted error and its overflow apart and
  saturates on the way to the multipliers. The gains are zeroed on a line with
  a small reference instead of the error.
* Every clamp of the loop uses the signs of side sums against each limit. A
  queue entry keeps the lag before its clamp with both signs, and the block
  clamps it as it takes it. The head lags use five one-chain steps.
* The leading-one search is split over stages 1 and 2, and the shift uses
  registered one-hot selects in two steps of two levels each.
* The interpolators take their taps and coefficients through one-hot selects
  registered a cycle ahead, add the products in pairs, and add the pairs with
  their constants through a carry-save step, once for the sum and once beside
  it for the test against the top of the point range.
* The take decision, the pairing test, the buffer locks into the low-band
  ready and the last-depth mark are registered a cycle ahead, from the next
  state of what they decode. The restart clamp reaches the line's saturation
  flag through a register. The next knot of the profile and the neighbours
  of each knot in the knot update are looked up ahead.
* The correction is no longer clamped to 24 bits. From zero, a leak of a
  sixteenth and a step within plus or minus 2^12 keep it within plus or minus
  2^16, and an assertion checks that bound.

On grade 7 the worst paths after the rework hold one carry chain or none, for
example::

    grade 7, seed 1:  trk_groups_p -> join -> reach carry chain -> clamp
                      -> shift_coarse, 2.23 ns logic, 4.88 ns routing
    grade 7, seed 2:  even_bank DOB10 (5.05 ns clock to output)
                      -> even_word_q, 5.25 ns logic, 1.94 ns routing

Results
-------

.. list-table::
   :header-rows: 1

   * - Commit
     - Grade, seed
     - Fmax placed / routed
     - LUT4
     - CCU2C
     - FF
     - Worst path
   * - ``827d344``
     - 8, 1
     - 123.72 / 133.21 MHz, pass
     - 5,395
     - 826
     - 3,682
     - restart lag sum and clamp into the saturated-line enable (7.51 ns)
   * - ``827d344``
     - 8, 2
     - 117.22 / 129.60 MHz, fail
     - 5,395
     - 826
     - 3,682
     - block error into the normalised error at the ``KP`` multiplier (7.72 ns)
   * - ``827d344``
     - 7, 1
     - 102.82 / 115.04 MHz, fail
     - 5,395
     - 826
     - 3,682
     - block error into the normalised error at the ``KI`` multiplier (8.69 ns)
   * - ``251fdcb``
     - 8, 1
     - 132.47 / 159.49 MHz, pass
     - 5,454
     - 1,115
     - 4,257
     - restart integrator clamp, lag sum and queue select (6.27 ns)
   * - ``251fdcb``
     - 8, 2
     - 138.95 / 163.08 MHz, pass
     - 5,454
     - 1,115
     - 4,257
     - knot memory write enable (6.13 ns)
   * - ``251fdcb``
     - 7, 1
     - 124.47 / 140.63 MHz, pass
     - 5,454
     - 1,115
     - 4,257
     - leading-one groups joined, shift amount and its one-hot select
       (7.11 ns)
   * - ``251fdcb``
     - 7, 2
     - 114.32 / 139.06 MHz, pass
     - 5,454
     - 1,115
     - 4,257
     - line-buffer block RAM output into its register, 5.05 ns of it the
       block RAM's clock to output (7.19 ns)
   * - ``251fdcb``
     - 7, 3
     - 131.37 / 148.65 MHz, pass
     - 5,454
     - 1,115
     - 4,257
     - coarse shift select into the shifted error (6.73 ns)
   * - ``251fdcb``
     - 7, 4
     - 117.18 / 140.81 MHz, pass
     - 5,454
     - 1,115
     - 4,257
     - point count into the even read offset (7.10 ns)

Every run used 16 MULT18X18D, 4 DP16KD and 56 TRELLIS_DPR16X4.

The grade 7 runs on the way were:

.. list-table::
   :header-rows: 1

   * - Commit
     - Seed 1 placed / routed
     - Seed 2 placed / routed
     - Worst path and the change that followed
   * - ``a3bdff4``
     - 105.73 / 126.97 MHz
     - 95.76 / 121.43 MHz
     - sum of four products (two levels and a chain), coefficient select into
       the multiplier cells; one-hot selects and pair sums followed
   * - ``5438de5``
     - 91.42 / 116.01 MHz
     - 106.53 / 129.63 MHz
     - pairing test into the queue, restart lag sum and clamp into the queue;
       registered pairing test and clamp on take followed
   * - ``b99a8e5``
     - 120.02 / 133.10 MHz
     - 135.23 / 130.72 MHz
     - range compare of the interpolator sum and the difference; the range
       adder beside the sum followed
   * - ``ff6c37e``
     - 106.66 / 135.19 MHz
     - 116.13 / 139.53 MHz
     - cubic table read (six levels, 7.40 ns)
   * - ``e853f75``
     - 104.11 / 129.90 MHz
     - 125.83 / 139.37 MHz
     - cubic table read (six levels, 7.70 ns); the two-step shift followed
   * - ``ff63874``
     - 139.08 / 142.61 MHz
     - 120.25 / 139.68 MHz
     - restart lag sum into the queue and the saturated-line flag; the
       registered flag followed
   * - ``bc67b8d``
     - 123.50 / 145.86 MHz
     - 126.26 / 140.75 MHz
     - energy product into the block energy sum, restart lag sum into the
       queue; seeds 3 and 4 gave 137.89 and 144.28 MHz, and grade 8 gave
       170.24 and 157.38 MHz on seeds 1 and 2. Icarus could not build this
       design (automatic variables and variable indices on two packed
       dimensions)
   * - ``01fd366``
     - 104.23 / 128.62 MHz
     - 114.94 / 131.37 MHz
     - take decision from the phase, restart lag sum into the queue. The
       selects were rewritten as unpacked arrays for Icarus, and Yosys then
       read the table rows as memories
   * - ``9aa6e82``
     - 121.21 / 142.57 MHz
     - 99.74 / 124.16 MHz
     - a hold register for pushed lags moved the restart loop's select to
       the take of the first lag, whose path into the read position grew by
       a level; the hold was taken out again and the selects kept packed

At ``827d344`` the deepest cone of logic between registers and carry chains
had nine levels of LUT4, and 146 endpoints had seven or more. After the rework
no cone has more than six levels (64 endpoints at ``251fdcb``). The cubic
table read, a function of five address bits, is mapped to six levels, as deep
as the deepest cones and not the two that five inputs need. The results of
nearby netlists differ by up to 15 MHz (``bc67b8d`` and ``01fd366`` differ in
the synthesised design only in how the selects are written), so one seed says
little about a change.

Earlier runs on grade 8
-----------------------

Before the products moved into the multiplier cells, the tracker was run on
grade 8 only. Runs 1 to 7 are of the second-order tracker, which carried the
loop from line to line (runs 1 to 6 on nextpnr's default seed, run 7 on seed
1). Runs 8 to 10 are of the knot tracker on seeds 1 and 2, the last at
``59e2ed3``.

.. list-table::
   :header-rows: 1

   * - Run
     - Routed Fmax
     - Worst path
     - Change that followed
   * - 1
     - 105.27 MHz
     - line-buffer EBR output through the point select into the prompt taps
     - EBR outputs registered
   * - 2
     - 132.70 MHz
     - pairing compare of line and revolution into the depth counter
     - compare registered a cycle ahead
   * - 3
     - 128.01 MHz
     - cubic table in LUTs with the phase offset adders
     - phase offsets registered
   * - 4
     - 132.78 MHz
     - shared gain product into a three-input lag sum and its clamp
     - one multiplier per gain
   * - 5
     - 132.07 MHz
     - cubic table
     - eight shared rows read over two cycles
   * - 6
     - 140.88 MHz, 132.00 MHz on seed 1
     - line peak into the overflow mask
     - mask from the registered leading-one position
   * - 7
     - 136.69 MHz
     - lag step plus integrator term and clamp into the lag (7.32 ns)
     - none (knot tracker followed)
   * - 8
     - 107.23 / 105.46 MHz
     - five-way knot read, sum and clamp in the knot update
     - knot update split into steps
   * - 9
     - 117.03 / 120.13 MHz
     - sign bits of the block error as a chain of 12 LUTs; restart lag sum and
       clamp into the queue entry
     - tree leading-one detectors, restart lag queued from its register
   * - 10
     - 139.37 / 137.19 MHz
     - low-input phase decode into the low-band ready (7.18 ns); first knot
       into the clamp of block 0's lag (7.29 ns)
     - registered in this rework

Other units
-----------

.. list-table::
   :header-rows: 1

   * - Unit
     - Run
     - Fmax placed / routed
     - LUT4
     - CCU2C
     - FF
     - MULT18X18D
     - DP16KD
   * - ``env_cordic`` (one copy)
     - ``827d344``, grade 7, seed 1
     - 136.39 / 188.75 MHz, pass
     - 750
     - 567
     - 798
     - 0
     - 0
   * - ``compounder``
     - ``827d344``, grade 7, seed 1
     - 160.05 / 153.26 MHz, pass
     - 106
     - 17
     - 383
     - 2
     - 4

The CORDIC scales by its gain with shifts and adds of the gain's non-adjacent
digits, so it uses no multiplier. The compounder holds two weight banks of
1,024 pairs of 16-bit weights, which need four EBR and not the two of the unit
estimate. Its ``ctrl_clk`` side only writes the weight RAM, so nextpnr reports
no register-to-register path in that clock. Neither unit changed in the rework.

What was not run
----------------

Grade 7 at ``827d344`` was run on seed 1 only. ``251fdcb`` was run on seeds 1
to 4 on grade 7 and on seeds 1 and 2 on grade 8. The envelope CORDIC and the
compounder were not run again. The runs are out of context, so the routes from
the envelope queues and to the compounder are not timed here, and the input
ports (``hi_valid``, ``lo_valid`` and the reset among them) start no timed
path. The tracker inside the processing chain was not run.

The line-buffer block RAM is read without its output register, so its clock
to output (5.05 ns on grade 7) and the route to the first register set a
ceiling of about 140 MHz on grade 7. The knot memory write enable (7.25 ns on
grade 7, seed 3 at ``bc67b8d``) is the slowest path off the loop that was not
reworked.

Pairing tag and LAG_INIT as written
-----------------------------------

``d2d9fd0`` starts a restarted line from ``LAG_INIT`` as written, so every lag of
the tracker takes 16 bits instead of 15 and the clamp of ``LAG_INIT`` is gone.
``f9005b7`` adds the record tag to the pairing compare (28 bits instead of 25)
and a register that marks a used low line, which the line buffer takes into its
next full state. The tracker sources are the same from ``f9005b7`` on. Both
grades ran on seeds 1 to 3 before (``3f9fb49``) and after (``f9005b7``),
``TOPS=tracker``, four runs side by side.

.. list-table::
   :header-rows: 1

   * - Grade, seed
     - ``3f9fb49`` placed / routed
     - ``f9005b7`` placed / routed
     - Worst path at ``f9005b7``
   * - 8, 1
     - 128.16 / 162.71 MHz
     - 128.16 / 157.93 MHz
     - line-buffer word into the early tap select and its multiplier (6.33 ns)
   * - 8, 2
     - 139.18 / 166.20 MHz
     - 120.67 / 156.08 MHz
     - coefficient row into the early coefficient select and its multiplier
       (6.41 ns)
   * - 8, 3
     - 139.51 / 160.33 MHz
     - 131.54 / 156.25 MHz
     - next knot into the knot memory (6.40 ns)
   * - 7, 1
     - 107.39 / 134.57 MHz
     - 110.77 / 138.73 MHz
     - restart integrator clamp, lag sum and queue select (7.21 ns)
   * - 7, 2
     - 101.17 / 137.19 MHz
     - 111.64 / 138.27 MHz
     - restart block index into the knot memory write enable (7.23 ns)
   * - 7, 3
     - 119.13 / 140.77 MHz
     - 127.78 / 137.55 MHz
     - next knot into the knot memory (7.27 ns)

Every run passes 133 MHz. On grade 7 the slowest seed rises from 134.57 to
137.55 MHz, a margin of 3.4% instead of 1.2%. On grade 8 every seed lost 3% to 6%
and the slowest is now 156.08 MHz, 17% above the target. The worst paths at
``f9005b7`` hold 4.5 to 5.4 ns of routing, from the line buffer and the coefficient
rows to the multiplier region and into the knot memory, and none of them changed,
so the grade 8 loss is taken as placement and no stage was added. The cells went
from 5,454 to 5,436 LUT4, 1,115 to 1,116 CCU2C and 4,257 to 4,281 FF, with the
same 16 MULT18X18D, 4 DP16KD and 56 TRELLIS_DPR16X4.

The processing chain and the whole design were not placed with these changes.
