I/O timing
==========

The receive image has six external interfaces with timing of their own: the PIM
link, the command link to the PIM, the RGMII transmit and receive paths, the PHY
management pins and the encoder inputs. The firing stop is budgeted here too, because it runs from the pins
of one interface to the pins of another. The constraints file gives nextpnr the
clock frequencies only. nextpnr does not time a pad against an external clock, so
the budgets below are worked by hand from the design, from the testbench results and
from figures that the project does not measure.

Every figure marked *assumed* is taken on trust and must be confirmed before the
board is released. The device figures come from the cell timing of the Project
Trellis database that nextpnr-ecp5 uses, for grade 8 and for grade 7, or are
estimates that the *ECP5 and ECP5-5G Family Data Sheet* (external switching
characteristics) and the *ECP5 and ECP5-5G High-Speed I/O Interface* technical note
must confirm. The data sheet's tables were not in the material at hand, so no figure
here comes from it. The last section lists every assumed figure. Each budget is given
as contributions, a total and the margin that remains, for both grades where they
differ.

PIM link
--------

Each lane runs at 400 Mb/s beside a forwarded 200 MHz clock, so one bit (unit
interval) is 2,500 ps. The clock drives the edge clock of bank 6, and each lane
passes a DELAYF and an IDDRX2F. Training sweeps the DELAYF of each lane and places
the sample point at the centre of the widest error-free run of settings, as the
specification describes under *PIM link*, section *Delay training and the retraining
rule*. The customer's 1.5 ns of pair skew is static. Training and the deskew logic
remove it, so it takes no part of the eye but uses delay range and deskew range.

Eye at the sampling register
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The budget below counts, for each side of the sample point, what closes the eye.
Peak-to-peak figures count half on each side. Training sees the eye that the first
five contributions leave, so it centres on the setup and hold window as well. Only the
IDDRX2F window differs between the grades in the figures at hand, so the other rows
are the same in both columns.

.. list-table::
   :header-rows: 1
   :widths: 46 15 15 24

   * - Contribution, each side
     - Grade 8
     - Grade 7
     - Source
   * - half of the unit interval
     - 1,250 ps
     - 1,250 ps
     - specification
   * - PIM data jitter, 300 ps p-p
     - 150 ps
     - 150 ps
     - assumed
   * - forwarded clock jitter against the data, 100 ps p-p
     - 50 ps
     - 50 ps
     - assumed
   * - intersymbol interference and crosstalk in cable, connector and board, 200 ps
       p-p
     - 100 ps
     - 100 ps
     - assumed
   * - IDDRX2F setup and hold, 284 + 98 ps (grade 8) and 365 + 55 ps (grade 7)
     - 191 ps
     - 210 ps
     - Trellis timing database of each grade, assumed
   * - edge clock jitter, 50 ps p-p
     - 25 ps
     - 25 ps
     - assumed
   * - eye as training sees it, *W*
     - 1,468 ps
     - 1,430 ps
     - derived
   * - centring step of training (4 taps of 25 ps)
     - 50 ps
     - 50 ps
     - tap assumed
   * - cut eye at an end of the sweep, worst phase, (*W* - 600) / 4
     - 217 ps
     - 208 ps
     - derived below
   * - drift of data and clock delay after training
     - 100 ps
     - 100 ps
     - assumed
   * - unequal tap steps
     - 50 ps
     - 50 ps
     - assumed
   * - total
     - 933 ps
     - 943 ps
     -
   * - margin on each side
     - 317 ps
     - 307 ps
     -

The sweep spans 3,100 ps, which is one unit interval and 600 ps more. A complete
eye of width *W* lies inside the sweep only if *W* is at most 600 ps. A wider eye
can be cut by both ends of the sweep, and training then centres on the longer of the
two cut runs. In the worst phase both cut runs are (*W* + 600) / 2 long, and the
trained point lies (*W* - 600) / 4 from the true centre, which is the row above.

The data sheet's receive figures for a centred GDDRX2 interface were not at hand for
either grade, so the IDDRX2F rows stay assumed. The *ECP5 and ECP5-5G High-Speed I/O
Interface* technical note, section *Receive Centered Interface* (timing analysis of
the receive interfaces), gives as a worked example 320 ps of setup and 320 ps of hold
at the interface's top rate. With that window in place of the Trellis figures, the
margin is 252 ps. The note does not say which grade the example is for, so treat it
as grade 8 only.

The skew of the bank 6 edge clock between the eight IDDRX2F cells is static, so each
lane's training takes it out with the pair skew. Only its change after training
counts, and the drift row covers it. The edge clock runs at 200 MHz, below the limit
that the minimum IDDRX2F edge clock pulse width in the Trellis database implies on
either grade (400 MHz for grade 8, 328 MHz for grade 7, from 1,250 ps and 1,524 ps).

