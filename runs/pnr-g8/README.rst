Whole-design place and route on grade 8
=======================================

The whole image was placed and routed on the LFE5U-85F, CABGA381, speed grade 8,
with every port constrained by ``constraints/ivus.lpf`` and without an allow-fail or
allow-unconstrained option. Each run used::

   bash flow/synth.sh OUT
   bash flow/pnr.sh OUT/ivus_top.json RUN SEED 8

``flow/pnr.sh`` runs ``nextpnr-ecp5 --85k --package CABGA381 --speed 8
--placer static`` with the given seed, then ``ecppack`` and the placement picture.
``python3 flow/report.py RUN...`` prints the figures below.

Release 1.0
-----------

The release run was ``make pnr`` on a clean checkout of ``dd59e53`` with an empty
build folder. It synthesises once and places and routes the committed seed (1) and
seeds 2, 3 and 4 side by side, with the regions of ``flow/floorplan.py``. The hold
check reads each seed's routed SDF (``runs/hold-check``), and the routed crossing
delays of the committed seed are held to their bounds.

.. list-table::
   :header-rows: 1

   * - Clock
     - Constraint (MHz)
     - Seed 1 (committed)
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``proc_clk``
     - 100
     - 114.93
     - stopped
     - 118.72
     - 120.37
   * - ``link_clk``
     - 100
     - 123.38
     - stopped
     - 116.82
     - 118.64
   * - ``ctrl_clk``
     - 50
     - 97.31
     - stopped
     - 92.08
     - 87.54
   * - ``eth_tx_clk``
     - 125
     - 148.39
     - stopped
     - 158.78
     - 145.79
   * - ``RGMII_RXC``
     - 125
     - 176.87
     - stopped
     - 175.07
     - 171.56
   * - worst hold slack, every clock
     -
     - 0.359 ns
     - none
     - 0.359 ns
     - 0.359 ns
   * - nextpnr time
     -
     - 2,516 s
     - 5,400 s
     - 2,408 s
     - 1,786 s

Every clock and hold pass on the committed seed and on seeds 3 and 4. Seed 2 left the static placer late and was still routing, with 117,800 overused wires, when ``flow/pnr.sh`` stopped it at 90 minutes, so it counts as failing. The
200 MHz edge clock feeds only the IDDRX2F cells through the edge clock tree and has
no fabric path to time. The worst hold slack of 0.359 ns is a flop that feeds a flop
directly, and it is the same on every clock and seed, because nextpnr writes the
global clock network with 0 ns (R30). Each seed's bitstream packs.

The worst ``proc_clk`` path of the committed seed stays inside the tracker, from the
restart loop's lag step through its carry chain into the saturated-line enable, 2.75
ns of logic and 5.95 ns of routing::

   clk-to-q  0.40  0.40 Source u_proc_chain.u_tracker.lag_step_TRELLIS_FF_Q_5.Q
   setup     0.00  8.70 Source u_proc_chain.u_tracker.line_saturated_TRELLIS_FF_Q.CE

``python3 flow/cdc_check.py --routed`` passes on the committed seed. The largest
routed crossing delays are 5.85 ns from ``link_clk`` to ``proc_clk`` and 5.65 ns from
``link_clk`` to ``ctrl_clk``, against bounds of 10 ns.

Utilisation of the release netlist (Yosys, then nextpnr on seed 1): 22,024 LUT4 and
5,639 CCU2C carry cells (37,517 logic cells placed, 45% of 83,640), 35,030
flip-flops, 250 distributed RAM cells, 38 of 208 EBR, 120 of 156 MULT18X18D and 33
I/O. The placement picture is ``release-seed1-placement.png``, and where each unit
sits is in ``doc/floorplan.rst``.

The processing chain alone, out of context, still misses 133 MHz (see below). The
whole design meets ``proc_clk`` with 15% to 20% margin on three seeds.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Seed
     - Router
     - Time
     - Result
   * - 1
     - working tree near ``2cf1c16`` with unit edits that were not yet committed,
       so it cannot be rebuilt exactly
     - 1
     - router1
     - 2,505 s
     - proc_clk, eth_tx_clk and RGMII_RXC fail
   * - 2
     - working tree near ``ba01068``
     - 1
     - router2
     - stopped
     - router2 took about 15 minutes per iteration on the congested multiplier
       rows, and the run was stopped in its sixth iteration
   * - 3
     - clean checkout of ``88f16c5``
     - 1
     - router1
     - 2,171 s
     - proc_clk fails, every other clock passes
   * - 3
     - clean checkout of ``88f16c5``
     - 2
     - router1
     - 2,399 s
     - proc_clk fails, every other clock passes
   * - 4
     - clean checkout of ``4e5e5bf``
     - 1
     - router1
     - 3,061 s
     - proc_clk fails, every other clock passes
   * - 4
     - clean checkout of ``4e5e5bf``
     - 3
     - router1
     - 3,647 s
     - proc_clk fails, every other clock passes
   * - 5
     - clean checkout of ``85f7da1``
     - 2
     - router1
     - 3,214 s
     - proc_clk fails, every other clock passes

Each run exits with code 1 because a clock misses its constraint. nextpnr still
writes the routed configuration, and it packs into a bitstream.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Constraint (MHz)
     - Run 1, seed 1
     - Run 3, seed 1
     - Run 3, seed 2
     - Run 4, seed 1
     - Run 4, seed 3
     - Run 5, seed 2
   * - ``link_clk``
     - 100
     - 115.63
     - 115.31
     - 121.61
     - 121.36
     - 120.90
     - 119.72
   * - ``proc_clk``
     - 100
     - 70.16 (fail)
     - 66.26 (fail)
     - 75.37 (fail)
     - 87.22 (fail)
     - 85.06 (fail)
     - 89.30 (fail)
   * - ``ctrl_clk``
     - 50
     - 86.23
     - 92.91
     - 93.17
     - 93.08
     - 86.83
     - 83.86
   * - ``eth_tx_clk``
     - 125
     - 108.38 (fail)
     - 164.37
     - 159.64
     - 160.44
     - 174.73
     - 172.98
   * - ``RGMII_RXC``
     - 125
     - 102.97 (fail)
     - 177.15
     - 173.04
     - 187.23
     - 180.18
     - 176.65

