Interface
=========

This document describes what you see at the ports and registers of the receive
image (``ivus_top``). It is complete enough to verify the image from. The rules
behind it, such as the link lock, the firing sequence and the stop causes, are in
the specification, and this document points to its sections by name.

Ports
-----

The PIM pairs are LVDS and are declared on the true (P) pin of each pair, so each
pair is one port. The pin of every port is given in ``constraints/ivus.lpf``.

.. list-table::
   :header-rows: 1
   :widths: 18 8 8 14 12 40

   * - Port
     - Dir
     - Width
     - Standard
     - Bank
     - Function
   * - ``CLK25``
     - in
     - 1
     - LVCMOS33
     - 0 or 1
     - 25 MHz oscillator, on a GPLL input
   * - ``RESET_N``
     - in
     - 1
     - LVCMOS33
     - 0 or 1
     - board reset, active low, gives the power-on reset
   * - ``LINK_CLK``
     - in
     - 1
     - LVDS
     - 6
     - forwarded 200 MHz PIM clock, on the PCLKT6_0 pair
   * - ``LINK_D[7:0]``
     - in
     - 8
     - LVDS
     - 6
     - PIM lanes 0 to 7, 400 Mb/s DDR each
   * - ``CMD``
     - out
     - 1
     - LVDS
     - 7
     - command link to the PIM, 50 Mb/s, 8b/10b
   * - ``ENC_LINE``
     - in
     - 1
     - LVCMOS25
     - 7
     - encoder line tick, rising edge, 512 per revolution
   * - ``ENC_INDEX``
     - in
     - 1
     - LVCMOS25
     - 7
     - encoder index, high during tick 0 of a revolution
   * - ``RGMII_TXC``
     - out
     - 1
     - LVCMOS25
     - 2
     - RGMII transmit clock, 125 MHz, 90 degrees after the data
   * - ``RGMII_TX_CTL``
     - out
     - 1
     - LVCMOS25
     - 2
     - RGMII transmit control
   * - ``RGMII_TXD[3:0]``
     - out
     - 4
     - LVCMOS25
     - 2
     - RGMII transmit data, both edges
   * - ``RGMII_RXC``
     - in
     - 1
     - LVCMOS25
     - 2
     - RGMII receive clock from the PHY, on a PCLK pin
   * - ``RGMII_RX_CTL``
     - in
     - 1
     - LVCMOS25
     - 2
     - RGMII receive control
   * - ``RGMII_RXD[3:0]``
     - in
     - 4
     - LVCMOS25
     - 2
     - RGMII receive data, both edges
   * - ``PHY_MDC``
     - out
     - 1
     - LVCMOS25
     - 2
     - PHY management clock, 2.38 MHz during a frame, low otherwise
   * - ``PHY_MDIO``
     - inout
     - 1
     - LVCMOS25
     - 2
     - PHY management data, released while the image does not own it
   * - ``PHY_RESET_N``
     - out
     - 1
     - LVCMOS25
     - 2
     - PHY reset, active low
   * - ``LED[3:0]``
     - out
     - 4
     - LVCMOS33
     - 0 or 1
     - status lamps: [0] blinks at 1.49 Hz while ``ctrl_clk`` runs, [1] every lane
       locked and none training, [2] firing, [3] a stop cause active (as in ``CAUSE_ACTIVE``)

PIM link and command link
-------------------------

The lanes carry 128-bit frames of four 30-bit packets with a header and parity bits
in the clear, scrambled with 1 + x\ :sup:`39` + x\ :sup:`58`. The frame and packet
layout, the parity, the scrambler, the lock and loss rule, the lane mapping and the
window rule are given in the specification under *PIM link*.

The CMD pair carries K28.5 idles and five-symbol FIRE and STOP commands in 8b/10b.
The command bytes, the CRC-8 and the timing are given in the specification under
*Firing, records and safety*, section *Command link*.

