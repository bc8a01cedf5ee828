Whole-design place and route on grade 7
=======================================

The whole image is placed and routed on the LFE5U-85F, CABGA381, speed grade 7, from
the same netlist and the same ``constraints/ivus.lpf`` as grade 8, without an
allow-fail or allow-unconstrained option. ``make pnr SPEED=7`` synthesises once and
runs the committed seed and three others side by side through ``flow/pnr.sh``, which
checks hold on each routed SDF (``flow/hold_check.py``) and packs the bitstream.
``python3 flow/report.py RUN...`` prints the figures below.

Baseline: the release 1.0 netlist
---------------------------------

The first grade 7 run is the release 1.0 logic unchanged, so that the rework is judged
against it. It was ``make pnr SPEED=7`` on ``827d344``, whose RTL, constraints and
flow settings are those of the release commit ``dd59e53``. Out-of-context figures of
the same commit are in the last section.

.. list-table::
   :header-rows: 1

   * - Clock
     - Constraint (MHz)
     - Seed 1
     - Seed 2
     - Seed 3
     - Seed 4
   * - ``proc_clk``
     - 100
     - stopped
     - 101.16
     - 95.79 (fail)
     - 108.45
   * - ``link_clk``
     - 100
     - stopped
     - 110.73
     - 103.54
     - 100.91
   * - ``ctrl_clk``
     - 50
     - stopped
     - 82.86
     - 83.34
     - 79.70
   * - ``eth_tx_clk``
     - 125
     - stopped
     - 140.08
     - 136.84
     - 130.98
   * - ``RGMII_RXC``
     - 125
     - stopped
     - 144.70
     - 145.92
     - 142.39
   * - worst hold slack (no clock skew term)
     -
     - none
     - 0.363 ns
     - 0.363 ns
     - 0.228 ns
   * - nextpnr time
     -
     - 5,400 s
     - 2,299 s
     - 2,088 s
     - 1,851 s

Seeds 2 and 4 meet every clock and hold, seed 3 misses ``proc_clk``, and seed 1 was
stopped by ``flow/pnr.sh`` after 90 minutes with 72,040 arcs still to route. The
routed crossings of seeds 2, 3 and 4 pass ``flow/cdc_check.py --routed``. Every
finished seed packs. The worst hold slack of 0.228 ns (seed 4) is a flop of the
tracker's line buffer feeding the data input of the other bank's EBR. The hold check
has no skew term for the global clock network yet (``runs/hold-check``).

The worst path of each clock is the same on the three finished seeds:

.. list-table::
   :header-rows: 1

   * - Clock
     - Worst path (seeds 2, 3, 4)
     - Delay
   * - ``proc_clk``
     - tracker: block error accumulator through the leading-one normalisation (eight
       LUT levels) into the proportional gain multiplier
     - 9.22 to 10.44 ns, 74% routing
   * - ``link_clk``
     - window writer: flush and group queue into the write pointer
     - 9.03 to 9.91 ns, 72% to 76% routing
   * - ``eth_tx_clk``
     - transmit MAC frame kind into the transmit counter snapshot
     - 7.14 to 7.63 ns, 79% routing
   * - ``RGMII_RXC``
     - request ring flush flag into the ring's EBR output register
     - 6.85 to 7.02 ns, 72% to 75% routing
   * - ``ctrl_clk``
     - register engine buffer EBR through the peek request decode
     - 12.00 to 12.55 ns

Against the plan
~~~~~~~~~~~~~~~~

The plan scaled the three grade 8 release seeds by the median interconnect ratio of
the Trellis timing database (1.16) and expected ``proc_clk`` 99 to 104 MHz,
``link_clk`` 100 to 106 MHz, ``eth_tx_clk`` 125 to 137 MHz and ``RGMII_RXC`` 148 to
152 MHz. The measured spread is wider in both directions for ``proc_clk`` (95.79 to
108.45 MHz) and ``link_clk`` (100.91 to 110.73 MHz), because a seed does not give the
same placement on both grades. The static placer is timing-driven, so the grade 7
delays move every cell, and scaling one seed's paths by one ratio says nothing about
another placement. ``eth_tx_clk`` lands inside the plan (130.98 to 140.08 MHz).
``RGMII_RXC`` is 2% to 5% below it (142.39 to 145.92 MHz). Its worst grade 7 path is
mostly routing into an EBR output register, and the EBR and routing delays grow by
more than the median ratio on that path. The receive MAC keeps 14% to 17% of margin
against its 125 MHz, which is why it gets the 167 MHz out-of-context target of the
transmit side.

Seed 1 and the routing stall
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Seed 1 routed at the same pace as the others for 100,000 router1 iterations, and then
the count of arcs left to route stopped near 72,000 for the last 40 minutes. The same
stall stopped seed 2 of grade 8 in the release run (117,800 arcs) and stops it again
on this netlist (117,844 arcs after 231,000 iterations, ``runs/pnr-g8``). Both stalled
placements show a detail-placement timing cost of about 9,200, four times that of the
seeds that routed (2,000 to 2,300). The congestion behind the stall is located in
``runs/pnr-g8``: the high-band array's product buses.