nextpnr reports no hold analysis for this device, so hold is unchecked. The
200 MHz edge clock feeds only the IDDRX2F cells through the edge clock tree and has
no fabric path to time.

Causes and fixes
----------------

In run 1 the worst ``proc_clk`` path was the valid/ready chain from the high-band
array back through the front end's stall enable into a clock enable of its record
register, 2.02 ns of logic and 12.24 ns of routing::

   routing  2.03  5.35 Net u_hfe.en_LUT4_Z_D[1] (117,48) -> (88,57)
   routing  2.20  7.73 Net u_hfe.en (88,57) -> (44,60)
   routing  4.10 14.25 Net u_hfe.in_flags_..._Z[1] (67,53) -> (120,16)

The Ethernet clocks failed on the Gray-to-binary conversion of the time copy and on
the receive MAC's state decode into a clock enable. Both Ethernet paths were
reworked (a two-step time conversion, one-hot states, registered byte checks), and
in run 3 both Ethernet clocks pass with more than 25% margin.

In run 3 the worst ``proc_clk`` path is the same kind of chain in the low band, from
the ``proc_clk`` reset flop through the low-band array's beat logic and the
low-band front end's stall enable, 2.57 ns of logic and 12.52 ns of routing::

   routing  4.43  4.83 Net he_first_LUT4_D_Z[3] (47,18) ->
   routing  2.39  9.24 Net u_lfe.en (69,72) ->
   routing  2.73 13.88 Net u_lfe.in_flags_LUT4_C_Z (56,85) ->

Every unit meets 133 MHz out of context, so the misses are in the combinational
handshakes between units, which only the whole placement stretches. For run 4 the
front ends and envelope detectors lost their stall enables: each pipeline runs
freely into a 16-entry output queue, and a credit taken at its input is returned
when the result leaves the queue, one cycle late through a flop. The multipliers
moved into the registers of the MULT18X18D cells, which took the flip-flop count
from 44,242 to 34,668. ``proc_clk`` rose from 66 and 75 MHz to 87.22 and
85.06 MHz.

In run 4 the worst path on both seeds starts at the single reset flop of the
processing clock, 4.8 ns of routing away, and runs through the low-band array's
input handshake::

   clk-to-q  0.40  0.40 Source proc_rst_TRELLIS_FF_Q.Q
   routing   4.77  5.16 Net he_first_LUT4_D_Z[3] (35,21) ->
   routing   2.25  8.82 Net lf_first_LUT4_C_Z[1] (101,66) ->
   routing   2.24 11.24 Net lf_first_..._Z_2_B[2] (79,47) ->
   setup     0.00 11.76 Source u_lc_array.hist_shift_TRELLIS_FF_Q.DI

Every processing unit takes the reset into its ready logic, and Yosys had merged
the identical reset flops of the units into one. Each unit now has a reset flop of
its own, kept apart (commit ``85f7da1``).

Run 5, seed 2, on that commit reached 89.30 MHz, and the reset no longer appears in
the worst path. The path now runs from the read pointer of the window descriptor
FIFO through its distributed RAM and the record matcher's decode into the record
queue's push and pop counters, 10.6 ns of which most is routing between the link
unit and ``rec_match``::

   clk-to-q  0.40  0.40 Source u_link.u_window.u_descriptors.rd_bin_TRELLIS_FF_Q_1.Q
   routing   1.85  7.19 Net u_link.u_window.u_descriptors.wr_gray_meta_..._Z[3] (59,52) ->
   logic     0.18  7.37 Source u_rec_match.queue_push_LUT4_Z_1.F
   routing   1.55  8.93 Net u_rec_match.queue_pop_..._Z[3] (71,23) ->

The next fix is to register the descriptor at the FIFO's output before the matcher
decodes it. Seed 1 of run 5 was still routing when this record was written.

Registered unit boundaries and the floorplan
--------------------------------------------

Run 5 showed that every remaining miss ran through a handshake, a credit or a decode
between two processing units. Every such signal now starts and ends at a flop: a
two-entry registered slice on each stream between units, the window descriptor and
the firing record registered before ``rec_match`` decodes them, the record queue
push from a register, the tracker's lock of the low-band line buffers from a
register, and the tracker's and compounder's products in the input and output
registers of the MULT18X18D cells. Output stays bit-exact, and the line latency
grew by less than 0.1 µs.

.. list-table::
   :header-rows: 1

   * - Run
     - Netlist
     - Seeds, result
   * - hold check
     - ``bdafb10`` (before the boundary registers), seed 7
     - every clock met, ``proc_clk`` 105.10 MHz (``runs/hold-check``)
   * - 6
     - ``65f717c``, a merge of ``5e98c65`` with ``e141238`` on a side branch, not on
       ``main``
     - seed 2 and 3 meet every clock (``proc_clk`` 101.11 and 121.05 MHz), seed 4
       fails (``proc_clk`` 82.24 MHz), seed 1 stopped by hand while routing
   * - 7
     - clean checkout of ``76ec916``, ``make pnr``
     - seed 3 meets every clock (``proc_clk`` 105.89 MHz). Seed 2 stayed in the
       static placer's spreading loop for 6,300 iterations (45 minutes, penalty
       rising) and was stopped. Seeds 1 and 4 were stopped by hand after 58 and 61
       minutes of routing with 76,700 and 44,200 overused wires.
   * - 8
     - the netlist of run 7 with ``flow/floorplan.py``
     - seed 1 meets every clock (``proc_clk`` 108.33 MHz), 32 minutes of routing
       and 43 minutes in all. Seed 2 again stayed in the spreading loop and was stopped.

Run 6 seed 4 failed in ``rec_match``, which the placer had spread over columns 32 to
123, so its registered descriptor still reached the record queue through three
hops of 3.2 ns, 3.9 ns and 1.3 ns::

   routing  3.17  4.30 Net u_rec_match.descriptor_starts_LUT4_B_Z[2] (108,64) -> (37,64)
   routing  3.88  9.88 Net u_rec_match.descriptor_opens_LUT4_C_Z[3] (37,60) -> (114,51)
   setup    0.00 12.16 Source u_rec_match.record_pop_TRELLIS_FF_Q_DI_LUT4_Z_B_TRELLIS_FF_Q.CE

