RGMII receive alignment
=======================

From ``227116c`` each of ``RGMII_RXD[3:0]`` and ``RGMII_RX_CTL`` passes a DELAYF
before its IDDRX1F, and ``u_rx_align`` in ``eth_core`` trains the shared tap count and
the nibble pairing as the interface document describes under *Receive alignment*.
This record gives the synthesis, packing and out-of-context figures of that logic.
The RTL is that of ``227116c`` in every run below.

Out of context
--------------

``eth_core`` now holds ``u_rx_align``. The DELAYF and IDDRX1F cells stay outside the
unit, because nextpnr can place them only next to a pad. You can repeat a run with::

    bash runs/ooc-eth/run.sh build/ooc-g7/eth SEED 7

The script takes the image's ``RAM_OUTPUT_REGISTER`` setting (1) and the clock
targets of ``runs/ooc-eth/clocks.py`` (166.7 MHz for both Ethernet clocks).

===== ==== ======== ======== ======== ========
Grade Seed eth_tx   eth_rx   proc     ctrl
===== ==== ======== ======== ======== ========
8     1    226.76   227.95   202.10   279.33
8     2    207.21   214.73   207.60   235.85
8     3    225.68   225.12   191.83   257.93
8     4    225.58   230.63   200.28   272.55
7     1    195.16   193.09   166.44   232.50
7     2    189.47   205.38   169.00   232.72
7     3    182.02   191.50   177.34   241.20
7     4    185.05   191.68   178.44   235.90
===== ==== ======== ======== ======== ========

All figures are nextpnr's maximum frequencies in MHz after routing. Every clock meets
its target on all eight runs, ``eth_rx_clk`` by 14.9% at worst (grade 7 seed 3,
191.50 MHz). Hold was not checked on these runs.

Only on grade 8 seed 1 does the worst ``eth_rx_clk`` path lie in ``u_rx_align``. It
runs from a state flop through the frame verdict and the aligned flag into the enable
of a state flop, five LUTs in 4.39 ns (1.29 ns logic, 3.09 ns routing). On the other
seven runs the worst path starts at the request ring or at the receive MAC's capture
register and ends in the MAC's end-of-frame flags or the ring's read address
(5.22 ns at most, grade 7 seed 3). The frame verdict of ``u_rx_align`` is registered
in two steps (FCS compare, then the verdict), and its longest carry chains are the
16-bit scan count, whose saturation flag is registered a cycle ahead, and the 7-bit
tap and byte counts.

The cross-cycle settings take 8k + 7 taps from ``5227dc0``. The same script on a clean
clone of ``f73bb9d``, whose RTL is that of ``5227dc0``, gave on seeds 1 and 2:

===== ==== ======== ======== ======== ========
Grade Seed eth_tx   eth_rx   proc     ctrl
===== ==== ======== ======== ======== ========
8     1    230.84   222.22   189.07   271.44
8     2    229.73   229.73   173.46   283.45
7     1    190.08   193.80   167.48   232.67
7     2    196.97   193.87   169.46   203.05
===== ==== ======== ======== ======== ========

Every clock meets its target, ``eth_rx_clk`` by 16.2% at worst (grade 7 seed 1).

Cells
-----

=========== ================ ================ ================ ================
Cell        eth_core         eth_core         whole design     whole design
            ``b94de3f``      ``227116c``      ``b94de3f``      ``227116c``
=========== ================ ================ ================ ================
LUT4        2,269            2,479            22,066           22,310
TRELLIS_FF  4,409            4,625            35,580           35,851
CCU2C       470              498              5,910            5,918
DP16KD      18               18               38               38
=========== ================ ================ ================ ================

The ``eth_core`` columns come from the synthesis step of ``runs/ooc-eth/run.sh``,
the whole-design columns from ``flow/synth.sh`` (``make synth``).

Packing
-------

``make pack`` passes. nextpnr packs each DELAYF with the IDDRX1F that it feeds into
one IOLOGIC (mode ``IDDRX1_ODDRX1``, with ``LOADN``, ``MOVE``, ``DIRECTION`` and
``CFLAG`` connected and ``DELAY.DEL_VALUE`` 0):

=================== ===================================== ==================
Pin                 DELAYF                                IOLOGIC
=================== ===================================== ==================
``RGMII_RXD[0]``    ``u_eth.u_rx_io.g_pin[0].u_delay``    X126/Y44/IOLOGICA
``RGMII_RXD[1]``    ``u_eth.u_rx_io.g_pin[1].u_delay``    X126/Y44/IOLOGICB
``RGMII_RXD[2]``    ``u_eth.u_rx_io.g_pin[2].u_delay``    X126/Y41/IOLOGICC
``RGMII_RXD[3]``    ``u_eth.u_rx_io.g_pin[3].u_delay``    X126/Y41/IOLOGICD
``RGMII_RX_CTL``    ``u_eth.u_rx_io.g_pin[4].u_delay``    X126/Y44/IOLOGICD
=================== ===================================== ==================

The packed design uses 19 IOLOGIC: eight lanes, five receive and six transmit cells.
The table was read from the packed netlist of ``nextpnr-ecp5 --pack-only --write``
on the netlist of ``make synth``, grade 8, which is not part of the flow.

Checks
------

At ``227116c`` and ``2914bbd`` these passed: ``make lint``, ``make pins``, ``make
cdc`` (183 crossings, as before, and the planted crossing caught) and ``make unit``
(6 of 6 suites, the Ethernet suite 19 of 19). The crossing check takes the clock of
each DELAYF from the IDDRX1F that it feeds (``8d90dca``). A copy of the tree whose
``MOVE`` passes through a ``ctrl_clk`` flop gives six unlisted crossings.

The Ethernet unit benches force tap 0 and same-cycle pairing, because their cases
send no training frames, so they do not exercise the alignment.

``make smoke`` fails at ``227116c``, as every top-level case will until the
testbench's host sends training frames. The scan steps through settings whose
sampling edge lies outside the data window, and the IDDRX1F model stops the run at the
first setup violation (1,082 µs into the smoke case, grade 7 window). No datagram had
left by then.

Not run
-------

* The whole design was not placed and routed, so the DELAYF control paths from the
  fabric to the IOLOGIC cells and the receive paths through the DELAYF are not
  timed, and the 50 ps pad-to-IDDRX1F figure of the I/O timing document predates
  the DELAYF.
* No testbench in the repository trains the delay. The alignment was exercised only
  by a bench that is not committed, with the IDDRX1F and DELAYF models, at clock
  delays of 0.2 to 5.5 ns.
* Hold was not checked out of context.