Out of context
--------------

Every unit on ``827d344``, seed 1, ``make ooc SPEED=7`` (133 MHz for ``proc_clk`` and
``link_clk`` units, 167 MHz for both Ethernet clocks). Figures are the routed ones.

.. list-table::
   :header-rows: 1

   * - Unit
     - Clock
     - Target (MHz)
     - Grade 7 (MHz)
   * - ``hc_array``
     - proc
     - 133
     - 139.22
   * - ``lc_array``
     - proc
     - 133
     - 140.17
   * - ``hfe``
     - proc
     - 133
     - 168.10
   * - ``lfe``
     - proc
     - 133
     - 138.03
   * - ``tracker``
     - proc
     - 133
     - 115.04 (fail)
   * - ``env_cordic``
     - proc
     - 133
     - 188.75
   * - ``compounder``
     - proc
     - 133
     - 153.26
   * - ``rec_match``
     - proc / ctrl
     - 133
     - 139.96 / 264.20
   * - ``lane_rx``
     - link
     - 133
     - 172.00
   * - ``link_window``
     - link / proc
     - 133
     - 138.20 / 200.24
   * - ``link_rx``
     - link
     - 133
     - not placed (below)
   * - ``eth_core``
     - eth_tx / eth_rx
     - 167
     - 155.30 (fail) / 161.71 (fail)
   * - ``eth_core``
     - ctrl / proc
     - 66.7 / 133.3
     - 225.48 / 171.53
   * - ``proc_chain`` (one top)
     - proc
     - 133
     - 94.20 (fail)

The whole link receiver out of context never left the static placer's spreading loop
on seed 1: after 21,000 iterations its block RAM group still overlapped by 50% (two of
four EBR on one site) with a rising penalty, and it was stopped after 30 minutes. The
processing chain as one top reaches 94.20 MHz, 18% below its slowest unit (the
tracker, 115.04 MHz) and 32% below the slowest unit that meets 133 MHz (``lfe``,
138.03 MHz).

Rework on both grades: ``26eef78``
----------------------------------

``make pnr-both`` ran on a clean clone of ``26eef78`` with an empty ``build/``: one
synthesis (22,067 LUT4, 5,897 CCU2C, 35,499 flip-flops, 38 DP16KD, 120 MULT18X18D)
and four seeds per grade side by side, eight nextpnr processes on one machine. This
commit holds the tracker loop with one carry chain per cycle, the segmented
high-band array with its multiplier-row regions, the link and Ethernet registers and
the DP16KD output registers of the Ethernet block RAMs.

==== ========= ======== ======== ========== ========= ======== ============ ==========
Seed Result    proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, no     Hold with
                                                               skew margin  0.45 ns
==== ========= ======== ======== ========== ========= ======== ============ ==========
1    stopped   (85.82)  (91.52)  (130.09)   (120.98)  (84.01)  \-           \-
2    stopped   (79.42)  (89.72)  (116.96)   (120.11)  (77.08)  \-           \-
3    routed    112.82   118.15   149.41     161.03    83.83    0.228 ns     -0.222 ns
4    routed    112.36   127.91   165.15     160.54    74.38    0.228 ns     -0.222 ns
==== ========= ======== ======== ========== ========= ======== ============ ==========

Figures are nextpnr's maximum frequencies in MHz after routing, against 100, 100,
125, 125 and 50 MHz. Figures in parentheses are the placer's estimate of a seed that
``flow/pnr.sh`` stopped after 90 minutes in routing (seed 1 with 82,038 and seed 2
with 56,891 arcs left). Seeds 3 and 4 routed in 1,724 s and 1,669 s and meet every
clock with 12% to spare on ``proc_clk``, against 95.79 to 108.45 MHz in the baseline.
Both bitstreams pack. The routed crossings of seeds 3 and 4 pass
``flow/cdc_check.py --routed`` (14 crossings each, largest 5.49 ns and 7.04 ns
against 10 ns).

Hold passes on both finished seeds with no skew margin (0.228 ns) and fails with the
assumed global clock skew of 0.45 ns (``runs/hold-check``): 454 and 415 failing
checks. The worst is the same on both seeds, a flop of the tracker's line buffer
that feeds the data input of the other bank's DP16KD, 0.077 ns of route against a
hold limit of 0.228 ns:

::

  hold: path to u_proc_chain.u_tracker.line_buffer.even_bank.mem.0.1/DIB5, slack -0.222 ns
  hold:      0.606  u_proc_chain.u_tracker.line_buffer.even_bank.mem.0.1/DIB5
  hold:      0.228  hold limit
  hold:      0.450  global clock skew, assumed

Every other failing check misses by 0.022 ns or less, mostly the write address of
the distributed-RAM queues. The committed grade 7 seed is 4 (``SEED_7`` in the
Makefile), the seed with the larger margins on ``link_clk`` and ``eth_tx_clk``.
Because hold with the assumed skew fails, ``make pnr SPEED=7`` fails on this commit,
and the known issues say so.