On seed 2 of run 6 the tracker spread over columns 25 to 114, and its worst path ran
from the pairing decision to the line record enables through 4.2 ns of routing. Run 7
routed slowly on most seeds, with tens of thousands of overused wires after an hour.
``flow/floorplan.py`` now holds the record matcher beside the window buffers and the
tracker over the left half of multiplier row 34 (``doc/floorplan.rst``). On the same
netlist and seed 1, run 8 routed in 32 minutes and met every clock where run 7 had
not finished routing after 58 minutes. ``flow/pnr.sh`` now stops a seed after 90
minutes and reports it as failing.

Utilisation
-----------

The figures are from run 4. The LUT estimates are the customer's, and the design
is neither padded nor cut to meet them.

.. list-table::
   :header-rows: 1

   * - Resource
     - Used
     - Available
     - Plan
   * - LUT4 (Yosys), plus CCU2C carry cells
     - 21,502 plus 5,598
     - 83,640
     - 46,500 (estimate)
   * - Logic cells placed (``TRELLIS_COMB``)
     - 36,876
     - 83,640
     -
   * - Flip-flops
     - 34,668
     - 83,640
     -
   * - Distributed RAM (``TRELLIS_RAMW``)
     - 250
     - 10,455
     -
   * - EBR (DP16KD)
     - 38
     - 208
     - 70
   * - MULT18X18D
     - 120
     - 156
     - 128
   * - I/O
     - 33
     - 365
     -

The high-band array keeps one register stage before each multiplier and uses the
cell's own input, pipeline and output registers, so that a stage sits beside each
multiplier site wherever the placer puts it. The router spends most of its time in
the multiplier rows.

Crossings
---------

``python3 flow/cdc_check.py --routed build/pnr-run3-g8-s1/nextpnr.log`` holds the
worst routed delay between each pair of clocks to the shorter of their periods.
Every pair passed in run 3, seed 1. The largest figures were::

   cdc: routed link_clk    -> proc_clk      5.13 ns, bound 10.0 ns: ok
   cdc: routed proc_clk    -> eth_tx_clk    4.91 ns, bound  8.0 ns: ok
   cdc: routed proc_clk    -> link_clk      5.43 ns, bound 10.0 ns: ok

Pins
----

nextpnr accepted the LVDS input of the forwarded clock on the PCLKT6_0 C/D pair
(H2 and G1), driving ECLKSYNCB, with all eight lanes on one edge clock, so the
plan's fallback over banks 6 and 7 was not needed. This is a tool result and not a
board result.

Picture
-------

``run3-seed1-placement.png``, ``run4-seed1-placement.png`` and
``run5-seed2-placement.png`` show the placements
of run 3 and 4 (seed 1) and run 5 (seed 2). Row 0 is at the top. The link receiver (red) sits at the left beside the PIM pins, the high-band
array (blue) fills the middle rows around the multiplier sites, the tracker
(yellow) and the Ethernet unit (magenta) sit at the top, and the low band (purple
and cyan) at the bottom and right.

Seed 2 routing stall
--------------------

Seed 2 of the release run was stopped at 90 minutes while routing. It was rerun on the
release logic (``827d344``) three times with the same placement, since the placer
result depends only on the netlist, the seed and the regions:

.. list-table::
   :header-rows: 1

   * - Router
     - Result
   * - router1, as in ``flow/pnr.sh``
     - 117,844 arcs left after 231,000 iterations (44 minutes of routing), the count
       flat since iteration 100,000, as in the release run (117,800); stopped
   * - router2
     - 8,362 overused wires at iteration 6, 1,805 at iteration 34 and 2,104 at
       iteration 43, no longer falling; stopped
   * - router2 with ``--router2-heatmap``
     - the congestion map below, from iteration 14

Both routers fail on the same placement, so the cause is congestion in the placement
and not the router. The detail placer already showed it: its timing cost ended near
9,200 on this seed and on grade 7 seed 1, which stalled the same way, against 2,000 to
2,300 on the seeds that routed. The heatmap of iteration 14 puts 1,604 overused tiles
in columns 42 to 96 and rows 37 to 66 (10% to 90% of them), the crossroads between
the tracker, the front ends and the high-band array. Summed by the unit of each net,
the overuse is 4,583 in the high-band array, 1,390 in the low-band front end, 717 in
the high-band front end and 559 in the tracker, and the array's share is almost all
product bits (``prod_real``, ``prod_imag``) and first tree levels. The array's 68
products leave multipliers spread over rows 10, 34 and 58 and meet in one adder tree,
so about 2,200 product wires cross the middle of the device.

``seed2-827d344-congestion.png`` draws the overused tiles of iteration 14 in white over
the dimmed placement (colours as in the other pictures). The fix is the segmented
array of the grade 7 rework, whose segment trees sit beside their own multiplier row
inside a region (``doc/floorplan.rst``).

Not run
-------

Grade 7, a hold analysis and the timing of the pins themselves. Seeds 2 and 4 of
run 4 and seed 1 of run 5 were still routing when this record was written.

Rerun on the grade 7 rework: ``26eef78``
----------------------------------------

The grade 8 half of ``make pnr-both`` on a clean clone of ``26eef78``, from the same
netlist as the grade 7 run of that commit in ``runs/pnr-g7``:

==== ========= ======== ======== ========== ========= ======== ============ ==========
Seed Result    proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, no     Hold with
                                                               skew margin  0.45 ns
==== ========= ======== ======== ========== ========= ======== ============ ==========
1    routed    125.11   144.63   170.39     177.81    90.71    0.317 ns     -0.133 ns
2    routed    127.39   130.16   190.40     180.44    97.07    0.378 ns     -0.072 ns
3    stopped   \-       \-       \-         \-        \-       \-           \-
4    routed    125.77   140.04   165.13     185.77    88.38    0.378 ns     -0.072 ns
==== ========= ======== ======== ========== ========= ======== ============ ==========

Seeds 1, 2 and 4 routed in 2,052 s, 1,931 s and 1,563 s and meet every clock
(``proc_clk`` 114.93 MHz on seed 1 at release 1.0). Seed 2, which stalled in routing
at 1.0 and on ``827d344``, now routes, because the high-band array's product buses
no longer spread over the congested rows. Seed 3 was stopped after 90 minutes in
the annealing refinement after the static placer (iteration 10, timing cost 1,183),
a stall that no earlier run showed. The committed seed stays 1. Its routed
crossings pass ``flow/cdc_check.py --routed`` (14 crossings, largest 4.78 ns).
The bitstreams of the routed seeds pack.

