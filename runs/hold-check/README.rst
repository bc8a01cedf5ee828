Hold check on the routed design
===============================

The hold check reads the SDF file that nextpnr-ecp5 writes after routing and
checks hold on every register-to-register path inside each clock. It exists
because nextpnr's own hold report cannot be trusted for sign-off on the ECP5.
You run it with::

   python3 flow/hold_check.py RUN/ivus_top.sdf [more SDF files] [--paths N]
       [--skew NS] [--insertion NS] [--margin NS] [--placement RUN/placed.json]

The SDF comes from ``nextpnr-ecp5 ... --sdf RUN/ivus_top.sdf``. The script exits
with 1 when a slack is below the hold margin (0.05 ns from ``6b41005``, 0 ns before,
see *Hold margin* below), when a file is missing, when the SDF holds a
construct that it does not read, when a clock pin has no single clock source, when
the netlist has a combinational loop, and when no register-to-register path is
found. It prints the clock network margins it applies, the crossings it leaves out,
the worst slack per clock source, per capture cell type and per launch cell type,
and the worst paths with their launch clock, data and capture clock pins.

What nextpnr checks
-------------------

The nextpnr source was read for the version installed here (0.11.1): the timing
analyser (``TimingAnalyser::get_route_delays``, ``walk_forward``,
``walk_backward``, ``identify_related_domains``, ``compute_slack``,
``get_min_delay_violations`` and ``timing_analysis``), its log writer
(``log_crit_paths``), the route delay of the context (``getNetinfoRouteDelay``
and ``getNetinfoRouteDelayQuad``), the SDF writer (``Context::writeSDF``), the
global promotion of the ECP5 (``insert_dcc``) and the ECP5 timing calls
(``getCellDelay``, ``getPortTimingClass``, ``getPortClockingInfo``,
``get_delay_from_tmg_db``, ``get_setuphold_from_tmg_db`` and ``getPipDelay``).
The files read were not all of the exact 0.11.1 release, so each finding below was
also seen in a run.

The ECP5 database gives the timer minimum and maximum cell delays, clock-to-output
times and setup and hold limits for the slice registers, LUT RAM, block RAM and
multipliers, and minimum and maximum pip delays. The I/O registers get a fixed 0 ns
hold. After routing, nextpnr computes a hold slack for every register input and
logs each path with a slack of zero or less as ``ERROR: Hold/min time violation``,
which makes it exit with 1. It writes no line at all when there is none, and the
report file has no hold section. Four things make the figure unsafe:

* The route delay used by the timer is the sum of the maximum pip delays, for the
  minimum as well. Only the clock-to-output time and the cell delays are minimums.
* Every net on the global clock network has a delay of 0 ns in the timer and in the
  SDF, so the skew of the global network is not modelled at all.
* A clock pin is timed only from its own net. The routing and logic before the
  global buffer, or before the last net of a fabric clock, are dropped.
* Two clocks with a common driver are related by the sum of the maximum cell delays
  between them, without routing, and that difference is added with the wrong sign
  for hold: a later capture clock raises the hold slack instead of lowering it.

Planted design
--------------

``flow/hold_plant/hold_plant.v`` counts on the pin clock and copies the count into a
second row of registers. Variant 1 clocks the second row through four LUTs and a
global buffer, variant 2 through the same LUTs without the global buffer, variant 3
clocks the counter through the LUTs instead, and variant 0 uses the pin clock for
both rows. Variants 1 and 2 must fail hold and variants 0 and 3 must pass, with the
clock network margins set to 0 so that only the traced clocks count. Variant 0 is
then checked twice more with a skew margin on each side of its 0.359 ns: 0.30 ns must
pass and 0.40 ns must fail. ``bash flow/hold_plant/run.sh build/hold/plant`` runs
``synth_ecp5 -nowidelut``, ``nextpnr-ecp5 --85k --package CABGA381 --speed 8 --placer
static --seed 1 --sdf`` and the check on each, and fails unless each verdict is right.
The four variants were first run at commit ``5c777a0``, and every row below comes from
the run at ``3f7df97`` (``make hold-plant``, which also runs the 24 unit tests in
``tests/flow``).

.. list-table::
   :header-rows: 1

   * - Variant
     - Clocks
     - nextpnr hold report
     - nextpnr exit code
     - SDF check, worst slack
     - SDF check verdict
   * - 0
     - same pin clock
     - none
     - 0
     - 0.359 ns
     - pass
   * - 1
     - capture 2.46 ns late, global
     - none
     - 0
     - -1.927 ns
     - fail, 8 paths
   * - 2
     - capture 3.57 ns late, fabric
     - none
     - 0
     - -3.033 ns
     - fail, 8 paths
   * - 3
     - launch 3.07 ns late, global
     - 6 violations of -0.11 ns
     - 1
     - 0.469 ns
     - pass
   * - 0, ``--skew 0.30``
     - same pin clock
     - none
     - 0
     - 0.059 ns
     - pass
   * - 0, ``--skew 0.40``
     - same pin clock
     - none
     - 0
     - -0.041 ns
     - fail, 5 paths

In variant 1 the capture clock reaches its registers at 5.165 ns and the launch
clock at 2.706 ns. The copied bit changes 0.763 ns after the launch edge, which is
1.696 ns before the capture edge. nextpnr relates the two clocks by 0.72 ns (four LUT delays) and
passes them. In variant 3 it logs the mirror case as a violation:

.. code-block:: text

   ERROR: Hold/min time violation for path 'posedge $glbnet$late_clk' -> 'posedge $glbnet$clk$TRELLIS_IO_IN':
   clk-to-clk -0.72 -0.72 Net  (63,47) -> (63,48)
     clk-to-q  0.33 -0.39 Source launch_TRELLIS_FF_Q_2.Q
      routing  0.51  0.12 Net launch[1] (63,47) -> (63,48)
         hold -0.23 -0.11 Source capture_TRELLIS_FF_Q_4.M

The SDF gives that net 0.434 ns at minimum and 0.513 ns at maximum, and the timer
used the maximum.

How the check works
-------------------

The SDF of nextpnr 0.11.1 holds every net arc as an ``INTERCONNECT`` of the top cell,
so the check needs no netlist. It takes the minimum of each delay triple and the
maximum of each hold limit, which is the same corner as the timer. The clock arrival
at a register is traced back from its clock pin through the interconnect and the
combinational cells to a cell without a path through it (a pad, the PLL, the clock
divider). That cell output names the clock, and a branch that ends at a register
output is taken as a clock enable. Data arrival starts at each clock-to-output arc
and runs forward through interconnect and cell arcs. The hold slack of a register
input is its earliest data arrival from the same clock, less its capture clock
arrival and its hold limit, less the clock network margin below. Paths between
edges of opposite sense are checked as if they had the same edge, which is
pessimistic by half a period.