Delay range
~~~~~~~~~~~

Whole bits of skew are taken up by the framer's choice of bit offset and by the
deskew, so the delay only has to reach the centre of an eye from any phase. One unit
interval of range is enough for that.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Figure
     - Source
   * - range needed, one unit interval
     - 2,500 ps
     - derived
   * - DELAYF step and length, both grades
     - 25 ps, 128 taps
     - assumed
   * - range swept, taps 0 to 124 in 32 settings of 4 taps
     - 3,100 ps
     - derived
   * - margin
     - 600 ps
     -

The sweep still covers a unit interval with a tap as short as 20.2 ps
(2,500 ps / 124). A shorter tap leaves some phases out of reach. A sweep takes
32 settings of 10.24 µs, about 330 µs.

Deskew range
~~~~~~~~~~~~

The window writer groups the frames of the eight lanes that complete within 8
``link_clk`` cycles (32 bit times, 80 ns, a quarter of a frame) of the first lane's
frame. Each lane queues up to 16 packets (four frames) while it waits. The
specification's *PIM link* section, under *Frame groups*, gives half a frame for this
window. The budget below uses the 8 cycles of the window writer as built.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Contribution
     - Figure
     - Source
   * - pair skew in the cable
     - 1,500 ps (0.6 bit)
     - assumed by the customer
   * - difference of trained delays between lanes, at most the sweep
     - 3,100 ps (1.24 bit)
     - derived
   * - spread of the frame ends, under 2 bits, so at most one 4-bit IDDRX2F word
     - 1 cycle
     - derived
   * - range of the window writer
     - 8 cycles
     - RTL
   * - margin
     - 7 cycles (70 ns, 0.22 frame)
     -

Trained margin in the testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The link unit testbench (``bash tb/unit/link/run.sh``, 40 of 40 checks passed at
commit ``4ddce48``) drives the lanes with skews from 0 to 1,500 ps and ±150 ps of
uniform jitter, trains every lane and measures how far each trained sample point
lies from the nominal bit edges. Its models of DELAYF (exactly 25 ps per tap) and
IDDRX2F (no setup or hold window) are ideal, so the result checks the training
logic and not the silicon.

.. list-table::
   :header-rows: 1

   * - Lane
     - 0
     - 1
     - 2
     - 3
     - 4
     - 5
     - 6
     - 7
   * - skew (ps)
     - 0
     - 200
     - 400
     - 650
     - 900
     - 1,100
     - 1,300
     - 1,500
   * - trained tap
     - 90
     - 88
     - 82
     - 74
     - 66
     - 58
     - 48
     - 42
   * - distance to the nearest edge (ps)
     - 1,000
     - 1,150
     - 1,200
     - 1,250
     - 1,200
     - 1,200
     - 1,250
     - 1,200

Every trained tap samples at least 850 ps inside the jitter, against the 400 ps that
the check demands. Lane 0 sits 250 ps off the centre of its 2,200 ps eye, inside the
400 ps that the cut-eye rule above allows for that eye.

Relock
~~~~~~

The link must relock unaided within 50 µs. Each lane reloads its stored tap after a
link reset, so a relock never waits for a sweep. The steps below are estimated from
the RTL for a link clock dropout and compared with the top-level testbench, whose
``stops`` and ``ci_faults`` cases were run at commit ``4ddce48``. The testbench reads
``STATUS`` about once a microsecond over RGMII, so its figures include up to about a
microsecond of polling.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Step after the clock returns
     - Time
     - Source
   * - first toggle of the clock monitor, two-flop synchroniser
     - 0.14 µs
     - RTL, at most
   * - release of the link reset
     - 0.02 µs
     - RTL
   * - stored taps sent to the eight lanes in turn
     - 1.3 µs
     - estimate
   * - tap moved from 0 to its stored value, 4 cycles a tap, 124 taps at most
     - 4.96 µs
     - RTL, at most
   * - first header and 23 good headers in a row
     - 7.68 µs
     - specification
   * - total
     - 14.1 µs
     -
   * - margin against 50 µs
     - 35.9 µs
     -

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Measured relock
     - Time
     - Margin against 50 µs
   * - top level, after a 2 µs dropout of clock and lanes (``stops``)
     - 14.20 µs
     - 35.80 µs
   * - top level, after a link reset from the ``RESET`` register, from the start of
       the request (``ci_faults``)
     - 15.40 µs
     - 34.60 µs
   * - link unit, after a 5 ms clock outage
     - 11.04 µs
     - 38.96 µs
   * - link unit, after a 5 ms outage of the lane data
     - 7.26 µs
     - 42.74 µs

Command link
------------