With the assumed 0.45 ns global clock skew, hold fails on every routed seed (533,
484 and 524 checks), so ``make pnr SPEED=8`` fails on this commit. The worst on
seed 1 is a ``proc_clk`` check at -0.133 ns, and the rest are within 0.072 ns.
Without the margin the worst slack is 0.317 ns.

.. image:: 26eef78-seed1-placement.png

Release run: ``26ff0c7``
------------------------

The grade 8 half of ``make pnr-both`` on a clean clone of ``26ff0c7``, from the
netlist of the grade 7 release run in ``runs/pnr-g7``, with the hold repair of
``flow/hold_fix.py`` after routing:

==== ======== ======== ======== ========== ========= ======== ========== ==============
Seed Time     proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, no   Hold, tap-tree
                                                              skew       skew, repaired
==== ======== ======== ======== ========== ========= ======== ========== ==============
1    3,321 s  125.31   131.27   169.06     197.51    93.89    0.359 ns   0.005 ns
2    1,072 s  121.57   130.68   197.78     182.88    85.54    0.359 ns   -0.038 ns (1)
3    stopped  \-       \-       \-         \-        \-       \-         \-
4    908 s    122.10   125.82   193.24     182.98    86.39    0.359 ns   0.005 ns
==== ======== ======== ======== ========== ========= ======== ========== ==============

Frequencies are nextpnr's figures in MHz after routing, against 100, 100, 125, 125
and 50 MHz, written before the repair. Every routed seed meets every clock, and the
committed seed 1 and seed 4 meet hold with the tap-tree skew, so ``make pnr
SPEED=8`` passes. Seed 2 misses one check into a lane receiver register
(``u_link.g_lane[4].u_rx.payload``) for which the repair found no free detour. The
repair rerouted 85 of 87 arcs on seed 1 (longest detour 1.467 ns), 98 of 104 on
seed 2 and 85 of 85 on seed 4. Every bitstream packs, and the routed crossings of
each routed seed pass ``flow/cdc_check.py --routed`` (14 pairs, largest 6.38 ns on
seed 1, ``ctrl_clk`` into ``link_clk``, against 10 ns).

Seed 3 placed normally (placer estimate of ``proc_clk`` 91.55 MHz, against 87.10 to
97.65 MHz on the other seeds) and then stalled in routing, with about 110,000 wires
overused when ``flow/pnr.sh`` stopped it after 5,400 s. On the netlist of
``26eef78`` it stopped in the placer instead, and the cause was not found. Seed 1
took 3,321 s here and 2,637 s on the same netlist at ``10db6be``, with fewer runs
sharing the machine. Its router had 404 overused wires left after 340 s and took
2,255 s more to clear them.

.. image:: release2-seed1-placement.png

Hold repair that moves other nets: ``e96e672``
----------------------------------------------

The grade 8 half of ``make pnr-both`` on a clean clone of ``e96e672``, with the
netlist, LPF and floorplan of the release and the hold repair that moves other nets
(``runs/hold-check``). Placement and routing are those of the release run.

==== ======== ======== ======== ========== ========= ======== ========== ============== ===========
Seed Time     proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, no   Hold, tap-tree Setup after
                                                              skew       skew, repaired the repair
==== ======== ======== ======== ========== ========= ======== ========== ============== ===========
1    3,699 s  125.31   131.27   169.06     197.51    93.89    0.359 ns   0.005 ns       2.020 ns
2    1,436 s  121.57   130.68   197.78     182.88    85.54    0.359 ns   0.006 ns       1.774 ns
3    stopped  \-       \-       \-         \-        \-       \-         \-             \-
4    1,158 s  122.10   125.82   193.24     182.98    86.39    0.359 ns   0.005 ns       1.810 ns
==== ======== ======== ======== ========== ========= ======== ========== ============== ===========

Every routed seed now meets hold with the tap-tree skew. On seed 2 the arc into
``u_link.g_lane[4].u_rx.payload`` that failed in the release is routed by the second
search over free wires (0.314 ns to 1.499 ns), and on seed 1 one arc took a wire of
another net and moved one user of it. The setup check on the repaired SDF gives
nextpnr's Fmax for every clock, and the last column is the least worst slack
(``proc_clk``). Every bitstream packs, and the routed crossings pass (largest 6.38 ns
on seed 1, ``ctrl_clk`` into ``link_clk``, against 10 ns).

Seed 3 again stalled in routing and was stopped after 5,400 s (R45). Seed 1 spent
2,822 s in router1, of which the last 240 arcs took about 30 minutes, and seeds 2 and
4 finished in about 20 minutes.

``make pnr-both`` ran again on a clean clone of ``6cfbd86`` (guard in the repair,
out-of-context regions of the chain). Seeds 1, 2 and 4 gave every figure of the table
again, in 3,390 s, 1,136 s and 901 s, and seed 3 was stopped after 5,400 s in routing.

.. image:: e96e672-seed1-placement.png

Receive alignment: ``5227dc0``
------------------------------

``make pnr-both`` on a clean clone of ``5227dc0``, whose netlist adds the RGMII
receive alignment (a DELAYF on each receive input and ``u_rx_align``, 22,353 LUT4,
5,934 CCU2C and 35,851 flip-flops in synthesis). The LPF, the floorplan and the flow
are those of ``e96e672``, with the crossing count of the hold check in one function
(``a80d0e2``).

==== ======== ======== ======== ========== ========= ======== ============== ===========
Seed Time     proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, tap-tree Setup after
                                                              skew, repaired the repair
==== ======== ======== ======== ========== ========= ======== ============== ===========
1    886 s    129.65   132.45   201.94     175.87    90.82    -0.046 ns (1)  2.287 ns
2    762 s    127.93   128.60   179.73     175.99    81.74    0.006 ns       2.183 ns
3    2,748 s  132.15   125.00   185.29     179.69    78.35    0.001 ns       2.000 ns
4    941 s    117.95   129.12   187.76     173.46    93.34    0.004 ns       1.522 ns
==== ======== ======== ======== ========== ========= ======== ============== ===========