Global clock network margin
---------------------------

nextpnr writes every net of the primary clock network with 0 ns, from the output of
the global buffer (DCCA) to each clock pin, so the SDF carries neither the skew of the
network nor its insertion delay. The check therefore looks up, for each clock pin,
the last DCCA on its clock path, and subtracts a margin that depends on where the
launch and the capture clock run:

.. list-table::
   :header-rows: 1
   :widths: 40 25 35

   * - Launch clock, capture clock
     - Margin
     - Option and default
   * - both leave a DCCA (one buffer, or two buffers of one source)
     - skew of the network
     - ``--skew``, 0.45 ns, assumed
   * - only the capture clock leaves a DCCA
     - insertion delay of the network
     - ``--insertion``, 2.5 ns, assumed
   * - only the launch clock leaves a DCCA, or neither
     - none, the SDF models the rest
     -

A launch clock that is on the network and a capture clock that is not can only make
the real hold slack larger, so that case takes no margin. ``--margin`` adds a further
figure to every path. The output names the margins, counts the checks of each kind
with their worst slack before the margin, and shows the margin in every printed path.

The *ECP5 and ECP5-5G Family Data Sheet* gives the primary clock skew and the clock
insertion delay in its external switching characteristics, but the data sheet was not
in the material at hand, and the Trellis timing database has no delay for any global
clock wire or for the DCCA. Both margins are therefore assumed and hold for both
grades:

* The skew is taken as 0.45 ns. A register near the centre of the LFE5U-85F and one
  at a corner are fed over quadrant spines and row branches of very different length,
  and a spread of a few hundred picoseconds is usual for a clock network of that
  size. 0.45 ns is the top of that range. It is meant for registers far apart, and it
  is pessimistic for neighbours on one branch, which is where the shortest paths are.
* The insertion delay is taken as at most 2.5 ns, from the centre of the die to any
  register. The RGMII receive budget in ``doc/io_timing.rst`` uses the same range.

Paths between two clock sources take no margin and are not checked. Every crossing of
the design is asynchronous and synchronised, as ``doc/clocking.rst`` lists, so a
crossing path has no hold requirement of its own, and ``make cdc`` and the routed
crossing check cover it. The output lists each pair of clock sources with the number
of endpoints that the pair reaches. Two clocks of one PLL count as two sources.

Whole design
------------

The whole design at commit ``bdafb10`` was synthesised with ``bash flow/synth.sh``
and routed with the options of ``flow/pnr.sh`` and seed 7, with ``--sdf`` added and
without ``--textcfg`` and ``--write``. nextpnr took 2,113 s, of which 417 s
placing and 1,407 s routing. nextpnr met
every clock on this seed (proc_clk 105.10 MHz, link_clk 121.49 MHz, eth_tx_clk
175.32 MHz, RGMII_RXC 182.85 MHz, ctrl_clk 88.57 MHz) and logged no hold violation.
``python3 flow/hold_check.py build/hold/full/ivus_top.sdf`` read 72,383 cells and
218,379 net arcs in 48 s and passed:

.. list-table::
   :header-rows: 1

   * - Clock source
     - Net
     - Endpoints
     - Worst hold slack
   * - ``u_pll/CLKOP``
     - proc_clk
     - 40,694
     - 0.359 ns
   * - ``u_link_div/CDIVX``
     - link_clk
     - 19,220
     - 0.359 ns
   * - ``u_pll/CLKOS``
     - ctrl_clk
     - 6,649
     - 0.359 ns
   * - ``u_pll/CLKOS2``
     - eth_tx_clk
     - 5,761
     - 0.359 ns
   * - ``RGMII_RXC$tr_io/O``
     - RGMII_RXC
     - 3,945
     - 0.359 ns
   * - ``u_pll/CLKOS3``
     - eth_tx_clk90
     - 0
     - no paths

By capture cell, the worst slack is 0.359 ns into slice registers, 0.378 ns into
LUT RAM, 0.507 ns into block RAM, 0.600 ns into I/O registers and 0.767 ns into
multipliers. 697 register inputs are reached only from other clocks and 1,114 from
no register at all (pads and constants).

Every clock of this design reaches its registers on the global network, and the
edge clock of the link reaches the I/O registers with 0 ns, so every register of
one clock has the same clock arrival in the SDF. The check therefore shows that the
shortest register-to-register path, 0.329 ns of clock-to-output and 0.261 ns of
routing, clears the 0.231 ns hold limit by 0.359 ns. It does not cover the skew
of the global network.

Release netlist on both grades
------------------------------

The netlist of commit ``827d344``, which carries the release 1.0 RTL, was synthesised
with ``make synth`` and routed with ``flow/pnr.sh`` on grade 7, seeds 1 to 4 (``make
pnr SPEED=7``), and on grade 8, seeds 1 and 3 (``bash flow/pnr.sh
build/synth/ivus_top.json build/pnr-g8-sN N 8``). Both grade 8 seeds meet every
clock, with ``proc_clk`` at 114.93 MHz and 118.72 MHz as in the release runs of
those seeds. The
check at ``d9694f0`` read each SDF (73,017 cells, 220,849 net arcs) in about 30 s
and found 77,724 register-to-register checks, every one of them between two
registers on the global network.

.. list-table:: Grade 7
   :header-rows: 1
   :widths: 7 23 14 14 12 30

   * - Seed
     - nextpnr
     - Worst slack, no clock margin
     - Worst slack, skew 0.45 ns
     - Failing checks
     - Worst path
   * - 1
     - stopped after 5,400 s while routing, 72,200 arcs left
     - no SDF
     - not checked
     -
     -
   * - 2
     - every clock met, 2,299 s
     - 0.363 ns
     - -0.087 ns
     - 5,851
     - register into a block RAM address (``u_hc_array`` code bank 1, ``ADB4``)
   * - 3
     - ``proc_clk`` 95.79 MHz, failed, 2,088 s
     - 0.363 ns
     - -0.087 ns
     - 5,858
     - register into a block RAM address (``u_eth`` line ring bank 9, ``ADB4``)
   * - 4
     - every clock met, 1,851 s
     - 0.228 ns
     - -0.222 ns
     - 5,653
     - register into a block RAM data input (``u_tracker`` line buffer, even bank,
       ``DIB7``)