Line datagrams
--------------

Every line leaves as two UDP datagrams, part 0 with points 0 to 511 and part 1 with
points 512 to 1,023. Both are sent from the image's MAC and IP address, UDP port
5001, to the host's MAC and IP address, UDP port 5001, as set in the address
registers. The IPv4 header has version 4, IHL 5, TOS 0, an identification, the DF
flag set (0x4000), TTL 64, protocol 17 and a correct header checksum. The UDP
checksum is 0. A datagram is never fragmented. The identification counts every IPv4
datagram that the image sends, register replies included, from 0 after power-on and
after an ``eth_tx`` reset. A proc reset can leave a gap of one in it, because it
cuts short or withdraws a line datagram that the transmitter has already numbered.

The payload is 1,040 bytes, big-endian.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Content
   * - 0
     - version, 1
   * - 1
     - part, 0 or 1
   * - 2-3
     - line number
   * - 4-5
     - revolution number
   * - 6-7
     - flags: [0] high-band parity error, [1] low-band parity error, [2] lag
       saturated in the line, [3] tracker restarted from ``LAG_INIT``, others 0
   * - 8-9
     - lag used for block 0, signed, in units of 2\ :sup:`-8` point
   * - 10-11
     - [2:0] high-band code, [6:4] low-band code, [8] high-band code bank, [9] weight
       bank, others 0
   * - 12-15
     - ``fire_time`` of the high-band firing, in ``ctrl_clk`` cycles modulo
       2\ :sup:`32`
   * - 16-1,039
     - 512 points, unsigned 16-bit each

Each datagram takes 1,106 byte times on the wire: 8 bytes of preamble, 14 of MAC
header, 20 of IPv4 header, 8 of UDP header, 1,040 of payload, 4 of FCS and 12 of
inter-packet gap. A line leaves within 200 µs of its high-band firing. Lines that are
aborted, unpaired or find the line memory full are not sent, and you see them as
gaps in the line numbers and in the counters.

Ethernet behaviour
------------------

The MAC runs RGMII at 1 Gb/s. It drops received frames with a bad FCS, frames not
addressed to the image's MAC address, the broadcast address or the PAUSE address,
IPv4 packets with options or fragments, with a bad header checksum, addressed to
another IP address or of a protocol other than UDP. It answers every ARP request for
the image's IP address with an ARP reply, and ignores other ARP packets. Up to 16
ARP requests wait for their replies and are answered in arrival order. A request that
finds 16 waiting is dropped without a count, so that host gets no reply and asks again. Register
requests are taken from UDP port 5000 of the image. Other UDP ports and other
EtherTypes are dropped.

A received PAUSE frame (EtherType 0x8808, opcode 0x0001) to 01:80:C2:00:00:01, or to
the image's own MAC address as IEEE 802.3 Annex 31B allows, holds every frame that
the image sends for its number of quanta of 512 bit times. Line datagrams, register
replies and ARP replies wait alike. MAC control frames with another opcode are
ignored. The hold stays in force for the whole pause time, except that the oldest
queued line is sent, and counted at 0x00AE, once it has 40 µs left before its
200 µs deadline. A register or ARP reply that waits can go ahead of that line, as
it can between any two lines.

Receive alignment
~~~~~~~~~~~~~~~~~

Each of ``RGMII_RXD[3:0]`` and ``RGMII_RX_CTL`` passes a DELAYF before its IDDRX1F,
and all five share one tap count. The image trains that delay, and the pairing of the
two nibbles of a byte, on the frames that you send it, so the receive path closes
whatever the insertion delay of the ``RGMII_RXC`` clock network turns out to be. The
*I/O timing* document derives the window under *RGMII receive*.