``CMD`` sends one bit per ``ctrl_clk`` cycle, 20 ns per bit, from a flop through the
true LVDS driver of bank 7. The PIM recovers the bits without a clock, and 8b/10b
coding guarantees a transition at least every five bits. The pad delay is the same
for every bit, so it does not count. The PIM receiver is taken to oversample the
line at 200 MHz.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Contribution
     - Figure
     - Source
   * - bit time at 50 Mb/s
     - 20,000 ps
     - specification
   * - ``ctrl_clk`` jitter at the pin
     - 100 ps
     - assumed
   * - duty-cycle distortion and edge rate of the LVDS driver
     - 200 ps
     - assumed
   * - intersymbol interference in the cable
     - 200 ps
     - assumed
   * - clock offset over five bits, 300 ppm between oscillator and PIM
     - 30 ps
     - assumed
   * - sampling phase of the PIM receiver, one 200 MHz period
     - 5,000 ps
     - assumed
   * - setup and hold of the PIM receiver
     - 500 ps
     - assumed
   * - total
     - 6,030 ps
     -
   * - margin, open eye left
     - 13,970 ps (about 7.0 ns each side)
     -

A command is five symbols, 50 bits or 1.0 µs. That time is part of the firing stop
budget below.

RGMII transmit
--------------

The data and ``RGMII_TX_CTL`` leave through ODDRX1F cells clocked by ``eth_tx_clk``.
``RGMII_TXC`` leaves through another ODDRX1F clocked by ``eth_tx_clk90``, the CLKOS3
output of the same PLL, set one VCO period (2 ns at 500 MHz, 90 degrees at 125 MHz)
after ``eth_tx_clk``. Each TXC edge therefore comes 2 ns after a data change, in the
middle of the 4 ns nibble. The PHY must have its own transmit clock delay turned
off.

The two clocks reach bank 2 through two global buffers and the primary clock network.
nextpnr does not model their skew there, and no published figure was at hand, so the
budget takes the skew that the hold check assumes for the global network
(``runs/hold-check``). Every other row is the difference between two equal cell paths
or a PLL figure, so the budget is the same for both grades.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Contribution, each side of the TXC edge, both grades
     - Figure
     - Source
   * - nominal setup and hold at the pins
     - 2,000 ps
     - PLL setting, phase step assumed
   * - output delay between the data cells and the TXC cell (ODDRX1F and LVCMOS25
       pad, which spread by 34 ps on grade 8 and 7 ps on grade 7)
     - 50 ps
     - assumed, Trellis timing database
   * - skew between the two primary clocks at bank 2
     - 450 ps
     - assumed, as in the hold check
   * - static phase error between CLKOS2 and CLKOS3
     - 100 ps
     - assumed
   * - PLL jitter
     - 50 ps
     - assumed
   * - duty-cycle difference between the two outputs, for the falling-edge nibble
     - 100 ps
     - assumed
   * - length mismatch on the board
     - 50 ps
     - board requirement
   * - total
     - 800 ps
     -
   * - setup and hold left at the PHY
     - 1,200 ps
     -
   * - setup and hold the PHY needs, RGMII v2.0 receiver with its delay off
     - 1,000 ps
     - assumed, RGMII specification
   * - margin on each side
     - 200 ps
     -

A PHY that is specified only by the receive skew window of RGMII v1.3 (clock 1.0 ns
to 2.6 ns after the data) sees the clock 1.2 ns to 2.8 ns after the data. That
leaves 0.2 ns on the early side and misses the late side by 0.2 ns, so such a PHY
needs the clock skew confirmed below 250 ps. With the 150 ps that this budget used
before, the window was 1.5 ns to 2.5 ns.

RGMII receive
-------------

``RGMII_RXC`` enters on the PCLKT2_0 pin and reaches the IDDRX1F cells through a global
buffer (DCCA) and the primary clock network. ``RGMII_RXD[3:0]`` and ``RGMII_RX_CTL``
each pass a DELAYF on the way from their pads to their IDDRX1F cells. The five DELAYF
cells share one tap count, and the image trains that count and the pairing of the two
nibbles of a byte on received frames, as the interface document describes under
*Receive alignment*. The PHY runs with its receive clock delay off (RGMII v1.3
timing), so the data change at each RXC edge at the PHY pins. The PHY's straps select
delay off, and the host writes the same setting again over MDIO after every power-on,
as the interface document describes under *RGMII delay mode*.