.. list-table:: Grade 8
   :header-rows: 1
   :widths: 7 23 14 14 12 30

   * - Seed
     - nextpnr
     - Worst slack, no clock margin
     - Worst slack, skew 0.45 ns
     - Failing checks
     - Worst path
   * - 1
     - every clock met, 1,409 s
     - 0.359 ns
     - -0.091 ns
     - 6,128
     - register to register in the receive MAC (``u_rx_settings`` into
       ``u_rx_mac``)
   * - 3
     - every clock met, 1,158 s
     - 0.359 ns
     - -0.091 ns
     - 5,846
     - register to register in the receive MAC (``u_rx_settings`` into
       ``u_rx_mac``)

The worst slack without the clock margin is the largest skew that the routed design
tolerates. The next table counts the checks that fail at a few skew figures.

.. list-table:: Failing checks by skew
   :header-rows: 1

   * - Run
     - 0.25 ns
     - 0.30 ns
     - 0.35 ns
     - 0.36 ns
     - 0.40 ns
     - 0.45 ns
   * - grade 7, seed 2
     - 0
     - 0
     - 0
     - 0
     - 1,703
     - 5,851
   * - grade 7, seed 3
     - 0
     - 0
     - 0
     - 0
     - 1,702
     - 5,858
   * - grade 7, seed 4
     - 1
     - 1
     - 1
     - 1
     - 1,673
     - 5,653
   * - grade 8, seed 1
     - 0
     - 0
     - 0
     - 846
     - 3,952
     - 6,128
   * - grade 8, seed 3
     - 0
     - 0
     - 0
     - 804
     - 3,770
     - 5,846

Two kinds of path fail. The bulk are registers that feed a neighbouring register
directly: on grade 8, 0.329 ns of clock-to-output and 0.261 ns of routing against a
hold limit of 0.231 ns leave 0.359 ns, and on grade 7 0.379 ns, 0.283 ns and 0.268 ns
leave 0.394 ns. The worst are registers placed right beside a block RAM, whose route
into an address or data pin takes 77 ps. Into ``ADB4`` (hold limit 0.093 ns) that
leaves 0.363 ns on grade 7, and into ``DIB7`` (hold limit 0.228 ns) on seed 4 only
0.228 ns:

.. code-block:: text

   hold: path to u_proc_chain.u_tracker.line_buffer.even_bank.mem.0.0/DIB7, slack -0.222 ns
   hold:      0.150  u_proc_chain.u_tracker.line_buffer.odd_bank.mem.0.0_DIB7_TRELLIS_FF_Q/CLK
   hold:   data, clock to output 0.379
   hold:      0.606  u_proc_chain.u_tracker.line_buffer.even_bank.mem.0.0/DIB7
   hold:      0.150  u_proc_chain.u_tracker.line_buffer.even_bank.mem.0.0/CLKA
   hold:      0.228  hold limit
   hold:      0.450  global clock skew, assumed

No change to the design is proposed for these paths. In ``placed.json`` the twelve
worst paths of grade 8 seed 1 and eleven of the twelve worst of grade 7 seed 4 join
two registers of one logic tile (for example ``X73/Y25`` slice B into slice C), and
the block RAM path of seed 4 runs from ``X40/Y45`` into the block RAM at ``X40/Y46``.
Registers that close together take their clock from one branch of the network, where
the skew is far below a device-wide figure, and nextpnr has no hold repair for the
ECP5 that could lengthen thousands of routes. The fix is in the figure: confirm the primary clock skew from the
data sheet, and if the data sheet gives only a device-wide figure, take a figure for
registers on one branch from a vendor timing report before you use the margin for
sign-off. Until then the result reads as: hold is met on these runs for any skew below
the worst slack without the margin, 0.359 ns on grade 8 and 0.228 ns (seed 4) to
0.363 ns (seeds 2 and 3) on grade 7. If the confirmed figure lies between 0.228 ns and
0.363 ns, choose seed 2 or 3 over seed 4 on grade 7.

The 697 endpoints reached only from other clocks are the crossings of
``doc/clocking.rst``. The check lists 14 pairs of clock sources, the largest from
``ctrl_clk`` into ``eth_tx_clk`` (192 endpoints), and checks none of them.

Skew by placement and hold repair
---------------------------------

A single device-wide skew fails thousands of checks between neighbouring registers,
which in the real network share most of their clock path. With ``--placement`` the
check reads the bel of every cell from the ``placed.json`` that ``flow/pnr.sh``
writes, and the clock taps, spines and quadrants of the LFE5U-85F from
``ECP5/LFE5U-85F/globals.json`` in the Trellis database. It then takes the skew term
between a launch and a capture register from where they sit:

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - Launch and capture register
     - Skew term
   * - in one tile
     - 0 ns (one branch wire)
   * - on one tap tree and one spine half
     - 0.10 ns + 0.045 ns per tile of distance along the tap column and the row
       branch, at most 0.45 ns (assumed)
   * - on different tap trees or spine halves
     - 0.45 ns (assumed)

0.045 ns per tile is the slowest general routing per tile of the Trellis timing
database (a span-6 vertical wire on grade 7, 267 ps for six rows). It stands for a
clock branch wire of the same length, which the database does not time. The six
unit tests in ``tests/flow`` cover every row, and three of them fail on the check
before this change.

On the routed SDFs of ``b56fcd1`` the failing checks fell from 533, 484 and 524 to 29,
18 and 13 on grade 8 seeds 1, 2 and 4, and from 454 and 415 to 24 and 13 on grade 7
seeds 3 and 4. Every check that still failed was a direct route from a slice register
into a register, LUT RAM or block RAM input one or two columns away across the
boundary of two tap trees (columns 21 and 22, 43 and 44, 67 and 68, 86 and 87, 104
and 105) or of two spine halves (rows 46 and 47).

No placement or RTL change removes such arcs, because they occur wherever a register
feeds its neighbour across a boundary. ``flow/hold_fix.py`` therefore runs in
nextpnr after routing (``--post-route``) and lengthens them:

* Every net from a slice register is traced from each user back to the source. A user
  that is a register, LUT RAM, block RAM or multiplier input, other than a clock,
  needs 0.45 ns of routing when it sits on another tap tree, and the skew term of the
  check less 0.09 ns when it sits on the same tree. 0.09 ns is the least margin of
  clock to output over hold limit of these captures on both grades.
* A user whose route is shorter loses its own wires up to the branch point, and a free
  detour of 0.45 ns to 1.50 ns is found by a search forward from the branch point and
  backward from the sink. Free routes between neighbouring tiles are either under
  0.45 ns or above about 0.8 ns, which is why the window reaches 1.50 ns.
* When no detour enters the sink, a wire higher up the net is delayed instead,
  provided that every user below it is such a capture. When the window still has no
  detour, any detour at least 0.06 ns longer is taken.