Training steps through 32 settings *k*. Settings 0 to 15 pair the nibble taken at
the falling edge of one ``RGMII_RXC`` cycle with the nibble taken at the rising edge
of the next (cross-cycle pairing) and delay the data by 8 *k* + 7 taps. Settings 16 to 31
pair the two nibbles of one cycle (same-cycle pairing) and delay the data by
8 (*k* - 16) taps. In cross-cycle pairing ``RGMII_RX_CTL`` is paired in the same way,
so its falling-edge sample is the data valid flag. A higher *k* samples each bit
earlier in its window, and the settings whose window holds the sampling edge form one
run of consecutive *k*. With an insertion delay far above the assumed range (about
5 ns with the PHY delay off) the run reaches setting 31 and goes on at setting 0, and
the image then takes the longer part.

A scan applies the settings in order from 0 to 31. After the change to each setting
it judges the next two frames that start after the new delay has settled, and the
setting is good when both are good. The delay has settled 16 ``RGMII_RXC`` cycles after
the last change of the tap count or the pairing, and a frame counts when its first
byte reaches the judge after that. A frame starts when ``RX_CTL`` shows data valid
and ends when it no longer does. It is good when it has no receive error, starts
with one to seven bytes of 0x55 and then 0xD5, has at least 64 bytes after the
delimiter, and its FCS is correct. The frame can be of any kind and need not be
addressed to the image. When the scan ends, the image uses the middle setting of the
longest run of good settings, the lower middle for a run of even length and the first
run of equal length. A scan with no good setting is followed at once by another.

Once aligned, the image judges every frame in the same way and starts a new scan
after eight bad frames in a row. The scan and the setting in use are reset only by
power-on, so an ``eth_rx`` reset keeps the setting and leaves a scan running. A frame
cut by that reset is judged bad, so it can mark a setting of a running scan bad or
count towards the eight.

A scan needs about three frames per setting, two judged and one that may be cut by
the change, so about 100 frames. After power-on, send at least 128 frames before you
rely on the receive path, for example ARP requests or reads of ``ID`` repeated until
they are answered. While the image scans, frames that arrive at a bad setting are
dropped. Those that still show a delimiter, no receive error and at least 64 bytes
are counted as FCS errors. Frames that arrive at a good setting are taken as usual. Read ``RX_ALIGN`` to see whether the image is aligned, and
``RX_ALIGN_MAP`` to see the good settings of the last scan. On a new board the map
shows where the receive window lies.

Register protocol
-----------------

A request is one UDP datagram to port 5000, big-endian.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Content
   * - 0-3
     - sequence number, echoed in the reply
   * - 4
     - opcode, 1 read or 2 write
   * - 5
     - count N, 1 to 64
   * - 6-7
     - start word address A
   * - 8 onwards
     - for a write, N 32-bit words for addresses A to A + N - 1

The reply goes to the request's source MAC, IP address and port.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Bytes
     - Content
   * - 0-3
     - sequence number of the request
   * - 4
     - opcode of the request with bit 7 set (0x81 or 0x82)
   * - 5
     - count N
   * - 6-7
     - start address A
   * - 8
     - status: 0 ok, 1 malformed, 2 unmapped address, 3 refused by a bank or resume
       rule or by a PHY management frame in progress, 4 domain in reset or timed out
   * - 9
     - index of the failing word, 0 if the status is 0
   * - 10-11
     - 0
   * - 12 onwards
     - for a read that is not malformed, N 32-bit words, 0 for the words not read

A request that is malformed is refused as a whole and its reply has no words.
Otherwise words are applied in order and processing stops at the first failing
word. A write request whose sequence number is older than that of the last write
carried out, in 32-bit serial-number order, is dropped without a reply and counted.
A repeat with the same number is carried out again, and reads are always carried
out. Read ``LAST_SEQUENCE`` to learn the number to continue from. An access to a domain in reset, or to the link domain while its clock is lost,
completes with status 4 within 2 µs. The rules are given in the specification under
*Register protocol*.

Register map
------------