The worst ``proc_clk`` path moved from the arrays and the tracker loop to the
crossings of the control registers. On seed 3 it starts at
``u_ctrl.u_eth_rx_peek.u_reply.src_hold`` (8.86 ns, 6.51 ns of it routing).

Two of four seeds stopped in routing, as seed 1 of the baseline did. Their placer
estimates are 15% to 20% below those of the seeds that routed, so the router starts
from a placement with far more overused wires. The cause was not found in this run.
Seed 3 of grade 8 on the same netlist stopped in the annealing refinement of the
placer instead (``runs/pnr-g8``), so the stall is not tied to one grade.

.. image:: 26eef78-seed4-placement.png

Release run: ``26ff0c7``
------------------------

``make pnr-both`` ran on a clean clone of ``26ff0c7`` with an empty ``build/``. Its
RTL, LPF and floorplan are those of ``10db6be``, which adds the Ethernet reset fix
to ``26eef78``, and the route is followed by the hold repair of ``flow/hold_fix.py``
(``runs/hold-check``). One synthesis (22,066 LUT4, 5,910 CCU2C, 35,580 flip-flops,
38 DP16KD, 120 MULT18X18D) fed four seeds per grade side by side.

==== ======= ======== ======== ========== ========= ======== ========== ==============
Seed Time    proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, no   Hold, tap-tree
                                                             skew       skew, repaired
==== ======= ======== ======== ========== ========= ======== ========== ==============
1    1,027 s 108.68   115.41   142.13     168.49    78.63    0.394 ns   0.013 ns
2    970 s   113.53   114.43   165.10     160.80    72.48    0.228 ns   -0.005 ns (2)
3    1,044 s 108.66   117.14   158.78     154.04    85.33    0.394 ns   -0.005 ns (2)
4    1,042 s 115.86   117.45   159.77     153.92    76.89    0.394 ns   -0.003 ns (2)
==== ======= ======== ======== ========== ========= ======== ========== ==============

Frequencies are nextpnr's figures in MHz after routing, against 100, 100, 125, 125
and 50 MHz, and every seed meets every clock. Figures in parentheses count the
failing hold checks. All four seeds routed in about 17 minutes, where two of the
four seeds of ``26eef78`` were stopped in routing after 90 minutes on a netlist that
differs only in the Ethernet core. The cause of those stalls was not found, so it
can come back with any change of the netlist. Every bitstream packs, and the routed
crossings of every seed pass ``flow/cdc_check.py --routed`` (14 pairs, largest
7.38 ns on seed 1, ``ctrl_clk`` into ``link_clk``, against 10 ns).

The committed grade 7 seed is now 1 (``SEED_7``), the only seed that meets hold with
the tap-tree skew after the repair. Seeds 2 to 4 miss by 0.003 ns to 0.005 ns on two
checks each, at slice inputs that the repair cannot reach without delaying logic
inputs:

::

  hold_fix: not rerouted: u_link.g_lane[4].u_rx.payload[68] -> u_link.g_lane[4].u_rx.packet_data_LUT4_Z_16_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q/M: no free detour, route kept
  hold: path to u_link.g_lane[4].u_rx.packet_data_LUT4_Z_16_D_LUT4_Z_D_LUT4_Z_B_TRELLIS_FF_Q/M, slack -0.003 ns

So ``make pnr SPEED=7`` fails on this commit: the committed seed passes and none of
the other three does. The 0.228 ns without margin on seed 2 is the tracker's line
buffer flop into a block RAM data input on one tap tree, which the repair lengthens.

The Fmax figures are written by nextpnr before the repair. The repair lengthens
only arcs without logic, by at most 1.469 ns on these seeds, and no setup check ran
on the repaired SDF.

.. image:: release2-seed1-placement.png

Hold repair that moves other nets: ``e96e672``
----------------------------------------------

``make pnr-both`` ran on a clean clone of ``e96e672`` with an empty ``build/``. The
netlist, LPF and floorplan are those of ``26ff0c7``, and synthesis gave the same
netlist, so every seed placed and routed as in the release run. Only the hold repair
differs: it now moves other nets when a sink has no free detour
(``runs/hold-check``, *Moving other nets*), and ``flow/setup_check.py`` checks setup
on the repaired SDF (``runs/setup-check``).

==== ======= ======== ======== ========== ========= ======== ========== ============== ===========
Seed Time    proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, no   Hold, tap-tree Setup after
                                                             skew       skew, repaired the repair
==== ======= ======== ======== ========== ========= ======== ========== ============== ===========
1    1,326 s 108.68   115.41   142.13     168.49    78.63    0.394 ns   0.013 ns       0.799 ns
2    1,313 s 113.53   114.43   165.10     160.80    72.48    0.228 ns   -0.001 ns (1)  1.192 ns
3    1,341 s 108.66   117.14   158.78     154.04    85.33    0.394 ns   0.002 ns       0.797 ns
4    1,394 s 115.86   117.45   159.77     153.92    76.89    0.394 ns   -0.001 ns (1)  1.369 ns
==== ======= ======== ======== ========== ========= ======== ========== ============== ===========