Only arcs without logic are lengthened, by at most 1.50 ns at minimum delay, so a
detour stays far from the setup limit of every clock (the shortest period is 8 ns).
The Fmax report of nextpnr is written before the script runs and does not include the
detours. ``flow/setup_check.py`` checks setup on the repaired SDF since ``dfb2aa1``.
On the seeds of ``26ff0c7`` the detours cost up to 1.647 ns at maximum delay, leave
every clock at nextpnr's Fmax, and leave no lengthened check below 5.666 ns of slack
(``runs/setup-check``).

The table gives the hold check on the routed seeds of ``10db6be``, the RTL, LPF and
floorplan of the release. *Plain* is the route as nextpnr leaves it. *Repaired* is
the same routed design read back into nextpnr and repaired by ``flow/hold_fix.py`` of
``f366b18``, which is the script of ``make pnr`` from then on.

.. list-table:: Failing checks and worst slack with the tap-tree skew
   :header-rows: 1
   :widths: 14 18 18 30 20

   * - Run
     - Plain
     - Repaired
     - Arcs below their skew, rerouted
     - Longest detour
   * - grade 8, seed 1
     - 21, -0.048 ns
     - 0, 0.005 ns
     - 87, 85
     - 1.467 ns
   * - grade 8, seed 2
     - 21, -0.048 ns
     - 1, -0.038 ns
     - 104, 98
     - 1.499 ns
   * - grade 8, seed 4
     - 20, -0.048 ns
     - 0, 0.005 ns
     - 85, 85
     - 1.440 ns
   * - grade 7, seed 1
     - 19, -0.012 ns
     - 0, 0.013 ns
     - 27, 27
     - 1.256 ns
   * - grade 7, seed 2
     - 22, -0.012 ns
     - 2, -0.005 ns
     - 35, 33
     - 1.361 ns
   * - grade 7, seed 3
     - 35, -0.012 ns
     - 2, -0.005 ns
     - 41, 38
     - 1.469 ns
   * - grade 7, seed 4
     - 20, -0.012 ns
     - 2, -0.003 ns
     - 32, 30
     - 1.277 ns

Grade 8 seed 3 was stopped after 90 minutes in routing and has no figure here. The first
version of the script (``c923990``), with a window of 0.45 ns to 0.80 ns and no
detour above the sink, left 7 to 12 failing checks on grade 8 and 8 to 20 on grade 7.

Every arc that is still failing ends in a slice input whose every other feed is taken
by another net, and the wire above it also feeds LUT inputs, which the script does
not delay because it has no setup analysis. For example, on grade 8 seed 2:

.. code-block:: text

   hold_fix: not rerouted: u_link.g_lane[4].u_rx.payload[1] -> u_link.g_lane[4].u_rx.payload_TRELLIS_FF_Q_91/M: no free detour, route kept
   hold: path to u_link.g_lane[4].u_rx.payload_TRELLIS_FF_Q_91/M, slack -0.038 ns
   hold:   data, clock to output 0.329
   hold:      0.231  hold limit

A variant that also lengthened wires feeding logic, by at most 0.30 ns and within
half of each clock's worst setup slack after routing (from nextpnr's Fmax), was tried
on the routed seeds of ``26ff0c7`` and changed no result, so it was not kept. None of
the arcs that still fail has a logic user. Their routes are short chains in which
every wire has one free feed, for example on grade 7 seed 4:

.. code-block:: text

   X21/Y71/Q6_SLICE -> X21/Y71/Q6 -> X22/Y71/H02E0401 -> X22/Y71/M4 -> X22/Y71/M4_SLICE

Each other feed of ``H02E0401`` and ``M4`` is taken by another net, so a detour needs
another net to be moved first, which the script does not do.

``make hold-plant`` runs the repair on planted variant 0, whose plain route misses the
0.45 ns skew by 0.091 ns on 7 checks. With the repair every one of its 8 direct arcs is
rerouted and the check passes with 0.019 ns. A repair built with a required delay of
0.30 ns in place of 0.45 ns left 5 failing checks (-0.048 ns), so a repair that stops
short is caught.

Moving other nets
-----------------

From ``e96e672`` the repair no longer stops at a sink whose feeds are all taken. When
neither the detour window nor the fallback finds a free route, a second search runs
uphill from the sink and may pass through up to two wires that the router gave to
other nets. The users of such a net below the taken wire are routed again, no earlier
than before and at most 0.30 ns later, and they may take one wire of a third net in
turn, down to three nets deep. Only wires that the router placed are taken, never a
clock net, a route that the repair has already made, or a net with more than four
users below the taken wire. When any moved user finds no route, every change of that
attempt is undone. Setup after the repair is checked by ``flow/setup_check.py``
(``runs/setup-check``), which covers the later arrival of the moved users.

The table gives the hold check on the same routed seeds of ``26ff0c7``, read back into
nextpnr from ``placed.json`` and repaired by the script of ``f366b18`` (the release)
and of ``e96e672``.

.. list-table:: Failing checks and worst slack with the tap-tree skew, routes of 26ff0c7
   :header-rows: 1
   :widths: 16 22 22 40

   * - Run
     - ``f366b18``
     - ``e96e672``
     - Arcs repaired by moving other nets, users moved
   * - grade 8, seed 1
     - 0, 0.005 ns
     - 0, 0.005 ns
     - 2, 3
   * - grade 8, seed 2
     - 1, -0.038 ns
     - 0, 0.006 ns
     - 1, none (the second search found a free route)
   * - grade 8, seed 4
     - 0, 0.005 ns
     - 0, 0.005 ns
     - none
   * - grade 7, seed 1
     - 0, 0.013 ns
     - 0, 0.013 ns
     - none
   * - grade 7, seed 2
     - 2, -0.005 ns
     - 1, -0.001 ns
     - 1, 4
   * - grade 7, seed 3
     - 2, -0.005 ns
     - 0, 0.002 ns
     - 3, 9
   * - grade 7, seed 4
     - 2, -0.003 ns
     - 1, -0.001 ns
     - 1, 4

Over the seven seeds 20 users of other nets were moved, each 0.004 to 0.283 ns later
than before: 13 LUT inputs, 5 register data inputs, one clock enable and one block RAM
data input. A moved register or block RAM input arrives later, so its own hold slack
grows. On grade 7 seeds 2 and 4 one arc each is still short by 0.001 ns. For
``u_ctrl.u_mdio.captured[14]`` (seed 2) the only route into the sink takes a wire of a
net whose LUT input has no other free route, and for
``u_eth.u_core.u_rx_settings.update_data[80]`` (seed 4) the taken wire belongs to a
clock enable whose slice has every feed taken. The hold check of the run of ``e96e672`` in
``runs/pnr-g7`` and ``runs/pnr-g8`` is the figure of record, and these reloaded routes
are the evidence for the change only.