Addresses are 32-bit word addresses. Bits outside the named fields are ignored on a
write and read as 0, except that ``LAG_INIT`` reads sign-extended. The domain column
names the clock domain that an access needs. An access to a domain in reset, and an
access to ``link`` while the link clock is lost, fails with status 4. Reads of a write-only address and writes
to a read-only address fail with status 2, as do all addresses not listed.

.. list-table::
   :header-rows: 1
   :widths: 14 18 7 9 52

   * - Address
     - Name
     - Access
     - Domain
     - Content
   * - 0x0000
     - ``ID``
     - R
     - ctrl
     - 0x49565553
   * - 0x0001
     - ``VERSION``
     - R
     - ctrl
     - [31:16] release, [15:0] revision: 0x00030000, the image with the 110-tap
       high-band code. Releases 1.0 and 2.0 read 0x00010000.
   * - 0x0002
     - ``STATUS``
     - R
     - ctrl
     - [7:0] lanes locked (0 while a lane trains), [8] link clock running, [9] PLL locked, [10] firing,
       [11] link in reset, [12] proc in reset, [13] eth_tx in reset, [14] eth_rx in
       reset
   * - 0x0003
     - ``RESET``
     - W
     - ctrl
     - [0] link, [1] proc, [2] eth_tx, [3] eth_rx, [4] ctrl. A 1 pulses that
       domain's reset for 16 ``ctrl_clk`` cycles.
   * - 0x0004
     - ``TIME``
     - R
     - ctrl
     - ``ctrl_time``
   * - 0x0010
     - ``STOP_CAUSE``
     - R
     - ctrl
     - [6:0] causes latched since the last resume: [0] lane lock lost, [1] link
       clock lost, [2] encoder late, [3] heartbeat missed, [4] ctrl reset, [5] host
       stop, [6] power-on
   * - 0x0011
     - ``STOP_NUMBER``
     - R
     - ctrl
     - [15:0] stop number
   * - 0x0012
     - ``RESUME``
     - W
     - ctrl
     - [15:0] stop number. Refused with status 3 unless it is the current one and
       no cause is active.
   * - 0x0013
     - ``HOST_STOP``
     - W
     - ctrl
     - any value stops firing
   * - 0x0014
     - ``HEARTBEAT``
     - W
     - ctrl
     - any value restarts the 100 ms heartbeat timer
   * - 0x0015
     - ``CAUSE_ACTIVE``
     - R
     - ctrl
     - [3:0] live causes 0 to 3
   * - 0x0016
     - ``LAST_SEQUENCE``
     - R
     - ctrl
     - sequence number of the last write request carried out, 0 after power-on
   * - 0x0020
     - ``TICKS_SKIPPED``
     - R
     - ctrl
     - ticks that came before the minimum line period
   * - 0x0021
     - ``LINE``
     - R
     - ctrl
     - [8:0] last line fired, [31:16] its revolution
   * - 0x0030
     - ``TRAIN``
     - W
     - link
     - [7:0] lanes to retrain
   * - 0x0040 + *k*
     - ``LANE_STATUS``
     - R
     - link
     - lane *k* = 0 to 7: [6:0] tap, [8] locked (0 from the start of a sweep until
       the lane relocks at its trained tap), [9] training, [31:16] header error
       count
   * - 0x0080
     - ``HCODE_COMMIT``
     - W
     - ctrl
     - [0] high-band code bank to activate
   * - 0x0081
     - ``LCODE_COMMIT``
     - W
     - ctrl
     - [0] low-band code bank to activate
   * - 0x0082
     - ``WEIGHT_COMMIT``
     - W
     - ctrl
     - [0] weight bank to activate
   * - 0x0083
     - ``BANK_STATUS``
     - R
     - ctrl
     - [0] high-band code bank active, [1] low-band code bank active, [2] weight
       bank active, [10:3] high-band codes written, [18:11] low-band codes written,
       [19] weights written, [20] high-band codes busy, [21] low-band codes busy,
       [22] weights busy
   * - 0x0090
     - ``LAG_INIT``
     - RW
     - proc
     - [15:0] signed start lag in 2\ :sup:`-8` point. Reads need ctrl only.
   * - 0x0091
     - ``LOOP_KP``
     - RW
     - proc
     - [15:0] proportional gain. Reads need ctrl only.
   * - 0x0092
     - ``LOOP_KI``
     - RW
     - proc
     - [15:0] integral gain. Reads need ctrl only.
   * - 0x00A0
     - windows without record
     - R
     - proc
     - counter
   * - 0x00A1
     - stale records
     - R
     - proc
     - counter of records discarded unmatched, counted when the next window of their
       band starts. It includes the record of a window that never arrived or was not
       started, such as the second of two back-to-back windows.
   * - 0x00A2
     - windows dropped, buffer busy
     - R
     - proc
     - counter
   * - 0x00A3
     - aborted windows
     - R
     - proc
     - counter
   * - 0x00A4
     - parity errors
     - R
     - proc
     - counter of windows with a parity error
   * - 0x00A5
     - lines dropped, unpaired
     - R
     - proc
     - counter of high-band windows whose low-band result is missing. An aborted
       window of a line whose low-band result is present is counted at 0x00A3 only.
   * - 0x00A6
     - lines dropped, ring full
     - R
     - proc
     - counter
   * - 0x00A7
     - datagrams sent
     - R
     - eth_tx
     - counter
   * - 0x00A8
     - register requests
     - R
     - ctrl
     - counter
   * - 0x00A9
     - malformed requests
     - R
     - ctrl
     - counter
   * - 0x00AA
     - records dropped
     - R
     - ctrl
     - counter of records refused by a full record FIFO
   * - 0x00AB
     - frames received
     - R
     - eth_rx
     - counter of frames with a good FCS
   * - 0x00AC
     - FCS errors
     - R
     - eth_rx
     - counter
   * - 0x00AD
     - lines late
     - R
     - eth_tx
     - counter of lines sent after their deadline
   * - 0x00AE
     - PAUSE overrides
     - R
     - eth_tx
     - counter of lines whose first datagram was sent while a PAUSE hold was in
       force, one count per line
   * - 0x00AF
     - old writes dropped
     - R
     - ctrl
     - counter of write requests dropped for an old sequence number
   * - 0x00C0
     - ``IMAGE_MAC_HI``
     - RW
     - eth_tx, eth_rx
     - [15:0] first two bytes of the image's MAC address, 02:49 after power-on
   * - 0x00C1
     - ``IMAGE_MAC_LO``
     - RW
     - eth_tx, eth_rx
     - last four bytes, 56:55:53:01 after power-on
   * - 0x00C2
     - ``IMAGE_IP``
     - RW
     - eth_tx, eth_rx
     - image IP address, 192.168.10.2 after power-on
   * - 0x00C3
     - ``HOST_MAC_HI``
     - RW
     - eth_tx, eth_rx
     - [15:0] first two bytes of the host's MAC address, 02:49 after power-on
   * - 0x00C4
     - ``HOST_MAC_LO``
     - RW
     - eth_tx, eth_rx
     - last four bytes, 56:55:53:02 after power-on
   * - 0x00C5
     - ``HOST_IP``
     - RW
     - eth_tx, eth_rx
     - host IP address, 192.168.10.1 after power-on
   * - 0x00D0
     - ``MDIO_COMMAND``
     - W
     - ctrl
     - [15:0] data to write, [20:16] PHY register address, [25:21] PHY address,
       [26] 1 read, 0 write. A write starts one management frame and is refused
       with status 3 while a frame is in progress.
   * - 0x00D1
     - ``MDIO_STATUS``
     - R
     - ctrl
     - [15:0] data of the last completed read, [16] frame in progress, [17] no
       answer in the last completed read. [15:0] and [17] change only when a read
       completes. 0 after power-on and after a ``ctrl_clk`` reset.
   * - 0x00D2
     - ``RX_ALIGN``
     - R
     - eth_rx
     - [4:0] setting *k* in use, [5] aligned (0 while a scan runs), [13:8] length of
       the longest run of good settings in the last completed scan (0 to 32),
       [31:16] scans started since power-on, saturating at 65,535. 0 at power-on,
       before the first scan starts. When a scan ends, [4:0] shows the trained
       setting at once, and [5] is set once that setting is applied and has settled.
   * - 0x00D3
     - ``RX_ALIGN_MAP``
     - R
     - eth_rx
     - bit *k* set when setting *k* was good in the last completed scan, 0 until a
       scan completes
   * - 0x1000 + *line*
     - ``FIRE_TABLE``
     - RW
     - ctrl
     - *line* = 0 to 511: [2:0] high-band code, [6:4] low-band code
   * - 0x2000 + 0x400 *b* + 0x80 *c* + *t*
     - ``HCODE``
     - W
     - ctrl
     - bank *b*, code *c*, tap *t* = 0 to 109: [31:16] real part, [15:0] imaginary
       part, signed. Taps 110 to 127 are unmapped.
   * - 0x3000 + 0x100 *b* + 0x20 *c* + *t*
     - ``LCODE``
     - W
     - ctrl
     - bank *b*, code *c*, tap *t* = 0 to 24: [31:16] real part, [15:0] imaginary
       part, signed. Taps 25 to 31 are unmapped.
   * - 0x4000 + 0x400 *b* + *d*
     - ``WEIGHT``
     - W
     - ctrl
     - bank *b*, depth *d* = 0 to 1,023: [31:16] high-band weight, [15:0] low-band
       weight, unsigned

