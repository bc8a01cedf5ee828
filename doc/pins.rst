Pin and bank plan
=================

The receive image uses four banks of the LFE5U-85F in CABGA381. The PIM connector
enters on the left, so the eight link lanes and the forwarded clock sit in bank 6
and the command pair and the encoder in bank 7, both at 2.5 V. The RGMII PHY is on
the right in bank 2 at 2.5 V. The oscillator, the board reset and the status lamps
are in bank 0 at 3.3 V. Banks 1, 3 and 4 carry no port, and bank 8 is left to the
configuration interface.

The plan is the same on both speed grades. The grade 7 image (release 2.0) and the
grade 8 image are built from one netlist and one ``constraints/ivus.lpf``, which
holds no setting that depends on the grade. The grade enters the flow only as the
``--speed`` option of nextpnr in ``flow/pnr.sh``, so a board laid out for one grade
takes the other unchanged.

The sites are set in ``constraints/ivus.lpf``, and ``flow/check_pins.py`` checks on
every ``make test`` that each port of ``ivus_top`` has a site and an I/O standard,
that no site is shared, that the complement pin of each LVDS pair is free, that a
true LVDS output sits on an A/B pair of bank 2, 3, 6 or 7, that the PIM pairs are on
the left side, that no bank needs two supplies and that every clock has its
frequency. It reads the sites from the Trellis pin database of the device
(``iodb.json``). ``make pins`` at ``b56fcd1``, whose LPF and top level are those of
``26eef78``, reports:

::

   check_pins: 33 port bits in rtl/top/ivus_top.sv, 33 sites in constraints/ivus.lpf
   check_pins: bank 0 at 3.3 V, 6 ports
   check_pins: bank 2 at 2.5 V, 15 ports
   check_pins: bank 6 at 2.5 V, 9 ports
   check_pins: bank 7 at 2.5 V, 3 ports
   check_pins: pass

The script does not check the special functions of a pin. Every row of the table
below, including the complement pin, the PCLK and GPLL functions and the DQS group
named in the reasons, was compared once with the package and metadata tables of
``iodb.json`` for the LFE5U-85F (bank, row, PIO letter, function and DQS group of
each site, printed by a short script outside the flow), and every one agrees.

Ports and sites
---------------

Each LVDS pair is one port, declared on its true pin. The complement column names
the other pin of the same pair. For an LVDS port it is the N pin, which the device
takes with the P pin. For a single-ended port it says what else uses that pin.