A search that took two wires of one net could free the lower one with the upper one
and then stop on a wire that no longer had a net, which would end the nextpnr run.
It did not happen on these seeds. The guard that skips such a wire was added after
the run of ``e96e672``, and with it the seven reloaded seeds give the figures of the
table above. A variant that let every moved net take two wires and tried 24 routes
in place of 12 left grade 7 seeds 2 and 4 as they are.

Moving a capture register
-------------------------

In ``make pnr-both`` at ``5227dc0`` grade 8 seed 1 fails one check, and the repair
logs it as having no detour:

.. code-block:: text

   hold_fix: not rerouted: u_proc_chain.u_tracker.line_buffer.write_data[27] -> u_proc_chain.u_tracker.line_buffer.odd_bank.mem.0.0_DIB9_TRELLIS_FF_Q/M: no free detour, route kept
   hold: path to u_proc_chain.u_tracker.line_buffer.odd_bank.mem.0.0_DIB9_TRELLIS_FF_Q/M, slack -0.046 ns

The launch register ``write_hold_TRELLIS_FF_Q_26`` is placed at ``X44/Y47/SLICED.FF1``
and the capture register at ``X43/Y47/SLICED.FF1``, across the tap boundary of columns
43 and 44. The route ``Q7``, ``H01W0000``, ``M7`` takes 0.306 ns. Every other feed of
``X43/Y47/M7`` is held by another net:

.. list-table::
   :header-rows: 1

   * - Feed of ``M7``
     - Delay
     - Net
     - Users
   * - ``X44/Y47/H02W0201``
     - 0.106 ns
     - ``line_buffer.beat_first_LUT4_D_1_Z``
     - 16
   * - ``X43/Y47/H00L0000``
     - 0.007 ns
     - ``line_buffer.even_word_q[40]``
     - 12
   * - ``X43/Y47/H00L0100``
     - 0.007 ns
     - ``line_buffer.g_set[2].pick[29]``
     - 16
   * - ``X43/Y47/H00R0000``
     - 0.162 ns
     - ``line_buffer.beat_first_LUT4_D_2_Z``
     - 16
   * - ``X43/Y47/H00R0100``
     - 0.162 ns
     - ``line_buffer.beat_env[15]``
     - 7
   * - ``X43/Y47/H02E0201``
     - 0.100 ns
     - ``line_buffer.even_word_q[9]``
     - 12
   * - ``X43/Y47/H02W0201``
     - 0.096 ns
     - ``line_buffer.even_bank.mem.0.0_DOA8[0]``
     - 1
   * - ``X42/Y47/H02E0201``
     - 0.097 ns
     - ``line_buffer.even_bank.mem.0.0_DOA9[0]``
     - 2

The search that moves other nets finds no route that takes at most two wires of other
nets in the window of 0.45 ns to 1.50 ns.
In the fallback window it finds one route of 0.433 ns over ``X43/Y47/H02W0501``
(``g_set[2].pick[27]``) and ``H00R0100`` (``beat_env[15]``). The LUT input
``C`` of ``interp_late.g_tap[3].u_mult.b_LUT4_Z_14_D_LUT4_Z_D_LUT4_Z_1`` that
``pick[27]`` feeds then has no other route, because each of its own detours needs a
wire of ``beat_env[11]`` or ``even_word_q[53]``, and the users of those nets find no
route within their 0.30 ns in turn. The slices of ``X43/Y47`` with a free flip-flop (B and C) have a clock
enable net, and the capture register has a constant clock enable, so it cannot move
within its tile.

From ``cfde9b6`` the repair places such a register on another free flip-flop site when
no detour is found. It takes a register fed on ``M`` without CE or LSR nets whose
output feeds only register, RAM or multiplier inputs. It tries the 24 nearest free
sites within two tiles, keeps a site only when nextpnr finds the slice and tile legal
(one clock and LSR per tile, one clock enable per slice, ``M`` not used by a wide
multiplexer), and routes the clock, the data input and every output user again. Each
data arc must meet the hold need of its new pair of tiles and stay within 1.50 ns.
When one net has no route, every change is undone. The cell, its parameters and its
nets are unchanged, so the logic is the same, and only its bel and routes differ.

nextpnr saves the attributes of a design when routing ends, before the post-route
script runs, so ``placed.json`` carries the routes of the router and not the detours.
A reloaded ``placed.json`` is therefore repaired from the router's routes again. The
repair writes a moved register's new bel into ``NEXTPNR_BEL``, which the hold and setup
checks read, but its saved routes still start at the old site. A reload of such a
file stops with an error, because the repair checks that the routes of every register
start at its output. The repaired ``placed.json`` of grade 8 seed 1 below, read back
once more, stops with nextpnr exit code 125 and writes no SDF:

.. code-block:: text

   RuntimeError: hold_fix: routes of u_proc_chain.u_tracker.line_buffer.odd_bank.mem.0.0_DIB9 do not start at u_proc_chain.u_tracker.line_buffer.odd_bank.mem.0.0_DIB9_TRELLIS_FF_Q/Q; a placement written after a register was moved cannot be repaired again

The table gives the eight routed seeds of ``5227dc0``, read back from ``placed.json``
and repaired by the script of ``5227dc0`` and of ``cfde9b6``. Every figure comes from
reloaded routes, whose carry chains are timed pessimistically (R48), so the setup
figures are not those of ``runs/pnr-g8`` and ``runs/pnr-g7``.

.. list-table:: Reloaded routes of 5227dc0, hold with the tap-tree skew and setup
   :header-rows: 1
   :widths: 14 20 20 22 24

   * - Run
     - Hold, ``5227dc0``
     - Hold, ``cfde9b6``
     - Arcs below their skew, rerouted (``cfde9b6``)
     - Setup worst slack, ``proc_clk``, both scripts
   * - grade 8, seed 1
     - 1, -0.046 ns
     - 0, 0.001 ns
     - 93, 93 (one register moved)
     - 2.175 ns, 127.80 MHz
   * - grade 8, seed 2
     - 0, 0.006 ns
     - 0, 0.006 ns
     - 68, 68
     - 2.071 ns, 126.12 MHz
   * - grade 8, seed 3
     - 0, 0.001 ns
     - 0, 0.001 ns
     - 91, 91
     - 2.000 ns, 132.15 MHz
   * - grade 8, seed 4
     - 0, 0.004 ns
     - 0, 0.004 ns
     - 94, 93
     - 1.522 ns, 117.95 MHz
   * - grade 7, seed 1
     - 0, 0.003 ns
     - 0, 0.003 ns
     - 27, 27
     - 0.753 ns, 108.14 MHz
   * - grade 7, seed 2
     - 0, 0.002 ns
     - 0, 0.002 ns
     - 26, 26
     - 0.716 ns, 107.71 MHz
   * - grade 7, seed 3
     - 0, 0.002 ns
     - 0, 0.002 ns
     - 30, 30
     - 1.061 ns, 116.39 MHz
   * - grade 7, seed 4
     - 0, 0.003 ns
     - 0, 0.003 ns
     - 33, 33
     - 0.281 ns, 102.89 MHz