Every clock passes on all four seeds, and seed 3 routed for the first time since
``10db6be``. The setup check on the repaired SDF gives every clock exactly nextpnr's
Fmax (last column, least worst slack of the five clocks). Hold with the tap-tree skew
passes on seeds 2, 3 and 4. On seed 1 the repair detoured 92 of 93 short arcs and
found no route for the last, from the tracker's line buffer into the register in
front of a block RAM input, which misses by 0.046 ns::

  hold_fix: not rerouted: u_proc_chain.u_tracker.line_buffer.write_data[27] -> u_proc_chain.u_tracker.line_buffer.odd_bank.mem.0.0_DIB9_TRELLIS_FF_Q/M: no free detour, route kept
  hold: path to u_proc_chain.u_tracker.line_buffer.odd_bank.mem.0.0_DIB9_TRELLIS_FF_Q/M, slack -0.046 ns

The committed grade 8 seed is therefore seed 2 from this commit (``SEED_8`` in the
``Makefile``). ``make pnr SPEED=8`` with it reports ``3 of 4 runs meet every clock,
hold and setup after the repair too`` and passes. Every bitstream packs, and the
routed crossings pass on every seed (largest 6.88 ns on seed 1, ``ctrl_clk`` into
``link_clk``, against 10 ns). The figures of the hand-off documents come from this
run through ``flow/handoff_tables.py``, which was seen to fail on a missing run
folder (``handoff_tables: FAIL .../nextpnr.log is missing``).

.. image:: 5227dc0-seed2-placement.png

Register moves in the hold repair: ``4ac3973``
----------------------------------------------

``make pnr-both`` on a clean clone of ``4ac3973``, whose netlist is that of
``5227dc0`` and whose hold repair may place a capture register on a free flip-flop
site when no detour reaches its input (``runs/hold-check``, *Moving a capture
register*). Placement and routing came out as at ``5227dc0``, so every Fmax, the
setup figures and the routed crossings are those of the table above.

==== ======== ============== ===========
Seed Time     Hold, tap-tree Setup after
              skew, repaired the repair
==== ======== ============== ===========
1    1,064 s  0.001 ns       2.287 ns
2    848 s    0.006 ns       2.183 ns
3    2,712 s  0.001 ns       2.000 ns
4    1,072 s  0.004 ns       1.522 ns
==== ======== ============== ===========

Hold with the tap-tree skew now passes on all four seeds. On seed 1 the repair moved
two registers of the tracker's line buffer that feed block RAM inputs, the one that
failed at ``5227dc0`` and one more that the new step reached first::

  hold_fix: u_proc_chain.u_tracker.line_buffer.write_data[27] -> u_proc_chain.u_tracker.line_buffer.odd_bank.mem.0.0_DIB9_TRELLIS_FF_Q/M: 0.306 ns -> 0.844 ns, register moved from X43/Y47/SLICED.FF1 to X44/Y45/SLICEA.FF0, 3 users of its output routed again
  hold_fix: u_proc_chain.u_tracker.line_buffer.write_data[10] -> u_proc_chain.u_tracker.line_buffer.odd_bank.mem.0.0_DIA10_TRELLIS_FF_Q/M: 0.306 ns -> 0.604 ns, register moved from X43/Y45/SLICED.FF1 to X43/Y44/SLICEC.FF0, 3 users of its output routed again

``make pnr SPEED=8`` reports ``4 of 4 runs meet every clock, hold and setup after the
repair too``, every bitstream packs, and the routed crossings pass. The committed seed
stays 2.

Baseline of the 110-tap code: ``ab2ac7d``
-----------------------------------------

``make pnr-both`` on a checkout of ``ab2ac7d`` with an empty build folder, whose
netlist has the 110-tap code (37 taps per pass, 126 MULT18X18D, 22,463 LUT4 and
36,577 flip-flops in synthesis) and whose floorplan, LPF and flow are those of the
100-tap image. The machine carried other place-and-route and simulation runs at the
same time (load about 30 on 15 cores), so the times are longer than before.

==== ======== ======== ======== ========== ========= ======== ============== ===========
Seed Time     proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, tap-tree Setup after
                                                              skew, repaired the repair
==== ======== ======== ======== ========== ========= ======== ============== ===========
1    1,733 s  125.47   132.24   188.47     174.00    94.41    0.006 ns       2.030 ns
2    4,161 s  129.28   141.66   166.22     178.28    87.81    0.005 ns       1.984 ns
3    1,782 s  128.90   126.98   170.79     198.69    95.32    0.004 ns       2.125 ns
4    5,400 s  -        -        -          -         -        -              stopped in routing with about 71,000 overused wires
==== ======== ======== ======== ========== ========= ======== ============== ===========

Every clock and hold pass on seeds 1 to 3, and ``make pnr SPEED=8`` reports ``3 of 4
runs meet every clock, hold and setup after the repair too`` and passes. The routed
crossings pass on every routed seed and every bitstream packs. The hold figures are
those of the check of ``ab2ac7d`` (no margin, full-skew bound on passing checks).

The 74 segment multipliers all sit in the right halves of rows 10, 34 and 58 (26, 24
and 24 sites), but the four spare right-half sites were taken by other units on every
routed seed, which L4 of the review rules out:

==== ====================================== ==========================================
Seed Row 34 right half                      Row 58 right half
==== ====================================== ==========================================
1    ``hc_array`` 24, compounder 2          ``hc_array`` 24, ``hfe`` 2
2    ``hc_array`` 24, compounder 2          ``hc_array`` 24, ``hfe`` 2
3    ``hc_array`` 24, compounder 2          ``hc_array`` 24, ``hfe`` 2
==== ====================================== ==========================================

Against the 100-tap image (``5227dc0``, 129.65, 127.93, 132.15 and 117.95 MHz), the
``proc_clk`` figures of the routed seeds moved by -3.2% to +1.1%. The cost shows in
routing time instead. The right halves of the multiplier rows are now full, seed 2
routed in 4,161 s where it took 762 s, and seed 4 did not finish. The load of the
machine accounts for part of that, and the run does not separate the two causes.

.. image:: ab2ac7d-seed2-placement.png

110-tap floorplan: ``706178d``
------------------------------

With the 110-tap high-band code of ``ab2ac7d`` the three ``hc_array`` segments hold
26, 24 and 24 multipliers, and the image 126 of 156. The baseline is ``make
pnr-both`` at ``ab2ac7d`` with the regions of the 100-tap image. The segments stayed
in their rows there, but the other units filled the four right-half sites that the
segments leave (two tracker products, both compounder multipliers and two ``hfe``
multipliers on seed 1), and one ``lc_array`` multiplier sat at ``X59/Y10``, outside
its region, on each of the five seeds that routed. Read from their ``placed.json``:

.. code-block:: text

   pnr-g8-s1 outside: u_proc_chain.u_lc_array.slot[3].u_ii.dsp.u_mult X59/Y10/MULT18_1
      (10, 'L') {'lfe': 9, 'lc_array': 16}
      (34, 'R') {'compounder': 2, 'hc_array': 24}
      (58, 'R') {'hfe': 2, 'hc_array': 24}

The cause is the annealing refinement after the static placer. A move of an unheld
``lfe`` multiplier onto a site of the ``lc_array`` region pushes the ``lc_array``
multiplier there out, because the displaced cell is not checked against its region
(``doc/floorplan.rst``). The fix holds every multiplier in one of eight disjoint
regions, the segments on the right halves and the other units in 70 of the 78
left-half sites, and takes the multiplier sites out of the tracker and matcher
regions (``4d8d13c``). With multiplier boxes one row high the whole design placed,
but ``hc_array`` and ``hfe`` alone stayed in the static placer's spreading loop, so
``706178d`` gives every multiplier region a box eight rows either side of its sites.

The runs were ``make pnr SPEED=8 SEEDS="2 1"`` and then ``SEEDS="3 4"`` in the
worktree, at ``706178d`` for the regions and ``4d8d13c`` for the one-row boxes, on the
netlist of ``ab2ac7d``.

==================== ======== ======== ======== ========== ========= ======== ======== ========== ===========
Run                  Time     proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold     Setup      Multipliers
                                                                                       after the  outside
                                                                                       repair     regions
==================== ======== ======== ======== ========== ========= ======== ======== ========== ===========
``ab2ac7d`` seed 1   1,733 s  125.47   132.24   188.47     174.00    94.41    pass     pass       1
``ab2ac7d`` seed 2   stalled
``ab2ac7d`` seed 3   1,782 s  128.90   126.98   170.79     198.69    95.32    pass     pass       1
``ab2ac7d`` seed 4   stalled
``4d8d13c`` seed 2   1,205 s  123.98   144.11   208.72     174.25    84.35    0.006 ns 1.934 ns   0
``4d8d13c`` seed 1   1,203 s  123.75   142.31   157.95     194.06    90.82    0.006 ns 1.919 ns   0
``4d8d13c`` seed 3   1,440 s  116.67   135.15   201.57     182.35    90.73    -0.046   1.429 ns   0
``4d8d13c`` seed 4   stopped
``706178d`` seed 2   1,390 s  137.63   133.14   196.04     191.53    91.81    0.001 ns 2.734 ns   0
``706178d`` seed 1   1,331 s  142.69   142.33   197.98     176.65    89.40    0.001 ns 2.992 ns   0
``706178d`` seed 3   4,431 s  134.86   136.52   173.64     181.06    86.23    0.006 ns 2.585 ns   0
``706178d`` seed 4   2,040 s  133.74   142.82   184.64     192.57    92.76    0.001 ns 2.523 ns   0
==================== ======== ======== ======== ========== ========= ======== ======== ========== ===========

At ``ab2ac7d`` seeds 2 and 4 were still routing with about 24,000 and 70,000 arcs
left after 1,795 s and 1,719 s of routing when they were read. At ``4d8d13c`` seed 4
was stopped by hand in routing with 115,387 arcs left, because the boxes were
replaced.

At ``706178d`` all four seeds meet every clock, hold with the tap-tree skew and setup
after the repair, and ``make pnr SPEED=8`` with ``SEEDS="2 1"`` and ``SEEDS="3 4"``
reports ``2 of 2 runs meet every clock, hold and setup after the repair too, with
every multiplier in its region`` each time. ``proc_clk`` has 34% to 43% over its
100 MHz target, against 25% and 29% on the two seeds that routed with the old
regions. Seed 3 spent most of its 4,431 s in the last few hundred arcs of routing. Every bitstream packs, and the routed crossings of seed 2 pass
(``ctrl_clk`` into ``link_clk`` 6.63 ns against 10 ns, ``ctrl_clk`` into
``eth_tx_clk`` 6.51 ns against 8 ns). The hold miss of ``4d8d13c`` seed 3 is one
``ctrl_clk`` arc in ``u_ctrl.u_mdio`` for which the repair found no detour::

  hold_fix: not rerouted: u_ctrl.u_mdio.captured[1] -> u_ctrl.u_mdio.captured_TRELLIS_FF_Q_1/M: no free detour, route kept

Every multiplier sits in its region on every routed seed, and no logic cell of the
tracker or matcher sits outside its rectangle at ``706178d``. The multipliers of the
committed seed by row and half, from ``floorplan.txt``::

  row 10 left  23  lc_array 16, lfe 7
  row 10 right 26  hc_array 26
  row 34 left  13  compounder 2, lfe 5, tracker 6
  row 34 right 24  hc_array 24
  row 58 left  16  hfe 6, tracker 10
  row 58 right 24  hc_array 24
  multipliers outside their regions: 0 of 126

.. image:: 706178d-seed2-placement.png

Paths of the tracker
~~~~~~~~~~~~~~~~~~~~

The tracker's multipliers moved from columns 17 to 78 to columns 22 to 41, and its
logic follows them away from the segments. ``flow/setup_check.py --paths 3000`` listed
the worst ``proc_clk`` path to each of the 3,000 worst endpoints of each routed SDF,
and ``python3 runs/pnr-g8/tracker_paths.py LISTING`` gives the worst path inside the
tracker and between the tracker and the rest of the processing chain (worst slack in
ns, paths above the slack of the last listed path are not seen).

==================== ============== ================== ==================
Run                  Inside tracker Chain into tracker Tracker into chain
==================== ============== ================== ==================
``ab2ac7d`` seed 1   3.213          2.566              above 5.186
``4d8d13c`` seed 2   1.934          3.006              above 5.371
``4d8d13c`` seed 1   1.919          4.790              above 5.425
``706178d`` seed 2   3.060          5.172              5.074
``706178d`` seed 1   3.154          above 5.453        5.152
==================== ============== ================== ==================