Whether a setting closes the path depends on the clock delay *D*: how much later a
clock edge reaches the IDDRX1F clock pins than a data edge reaches their data pins,
both counted from the pins, less the data delay *X* of the DELAYF cells. The routed
SDF gives the parts that nextpnr models. The rest is the insertion delay *I* of the
global buffer and the primary clock network, which nextpnr writes as 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 52 16 16 16

   * - Part of *D*
     - Grade 8
     - Grade 7
     - Source
   * - ``RGMII_RXC`` pad to the input of its DCCA
     - 250 ps
     - 250 ps
     - routed SDF
   * - DCCA and primary clock network to the IDDRX1F clock pins
     - *I*
     - *I*
     - not modelled
   * - ``RGMII_RXD`` and ``RGMII_RX_CTL`` pads to their IDDRX1F data inputs, without
       the DELAYF
     - 50 ps
     - 50 ps
     - routed SDF
   * - data delay of the DELAYF cells, 25 ps per tap
     - *X*
     - *X*
     - assumed
   * - *D*
     - 200 ps + *I* - *X*
     - 200 ps + *I* - *X*
     -

The first three parts come from the routed SDF of the runs of ``827d344`` in
``runs/hold-check``, before the DELAYF cells were added. Both are fixed delays in
nextpnr and do not change with the grade or the seed.

No published figure for the insertion delay, for the DELAYF step or for the input
timing of a GDDRX1 receiver on the primary clock was at hand for either grade, because
the *ECP5 and ECP5-5G Family Data Sheet* was not in the material available. The *ECP5
and ECP5-5G High-Speed I/O Interface* technical note, section *Receive Aligned
Interface*, covers this kind of input but refers to the data sheet's external
switching characteristics for its figures and gives a worked example only for a GDDRX2
input at 400 MHz, with no grade. *I* is therefore assumed to lie between 0.5 ns and
2.5 ns on both grades. The DCCA of ``RGMII_RXC`` sits at the middle of the right edge
(RDCC0), and the clock runs from there to the centre switch of the die and back out
over a quadrant spine and a row branch to the IDDRX1F cells at the right edge, a path
of more than a hundred tile columns. Training makes the path close whatever *I* is
within a range much wider than the assumed one, so the figure is no longer needed.

Eye at one setting
~~~~~~~~~~~~~~~~~~

A changing bit settles within 0.5 ns after each RXC edge at the PHY pins, and the
next change starts no earlier than 0.5 ns before the following edge, which comes at
least 3.6 ns later (45% duty cycle). Each nibble is therefore valid from 0.5 ns to
3.1 ns after its edge. In same-cycle pairing the rising edge at the IDDRX1F cells,
*D* after the edge at the data pins, takes the first nibble, so a small *D* fails
setup and a large one fails hold.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 12 12 12

   * - Contribution, PHY delay off, same-cycle pairing
     - Setup, grade 8
     - Hold, grade 8
     - Setup, grade 7
     - Hold, grade 7
     - Source
   * - nibble valid after each RXC edge at the PHY pins, from 0.5 ns to 3.1 ns, RGMII
       v1.3 without internal delay
     - -500 ps
     - 3,100 ps
     - -500 ps
     - 3,100 ps
     - assumed
   * - length mismatch on the board
     - -50 ps
     - -50 ps
     - -50 ps
     - -50 ps
     - board requirement
   * - spread of the LVCMOS25 input buffers of the clock and data pins (826 to
       876 ps on grade 8, 857 to 940 ps on grade 7)
     - -50 ps
     - -50 ps
     - -83 ps
     - -83 ps
     - Trellis timing database
   * - duty-cycle distortion of the clock pad and network, for the falling-edge
       nibble
     - -100 ps
     - -100 ps
     - -100 ps
     - -100 ps
     - assumed
   * - IDDRX1F setup and hold
     - -305 ps
     - -197 ps
     - -353 ps
     - -215 ps
     - assumed, Trellis timing database
   * - margin before the clock delay
     - -1,005 ps
     - 2,703 ps
     - -1,086 ps
     - 2,652 ps
     -
   * - clock delay *D*, 200 ps + *I* - *X*
     - +\ *D*
     - −\ *D*
     - +\ *D*
     - −\ *D*
     -
   * - margin
     - *I* - *X* - 805 ps
     - 2,503 ps + *X* - *I*
     - *I* - *X* - 886 ps
     - 2,452 ps + *X* - *I*
     -

The eye that training sees is the window between the two limits, 1,698 ps on grade 8
and 1,566 ps on grade 7. Without a data delay it holds *I* from 805 ps to 2,503 ps
and from 886 ps to 2,452 ps, less than the assumed range. That was the path up to
``31b05bb``, which had no DELAYF cells and was open for *I* below 805 ps (grade 8) and
886 ps (grade 7) and above 2,452 ps on grade 7.