The Fmax figures are those of the release run. The setup check on the repaired SDF
gives every clock of every seed exactly nextpnr's Fmax, and the last column is the
least worst slack over the five clocks (``proc_clk`` on every seed). The runs took
about five minutes longer than in the release, because four more nextpnr processes
shared the machine for part of the time.

Hold with the tap-tree skew is now met on the committed seed 1 and on seed 3, where
seed 3 had two failing checks before. On seed 3 the repair moved three arcs through
wires of other nets and routed 12 users of those nets again. Seeds 2 and 4 keep one
check each at -0.001 ns, where every route into the sink takes a wire of a net whose
own users have no other route:

::

  hold_fix: not rerouted: u_ctrl.u_mdio.captured[14] -> u_ctrl.pll_locked_sync_LUT4_A_Z_LUT4_Z_B_CCU2C_B1_S1_CCU2C_S1_6_B0_TRELLIS_FF_Q/M: no free detour, route kept
  hold: path to u_ctrl.pll_locked_sync_LUT4_A_Z_LUT4_Z_B_CCU2C_B1_S1_CCU2C_S1_6_B0_TRELLIS_FF_Q/M, slack -0.001 ns

``make pnr SPEED=7`` passes, because the committed seed and one other meet every clock,
hold and setup (``report: 2 of 4 runs meet every clock, hold and setup after the
repair too``), and it lists seeds 2 and 4 as failing. Every bitstream packs,
and the routed crossings pass on every seed (largest 7.52 ns on seed 4, ``ctrl_clk``
into ``link_clk``, against 10 ns).

``make pnr-both`` ran again on a clean clone of ``6cfbd86``, which adds a guard to the
repair (``runs/hold-check``) and the out-of-context regions of the processing chain.
Every figure of the table came out the same on all four seeds, which took 1,039 s to
1,095 s with eight runs on the machine.

.. image:: e96e672-seed3-placement.png

Receive alignment: ``5227dc0``
------------------------------

``make pnr-both`` on a clean clone of ``5227dc0``, whose netlist adds the RGMII
receive alignment (``runs/pnr-g8`` gives the cell counts). Every other input of the
run is that of ``e96e672``.

==== ======== ======== ======== ========== ========= ======== ============== ===========
Seed Time     proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, tap-tree Setup after
                                                              skew, repaired the repair
==== ======== ======== ======== ========== ========= ======== ============== ===========
1    1,607 s  109.64   113.03   154.70     150.88    73.82    0.003 ns       0.879 ns
2    828 s    109.30   112.64   145.16     155.45    69.60    0.002 ns       0.851 ns
3    2,687 s  116.39   111.87   174.37     155.88    72.25    0.002 ns       1.061 ns
4    3,101 s  102.89   115.77   180.15     162.28    76.25    0.003 ns       0.281 ns
==== ======== ======== ======== ========== ========= ======== ============== ===========

Every clock, hold with the tap-tree skew and setup after the repair pass on all four
seeds, and ``make pnr SPEED=7`` reports ``4 of 4 runs meet every clock, hold and setup
after the repair too``. The repair detoured 26 to 33 short arcs per seed and left none.
The hold misses of seeds 2 and 4 at ``e96e672`` belonged to their placement and did not
recur with the new netlist. ``proc_clk`` is the tightest clock, 2.9% over its target on
seed 4 and 9.6% on the committed seed 1. Every bitstream packs, and the routed crossings
pass on every seed (largest 6.95 ns on seed 2, ``ctrl_clk`` into ``link_clk``, against
10 ns).

.. image:: 5227dc0-seed1-placement.png

Register moves in the hold repair: ``4ac3973``
----------------------------------------------

``make pnr-both`` on a clean clone of ``4ac3973`` (``runs/pnr-g8``) placed and routed
every grade 7 seed as at ``5227dc0``. The repair moved no register on grade 7, and
hold (0.003, 0.002, 0.002 and 0.003 ns), setup and the crossings are as in the table
above. ``make pnr SPEED=7`` reports ``4 of 4 runs meet every clock, hold and setup
after the repair too``, and every bitstream packs. The seeds took 1,789 s, 935 s,
2,722 s and 3,080 s.

Baseline of the 110-tap code: ``ab2ac7d``
-----------------------------------------

``make pnr-both`` on a checkout of ``ab2ac7d`` with an empty build folder
(``runs/pnr-g8``), with the 110-tap netlist and the floorplan of the 100-tap image.

==== ======== ======== ======== ========== ========= ======== ============== ===========
Seed Time     proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, tap-tree Setup after
                                                              skew, repaired the repair