At ``706178d`` the worst tracker path stays inside the tracker, from the line buffer
lock into the pairing decision (``buffer_lock`` to ``pair_ok``), and the paths that
cross the tracker boundary have more than 5 ns of slack. No pipeline register was
added, because no measured crossing path needed one.

Out of context
~~~~~~~~~~~~~~

At ``706178d`` every run of ``runs/ooc-hc-array/run.sh`` holds its multipliers in the
unit's regions, ``proc_chain`` takes every region of the chain, and
``runs/ooc-tracker/run.sh`` holds the tracker's and the compounder's multipliers.
They ran on seed 1 with ``RUNS`` and ``TOPS`` split into two streams (not ``make
ooc``, which starts fourteen runs at once). The ``ab2ac7d`` figures are from ``make
ooc-both`` with the old regions and with none for the front ends, the tracker and the
compounder.

============== =========== =========== ============================
Run            ``ab2ac7d`` ``706178d`` Note
============== =========== =========== ============================
``proc_chain`` 151.93      163.64      146.50 with one-row boxes
``hc_array``   172.27      178.92      stuck in spreading with one-row boxes
``lc_array``   not routed  177.56      ``ab2ac7d`` stayed in the spreading loop
``lfe``        161.81      161.13
``hfe``        192.64      193.80      stuck in spreading with one-row boxes
tracker        159.49      162.71      166.42 with one-row boxes
compounder     180.25      181.49
============== =========== =========== ============================

Every run meets 133 MHz. ``hc_array_37`` is ``hc_array`` since ``ab2ac7d`` and was not
run again.

Not run or unchecked
~~~~~~~~~~~~~~~~~~~~

The link and Ethernet runs out of context use no region and were not run again, and
the out-of-context runs used seed 1 only. The
routing stalls of seeds 2 and 4 at ``ab2ac7d`` were not looked into.

Release 3.0 run: ``e323c06``
----------------------------

``make pnr-both`` in ``make full`` on a clean clone of ``e323c06`` with an empty
build folder: the 110-tap netlist with the reset causes registered in ``ctrl_clk``
(22,501 LUT4, 6,026 CCU2C, 36,582 flip-flops, 126 MULT18X18D), the floorplan of
``706178d``, the 0.05 ns hold margin and the connectivity check of the hold repair.
The simulations and out-of-context runs of ``make full`` ran beside it.

==== ======== ======== ======== ========== ========= ======== ============== ===========
Seed Time     proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, margin/  Setup after
                                                              none, ns       the repair
==== ======== ======== ======== ========== ========= ======== ============== ===========
1    5,400 s  -        -        -          -         -        -              stopped in routing, about 82,000 arcs left (placer estimate 97.98 MHz)
2    1,186 s  117.44   144.11   199.48     181.32    87.80    0.061/0.111    1.485 ns
3    5,400 s  125.16   132.43   185.46     187.51    84.10    -              stopped in the hold repair
4    5,400 s  -        -        -          -         -        -              stopped in routing, about 78,000 arcs left (placer estimate 114.56 MHz)
==== ======== ======== ======== ========== ========= ======== ============== ===========

The committed seed 2 meets every clock, hold with the margin (85 arcs detoured, no
register moved), setup after the repair, the connectivity comparison and the routed
crossings (largest 4.34 ns, ``link_clk`` into ``ctrl_clk``), and has every multiplier
in its region with the four spare right-half sites empty. Its bitstream packs. Seed 3
finished routing just before the 90-minute limit of ``flow/pnr.sh`` (nextpnr's Fmax
after routing is in the table) and was stopped by the limit during the hold repair, so
it wrote no SDF and has no hold or setup figure. Seeds 1 and 4 stopped in routing
with router1 making no progress. ``make pnr SPEED=8`` therefore fails for want of a
second seed. The same
floorplan on the netlist of ``ab2ac7d`` routed all four seeds (``706178d``, above),
and the baseline of ``ab2ac7d`` lost seed 4 the same way, so the stall is not new
(R45), but three stalled seeds out of four were not seen before. The congested region
was not found.

.. image:: e323c06-seed2-placement.png

Routing stalls of the release netlist: cause and fix
----------------------------------------------------

The stalls of ``e323c06`` were looked into on its own netlist, seed by seed on both
grades. Placement is repeatable: run again with ``--no-route --write``, every seed
gave the same placer estimate as in the release run. The tools used are
``runs/pnr-g8/congestion.py`` (``heat`` sums the congestion maps that nextpnr writes
with ``--router2-heatmap``, ``nets`` ranks the high-fanout nets by their users in an
area of a placement).

Where the congestion is
~~~~~~~~~~~~~~~~~~~~~~~

router2, given the same placements, routed grade 8 seed 1 and grade 7 seed 3 and
left the others with overused wires when they were stopped after about 25 minutes.
Its maps put the overuse of every unrouted seed in the same place, columns 64 to 87
and rows 16 to 39, between the segment rows of the high-band array and left of
them::

  congestion: 109 iterations, last 20: 184567 overused wire-iterations      (grade 8 seed 4)
  congestion: columns 64 to 71, rows 24 to 31: 15116 (8%)
  congestion: columns 72 to 79, rows 16 to 23: 13597 (7%)
  congestion: columns 72 to 79, rows 24 to 31: 13426 (7%)
  congestion: columns 72 to 79, rows 32 to 39: 11619 (6%)
  congestion: worst tiles X70/Y26 419, X70/Y24 409, X72/Y21 406, X72/Y25 389, ...

The other stopped seeds (grade 8 seeds 2 and 3, grade 7 seeds 1, 2 and 4) give the
same blocks first. That area is only 61% full of cells (5,653 of 9,216 slice
positions on grade 8 seed 4): the control unit, the Ethernet core with its 16
line-ring block RAMs in RAM row 22, and the left edges of two segments. What crowds
it is the nets through it. The high-fanout nets with most users inside columns 60 to
90, rows 14 to 42, are four resets::

  congestion:   711 of   890 pins inside  ctrl_rst
  congestion:   494 of  1138 pins inside  eth_rx_rst
  congestion:   449 of   642 pins inside  ctrl_por_rst
  congestion:   303 of  1121 pins inside  eth_tx_rst

router1 rips up the arcs that use a wire it takes over, so a trunk wire of a reset
tree taken in this area puts hundreds of arcs back in its queue. That matches the
stalled runs, which rip up about half of each batch while 80,000 to 120,000 arcs
stay left.