In cross-cycle pairing the falling edge at the IDDRX1F cells takes the first nibble
and the next rising edge the second. Each nibble is then sampled a shorter RXC half
period (3.6 ns to 4.0 ns) later in its own window than in same-cycle pairing, so the
eye is the same and lies that much lower in *I*. The 3.6 ns of the 45% duty cycle
gives the limits below.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Setting closes the path for
     - Grade 8
     - Grade 7
   * - same-cycle pairing (settings 16 to 31), data delay *X*
     - *X* + 805 ps < *I* < *X* + 2,503 ps
     - *X* + 886 ps < *I* < *X* + 2,452 ps
   * - cross-cycle pairing (settings 0 to 15), data delay *X*
     - *X* - 2,795 ps < *I* < *X* - 1,097 ps
     - *X* - 2,714 ps < *I* < *X* - 1,148 ps

Trained setting
~~~~~~~~~~~~~~~

The 32 settings move the sampling point through the eye in steps of 200 ps (8 taps),
except between settings 15 and 16, where the step is the half period less 127 taps,
425 ps to 825 ps. Training takes the lower middle of the longest run of good settings.
``flow/rx_align_margin.py`` places the eye at every offset in steps of 5 ps and the
cross-cycle shift at every value from 3.6 ns to 4.0 ns in steps of 25 ps, lets every
setting within 100 ps of an edge of the eye be judged good or bad, and reports the
least distance from the trained sampling point to an edge of the eye. The worst case
is a run that ends at setting 15 with a long step after it.

.. list-table::
   :header-rows: 1
   :widths: 46 18 18 18

   * - Contribution, each side, PHY delay off
     - Grade 8
     - Grade 7
     - Source
   * - eye as training sees it
     - 1,698 ps
     - 1,566 ps
     - derived above
   * - least distance of the trained point from an edge
     - 303 ps
     - 246 ps
     - ``flow/rx_align_margin.py``
   * - drift of data and clock delay after training
     - -100 ps
     - -100 ps
     - assumed
   * - unequal delay of the five DELAYF cells at one tap count
     - -50 ps
     - -50 ps
     - assumed
   * - margin on each side
     - 153 ps
     - 96 ps
     -

Where the eye lies wholly within one pairing, the trained point is at least 603 ps
(grade 8) and 501 ps (grade 7) from an edge before drift. A complete run lies inside
the scan, and the margin above holds, for *I* from -922 ps to 3,805 ps on grade 8 and
from -973 ps to 3,886 ps on grade 7, which holds the assumed range with 1.3 ns to
spare at each end. A delay at tap 0 moves that range up by its own value, and a tap
of 20 ps instead of 25 ps lowers its top to 3,205 ps and 3,286 ps. The drift row
counts change after a scan. A drift beyond it costs frames, and eight bad frames in a
row start a new scan.

PHY delay on
~~~~~~~~~~~~

With the PHY receive delay on (RGMII v2.0 with internal delay), the data are valid
from 1.2 ns before to 1.2 ns after each RXC edge at the PHY pins. The same board,
buffer, duty-cycle and IDDRX1F rows then give the same-cycle window *X* - 895 ps < *I*
< *X* + 603 ps on grade 8 and *X* - 814 ps < *I* < *X* + 552 ps on grade 7, an eye of
1,498 ps and 1,366 ps. ``flow/rx_align_margin.py --eye 1498 1366`` leaves 178 ps and
101 ps before drift, which the drift and DELAYF rows take to 28 ps on grade 8 and to
-49 ps on grade 7, and a complete run lies inside the scan only for *I* below 2,105 ps
and 2,186 ps. The PHY therefore keeps its receive delay off.

Simulation
~~~~~~~~~~

The host model of the top-level testbench drives the pins with the figures of the
eye table and a 45% high time, and brings the clock 200 ps + *I* after the data. Its
IDDRX1F model checks the setup and hold window of the grade. Before the DELAYF cells,
``make rgmii-window`` at ``4420a57`` found the smoke case passing for *I* from 805 ps
to 2,503 ps on grade 8 and from 886 ps to 2,452 ps on grade 7, and with the PHY delay
on up to 603 ps and 552 ps (``runs/rgmii-window``). With the trained alignment,
``make rgmii-window`` at ``f73bb9d`` passes every *I* from 0 to 8.5 ns in steps of
250 ps on both grades, with the PHY delay off and on, and the runs of good settings
hold 6 or more settings inside the assumed range. The simulation takes the same
figures, so it confirms how the budget combines them and not the figures themselves.

An earlier version of this budget gave 697 ps < *I* < 2,395 ps and 748 ps < *I* <
2,314 ps for the PHY delay off. It took the IDDRX1F hold time for the lower limit and
the setup time for the upper one, which is the wrong way round for a clock that
samples the nibble launched at its own edge, and it placed the window 108 ps (grade 8)
and 138 ps (grade 7) too low.


PHY management
--------------