.. list-table::
   :header-rows: 1
   :widths: 17 6 7 18 6 7 11 28

   * - Port
     - Dir
     - Site
     - Complement
     - Bank
     - VCCIO
     - Standard
     - Termination and settings
   * - ``CLK25``
     - in
     - A6
     - B6, free
     - 0
     - 3.3 V
     - LVCMOS33
     - none, on the ULC_GPLL1T_IN input
   * - ``RESET_N``
     - in
     - E6
     - D6, ``LED[0]``
     - 0
     - 3.3 V
     - LVCMOS33
     - internal pull-up
   * - ``LED[0]``
     - out
     - D6
     - E6, ``RESET_N``
     - 0
     - 3.3 V
     - LVCMOS33
     - default drive
   * - ``LED[1]``
     - out
     - E7
     - D7, ``LED[2]``
     - 0
     - 3.3 V
     - LVCMOS33
     - default drive
   * - ``LED[2]``
     - out
     - D7
     - E7, ``LED[1]``
     - 0
     - 3.3 V
     - LVCMOS33
     - default drive
   * - ``LED[3]``
     - out
     - C6
     - C7, free
     - 0
     - 3.3 V
     - LVCMOS33
     - default drive
   * - ``LINK_CLK``
     - in
     - H2
     - G1 (N)
     - 6
     - 2.5 V
     - LVDS
     - 100 Ω on chip, PCLKT6_0 C/D pair
   * - ``LINK_D[0]``
     - in
     - G2
     - F1 (N)
     - 6
     - 2.5 V
     - LVDS
     - 100 Ω on chip, PCLKT6_1 A/B pair
   * - ``LINK_D[1]``
     - in
     - J4
     - J5 (N)
     - 6
     - 2.5 V
     - LVDS
     - 100 Ω on chip
   * - ``LINK_D[2]``
     - in
     - K2
     - J1 (N)
     - 6
     - 2.5 V
     - LVDS
     - 100 Ω on chip
   * - ``LINK_D[3]``
     - in
     - K4
     - K5 (N)
     - 6
     - 2.5 V
     - LVDS
     - 100 Ω on chip
   * - ``LINK_D[4]``
     - in
     - M4
     - N5 (N)
     - 6
     - 2.5 V
     - LVDS
     - 100 Ω on chip
   * - ``LINK_D[5]``
     - in
     - N3
     - M3 (N)
     - 6
     - 2.5 V
     - LVDS
     - 100 Ω on chip
   * - ``LINK_D[6]``
     - in
     - N2
     - M1 (N)
     - 6
     - 2.5 V
     - LVDS
     - 100 Ω on chip
   * - ``LINK_D[7]``
     - in
     - P1
     - P2 (N)
     - 6
     - 2.5 V
     - LVDS
     - 100 Ω on chip
   * - ``CMD``
     - out
     - C4
     - B4 (N)
     - 7
     - 2.5 V
     - LVDS
     - true LVDS driver, 100 Ω at the PIM
   * - ``ENC_LINE``
     - in
     - A3
     - B3, ``ENC_INDEX``
     - 7
     - 2.5 V
     - LVCMOS25
     - none
   * - ``ENC_INDEX``
     - in
     - B3
     - A3, ``ENC_LINE``
     - 7
     - 2.5 V
     - LVCMOS25
     - none
   * - ``RGMII_TXC``
     - out
     - G20
     - F20, ``RGMII_TX_CTL``
     - 2
     - 2.5 V
     - LVCMOS25
     - fast slew
   * - ``RGMII_TX_CTL``
     - out
     - F20
     - G20, ``RGMII_TXC``
     - 2
     - 2.5 V
     - LVCMOS25
     - fast slew
   * - ``RGMII_TXD[0]``
     - out
     - F19
     - E20, ``RGMII_TXD[1]``
     - 2
     - 2.5 V
     - LVCMOS25
     - fast slew
   * - ``RGMII_TXD[1]``
     - out
     - E20
     - F19, ``RGMII_TXD[0]``
     - 2
     - 2.5 V
     - LVCMOS25
     - fast slew
   * - ``RGMII_TXD[2]``
     - out
     - E19
     - D20, free (VREF1_2)
     - 2
     - 2.5 V
     - LVCMOS25
     - fast slew
   * - ``RGMII_TXD[3]``
     - out
     - D19
     - C20, free
     - 2
     - 2.5 V
     - LVCMOS25
     - fast slew
   * - ``RGMII_RXC``
     - in
     - J20
     - K20, ``RGMII_RX_CTL``
     - 2
     - 2.5 V
     - LVCMOS25
     - none, PCLKT2_0 clock input
   * - ``RGMII_RX_CTL``
     - in
     - K20
     - J20, ``RGMII_RXC``
     - 2
     - 2.5 V
     - LVCMOS25
     - none
   * - ``RGMII_RXD[0]``
     - in
     - J19
     - K19, ``RGMII_RXD[1]``
     - 2
     - 2.5 V
     - LVCMOS25
     - none
   * - ``RGMII_RXD[1]``
     - in
     - K19
     - J19, ``RGMII_RXD[0]``
     - 2
     - 2.5 V
     - LVCMOS25
     - none
   * - ``RGMII_RXD[2]``
     - in
     - J18
     - K18, ``RGMII_RXD[3]``
     - 2
     - 2.5 V
     - LVCMOS25
     - none
   * - ``RGMII_RXD[3]``
     - in
     - K18
     - J18, ``RGMII_RXD[2]``
     - 2
     - 2.5 V
     - LVCMOS25
     - none
   * - ``PHY_MDC``
     - out
     - H18
     - H17, ``PHY_MDIO``
     - 2
     - 2.5 V
     - LVCMOS25
     - default drive, low between frames
   * - ``PHY_MDIO``
     - inout
     - H17
     - H18, ``PHY_MDC``
     - 2
     - 2.5 V
     - LVCMOS25
     - internal pull-up, external 1.5 kΩ pull-up on the board
   * - ``PHY_RESET_N``
     - out
     - J17
     - J16, free
     - 2
     - 2.5 V
     - LVCMOS25
     - default drive