The settings at 0x0090 to 0x0092 and 0x00C0 to 0x00C5, the codes,
the weights, the stop number, ``LAST_SEQUENCE``, the time counter, the trained
lane taps and the RGMII receive alignment keep their values through every reset
except power-on. Every power-on reset, also one from ``RESET_N``, loads the default
codes and weights into both banks and the default settings before the image answers
a request. The firing
table keeps its entries through every reset, power-on included, and every entry is
0 after configuration.

Loading codes
~~~~~~~~~~~~~

To change the high-band codes, you load all eight codes of the inactive bank, each
with its taps 0 to 109 in ascending order, and then write the bank number to
``HCODE_COMMIT``. The commit is refused with status 3 unless every code of that bank
was loaded in full since the last commit, and ``BANK_STATUS`` [10:3] shows which
codes count as written. The low-band codes (taps 0 to 24) and the weights (depths 0
to 1,023) are loaded and committed in the same way. The first line ticked after an
accepted commit uses the new bank, and no line mixes banks.

A code shorter than 110 taps is loaded with zeros in its last taps. A 100-tap code,
for example, is loaded as its 100 taps followed by ten zero taps, and then gives
exactly the points of a 100-tap array, with each reflector on the same output point.
A host that loads only taps 0 to 99 leaves the code unwritten, so its commit is
refused.