``PHY_MDC`` and ``PHY_MDIO`` leave from ``ctrl_clk`` flops through LVCMOS25 pads in
bank 2, and ``PHY_MDIO`` comes back through the same pad into a two-flop synchroniser
in ``ctrl_clk``. One ``PHY_MDC`` period is 21 cycles, 11 low and 10 high. The image
changes ``PHY_MDIO`` at the clock edge at which ``PHY_MDC`` falls, and takes a read
bit at the edge at which ``PHY_MDC`` rises, from the second synchroniser flop. That
value is the pin as the first flop caught it two cycles (40 ns) earlier, 380 ns after
the previous rising edge. nextpnr times neither pad, so both directions are budgeted
here by hand.

Clock
~~~~~

``PHY_MDC`` is 200 ns high and 220 ns low, against a minimum of 160 ns each and a
minimum period of 400 ns. ``ctrl_clk`` comes from the 25 MHz oscillator, so at
+100 ppm the period is 419.96 ns and the high time 199.98 ns. The low half has the
extra cycle because a period of 20 cycles would be 399.96 ns at +100 ppm, short of
the minimum.

Image to PHY
~~~~~~~~~~~~

Every bit that the image drives is at the pins 220 ns before the rising edge of
``PHY_MDC`` and stays 200 ns after it. The table works the shorter side. Only the difference between the two output
paths and the board reduce that.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Contribution, each side of the rising edge of ``PHY_MDC``
     - Figure
     - Source
   * - ``PHY_MDIO`` change to the rising edge, and the rising edge to the next
       change, at the flops
     - 200 ns
     - RTL
   * - difference between the ``PHY_MDC`` and ``PHY_MDIO`` output paths (flop,
       routing and LVCMOS25 driver)
     - 10 ns
     - assumed, not timed by nextpnr
   * - length difference on the board
     - 1 ns
     - assumed
   * - setup and hold left at the PHY
     - 189 ns
     -
   * - setup and hold the PHY needs
     - 10 ns
     - assumed, IEEE 802.3 clause 22, 22.3.4
   * - margin on each side
     - 179 ns
     -

PHY to image
~~~~~~~~~~~~

In a read the PHY drives each bit after a rising edge of ``PHY_MDC``, and the image
takes it before the next one. The table follows one bit from the clock edge at which
``PHY_MDC`` rises (0 ns) to the first synchroniser flop, which catches it 19 cycles
later.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Step
     - Time
     - Source
   * - ``PHY_MDC`` from its flop to the PHY pin
     - 0 to 10 ns
     - assumed
   * - PHY output delay after the rising edge at its pin
     - 0 to 300 ns
     - assumed, IEEE 802.3 clause 22, 22.3.4
   * - board, back to the FPGA pin
     - 0 to 1 ns
     - assumed
   * - LVCMOS25 input and routing to the first synchroniser flop
     - 0 to 5 ns
     - assumed, not timed by nextpnr
   * - bit valid at the first flop, latest
     - 316 ns
     -
   * - first flop takes the bit
     - 380 ns
     - RTL
   * - setup of the first flop and ``ctrl_clk`` jitter
     - 1 ns
     - assumed
   * - setup margin
     - 63 ns
     -
   * - next rising edge, earliest change of the bit at the first flop
     - 420 ns
     - RTL, all delays at 0
   * - hold of the first flop and ``ctrl_clk`` jitter
     - 1 ns
     - assumed
   * - hold margin
     - 39 ns
     -

The bit reaches the flop long before the capture edge, so the synchroniser only
guards against delays beyond these figures. If the PHY drives later than 363 ns
after the rising edge at its pin, the image may take the previous bit.

Turnaround after a read
~~~~~~~~~~~~~~~~~~~~~~~

After the last data bit of a read the PHY releases the line within its output delay.
The image drives the line again 20 cycles (400 ns) after the last rising edge of
``PHY_MDC`` at the earliest, and a command that comes sooner waits for it.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Step from the clock edge at which ``PHY_MDC`` last rises
     - Time
     - Source
   * - ``PHY_MDC`` from its flop to the PHY pin
     - 0 to 10 ns
     - assumed
   * - PHY output delay, here the release of the line
     - 0 to 300 ns
     - assumed, IEEE 802.3 clause 22, 22.3.4
   * - board, back to the FPGA pin
     - 0 to 1 ns
     - assumed
   * - line released at the FPGA pin, latest
     - 311 ns
     -
   * - image drives the next frame, earliest
     - 400 ns
     - RTL
   * - margin
     - 89 ns
     -

Released line
~~~~~~~~~~~~~