Bank supplies
-------------

.. list-table::
   :header-rows: 1
   :widths: 10 12 78

   * - Bank
     - VCCIO
     - Ports
   * - 0
     - 3.3 V
     - ``CLK25``, ``RESET_N``, ``LED[3:0]``
   * - 1
     - free
     - none, supply it as the rest of the board needs
   * - 2
     - 2.5 V
     - RGMII and PHY management
   * - 3, 4
     - free
     - none
   * - 6
     - 2.5 V
     - ``LINK_CLK``, ``LINK_D[7:0]``
   * - 7
     - 2.5 V
     - ``CMD``, ``ENC_LINE``, ``ENC_INDEX``
   * - 8
     - board
     - configuration interface only, no port of the image

Reasons for the choices
-----------------------

Bank 6 has exactly eight complete A/B pairs, at rows 47, 50, 53, 56, 83, 86, 89
and 92 of the left edge. Row 77 has a single pin. The eight lanes therefore take
all eight A/B pairs, including the PCLKT6_1 pair (G2 and F1), and no lane sits on a
C/D pair. Keeping every lane in one bank lets one edge clock serve all of them.

The forwarded clock is on the PCLKT6_0 pair (H2 and G1), which is a C/D pair. It
drives ``link_eclk`` through ECLKSYNCB on the dedicated edge clock path of bank 6,
and CLKDIVF divides it by two for ``link_clk``. All eight IDDRX2F cells share that
one edge clock and its divided clock, so no lane needs a second edge clock or a
bridge between banks. The tools accept an LVDS input on this C/D pair. In a
full-chip nextpnr-ecp5 run, ``LINK_CLK`` is placed on the PIOC site of row 47 and
``link_eclk`` is promoted to edge clock ECLK0 of bank 6. The Trellis database also
holds an on-chip differential resistor for the PIOC sites of the left banks, so the
clock pair gets the same 100 Ω termination as the lanes.

A true LVDS driver exists only on an A/B pair of the left and right banks, with
VCCIO at 2.5 V (*ECP5 and ECP5-5G sysI/O Usage Guide*, sysI/O buffer overview).
``CMD`` therefore leaves on the A/B pair of row 14 in bank 7 (C4 and B4). It needs no
resistor network at the driver, unlike an emulated LVDS output. The encoder inputs
use the C/D pair of the same row as two single-ended LVCMOS25 inputs.

The RGMII pins are in bank 2, on the right edge, so that the Ethernet logic is
placed away from the link logic on the left. ``RGMII_RXC`` is on the PCLKT2_0 pin
(J20), from where it reaches the primary clock network without general routing. The
other PCLK input of the bank (J19) carries ``RGMII_RXD[0]``. The transmit pins are
grouped at rows 35 and 38 and the receive pins at rows 41 and 44, all in one DQS
group of the bank (RDQ41), and the outputs use the fast slew rate.

The oscillator needs a GPLL input in a 3.3 V bank. The GPLL inputs of banks 2, 6
and 7 sit at 2.5 V in this plan, and bank 3 carries no other port. ``CLK25`` is
therefore on ULC_GPLL1T_IN (A6) in bank 0, which feeds the PLL in the upper left
corner without general routing. The board reset and the lamps share bank 0 at
3.3 V.

What the board must provide
---------------------------

Supplies
   Give banks 6, 7 and 2 a VCCIO of 2.5 V and bank 0 a VCCIO of 3.3 V. The on-chip
   LVDS termination and the true LVDS driver both need 2.5 V in their bank.

