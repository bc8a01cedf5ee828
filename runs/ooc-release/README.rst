Out-of-context timing at release 2.0
====================================

``make ooc-both`` ran on a clean clone of ``26ff0c7`` with an empty ``build/``,
grade 8 and then grade 7, every top of a grade side by side on seed 1, and took
4,214 s in all. The scripts
are those of ``runs/ooc-hc-array``, ``runs/ooc-link``, ``runs/ooc-tracker`` and
``runs/ooc-eth``, and each figure is nextpnr's maximum frequency after routing. The
targets are 133 MHz for the ``proc_clk`` and ``link_clk`` units, a third above
their 100 MHz clocks, and 167 MHz for both Ethernet clocks.

.. list-table::
   :header-rows: 1
   :widths: 24 14 10 26 26

   * - Top
     - Clock
     - Target
     - Grade 8
     - Grade 7
   * - ``hc_array``, 34 taps per pass
     - ``proc_clk``
     - 133 MHz
     - 172.95 MHz
     - 153.21 MHz
   * - ``hc_array``, 37 taps per pass
     - ``proc_clk``
     - 133 MHz
     - 172.27 MHz
     - 150.35 MHz
   * - ``lc_array``
     - ``proc_clk``
     - 133 MHz
     - 179.73 MHz, seed 2
     - 154.18 MHz
   * - ``hfe``
     - ``proc_clk``
     - 133 MHz
     - 192.64 MHz
     - 168.10 MHz
   * - ``lfe``
     - ``proc_clk``
     - 133 MHz
     - 161.81 MHz
     - 138.03 MHz
   * - ``tracker``
     - ``proc_clk``
     - 133 MHz
     - 159.49 MHz
     - 140.63 MHz
   * - ``env_cordic``
     - ``proc_clk``
     - 133 MHz
     - 216.12 MHz
     - 188.75 MHz
   * - ``compounder``
     - ``proc_clk``
     - 133 MHz
     - 180.25 MHz
     - 153.26 MHz
   * - ``lane_rx``
     - ``link_clk``
     - 133 MHz
     - 209.03 MHz
     - 179.63 MHz
   * - ``link_window``
     - ``link_clk``, ``proc_clk``
     - 133 MHz
     - 201.86, 242.42 MHz
     - 174.70, 212.00 MHz
   * - ``link_rx``
     - ``link_clk``, ``proc_clk``
     - 133 MHz
     - 157.01, 252.78 MHz, seed 5
     - 158.35, 190.19 MHz, seed 5
   * - ``rec_match``
     - ``proc_clk``, ``ctrl_clk``
     - 133 MHz
     - 173.40, 275.03 MHz
     - 146.50, 217.44 MHz
   * - ``eth_core``
     - ``eth_tx_clk``, ``eth_rx_clk``
     - 167 MHz
     - 222.07, 227.58 MHz
     - 191.68, 193.35 MHz
   * - ``proc_chain``, the processing chain as one top
     - ``proc_clk``
     - 133 MHz
     - 110.84 MHz, missed
     - 111.88 MHz, missed

Every unit meets its target on both grades. The processing chain as one top misses
133 MHz on both: 110.84 MHz on grade 8 and 111.88 MHz on grade 7, against the
slowest of its units alone at 159.49 MHz (grade 8, the tracker) and 138.03 MHz
(grade 7, ``lfe``), a loss of 30% and 19%. The grade 7 figure equals that of
``26eef78``. The chain (22,193 logic cells, 22,147 flip-flops) is placed with no
region out of context, and on grade 8 its worst path runs from the tracker's
coefficient logic at column 7 to one of the tracker's multipliers at column 114:

.. code-block:: text

   Info:    routing  5.47  8.98 Net u_tracker.coef_e[17] (7,38) -> (114,58)
   Info:                          Sink u_tracker.interp_early.g_tap[1].u_mult.dsp.u_mult.A1
   Info: 0.98 ns logic, 8.05 ns routing