On grade 8 seed 1 the register moved from ``X43/Y47/SLICED.FF1`` to
``X44/Y45/SLICEA.FF0``, and its data input now arrives 0.844 ns after the launch
output:

.. code-block:: text

   hold_fix: u_proc_chain.u_tracker.line_buffer.write_data[27] -> u_proc_chain.u_tracker.line_buffer.odd_bank.mem.0.0_DIB9_TRELLIS_FF_Q/M: 0.306 ns -> 0.844 ns, register moved from X43/Y47/SLICED.FF1 to X44/Y45/SLICEA.FF0, 3 users of its output routed again

.. list-table:: Checks of the moved register, grade 8 seed 1, reloaded
   :header-rows: 1

   * - Endpoint
     - Hold slack
     - Setup slack
   * - ``odd_bank.mem.0.0_DIB9_TRELLIS_FF_Q/M`` (its data input)
     - 0.497 ns
     - 8.581 ns
   * - ``even_bank.mem.0.0/DIB9``
     - 0.197 ns
     - 8.807 ns
   * - ``odd_bank.mem.0.0/DIB9``
     - 0.386 ns
     - 8.582 ns
   * - ``odd_bank.mem.0.0_DOB9_TRELLIS_FF_Q/M``
     - 0.873 ns
     - 8.156 ns

Every other seed gives the same hold and setup figures with both scripts, because no
other arc reaches the new step. Grade 8 seed 4 keeps one arc without a detour
(``u_rx_settings.u_handshake.held[93]`` into ``dst_data_TRELLIS_FF_Q_57/M``). Its
register has CE and LSR nets and is not moved, and the arc crosses from one clock to
another, so the hold check does not time it. The bitstream of the repaired grade 8
seed 1 was written from the same reloaded run and packs with ``ecppack``. The four
repair tests in ``tests/flow/test_hold_fix.py`` run the script on a model of the
routing graph: a boxed-in capture register must move to the legal free site, a
register without a routable site and one with a clock enable must be left exactly as
they were, and routes that miss their driver must stop the repair. The first and the
last fail on the script of ``5227dc0``.

Hold margin
-----------

From ``6b41005`` the check and the repair take a hold margin of 0.05 ns on every path
within one clock, on top of the assumed skew and insertion delay. ``doc/clocking.rst``
(*Hold*) gives the figure and its reason. The check fails any path below it, lists
each such path with its launch and slack, and prints the worst slack with and without
the margin. The repair adds the margin to what it asks of an arc within one tap tree,
says for an arc that stays short by how much and why, and counts the arcs detoured and
the registers moved. ``flow/report.py`` joins both into one hold line per seed.

Worst slack of the earlier runs
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.0 met hold by 0.001 ns to 0.006 ns, which looked as if a margin would undo
it. That figure was a bound and not the slack. The check took the skew of the tap tree
only on checks that failed with the full 0.45 ns, so a passing check between two tiles
of one tap kept the full skew. Those are the arcs that the repair lengthens to the tap
figure less 0.09 ns, which leaves a few picoseconds against the full skew. From
``49d568f`` the check also refines the passing checks in order of slack until no check
with the full skew can be lower than the worst refined one, so the worst slack is that
of the tap model. Failing counts do not change. The routed seeds of ``4ac3973``
(``make pnr-both`` of release 2.0), checked again at ``49d568f``:

.. list-table::
   :header-rows: 1

   * - Run
     - Worst slack printed at ``4ac3973``
     - Worst slack at ``49d568f``, without the margin
     - With the 0.05 ns margin
   * - grade 8, seed 1
     - 0.001 ns
     - 0.097 ns
     - 0.047 ns, pass
   * - grade 8, seeds 2 to 4
     - 0.004 to 0.006 ns
     - 0.098 ns
     - 0.048 ns, pass
   * - grade 7, seeds 1 to 4
     - 0.002 to 0.003 ns
     - 0.126 ns
     - 0.076 ns, pass

The worst checks are now arcs across two tap trees that the repair lengthened to
0.45 ns: 0.45 ns of routing plus 0.329 ns of clock to output, less the 0.231 ns hold
limit and the 0.45 ns skew, leaves 0.098 ns on grade 8. The old release therefore met
the margin. From ``6b41005`` the repair asks for it on every arc that it lengthens, and
an arc that stays below that need is logged with its shortfall, so the margin no longer
rests on the slack that the 0.45 ns happens to leave.

Arcs between clocks
~~~~~~~~~~~~~~~~~~~

The repair lengthened arcs whose capture register runs on another clock, which the
check does not time (R54). In the ``hold_fix.log`` of the eight seeds of ``4ac3973``,
25 of the 462 lengthened arcs crossed clocks: 1, 6, 0 and 11 on grade 8 seeds 1 to 4,
and 1, 4, 1 and 1 on grade 7. They are handshake and register-peek data, first stages
of bit synchronisers and one Gray-code synchroniser. Every one but an ARP handshake
from ``RGMII_RXC`` into ``eth_tx_clk`` has ``ctrl_clk`` on one side. The one arc that grade 8 seed 4 logged as not rerouted
(``u_rx_settings.u_handshake.held[93]``) is one of them. From ``6b41005`` the repair
traces the clock of the launch register and of the capture input through global
buffers and LUTs to its source, as the check does, and leaves an arc between two
sources as routed, with a line in ``hold_fix.log``. A capture whose clock it cannot
tell (LUT RAM) is repaired as before, and so is an arc into a block RAM with either
clock on the launch clock.

The first version (``6b41005``) took a DIB input of a block RAM as a CLKB input. In
the 36-bit mode the DIB inputs are written on CLKA, and the SDF times them so. On
grade 7 seed 1 it left ``lcode_wr_data[21]`` into a low-band code bank (``DIB3``,
0.251 ns from ``ctrl_clk``) as routed, and the check failed it:

.. code-block:: text

   hold: below margin: u_proc_chain.u_lc_array.bank[1].u_code.mem.0.0/DIB3 slack -0.098 ns, -0.048 ns without the margin, from u_ctrl.u_regs.lcode_wr_data_TRELLIS_FF_Q_20/Q, global clock skew 0.450 ns

``3f56855`` takes both clocks of a block RAM. The tests in ``tests/flow`` cover an arc
into another PLL output, which is left alone, one into a second buffer of the same
output, which is repaired, and a block RAM written on the launch clock, which is
repaired and which fails on the script of ``6b41005``.

Planted move and connectivity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make hold-plant`` at ``48145cc`` plants a capture register that only a move can
repair. A third row of registers makes every second-row register feed registers alone,
and ``flow/hold_plant/box_in.py`` runs before the repair. It takes the second-row
register with the shortest input from another tile and binds every free feed of that
route with a locked strength, which the repair neither uses nor moves. The check runs
with ``--no-taps``, the full skew between any two tiles, as the repair does with
``HOLD_FIX_EVERY_TREE``.

.. list-table::
   :header-rows: 1

   * - Step
     - Required
     - Result at ``48145cc``
   * - plain route
     - fail on the boxed-in input
     - fail, ``capture_TRELLIS_FF_Q_3/M`` -0.096 ns (-0.046 ns without the margin)
   * - box and repair
     - register moved, pass
     - moved from ``X62/Y48/SLICED.FF1`` to ``X62/Y48/SLICEA.FF0``, 0.306 ns to
       0.633 ns, worst slack 0.055 ns
   * - box and repair, ``HOLD_FIX_MOVE=0``
     - fail (required failure)
     - fail, the same input -0.096 ns, logged as 0.144 ns short with moves off
   * - connectivity after the move
     - equal to the snapshot
     - pass, 45 cells, 54 nets, 135 ports
   * - copy with the moved input on its own output net
     - fail
     - fail, 3 differences

.. code-block:: text

   hold-plant: boxed in capture_TRELLIS_FF_Q_3 at X62/Y48/SLICED.FF1, launch[2] into M over 0.306 ns: 17 free feeds taken, 10 held by other nets
   hold_fix: launch[2] -> capture_TRELLIS_FF_Q_3/M: 0.306 ns -> 0.633 ns, register moved from X62/Y48/SLICED.FF1 to X62/Y48/SLICEA.FF0, 1 users of its output routed again
   hold_fix: not rerouted: launch[2] -> capture_TRELLIS_FF_Q_3/M: 0.306 ns of routing against 0.450 ns needed (short by 0.144 ns); no free detour, no route over 2 wires of other nets, and register moves are off (HOLD_FIX_MOVE=0); route kept
   netlist: cell capture_TRELLIS_FF_Q_3 connections: M 'launch[2]' -> 'capture[2]'

The repaired variant 0 of the plant keeps 0.064 ns with the margin and the full skew,
and its connectivity matches as well.

Connectivity of the routed design
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

nextpnr can write a design only once, after every post-route script, so no ``--write``
before the repair exists. The repair therefore writes a snapshot from nextpnr's own
data before its first change (``HOLD_FIX_NETLIST``): every cell with its type,
parameters and port-to-net connections, and every net with its driver and users.
``flow/netlist_compare.py`` reads the design that nextpnr writes with ``--write``
after the repair, through its own reader of the JSON file, and compares the two.
``flow/pnr.sh`` runs it on every seed and ``flow/report.py`` counts a seed that differs
as failing. The snapshot is the packed design that nextpnr placed and routed, not the
synthesis netlist, so the check covers the repair and not the packer. Attributes, bels
and routes are left out, because those are what the repair may change.

Whole design with the margin
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make pnr SPEED=7 SEEDS=1`` and ``make pnr SPEED=8 SEEDS=1`` ran side by side on a
clean copy of ``3f56855`` (grade 7 in 1,111 s, grade 8 in 1,121 s). The netlist is
byte for byte that of ``make pnr-both`` at ``ab2ac7d``, the last commit before this
work, and placement and routing before the repair are the same as in that run, so it
is the run before. Its ``hold.log`` was written with the check of ``ab2ac7d``, so its
figures below come from the check of ``49d568f`` on its SDF and placement. The first
grade 7 run, at ``6b41005``, is the failure described under *Arcs between clocks*.
``make pnr SPEED=8 SEEDS=2`` ran on a copy of ``6b41005`` into which the repair of
``3f56855`` was copied while the router was still running, so that it ran that repair
(3,098 s, 90 minutes allowed). Its ``hold.log`` comes from the check of ``6b41005``,
which printed 0.001 ns with the margin, and the figures below come from the check of
``71ee508`` on its SDF. Every seed exits ``make pnr`` with 1, because ``flow/report.py
--require-pass`` asks for the committed seed and one other.

``flow/report.py`` of ``71ee508`` on the three run folders, and the check of
``71ee508`` on the SDF of grade 8 seed 2:

.. code-block:: text

   report: run              hold worst  no margin  failing  arcs  detoured  moved  short  crossings
   report: grade 7 seed 1      0.076 ns   0.126 ns        0    29        29      0      0          1
   report: grade 8 seed 1      0.034 ns   0.084 ns        0    80        80      0      0          3
   report: grade 8 seed 2      0.001 ns   0.051 ns        0    71        70      0      1          0
   report: 3 of 3 runs meet every clock, hold and setup after the repair too
   hold: PASS /var/cache/ivus-hold/pnr-g8-s2/ivus_top.sdf: worst slack 0.035 ns, 0 failing checks, worst slack without the 0.050 ns margin 0.085 ns, global clock skew margin 0.450 ns
   netlist: PASS every cell type, parameter and connection (324745 ports) and every net driver and user are the same

.. list-table:: Hold with the 0.05 ns margin, before and after
   :header-rows: 1
   :widths: 16 20 16 16 32

   * - Run
     - Repair
     - Worst slack, with and without the margin
     - Failing checks
     - Arcs detoured, registers moved, arcs between clocks
   * - grade 7, seed 1
     - ``ab2ac7d``
     - 0.076 ns, 0.126 ns
     - 0
     - 29 (1 between clocks), 0
   * - grade 7, seed 1
     - ``6b41005``
     - -0.098 ns, -0.048 ns
     - 1
     - 28, 0, 2 left (one of them a block RAM on the launch clock)
   * - grade 7, seed 1
     - ``3f56855``
     - 0.076 ns, 0.126 ns
     - 0
     - 29, 0, 1 left
   * - grade 8, seed 1
     - ``ab2ac7d``
     - 0.034 ns, 0.084 ns
     - 0
     - 83 (3 between clocks), 0
   * - grade 8, seed 1
     - ``3f56855``
     - 0.034 ns, 0.084 ns
     - 0
     - 80, 0, 3 left
   * - grade 8, seed 2
     - ``ab2ac7d``
     - 0.035 ns, 0.085 ns
     - 0
     - 70 and 1 short (none between clocks), 0
   * - grade 8, seed 2
     - ``3f56855``
     - 0.035 ns, 0.085 ns
     - 0
     - 70 and 1 short, 0, 0 left