PIM pairs
   Route the nine link pairs and the CMD pair as 100 Ω differential pairs. Fit no
   termination resistor at the FPGA on the link pairs, because each is terminated
   on chip (``DIFFRESISTOR=100``). Terminate ``CMD`` with 100 Ω at the PIM receiver.
   The skew between pairs is trained out in the FPGA, so the board needs no length
   matching between pairs, but keep the skew inside each pair small, because it
   closes the eye directly. The timing budget in the I/O timing document assumes
   that the cable, connector and board together add no more than 200 ps of
   intersymbol interference and crosstalk.

RGMII PHY
   The image reads and writes the PHY's registers over MDIO (clause 22, 2.38 MHz
   MDC), through ``MDIO_COMMAND`` and ``MDIO_STATUS`` in ``doc/interface.rst``. Strap
   the PHY for RGMII at 2.5 V with both clock delays off. The receive delay must be off
   by strap, because the FPGA's clock network delays RXC itself and the MDIO write
   that sets the delays again at start-up arrives over the receive path (RGMII delay
   mode in ``doc/interface.rst``). The transmit delay is off because the image already
   sends TXC a quarter cycle after the data. Strap it to advertise 1000BASE-T full duplex
   only, because the MAC runs at 1 Gb/s only. Fit a 1.5 kΩ pull-up on MDIO, because
   the FPGA's internal pull-up is too weak to raise a released line before the
   turnaround bit is sampled. Keep each RGMII group (TXC with TX_CTL and TXD, RXC with
   RX_CTL and RXD) matched in length to within 50 ps.

PHY reset
   ``PHY_RESET_N`` is driven low during the power-on reset and released with it.
   Before the FPGA is configured the pin is not driven, so fit a pull-down that
   holds the PHY in reset until then. After configuration the reset lasts only until
   the PLL has locked, ``RESET_N`` has been high for 20 µs and the default codes and
   weights have been copied, which takes 20.5 µs from PLL lock. If your PHY needs a
   longer reset pulse, give it a reset supervisor of its own.

Oscillator
   ``CLK25`` needs a 25 MHz, 3.3 V LVCMOS oscillator. The 125 MHz transmit clock is
   derived from it, and IEEE 802.3 allows ±100 ppm on the transmit clock, so the
   oscillator must stay within ±100 ppm over temperature and life.

Encoder
   ``ENC_LINE`` and ``ENC_INDEX`` are 2.5 V LVCMOS inputs in a 2.5 V bank. An encoder
   with 3.3 V, 5 V or differential (RS-422) outputs needs a receiver or level
   translator on the board. Each input is filtered for 160 ns, so a line pulse must
   be high and low for at least 200 ns. ``ENC_INDEX`` must be high from at least
   40 ns before the rising edge of ``ENC_LINE`` that marks line 0 until at least
   200 ns after it.

Board reset and lamps
   ``RESET_N`` is active low at 3.3 V with an internal pull-up. It is filtered for
   20 µs, so a reset pulse must be longer than that. Every pulse that is seen reloads
   the default codes and weights, and the image stays in reset for at least 20.5 µs
   while it does. The lamps are active high 3.3 V outputs at the default drive
   strength. ``LED[0]`` blinks while
   ``ctrl_clk`` runs, ``LED[1]`` is on while all lanes are locked, ``LED[2]`` while
   the image fires and ``LED[3]`` while a stop cause is present.

Not checked
-----------

* The ball names were checked against the Trellis database only, not against the
  vendor's package pinout file, which was not at hand.
* The rule that a true LVDS driver exists only on an A/B pair of banks 2, 3, 6 and 7
  comes from the sysI/O usage guide and was not checked in the database.
* The electrical limits of each standard on each grade (drive, input levels,
  termination tolerance) need the family data sheet, which was not at hand.
* Both grades placed and routed with this LPF at ``26eef78`` (``runs/pnr-g7``,
  ``runs/pnr-g8``), which shows that nextpnr accepts every site and standard on both.
  No board was built, so none of the pins has been seen working.