The whole design, which holds the tracker and the arrays in the regions of
``flow/floorplan.py``, reaches ``proc_clk`` 108.66 to 115.86 MHz on grade 7 and
121.57 to 125.31 MHz on grade 8 (``runs/pnr-g7``, ``runs/pnr-g8``). That is 9% to
25% above the 100 MHz clock, short of the third that the plan asks.

The chain with its regions: ``9c5d423``
---------------------------------------

From ``9c5d423`` the chain out of context takes the regions it has in the whole
design (``FLOORPLAN_TOP=proc_chain`` in ``flow/floorplan.py``): the tracker in
columns 16 to 84 and rows 24 to 64, and the multipliers of both arrays on their rows.
``RUNS=proc_chain SPEED=N SEED=S bash runs/ooc-hc-array/run.sh`` ran for both grades
and seeds 1 and 2, four runs side by side, on the sources of ``26ff0c7``.

==== ============ ============== =========================================
Seed Grade 8      Grade 7        Worst path
==== ============ ============== =========================================
1    138.56 MHz   133.23 MHz     high-band queue into the tracker's
                                 lag-entry enable (grade 8), tracker
                                 integrator into the lag entry (grade 7)
2    149.48 MHz   125.87 MHz     high-band queue valid into the tracker's
                                 lag-entry enable (grade 7)
==== ============ ============== =========================================

The chain meets 133 MHz on seed 1 of both grades and on seed 2 of grade 8, where it
reached 110.84 and 111.88 MHz without regions, and it routes in about two minutes
where it took 8.5 minutes. On grade 7 seed 1 the margin is 0.2%. The loss against
the slowest unit alone is now 13% on grade 8 (138.56 against 159.49 MHz, seed 1)
and 3.5% on grade 7 (133.23 against 138.03 MHz). The worst paths run 5.2 ns to
6.5 ns of routing inside the tracker region, from the queue slices of the chain
into the tracker's control:

.. code-block:: text

   Info:    routing  1.17  1.63 Net hes_valid (52,64) -> (53,56)
   Info:    routing  1.79  3.63 Net hes_first_LUT4_B_Z[3] (53,56) -> (52,33)
   Info:    routing  1.49  5.32 Net u_tracker.count_next_LUT4_Z_1_D[1] (52,33) -> (57,45)
   Info: 1.50 ns logic, 6.45 ns routing

These runs wrote no placement, so no picture of them is kept.

Runs that did not finish
------------------------

* ``lc_array`` on grade 8 seed 1 stayed in the static placer's spreading loop for 61
  minutes (81,409 iterations, one of its two block RAMs still overlapping) and was
  stopped by hand. Seed 2 of the same script routed (``SPEED=8 SEED=2
  RUNS=lc_array bash runs/ooc-hc-array/run.sh``).
* ``link_rx`` on seed 1 was stopped by its script after 30 minutes on both grades,
  with no routed result, as on earlier commits (``runs/ooc-link``). It was run on
  seed 5 (``SPEED=N SEED=5 TOPS=link_rx bash runs/ooc-link/run.sh``), the first
  seed that has left the spreading loop on earlier sources.

Not run
-------

Only one seed per top and grade was run, except as above. The out-of-context runs
of the arrays use the regions of ``flow/floorplan.py`` for their multipliers only, so
they do not show the competition for multiplier sites of the whole design
(``doc/floorplan.rst``). ``make ooc-both`` was not run again at ``9c5d423``, whose
change reaches only the chain.

Baseline of the 110-tap code: ``ab2ac7d``
-----------------------------------------

``make ooc-both`` on the checkout of ``ab2ac7d`` that ran the place-and-route baseline
(``runs/pnr-g8``), with the scripts and regions of the 100-tap image and seed 1. The
high-band array is built at 37 taps per pass. The run named ``hc_array_37`` was the
same top and gave the same figures, so it was dropped from ``make ooc``
(``fd39a0c``).