PHY management
--------------

The image reads and writes the registers of the Ethernet PHY with IEEE 802.3
clause 22 management frames on ``PHY_MDC`` and ``PHY_MDIO``. A write to
``MDIO_COMMAND`` sends one frame: 32 ones of preamble, the start bits 01, the
opcode (10 read, 01 write), the PHY address and the register address, the two
turnaround bits and 16 data bits, each field MSB first. ``PHY_MDC`` runs only during
the frame, with a period of 420 ns (2.38 MHz), 200 ns high and 220 ns low, and idles
low. A frame lasts 64 periods (26.9 µs), and ``MDIO_STATUS`` bit 16 is set for that
time.

The image changes ``PHY_MDIO`` at each falling edge of ``PHY_MDC``, so the PHY takes
every bit at the rising edge. For a write the image drives the whole frame, with
turnaround 10. For a read it releases the line after the register address, the PHY
drives the second turnaround bit low and then the data, and the image samples each
bit just before the rising edge of ``PHY_MDC``. At the end of every frame
``PHY_MDC`` stays low and the line is released. A PHY may go on driving the last
data bit of a read for up to 300 ns after the last rising edge, so the next frame
never drives the line earlier than 400 ns after that edge. A command that arrives
sooner waits, with bit 16 set, and its frame then runs as usual.