The image releases ``PHY_MDIO`` at the start of the first turnaround bit of a read
and takes the second turnaround bit 600 ns later. If no PHY answers, only the pull-up
brings the line high in that time, from a 0 when the last register address bit was
0. The internal pull-up that the constraints set supplies about 30 µA, which charges
an assumed 30 pF of pins and trace by 1 V per µs, so the line reaches the 1.7 V input
high level only after about 1.7 µs. The board must therefore fit the 1.5 kΩ pull-up
that clause 22 gives for ``PHY_MDIO``. With it the time constant is 45 ns and the
line passes 1.7 V after about 51 ns, which leaves 549 ns. Without it a missing PHY
can read as an answer in ``MDIO_STATUS`` bit 17.

Encoder inputs
--------------

``ENC_LINE`` and ``ENC_INDEX`` each pass a two-flop synchroniser and a glitch filter in
``ctrl_clk``. The filter follows the synchronised input only after it has held a new
value for 8 cycles (160 ns), so it rejects every pulse shorter than 140 ns and passes
every pulse of 160 ns or more. The sequencer acts on the filtered rising edge in the
next cycle.

.. list-table::
   :header-rows: 1
   :widths: 55 20 25

   * - Step from the pin edge
     - Time
     - Source
   * - capture at the next ``ctrl_clk`` edge
     - 0 to 20 ns
     - RTL
   * - second synchroniser flop
     - 20 ns
     - RTL
   * - glitch filter, 8 cycles
     - 160 ns
     - RTL
   * - sequencer takes the tick
     - 20 ns
     - RTL
   * - tick latency
     - 200 to 220 ns
     -
   * - table entry read and low-band FIRE requested, two cycles
     - 40 ns
     - RTL
   * - wait for the symbol boundary
     - 0 to 180 ns
     - RTL
   * - low-band FIRE starts on ``CMD``
     - 240 to 440 ns
     -

Every tick has the same latency within one cycle, so the sequencer measures the time
between two ticks to within ±20 ns of the time between their pin edges.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Limit
     - Pin interval always on the safe side
     - Margin
   * - minimum line period, 1,850 cycles (37.0 µs)
     - skipped below 36.98 µs, accepted from 37.02 µs
     - 2.04 µs below the nominal 39.06 µs, so the motor may run 5.5% fast
   * - encoder late limit, 2,147 cycles (42.94 µs)
     - no stop up to 42.92 µs, stop from 42.96 µs
     - 9 ns against the specification's 42.969 µs (1.1 x 39.0625 µs)

The limit is 2,147 cycles, one cycle below the rounded-down 2,148, because the
sampling of the two tick edges can lose 20 ns. Every tick later than 42.969 µs is
then stopped. A limit of 2,148 cycles let a tick between 42.969 µs and 42.98 µs
escape the stop.

Firing stop
-----------

Firing must stop within one firing period (19.53 µs) of each stop cause. A FIRE that
is already on the line completes, and a STOP command follows it at the next symbol
boundary. The last possible firing is therefore the FIRE on the line, which ends
before the STOP starts. The budget for each cause is its detection time, one command
(1.0 µs) and the wait for a symbol boundary (at most 9 cycles, 0.18 µs).

The measured column gives the start of the STOP command after the cause, from the
top-level testbench cases ``stops`` and ``ci_faults`` at commit ``4ddce48``. For a
register write the cause is the moment the host starts to send the request, so the
figure includes the request's way through the Ethernet receive path. For the late
tick the testbench prints 1.42 µs, measured from 1 µs before the limit, and the
table gives the time after the limit. No measured case had a FIRE on the line.

.. list-table::
   :header-rows: 1
   :widths: 20 24 12 14 14 16

   * - Cause
     - Detection
     - Budget
     - Margin
     - Measured
     - Measured margin
   * - lane lock lost
     - 5 frames, 1.6 µs, and 0.06 µs of synchroniser
     - 2.84 µs
     - 16.69 µs
     - 1.66 µs (link reset request)
     - 17.87 µs
   * - link clock lost
     - 50 cycles, up to 80 ns since the last toggle and 0.06 µs of synchroniser,
       1.14 µs
     - 2.32 µs
     - 17.21 µs
     - 1.13 µs
     - 18.40 µs
   * - encoder late
     - tick latency 0.22 µs and 0.04 µs of registers after the limit. No FIRE is
       pending then, because the high-band FIRE ended at 20.72 µs.
     - 0.44 µs
     - 19.09 µs
     - 0.42 µs
     - 19.11 µs
   * - heartbeat missed
     - 0.04 µs after the 100 ms limit
     - 1.22 µs
     - 18.31 µs
     - not run
     -
   * - ctrl reset
     - 0.32 µs reset pulse after the write is applied
     - 1.50 µs
     - 18.03 µs
     - 2.16 µs (request)
     - 17.37 µs
   * - host stop
     - 0.04 µs after the write is applied
     - 1.22 µs
     - 18.31 µs
     - 1.47 µs (request)
     - 18.06 µs
   * - power-on
     - nothing has fired
     - 0
     - 19.53 µs
     - not applicable
     -