==== ======== ======== ======== ========== ========= ======== ============== ===========
1    1,643 s  108.46   121.02   158.70     154.27    82.10    0.002 ns       0.780 ns
2    1,789 s  116.28   115.61   156.42     154.80    82.87    0.005 ns       1.350 ns
3    5,049 s  109.53   109.76   158.25     159.16    71.37    0.003 ns       0.870 ns
4    1,589 s  107.28   118.88   159.49     148.81    83.97    0.012 ns       0.679 ns
==== ======== ======== ======== ========== ========= ======== ============== ===========

Every clock, hold and setup pass on all four seeds, and every bitstream packs, but
``make pnr SPEED=7`` fails. On the committed seed 1 the routed crossing from
``ctrl_clk`` into ``eth_tx_clk`` takes 8.02 ns against its 8 ns bound. The path is the
assertion of the Ethernet transmit reset, from ``pll_rst`` through the LUT of
``por_arst`` and the LUT of ``u_eth_tx_reset.arst`` into the synchroniser's LSR::

  Info:   clk-to-q  0.46  0.46 Source pll_rst_TRELLIS_FF_Q.Q
  Info:    routing  1.73  2.19 Net pll_rst (33,7) -> (45,21)
  Info:    routing  2.24  4.63 Net por_arst (45,21) -> (58,41)
  Info:    routing  2.82  7.66 Net u_eth_tx_reset.arst (58,41) -> (68,75)
  Info:      setup  0.36  8.02 Source u_eth_tx_reset.stage_TRELLIS_FF_Q.LSR

The fix registers the power-on reset and each domain's reset in ``ctrl_clk``, so that
every wire to a synchroniser starts at a flop. The other seeds pass the crossing check
(seed 3 gives 8.12 ns from ``ctrl_clk`` into ``link_clk`` against 10 ns).

The four spare right-half multiplier sites were taken by other units here too. Seed 1
has the tracker 2 in row 34 and ``hfe`` 1 and ``lfe`` 1 in row 58, and seeds 2 to 4
have the compounder 2 in row 34 and ``hfe`` 2 in row 58. Against the 100-tap image
(109.64, 109.30, 116.39 and 102.89 MHz) ``proc_clk`` moved by -1% to +6%.

.. image:: ab2ac7d-seed1-placement.png

110-tap floorplan: ``706178d``
------------------------------

The regions and their cause are described in ``runs/pnr-g8`` (same section). The runs
were ``make pnr SPEED=7 SEEDS="1 2"`` and then ``SEEDS="3 4"`` in the worktree, on the
netlist of ``ab2ac7d``, against the baseline ``make pnr-both`` at ``ab2ac7d`` with the
regions of the 100-tap image.

==================== ======== ======== ======== ========== ========= ======== ======== ========== ===========
Run                  Time     proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold     Setup      Multipliers
                                                                                       after the  outside
                                                                                       repair     regions
==================== ======== ======== ======== ========== ========= ======== ======== ========== ===========
``ab2ac7d`` seed 1   1,643 s  108.46   121.02   158.70     154.27    82.10    pass     pass       1
``ab2ac7d`` seed 2   1,789 s  116.28   115.61   156.42     154.80    82.87    not read not read   1
``ab2ac7d`` seed 3   stalled
``ab2ac7d`` seed 4   1,589 s  107.28   118.88   159.49     148.81    83.97    pass     pass       1
``4d8d13c`` seed 2   1,077 s  114.04   115.94   163.21     156.81    76.13    0.005 ns 1.231 ns   0
``4d8d13c`` seed 1   stopped
``706178d`` seed 1   1,548 s  117.00   125.52   149.52     147.56    75.83    0.003 ns 1.453 ns   0
``706178d`` seed 2   stopped
``706178d`` seed 3   793 s    113.37   116.60   150.99     158.45    78.26    0.005 ns 1.179 ns   0
``706178d`` seed 4   2,983 s  121.01   121.83   167.06     159.74    78.19    0.003 ns 1.736 ns   0
==================== ======== ======== ======== ========== ========= ======== ======== ========== ===========

At ``ab2ac7d`` seed 3 was still routing with about 78,000 arcs left after 1,732 s of
routing when it was read, and the hold and setup logs of seed 2 were not read. At
``4d8d13c`` seed 1 was stopped by hand after 48 minutes with 84 arcs left in routing,
because the boxes were replaced, and at ``706178d`` seed 2 after 27 minutes in routing
with 96,239 arcs left.

At ``706178d`` the committed seed 1 and seeds 3 and 4 meet every clock, hold with the
tap-tree skew and setup after the repair, with every multiplier in its region, and
``make pnr SPEED=7 SEEDS="3 4"`` reports ``2 of 2 runs meet every clock, hold and
setup after the repair too, with every multiplier in its region``. ``SEEDS="1 2"``
failed its verdict only because seed 2 was stopped. ``proc_clk`` has 13% to 21% over
its target, against 7% to 16% with the old regions. Seed 2 had its router at about
110,000 arcs left for ten minutes before it was stopped, so whether it would have
routed is not known. ``python3 flow/cdc_check.py --routed`` passes on seed 1
(largest ``ctrl_clk`` into ``eth_rx_clk`` 7.84 ns against 8 ns, ``ctrl_clk`` into
``link_clk`` 7.31 ns against 10 ns). Every bitstream of a routed seed packs.