Attempt 1: the Ethernet core in the top right
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The Ethernet core (7,923 cells and 18 block RAMs) was held in columns 62 to 123,
rows 68 to 94, which has RAM rows 70 and 82 and no multiplier site, so that its line
ring leaves RAM row 22. router2's overuse on grade 8 seed 4 at iteration 97 fell from
4,216 wires to 61 (51 at iteration 210), and grade 7 seed 1 routed (but at ``proc_clk`` 96.47 MHz and
``link_clk`` 85.19 MHz, so router2 stays out of the flow). The congestion moved to
columns 64 to 79, rows 56 to 79, beside the new region. router1, which the flow uses,
routed only grade 8 seed 1 (2,586 s; ``proc_clk`` 128.21 MHz after the repair, hold
0.047 ns with the margin, setup slack 2.200 ns, every check met). The other seven
seeds had 80,000 to 118,000 arcs left after 1,600 to 2,400 s, more than the release
run at the same iteration, and were stopped by hand. The region was not kept.

Attempt 2: the ``ctrl_clk`` resets on the global network
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``flow/reset_globals.py`` puts the register resets of ``ctrl_rst`` and
``ctrl_por_rst`` on a DCCA each after synthesis (``doc/clocking.rst``, Reset
distribution), with the floorplan unchanged. nextpnr gives them globals 6 and 7,
the last two that reach the fabric, so ``eth_rx_rst`` and ``eth_tx_rst`` could not
follow. The synthesis netlist is the release netlist with the two buffers, byte for
byte the one of the release run below. Four of the eight seeds (grade 8 seeds 1 and 4,
grade 7 seeds 3 and 4) routed in 1,080 to 1,146 s, where the fastest seed of
``e323c06`` took 1,186 s, and grade 7 seed 2 in 2,447 s; all five meet every check.
The other three still stalled (below).

Release 3.0 run: ``6363f0c``
----------------------------

``make pnr-both`` on a clean clone of ``6363f0c`` with an empty build folder: the
netlist of ``e323c06`` with ``ctrl_rst`` and ``ctrl_por_rst`` on globals 6 and 7 (8 of
56 DCCA), the floorplan of ``706178d``, the 0.05 ns hold margin and the connectivity
check of the hold repair. The committed grade 8 seed is now seed 1. ``.ci/run`` and
``make netlist`` (8 of 8 datagrams) ran on clean clones of the same commit beside it.

==== ======== ======== ======== ========== ========= ======== ============== ===========
Seed Time     proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, margin/  Setup after
                                                              none, ns       the repair
==== ======== ======== ======== ========== ========= ======== ============== ===========
1    1,146 s  119.37   147.10   188.54     171.14    88.18    0.033/0.083    1.623 ns
2    5,400 s  -        -        -          -         -        -              stopped in routing, about 83,000 arcs left
3    5,400 s  -        -        -          -         -        -              stopped in routing, about 61,000 arcs left
4    1,095 s  117.83   150.78   162.89     174.79    87.44    0.035/0.085    1.513 ns
==== ======== ======== ======== ========== ========= ======== ============== ===========

Seeds 1 and 4 meet every clock, hold with the margin (90 and 80 arcs detoured, no
register moved; on seed 4 two arcs already met their need after the detours of
others), setup after the repair, the connectivity comparison, the routed crossings
(largest 5.20 ns, ``ctrl_clk`` into ``link_clk``, and 5.70 ns, ``proc_clk`` into
``ctrl_clk``) and the region check, and their bitstreams pack. ``make pnr SPEED=8``
passes::

  report: grade 8 seed 1      0.033 ns   0.083 ns        0    90        90      0      0          4
  report: grade 8 seed 4      0.035 ns   0.085 ns        0    82        80      0      2          0

Seeds 2 and 3 placed as at ``e323c06`` with the reset buffers (placer estimates of
``proc_clk`` 113.03 and 117.99 MHz) and stalled in routing as before. router2 on
seed 2 of this netlist still had 1,240 overused wires after 484 iterations.

.. image:: 6363f0c-seed1-placement.png

Attempt 3: copies of the Ethernet reset registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``eth_rx_rst`` and ``eth_tx_rst`` cannot take a global (attempt 2), so the next
attempt cut them into smaller nets. A variant of ``flow/reset_globals.py`` copied the
register that drives each of them, with the same data, clock, reset and parameters,
and dealt the net's register resets (1,128 and 1,111, in the order of their cell
names) out in runs of at most 64, 17 copies per net. Every copy holds the same value
as the register in every cycle, so the function is unchanged. The netlist was the
release netlist of ``6363f0c`` with the copies added, placed and routed with
``flow/pnr.sh`` on all eight seeds side by side. After 30 minutes every seed was still
routing, and the run was stopped by hand:

==== ==== ======================= ================ ===================================
Gr.  Seed Placer end: timing      Arcs left after  ``6363f0c``: placer end, and
          cost, wire length       30 minutes       routing time
==== ==== ======================= ================ ===================================
8    1    7,772, 311,485          126,454          2,160, 293,266; routed in 1,146 s
8    2    7,000, 312,009          114,194          6,561, 299,308; stopped at 5,400 s
8    3    1,844, 318,220          86,865           4,347, 299,847; stopped at 5,400 s
8    4    5,899, 312,429          37,898           1,586, 299,953; routed in 1,095 s
7    1    5,772, 313,663          87,423           9,064, 294,296; stopped at 5,400 s
7    2    7,684, 312,640          86,782           9,732, 296,765; routed in 2,447 s
7    3    11,401, 313,421         61,421           1,942, 300,605; routed in 1,120 s
7    4    7,407, 314,612          75,246           3,585, 292,765; routed in 1,080 s
==== ==== ======================= ================ ===================================

The copies made every placement worse: the placer ended with 4% to 8% more wire
length on every seed and with a higher timing cost on five, and the four seeds that
had routed in 18 to 19 minutes (grade 8 seeds 1 and 4, grade 7 seeds 3 and 4) had
37,898 to 126,454 arcs left after 30. A run of
64 users taken by name spans most of its MAC, so each copy adds a bounding box nearly
as large as that of the whole net to the placer's wire length; that is the likely
reason, and it was not looked into further. The copies were not kept. A split by
placement would need the copies made and placed inside nextpnr after placement,
which the flow does not do.