``MDIO_STATUS`` bit 17 is set when the line was still high at the second turnaround
bit, which means that no PHY answered at that address. The data bits of such a read
are not meaningful.

To read a PHY register, write ``MDIO_COMMAND`` with bit 26 set, the PHY address in
[25:21] and the register address in [20:16]. Then read ``MDIO_STATUS`` until bit 16
is clear, check that bit 17 is clear, and take the register from [15:0]. To write a
PHY register, write ``MDIO_COMMAND`` with bit 26 clear and the value in [15:0], and
wait for bit 16 to clear before the next command. A command written while bit 16 is
set is refused with status 3 and sends nothing, so you can also retry it until it
succeeds.

Link state
~~~~~~~~~~

The link state is bit 2 of the PHY's basic status register (BMSR, register 1). The
bit latches low: after the link drops, it reads 0 once even if the link has come
back. Read the register twice and use the second value, in which 1 means that the
link is up now. For a PHY at address 1 the command word is 0x04210000.

.. list-table::
   :header-rows: 1
   :widths: 10 30 60

   * - Step
     - Access
     - Result
   * - 1
     - write 0x04210000 to 0x00D0
     - first BMSR read starts
   * - 2
     - read 0x00D1 until [16] is 0
     - latched value, discard it
   * - 3
     - write 0x04210000 to 0x00D0
     - second BMSR read starts
   * - 4
     - read 0x00D1 until [16] is 0
     - [17] 0, and [2] is the link state

RGMII delay mode
~~~~~~~~~~~~~~~~

The image expects the PHY to run with both RGMII clock delays off. On receive the PHY
sends ``RGMII_RXC`` with its edges at the data changes, and the receive alignment
places the sampling edges in the data window. On transmit the image already sends
``RGMII_TXC`` 2 ns after the data, so the PHY must not delay it again. The *I/O timing*
document derives both under *RGMII receive* and *RGMII transmit*.

Select both delays off with the PHY's strap pins, and write them off again over MDIO
after every power-on. The straps must already give receive delay off, because your
register requests, the MDIO write among them, reach the image over the receive path
that this setting times. With the receive delay on, training can still find a setting
while the clock network's insertion delay is small, but the eye is narrower and has no
margin left on grade 7. ``PHY_RESET_N`` follows the power-on reset of the image, and
a PHY reset brings back the straps, so the write cannot replace them. It makes the
register hold a known value whatever the PHY latched, and the read before it shows
whether the straps were taken as intended.

The register and bits that hold the delays differ from one PHY to another, so the
image gives you a plain register access and no mode of its own. The example below is
for a PHY at address 1 with both delay bits in register *R*. A read command is then
0x04200000 + 0x10000 *R* and a write command 0x00200000 + 0x10000 *R* + the value.

.. list-table::
   :header-rows: 1
   :widths: 10 45 45

   * - Step
     - Access
     - Result
   * - 1
     - write 0x04200000 + 0x10000 *R* to 0x00D0
     - read of register *R* starts
   * - 2
     - read 0x00D1 until [16] is 0
     - [17] 0, and [15:0] is the register value *V*
   * - 3
     - write 0x00200000 + 0x10000 *R* + *V'* to 0x00D0, where *V'* is *V* with both
       delay bits set to off as the data sheet gives them
     - write of register *R* starts
   * - 4
     - read 0x00D1 until [16] is 0
     - write sent
   * - 5
     - repeat steps 1 and 2
     - [15:0] equals *V'*