.. image:: 706178d-seed1-placement.png

The tracker paths, measured as in ``runs/pnr-g8`` (worst ``proc_clk`` slack in ns):

==================== ============== ================== ==================
Run                  Inside tracker Chain into tracker Tracker into chain
==================== ============== ================== ==================
``ab2ac7d`` seed 1   1.130          2.442              3.719
``ab2ac7d`` seed 4   1.518          above 4.557        3.652
``4d8d13c`` seed 2   1.231          4.753              3.495
``706178d`` seed 1   1.453          3.191              4.466
==================== ============== ================== ==================

The worst path of the committed seed stays inside the tracker, from the line buffer's
write select into the pairing decision, and no crossing path needed a register.

Out of context on grade 7, seed 1, at ``706178d`` (MHz against 133):

============== =========== =========== ============================
Run            ``ab2ac7d`` ``706178d`` Note
============== =========== =========== ============================
``proc_chain`` not read    134.93      132.40 with one-row boxes (``lc_array`` code RAM into its load register)
``hc_array``   150.35      152.98
``lc_array``   154.18      151.70
``lfe``        138.03      141.44
``hfe``        168.10      156.59
tracker        140.63      134.57      ``ab2ac7d`` without a region
compounder     153.26      154.97
============== =========== =========== ============================

Every run meets 133 MHz, the chain by 1.5% and the tracker by 1.2%. The baseline
``proc_chain`` run had not finished when this was written. Only seed 1 was run.

Release 3.0 run: ``e323c06``
----------------------------

``make pnr-both`` in ``make full`` on a clean clone of ``e323c06`` (``runs/pnr-g8``).

==== ======== ======== ======== ========== ========= ======== ============== ===========
Seed Time     proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, margin/  Setup after
                                                              none, ns       the repair
==== ======== ======== ======== ========== ========= ======== ============== ===========
1    5,400 s  -        -        -          -         -        -              stopped in routing, about 107,000 arcs left (placer estimate 93.91 MHz)
2    5,400 s  -        -        -          -         -        -              stopped in routing, about 124,000 arcs left (placer estimate 97.82 MHz)
3    1,923 s  102.63   128.19   152.58     169.92    74.14    -0.062/-0.012  0.256 ns
4    5,400 s  -        -        -          -         -        -              stopped in routing, 90 arcs left (placer estimate 90.25 MHz)
==== ======== ======== ======== ========== ========= ======== ============== ===========

Only seed 3 routed. It meets every clock, with ``proc_clk`` 2.6% above 100 MHz, setup
after the repair, the connectivity comparison and the routed crossings (largest
6.61 ns, ``proc_clk`` into ``link_clk``), and every multiplier is in its region. It
misses hold on one arc into the tracker's line buffer, which the repair could neither
detour nor move::

  hold_fix: not rerouted: u_proc_chain.u_tracker.line_buffer.odd_bank.mem.0.1_DIB8 -> u_proc_chain.u_tracker.line_buffer.even_bank.mem.0.1_DOB8_TRELLIS_FF_Q/M: 0.327 ns of routing against 0.450 ns needed (short by 0.123 ns); no free detour, no route over 2 wires of other nets, and the register cannot move, its output feeds logic; route kept
  hold: FAIL build/pnr-g7-s3/ivus_top.sdf: worst slack -0.062 ns, 1 failing checks, worst slack without the 0.050 ns margin -0.012 ns

``make pnr SPEED=7`` therefore fails: the committed seed 1 did not route, and seed 3
misses hold by 0.012 ns even without the margin. The placer estimates of the stalled
seeds (90.25 to 97.82 MHz) are well below those of ``706178d`` on the netlist of
``ab2ac7d``, where seeds 1, 3 and 4 routed at 113.37 to 121.01 MHz. The cause of the
difference was not found.

.. image:: e323c06-seed3-placement.png

Routing stalls of the release netlist: cause and fix
----------------------------------------------------

The congestion that stalled the grade 7 seeds of ``e323c06`` is the same as on grade
8, in columns 64 to 87, rows 16 to 39, and was fixed the same way: the two
``ctrl_clk`` resets on the global network (``runs/pnr-g8``, which gives both
attempts and their figures for both grades). On grade 7 the router2 maps of seeds 1,
2 and 4 put 9% of their last 20 iterations' overuse in each of their first blocks,
columns 72 to 79 and 64 to 71, rows 16 to 31.

Release 3.0 run: ``6363f0c``
----------------------------

``make pnr-both`` on a clean clone of ``6363f0c`` (``runs/pnr-g8``). The committed
grade 7 seed is now seed 3.

==== ======== ======== ======== ========== ========= ======== ============== ===========
Seed Time     proc_clk link_clk eth_tx_clk RGMII_RXC ctrl_clk Hold, margin/  Setup after
                                                              none, ns       the repair