=============== ================== ================== ==================
Top             Target             Grade 8            Grade 7
=============== ================== ================== ==================
``hc_array``    133 MHz            172.27             150.35
``lc_array``    133 MHz            stopped (note 1)   154.18
``hfe``         133 MHz            192.64             168.10
``lfe``         133 MHz            161.81             138.03
``tracker``     133 MHz            159.49             140.63
``env_cordic``  133 MHz            216.12             188.75
``compounder``  133 MHz            180.25             153.26
``lane_rx``     133 MHz            209.03             179.63
``link_window`` 133 MHz            201.86, 242.42     174.70, 212.00
``link_rx``     133 MHz            stopped (note 2)   stopped (note 2)
``rec_match``   133 MHz            173.40, 275.03     146.50, 217.44
``eth_core``    167 MHz            222.22, 230.84     193.80, 190.08
``proc_chain``  133 MHz            151.93             stopped (note 3)
=============== ================== ================== ==================

Two figures give ``link_clk`` and ``proc_clk`` (``link_window``), ``proc_clk`` and
``ctrl_clk`` (``rec_match``), or ``eth_rx_clk`` and ``eth_tx_clk`` (``eth_core``).
Every unit that routed meets its target, and the units other than the arrays gave
exactly the figures of release 2.0, since their netlists did not change. The array at
37 taps gave the figures that release 2.0 measured for it (172.27 and 150.35 MHz).
The processing chain as one top loses 4.7% against its slowest unit on grade 8
(151.93 MHz against the tracker's 159.49 MHz).

1. ``lc_array`` on grade 8 sat in the static placer's spreading loop with one of its
   two block RAMs overlapping (iteration 83,210 after 58 minutes) and was stopped by
   hand. The compression script had no time limit then and now stops a run after 30
   minutes, as the link script does.
2. ``link_rx`` was stopped by its script after 30 minutes on both grades, as at
   release 2.0.
3. ``proc_chain`` on grade 7 was still placing after 145 minutes and was stopped by
   hand.

Release 3.0: ``e323c06``
------------------------

``make ooc-both`` in ``make full`` on a clean clone of ``e323c06``, seed 1, with the
110-tap code and the regions of the 110-tap floorplan, which now hold the multipliers
of every unit (``runs/pnr-g8``, *110-tap floorplan*).

=============== ================== ================== ==================
Top             Target             Grade 8            Grade 7
=============== ================== ================== ==================
``hc_array``    133 MHz            178.92             152.98
``lc_array``    133 MHz            177.56             151.70
``hfe``         133 MHz            193.80             156.59
``lfe``         133 MHz            161.13             141.44
``tracker``     133 MHz            162.71             134.57
``env_cordic``  133 MHz            216.12             188.75
``compounder``  133 MHz            181.49             154.97
``lane_rx``     133 MHz            209.03             179.63
``link_window`` 133 MHz            201.86, 242.42     174.70, 212.00
``link_rx``     133 MHz            stopped            stopped
``rec_match``   133 MHz            173.40, 275.03     146.50, 217.44
``eth_core``    167 MHz            222.22, 230.84     193.80, 190.08
``proc_chain``  133 MHz            163.64             134.93
=============== ================== ================== ==================

Every unit that routed meets its target on both grades. ``link_rx`` was stopped by its
script after 30 minutes in the static placer's spreading loop on both grades, as at
release 2.0, so it has no figure in this run. The margins on grade 7 are thin for the
tracker (1.2%) and the chain (1.5%). The chain as one top does not lose against its
units here: it gives 163.64 MHz on grade 8 against 161.13 MHz for ``lfe`` alone and
134.93 MHz on grade 7 against 134.57 MHz for the tracker alone. With the regions of
the 100-tap floorplan the chain gave 151.93 MHz on grade 8 (``ab2ac7d``, above).

Release 3.0: ``44339c7``
------------------------

``make ooc-both`` in ``make full`` on a clean clone of ``44339c7``, seed 1. Every unit
other than ``link_rx`` gave exactly the figures of ``e323c06`` above, since its netlist
and script did not change. ``link_rx`` is now placed with the analytic placer
(``runs/ooc-link``) and routes on both grades:

=============== ================== ================== ==================
Top             Target             Grade 8            Grade 7
=============== ================== ================== ==================
``hc_array``    133 MHz            178.92             152.98
``lc_array``    133 MHz            177.56             151.70
``hfe``         133 MHz            193.80             156.59
``lfe``         133 MHz            161.13             141.44
``tracker``     133 MHz            162.71             134.57
``env_cordic``  133 MHz            216.12             188.75
``compounder``  133 MHz            181.49             154.97
``lane_rx``     133 MHz            209.03             179.63
``link_window`` 133 MHz            201.86, 242.42     174.70, 212.00
``link_rx``     133 MHz            157.65, 206.53     143.10, 217.58
``rec_match``   133 MHz            173.40, 275.03     146.50, 217.44
``eth_core``    167 MHz            222.22, 230.84     193.80, 190.08
``proc_chain``  133 MHz            163.64             134.93
=============== ================== ================== ==================

The two figures of ``link_rx`` are ``link_clk`` and ``proc_clk``; its ``ctrl_clk``
reaches 305.53 and 267.24 MHz. Every unit meets its target on both grades. The thin
grade 7 margins of the tracker (1.2%) and the chain (1.5%) are unchanged.

Default copy at power-on
------------------------

The copy of the default codes and weights (``default_loader``) gives the two arrays and
the compounder a both-bank enable beside their ``ctrl_clk`` write port, so their netlists
change by the write decode only, and their ``proc_clk`` paths do not change. Each top
was run alone with the scripts of ``make ooc`` on seed 1 of both grades, on the sources
of the default copy, with other work sharing the machine. The earlier figures are those
of ``44339c7`` above.

=============== ========== ==================== ====================
Top             Target     Grade 8              Grade 7
=============== ========== ==================== ====================
``hc_array``    133 MHz    178.92 to 174.95     152.98 to 147.95
``lc_array``    133 MHz    177.56 to 180.12     151.70 to 152.49
``compounder``  133 MHz    181.49 to 177.62     154.97 to 154.39
``proc_chain``  133 MHz    163.64 to note 1     134.93 to 134.73
=============== ========== ==================== ====================

Every top that routed meets its target on both grades. The worst path of ``hc_array``
on grade 7 is still the code RAM output into the load register, 5.05 ns of
clock-to-output and 1.50 ns of routing:

.. code-block:: text

   Info:   clk-to-q  5.05  5.05 Source bank[1].u_code.mem.0.0.DOB13
   Info:    routing  1.38  6.43 Net code_read[45] (69,46) -> (65,51)

Its loss of 5 MHz is placement spread and not the change. On seed 2 the same top gave
143.39 MHz, and the sources before the change gave 144.63 MHz on seed 2. The chain on
grade 7 keeps its thin margin (1.3%).

1. The chain on grade 8 seed 1 was stopped by its script after 1,800 s in the router,
   with 146 arcs still overused after 139,000 iterations and the last 1,000
   iterations taking 782 s. Run again with ``OOC_LIMIT=3600``, it reached the same
   point after the same iterations and was stopped at 3,600 s with 90 arcs overused
   at 140,000 iterations. On seed 2 the chain routed at 155.09 MHz, its worst path
   inside the tracker (1.48 ns logic, 4.97 ns routing). The sources before the
   change stalled in the same way on seed 2 and were stopped at 1,800 s with 117
   arcs overused at 148,000 iterations, so the stall follows the placement and not
   the write decode.

``bash flow/synth.sh`` on the whole image gave these counts, before the change on a
copy of ``3f9fb49``:

============== ========== ==========
Cell           Before     After
============== ========== ==========
LUT4           22,501     22,608
CCU2C          6,026      6,019
TRELLIS_FF     36,582     36,711
DP16KD         38         43
MULT18X18D     126        126
============== ========== ==========

The loader alone synthesises to 147 LUT4, 5 CCU2C, 129 flip-flops and 5 DP16KD. The
other 12 fewer carry cells and 40 fewer LUT4 come from changes elsewhere in the
synthesis of the flattened image that were not traced. The image packs for the device
(``make pack``, 43 of 208 DP16KD). No place and route of the whole image was run, so
the routed ``ctrl_clk`` paths from the loader's block RAMs to the code and weight
memories are not checked.

Reset and pairing mends: ``61e0545``
------------------------------------

``make ooc-both`` in ``make full`` on a clean clone of ``61e0545``, seed 1, with the
place and route of both grades running beside it:

=============== ================== ================== ==================
Top             Target             Grade 8            Grade 7
=============== ================== ================== ==================
``hc_array``    133 MHz            174.95             147.95
``lc_array``    133 MHz            180.12             152.49
``hfe``         133 MHz            193.80             156.59
``lfe``         133 MHz            161.13             141.44
``tracker``     133 MHz            157.93             138.73
``env_cordic``  133 MHz            216.12             188.75
``compounder``  133 MHz            177.62             154.39
``lane_rx``     133 MHz            209.03             179.63
``link_window`` 133 MHz            185.74, 267.59     162.36, 230.20
``link_rx``     133 MHz            160.75, 266.95     140.31, 240.38
``rec_match``   133 MHz            165.45, 275.63     154.61, 235.13
``eth_core``    167 MHz            226.91, 227.22     181.72, 203.83
``proc_chain``  133 MHz            145.67             133.96
=============== ================== ================== ==================

Two figures give ``link_clk`` and ``proc_clk`` (``link_window``, ``link_rx``),
``proc_clk`` and ``ctrl_clk`` (``rec_match``), and ``eth_tx_clk`` and ``eth_rx_clk``
(``eth_core``). Every unit meets its target on both grades on seed 1. The tagged
pairing and the 16-bit lags of the tracker cost 3% on grade 8 and gave 3% on grade 7.
The chain as one top routes on grade 8 seed 1 again, and on grade 7 it meets 133 MHz by
only 0.7%. ``link_rx`` on grade 7 seed 3 gave 132.91 MHz in a run of its own on the
lane lock change (``runs/ooc-link``), which misses 133 MHz by 0.07%.

Pairing mend: ``aea0b89``
-------------------------

``make ooc-both`` in ``make full`` on a clean clone of ``aea0b89``, seed 1, with the
place and route of both grades running beside it:

=============== ================== ================== ==================
Top             Target             Grade 8            Grade 7
=============== ================== ================== ==================
``hc_array``    133 MHz            175.96             153.23
``lc_array``    133 MHz            180.05             stopped
``hfe``         133 MHz            189.75             163.24
``lfe``         133 MHz            163.48             143.68
``tracker``     133 MHz            158.81             137.53
``env_cordic``  133 MHz            224.37             193.69
``compounder``  133 MHz            181.49             153.92
``lane_rx``     133 MHz            209.03             179.63
``link_window`` 133 MHz            185.74, 267.59     162.36, 230.20
``link_rx``     133 MHz            160.75, 266.95     140.31, 240.38
``rec_match``   133 MHz            175.81, 270.49     146.54, 221.24
``eth_core``    167 MHz            226.91, 227.22     181.72, 203.83
``proc_chain``  133 MHz            149.75             135.59
=============== ================== ================== ==================

Every unit meets its target on grade 8, and every unit but ``lc_array`` on grade 7.
On grade 7 seed 1 the static placer of ``lc_array`` did not leave its spreading loop,
with the block RAMs still 50% overlapped at iteration 61,330, and was stopped at
1,800 s with no result::

  Info: overlap: COMB=0.1%, FF=0.0%, RAM=50.0%, MUL=0.0%
  ooc: nextpnr stopped after 1800 s for lc_array, no routed result

The record that the array carries beside its points is 13 bits wider, which is the
only change to its input. ``SEED=2 RUNS=lc_array SPEED=7 bash runs/ooc-hc-array/run.sh``
on the same sources then placed and routed it at 153.23 MHz. The tracker gives 137.53 MHz on grade 7 (3.4% over 133 MHz),
against 138.73 MHz at ``61e0545``, and the chain as one top 135.59 MHz (1.9% over). A
run of the tracker alone on ``30c3004`` gave 135.67 MHz on grade 7 and 150.35 MHz on
grade 8, its worst path from the interpolator's tap select into a multiplier input,
which the mend does not touch.