The smallest margin is 16.69 µs, for a lost lane lock with a FIRE on the line. The
budgets for a ctrl reset and a host stop start when the register write is applied,
and the measured figures start earlier, so the two columns do not compare directly
for those rows.

Assumed figures
---------------

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Figure
     - Value
     - Where it must come from
   * - pair skew in the PIM cable
     - 1.5 ns
     - the customer, for the cable as built
   * - PIM data jitter, clock jitter against the data
     - 300 ps p-p, 100 ps p-p
     - the PIM transmitter design
   * - intersymbol interference and crosstalk of cable, connector and board
     - 200 ps p-p
     - cable data and a board simulation
   * - IDDRX2F setup and hold, grade 8 and grade 7
     - 284 and 98 ps, 365 and 55 ps
     - *ECP5 and ECP5-5G Family Data Sheet*, external switching characteristics,
       generic DDR receive (GDDRX2, centred)
   * - edge clock jitter
     - 50 ps p-p
     - the family data sheet
   * - DELAYF step and length, step variation
     - 25 ps, 128 taps, 50 ps
     - the family data sheet and the *ECP5 and ECP5-5G High-Speed I/O Interface*
       application note
   * - drift of the delays after training
     - 100 ps
     - the family data sheet, delay over voltage and temperature
   * - PIM command receiver: sampling clock, setup and hold, clock tolerance
     - 200 MHz, 500 ps, ±200 ppm
     - the PIM design
   * - ``ctrl_clk`` jitter and PLL jitter
     - 100 ps p-p
     - the family data sheet, PLL output jitter
   * - LVDS driver duty-cycle distortion
     - 200 ps
     - the family data sheet
   * - ODDRX1F and LVCMOS25 output delay spread between pins
     - 50 ps
     - the family data sheet, DDR transmit skew
   * - skew of the primary clock network, within one clock and between two clocks
       of one source, both grades
     - 450 ps
     - the family data sheet, external switching characteristics, primary clock
       skew
   * - CLKOS2 to CLKOS3 phase error and duty-cycle difference
     - 100 ps, 100 ps
     - the family data sheet, sysCLOCK PLL timing
   * - PLL phase step of one VCO period per CPHASE count
     - 2 ns
     - the family data sheet and the vendor's PLL usage guide
   * - PHY receiver setup and hold (transmit budget), PHY transmitter data valid
       with internal delay (receive with the PHY delay on, not used)
     - 1.0 ns, 1.2 ns
     - the RGMII specification v2.0 and the chosen PHY's data sheet
   * - PHY transmitter skew without internal delay, receive clock duty cycle
     - ±500 ps, 45% to 55%
     - the RGMII specification v1.3 and the chosen PHY's data sheet
   * - PHY transmit and receive clock delays off, by straps and again by an MDIO
       write after every power-on
     - straps and register bits
     - the chosen PHY's data sheet and the board design
   * - IDDRX1F setup and hold, grade 8 and grade 7, at both edges
     - 305 and 197 ps, 353 and 215 ps
     - the family data sheet, generic DDR receive (GDDRX1 on the primary clock). The
       Trellis database gives them for the rising edge only.
   * - duty-cycle distortion of the ``RGMII_RXC`` pad and primary clock network
     - 100 ps
     - the family data sheet
   * - insertion delay of the global buffer and primary clock network for
       ``RGMII_RXC``, both grades
     - 0.5 ns to 2.5 ns, of which the receive budget closes only 805 to 2,503 ps
       (grade 8) and 886 to 2,452 ps (grade 7)
     - the family data sheet, primary clock insertion or GDDRX1 aligned receive
       timing, or a board measurement
   * - oscillator tolerance
     - ±100 ppm
     - IEEE 802.3, transmit clock tolerance, and the oscillator's data sheet
   * - PHY management pads: output path difference, ``PHY_MDC`` out, board, input
     - 10 ns, 0 to 10 ns, 1 ns, 0 to 5 ns
     - a vendor timing report or a board measurement
   * - PHY setup and hold on ``PHY_MDIO``, PHY output delay
     - 10 ns, 0 to 300 ns
     - IEEE 802.3 clause 22, 22.3.4, and the chosen PHY's data sheet
   * - ``ctrl_clk`` flop setup and hold with jitter
     - 1 ns
     - the family data sheet
   * - internal pull-up current, ``PHY_MDIO`` line capacitance
     - 30 µA, 30 pF
     - the family data sheet, board layout
   * - external ``PHY_MDIO`` pull-up
     - 1.5 kΩ
     - IEEE 802.3 clause 22 and the board design