Every clock meets its target on the three seeds. On grade 7 seed 1 and grade 8 seed 1
the Fmax and the setup slack after the repair are those of the run before
(``proc_clk`` 108.46 MHz and 0.780 ns on grade 7, 125.47 MHz and 2.030 ns on grade 8).
Grade 8 seed 2 gives ``proc_clk`` 129.28 MHz and 2.265 ns after the repair, and its
routed crossings pass. The connectivity check passes on all three: 75,899 cells,
94,710 nets and 324,745 connected ports. No register was moved.

On grade 8 seed 2 one arc stayed short, and the repair says why:

.. code-block:: text

   hold_fix: not rerouted: u_proc_chain.u_hc_array.segment[1].history[354] -> u_proc_chain.u_hc_array.segment[1].history_TRELLIS_FF_Q_503/M: 0.437 ns of routing against 0.450 ns needed (short by 0.013 ns); no free detour, no route over 2 wires of other nets, and the register cannot move, it has CE; route kept

The check passes it at 0.035 ns with the margin, since 0.45 ns asks about 0.04 ns more
than the margin needs across tap trees. It is the worst check of that seed. The run of
``ab2ac7d`` leaves the same arc short (``no free detour, route kept``, without a
reason) and has the same worst slack under the check of ``71ee508``, 0.005 ns under its
own check.

The worst slack is the same before and after, because the worst checks are not arcs
that the margin changes. On grade 7 they are direct arcs across two tap trees that
the router left at 0.465 ns, above the 0.45 ns that the repair asks, so the repair
does not touch them (0.465 ns, 0.379 ns clock to output, less the 0.268 ns hold limit,
0.45 ns skew and the margin leaves 0.076 ns). On grade 8 the worst (``u_ctrl.u_table.u_ram`` DIA0 register,
0.034 ns) is an arc that found no detour between 0.45 ns and 1.50 ns and took the
fallback, 0.314 ns to 0.426 ns, in both runs (0.436 ns in the SDF, a difference
between the repair's sum of pip delays and the SDF writer that was not looked into).
The repair logged it as an ordinary detour. From ``71ee508`` such an arc is logged as below its need with its shortfall.

The routed crossing check (``flow/cdc_check.py --routed``) fails on grade 7 seed 1 in
both runs: ``ctrl_clk`` into ``eth_tx_clk`` is 8.02 ns against 8 ns. That figure is
nextpnr's, taken before the repair, and the same in the run before, so it does not
come from this work. It is listed under *Not checked*.

Not checked
-----------

* The skew and insertion delay of the global clock network, which nextpnr writes as
  0 ns. Both margins are assumed (0.45 ns and 2.5 ns), as are the tap-tree figures
  (0.10 ns and 0.045 ns per tile), and must be confirmed from the family data sheet or
  a vendor timing report.
* Setup after the hold repair, in this record. It is checked in ``runs/setup-check``.
* The search that moves other nets, on a planted case. The move of a capture register
  is planted in ``make hold-plant`` from ``48145cc``. Neither was exercised by the runs
  of ``3f56855``, which moved no register.
* A moved register in the bitstream beyond packing. The connectivity of the repaired
  design is compared with the design before the repair on every seed from
  ``6b41005``, but no simulation of the repaired netlist was run, and the comparison
  covers the packed design, not the packer.
* The hold margin itself. 0.05 ns rounds up a 5% derate of the shortest repaired data
  path and is not taken from a vendor figure.
* ``make pnr`` on grade 8 seed 2, the committed seed, with the whole new flow from a
  clean copy (see above), and grade 7 seeds 2 to 4 and grade 8 seeds 3 and 4.
* The routed crossing bound of ``ctrl_clk`` into ``eth_tx_clk`` on grade 7 seed 1 of
  ``ab2ac7d``, 8.02 ns against 8 ns, which fails ``flow/cdc_check.py --routed`` before
  and after this work.
* The I/O registers as nextpnr writes them. Every IOLOGIC output has a generic
  clock-to-output of 500 ps and every IOLOGIC data input a hold limit of 0 ps, while
  the Trellis database gives 281 ps (grade 8) and 318 ps (grade 7) for IDDRX1F and
  353 ps and 403 ps for IDDRX2F. The paths from the link IDDRX2F outputs into the
  fabric keep 0.365 ns or more after the 0.45 ns margin on every run, so they still
  pass with the shorter clock-to-output. The delayed pad data of each link lane
  (``INDD`` into ``DI`` of its own IOLOGIC) shows as a register path with 0.600 ns
  before the margin, which is how the 0.600 ns into I/O registers above arises. It is
  not a register path, and the link budget in ``doc/io_timing.rst`` covers it.
* Hold between clocks and inside the I/O registers between the edge clock and
  ``link_clk``. The crossings are covered by ``make cdc`` and the routed crossing
  check.
* Grade 7 seed 1 of ``827d344``, which stopped at the 90-minute limit while routing
  and wrote no SDF, and grade 8 seeds 2 and 4, which were not routed for this record.

Release 3.0 run: ``e323c06``
----------------------------

``make pnr-both`` on a clean clone of ``e323c06`` gives one hold line per routed seed
from ``flow/report.py``::

  report: run              hold worst  no margin  failing  arcs  detoured  moved  short  crossings
  report: grade 8 seed 2      0.061 ns   0.111 ns        0    85        85      0      0          0
  report: grade 7 seed 3     -0.062 ns  -0.012 ns        1    37        36      0      1          2

Grade 8 seed 2, the committed seed, meets hold with the 0.05 ns margin. Grade 7 seed
3 misses on one arc into the tracker's line buffer
(``u_proc_chain.u_tracker.line_buffer.even_bank.mem.0.1_DOB8_TRELLIS_FF_Q/M``), 0.123 ns
short of its need, with no free detour, no route over two wires of other nets and a
register that cannot move because its output feeds logic. It misses even without the
margin (-0.012 ns). The connectivity comparison passed on both seeds. Grade 8 seed 3
was stopped by the 90-minute limit during the repair, and the other five seeds in
routing, so they have no hold figure (``runs/pnr-g8``, ``runs/pnr-g7``).