If *V* shows a delay on although your requests arrive, the straps do not match the
design. Correct them, because the next PHY reset brings them back. If the PHY keeps
the register behind a page register or the extended-address registers 13 and 14,
write those first as the data sheet describes.

Where requests meet
-------------------

Register requests are handled one at a time in arrival order, so two requests never
meet inside the image. The table lists every place where a request can meet another
event on one address or resource, and its outcome.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Meeting
     - Outcome
   * - two words of one request on the same address
     - applied in order, the last write stays
   * - a commit and a line tick in the same ``ctrl_clk`` cycle
     - the tick latches the old bank, and the next line uses the new one
   * - a load into a bank and the commit of that bank in two consecutive requests
     - carried out in order, so a commit before the last tap is refused and one
       after it succeeds
   * - a load into the bank that a line ticked before the last commit still reads
     - refused with status 3 for 100 µs, which outlasts the read (see *Bank rules*)
   * - a ``RESUME`` write and a new cause in the same cycle
     - the cause wins, the stop number increments and the resume is refused
   * - a ``HEARTBEAT`` write in the cycle in which the 100 ms expire
     - the expiry wins, firing stops, and the write restarts the timer
   * - a line tick in the cycle in which the late limit expires
     - the stop wins, and the tick is accepted for timing only
   * - ``HOST_STOP`` or any cause while a FIRE is on the line
     - the FIRE completes and its record is kept, then one STOP follows
   * - any cause while a FIRE waits for its symbol boundary
     - the FIRE is withdrawn and never sent
   * - a ``FIRE_TABLE`` write and the read of the same entry at a tick
     - the order is free, the line uses either the old or the new entry
   * - a ``LAG_INIT``, ``LOOP_KP`` or ``LOOP_KI`` write while a line is tracked
     - the order is free for that line, and every line that starts after the
       reply uses the new value. A line that starts while one request writes several
       of them can use any mix of old and new values, each constant over the line.
       To change them together, write them while no line starts, for example while
       firing is stopped.
   * - an address register write while a frame is being sent
     - the frame keeps its addresses, and the order is free for frames already
       queued
   * - a ``TRAIN`` write for a lane that is training
     - the request is held and a new sweep starts after the current one ends
   * - a ``RESET`` write and a later word or request that needs that domain
     - the access fails with status 4 while the domain is in reset
   * - a request arriving while the engine is busy with another
     - queued in the 1,024-byte receive ring, in which each request takes its UDP
       payload and 12 bytes, so at least three writes of 64 words fit. A request
       that does not fit is dropped without a reply and not counted.
   * - a delayed copy of a write request arriving after a newer write was carried
       out
     - dropped without a reply and counted at 0x00AF, also across a ``ctrl_clk``
       reset
   * - a repeat of the last write carried out, with its sequence number
     - carried out again and answered
   * - two windows of one band, the second starting while the first is read
     - the second is dropped and counted
   * - a window start and the arrival of a record of its band in one cycle
     - the record is queued after the match, so it is not taken by that window
   * - a line that finds the line memory full
     - dropped and counted, and the line already queued is sent
   * - an ``MDIO_COMMAND`` write while a frame is in progress
     - refused with status 3, and the frame in progress goes on unchanged
   * - an ``MDIO_COMMAND`` write in the first 200 ns after a read ends
     - accepted, and its frame starts 400 ns after the last rising edge of
       ``PHY_MDC`` in the read
   * - an ``MDIO_STATUS`` read while a frame is in progress
     - [16] reads 1, and [15:0] and [17] still show the previous read
   * - a ``ctrl_clk`` reset while a frame is in progress
     - the frame stops at once, ``PHY_MDC`` goes low, the line is released and
       ``MDIO_STATUS`` reads 0. Whether the PHY carried out a write that was cut
       short is not defined, so repeat the command.