==== ======== ======== ======== ========== ========= ======== ============== ===========
1    5,400 s  -        -        -          -         -        -              stopped in routing, about 66,000 arcs left
2    2,447 s  108.81   119.26   149.86     140.98    78.46    0.076/0.126    0.810 ns
3    1,120 s  115.14   121.94   147.67     162.73    77.85    0.076/0.126    1.228 ns
4    1,080 s  107.47   124.60   165.37     157.36    73.25    0.076/0.126    0.695 ns
==== ======== ======== ======== ========== ========= ======== ============== ===========

Seeds 2, 3 and 4 meet every clock, hold with the margin (35, 40 and 22 arcs detoured,
no register moved), setup after the repair, the connectivity comparison, the routed
crossings (largest 6.00 ns, ``link_clk`` into ``proc_clk``; 6.25 ns, ``proc_clk`` into
``ctrl_clk``; 6.53 ns, ``ctrl_clk`` into ``eth_rx_clk`` against 8 ns) and the region
check, and their bitstreams pack. ``make pnr SPEED=7`` passes. The line-buffer hold
arc of ``e323c06`` seed 3 does not come back on these placements. Seed 1 (placer
estimate of ``proc_clk`` 95.68 MHz) stalled in routing; router2 routed it in 251
iterations, but router2 is not the flow's router (``runs/pnr-g8``).

.. image:: 6363f0c-seed3-placement.png

Attempt 3: copies of the Ethernet reset registers
-------------------------------------------------

Copies of the ``eth_rx_rst`` and ``eth_tx_rst`` registers, 64 register resets each,
made every grade 7 placement longer by 4% to 8% in wire length, and after 30 minutes
all four seeds were still routing with 61,421 to 87,423 arcs left, where seeds 3 and 4
of ``6363f0c`` had routed in 1,120 and 1,080 s. The copies were not kept
(``runs/pnr-g8``, attempt 3, with the figures of both grades).

Release 3.0: ``make full`` at ``44339c7``
-----------------------------------------

``make pnr-both`` in ``make full`` on a clean clone of ``44339c7`` (``runs/pnr-g8``)
repeated the figures of ``6363f0c`` on the same netlist: seeds 2 (2,913 s), 3
(1,063 s) and 4 (978 s) give ``proc_clk`` 108.81, 115.14 and 107.47 MHz and every
other figure of the table above, hold 0.076 ns with the margin on all three, setup
slack 0.810, 1.228 and 0.695 ns, and ``make pnr SPEED=7`` passes::

  report: grade 7 seed 3      0.076 ns   0.126 ns        0    40        40      0      0          0
  report: grade 7 seed 1    did not finish
  report: grade 7 seed 2      0.076 ns   0.126 ns        0    35        35      0      0          1
  report: grade 7 seed 4      0.076 ns   0.126 ns        0    22        22      0      0          2
  report: 3 of 4 runs meet every clock, hold and setup after the repair too, with every multiplier in its region

Seed 1 was stopped at 5,400 s with 67,037 arcs left. Seed 2 took 2,913 s here against
2,447 s at ``6363f0c``, beside the out-of-context runs of ``make full``.
``flow/cdc_check.py --routed`` passes on seed 3 (largest 6.25 ns, ``proc_clk`` into
``ctrl_clk``). ``make handoff`` placed seed 1 again (473 s), and the placer ended at
timing cost 9,064 and wire length 294,296, as in the stopped run, with every
multiplier in its region.

Reset and pairing mends: ``make full`` at ``61e0545``
-----------------------------------------------------

The same ``make full`` as in ``runs/pnr-g8`` placed and routed grade 7 on all four
seeds, and every seed routed. The hold and setup checks were repeated with the
version of ``57cf8b3`` on the routed outputs, because the first version stopped on the
unconnected port B clocks of the default ROMs.

==== ============ ========== ======== ========== ======= ======= ============ =============
Seed Routed in    ``proc``   ``link`` ``eth_tx`` RXC     ctrl    Hold, margin Setup slack
==== ============ ========== ======== ========== ======= ======= ============ =============
3    2,832 s      112.51     115.15   144.65     162.71  78.46   0.076 ns     1.087 ns
1    1,967 s      114.80     120.57   157.68     143.20  76.62   0.076 ns     1.017 ns
4    2,242 s      106.99     113.66   146.37     154.30  79.35   0.076 ns     0.653 ns
2    1,736 s      110.95     124.53   141.86     164.83  80.35   -0.055 ns    0.951 ns
==== ============ ========== ======== ========== ======= ======= ============ =============

Seed 2 misses hold on one arc into the tracker's line buffer, -0.055 ns with the
0.05 ns margin and -0.005 ns without it::

  hold: below margin: u_proc_chain.u_tracker.line_buffer.odd_bank.mem.0.0_DIB15_TRELLIS_FF_Q/M slack -0.055 ns, -0.005 ns without the margin, from u_proc_chain.u_tracker.line_buffer.write_hold_TRELLIS_FF_Q_30/Q, global clock skew 0.450 ns

It is the arc of the known issue: the repair could neither detour it nor move its
capture register, whose output feeds logic. ``flow/report.py --require-pass`` with
seed 3 first passes (3 of 4 runs meet every check). The routed crossings of seed 3
are within every bound (largest 6.18 ns, ``ctrl_clk`` into ``link_clk`` against
10 ns, and 6.17 ns into ``eth_tx_clk`` against 8 ns), and 6.38 ns against 8 ns on
seed 4. The placement of seed 3 is in ``61e0545-seed3-placement.png``.

Pairing mend, first layout: ``30c3004``
----------------------------------------

The tag and release of the tracker's low-band results (design review F8) changed the
RTL, so both grades were placed and routed again. ``make pnr-both`` ran on a clean
clone of ``30c3004`` with an empty build folder, and every grade 7 seed routed.
Synthesis gives 22,662 LUT4, 6,072 CCU2C, 37,073 FF, 43 DP16KD and 126 MULT18X18D.

==== ============ ========== ======== ========== ======= ======= ============ =============
Seed Routed in    ``proc``   ``link`` ``eth_tx`` RXC     ctrl    Hold, margin Setup slack
==== ============ ========== ======== ========== ======= ======= ============ =============
3    1,691 s      119.13     121.15   167.70     166.69  72.27   0.076 ns     1.606 ns
1    1,350 s      115.23     122.73   141.84     139.65  74.92   0.076 ns     0.839 ns
2    3,224 s      105.64     119.66   156.52     155.76  77.56   0.076 ns     0.534 ns
4    1,791 s      112.17     112.49   166.14     148.48  76.15   0.076 ns     1.085 ns
==== ============ ========== ======== ========== ======= ======= ============ =============

Frequencies are in MHz, after the hold repair. Seed 2, which missed hold on one arc
into the tracker's line buffer at ``61e0545``, now meets it with 33 arcs detoured and
no register moved. ``flow/report.py --require-pass`` with seed 3 first passes::

  report: grade 7 seed 3      0.076 ns   0.126 ns        0    28        28      0      0          0
  report: grade 7 seed 1      0.076 ns   0.126 ns        0    23        23      0      0          3
  report: grade 7 seed 2      0.076 ns   0.126 ns        0    33        33      0      0          0
  report: grade 7 seed 4      0.076 ns   0.126 ns        0    23        23      0      0          4
  report: 4 of 4 runs meet every clock, hold and setup after the repair too, with every multiplier in its region

The routed crossings of every seed are within their bounds. The largest against
8 ns is 5.64 ns (seed 2, ``ctrl_clk`` into ``eth_rx_clk``), and 5.13 ns on seed 3.
The placement of seed 3 is in ``30c3004-seed3-placement.png``.

The four-state run then failed to build on this RTL, and the age counters moved into a
generate loop at ``aea0b89``, which changed the netlist (``runs/pnr-g8``), so both
grades were placed and routed again.

Release of the pairing mend: ``make full`` at ``aea0b89``
----------------------------------------------------------

The same ``make full`` as in ``runs/pnr-g8`` placed and routed grade 7 on all four
seeds. Seed 4 was stopped at 5,400 s with 32 arcs still overused at 268,000
iterations, the last 1,000 iterations taking 1,661 s.

==== ============ ========== ======== ========== ======= ======= ============ =============
Seed Routed in    ``proc``   ``link`` ``eth_tx`` RXC     ctrl    Hold, margin Setup slack
==== ============ ========== ======== ========== ======= ======= ============ =============
3    999 s        118.99     113.53   165.84     149.66  73.74   0.076 ns     1.192 ns
1    2,147 s      108.66     119.35   159.64     166.00  77.23   -0.053 ns    0.797 ns
2    2,822 s      114.72     115.82   164.96     157.08  73.86   0.076 ns     1.283 ns
4    stopped      none       none     none       none    none    none         none
==== ============ ========== ======== ========== ======= ======= ============ =============

Seed 1 misses hold on one arc inside the MDIO master, -0.053 ns with the 0.05 ns
margin and -0.003 ns without it::

  hold: below margin: u_ctrl.u_mdio.captured_TRELLIS_FF_Q_9/M slack -0.053 ns, -0.003 ns without the margin, from u_ctrl.u_mdio.captured_TRELLIS_FF_Q_15/Q, global clock skew 0.450 ns
  hold_fix: not rerouted: u_ctrl.u_mdio.captured[9] -> u_ctrl.u_mdio.captured_TRELLIS_FF_Q_9/M: 0.336 ns of routing against 0.450 ns needed (short by 0.114 ns); no free detour, no route over 2 wires of other nets, and the register cannot move, it has CE, LSR; route kept

It is the limit of the repair in the known issues: no free detour, and a capture
register with a clock enable and a local reset, which the repair does not move.
``flow/report.py --require-pass`` with seed 3 first passes (2 of 4 runs meet every
check). The routed crossings of the three routed seeds are within every bound. The
largest against 8 ns is 6.32 ns (seed 3, ``ctrl_clk`` into ``eth_rx_clk``). The
placement of seed 3 is in ``aea0b89-seed3-placement.png``.
