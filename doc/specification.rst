Receive image specification
===========================

The receive image runs on an LFE5U-85F in the CABGA381 package. It takes echo
samples from the patient interface module (PIM) over eight LVDS lanes, splits the
firings by band, compresses each band with its matched filter, detects the
envelopes, aligns the low band to the high band with a tracking loop, compounds each
pair into one 1,024-point line and sends the line to the host as UDP over RGMII
gigabit Ethernet. A control block fires the PIM from the motor encoder, serves
register access on the same Ethernet port and stops firing when a safety condition
fails.

This document gives every number and rule that you need to verify the image. The
ports, the line datagram and the register map are in the interface document. The
bit-exact reference is the Python model in ``model/``, and where this text and the
model disagree, the disagreement is a fault in one of them.

Rates and budgets
-----------------

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Quantity
     - Value
     - Derivation
   * - Line rate
     - 25,600 lines/s
     - 512 lines per revolution at 50 revolutions/s
   * - Firing rate
     - 51,200 firings/s
     - one low-band and one high-band firing per line
   * - Nominal line period
     - 39.0625 µs
     - 1 / 25,600 s, which is 3,906 ``proc_clk`` cycles
   * - Minimum line period
     - 37.0 µs
     - enforced by the sequencer, 3,700 ``proc_clk`` cycles
   * - Per-line budget of a processing unit
     - 3,400 cycles
     - 92% of the minimum line period
   * - Window
     - 2,048 samples
     - 10.24 µs at 200 MS/s
   * - Link capacity
     - 200 MS/s
     - 8 lanes x 400 Mb/s / 128 bits x 8 samples per frame
   * - Line payload
     - 426 Mb/s
     - 2 datagrams x 1,040 bytes x 25,600 lines/s
   * - Line traffic on the wire
     - 453 Mb/s, 478 Mb/s at 37 µs
     - 2 x 1,106 byte times per line

The link is exactly full at 200 MS/s while a window is sent, and a window fills only
52% of a firing period. Every unit after the window buffers therefore works per line
and is sized against the 3,400-cycle budget at the minimum line period.

The high-band matched filter needs 1,024 x 110 x 2 = 225,280 real products per line.
An array of 37 taps for each of I and Q (74 multipliers) makes one output in three
passes, so a line takes 3,072 cycles plus the pipeline fill. The three passes hold
111 taps, and the 111th is zero. Before its first output the array loads a history
of 110 samples, 55 beats of two samples, five beats more than at 100 taps. The
array unit testbench measures 3,192 cycles from one line's first beat to the next
line's at full rate, 208 cycles inside the budget (``tb_hc_array`` at ``ab2ac7d``).
The passes stay at three, so the array pace and every rate are those of the
0.5 µs code. The low-band filter needs
256 x 25 x 4 = 25,600 products per line. With 16 multipliers (four complex taps per
cycle) one output takes seven cycles and a line takes 1,792 cycles.

The customer's resource table estimates 56 multipliers for the high-band
compression and 64 block RAMs for the line memories. The per-line budget needs 74
multipliers for the high band, as derived above. With 16 for the low-band array, 12
and 6 for the front ends, 16 for the tracker and 2 for the compounder, the image
uses 126 of the 156 multipliers.

The 200 µs deadline bounds the
line backlog: a line is complete about 33 µs after its high-band firing and takes
17.7 µs on the wire, and one register reply of 12.3 µs can go ahead of it, so at
most (200 - 33 - 12.3 - 17.7) / 17.7 = 7 lines can wait, and a ring of 16 banks of
one block RAM each leaves a margin. The image is sized by these derivations, and
the measured counts are reported in the README.

The 110-tap code moves the end of each line by the nine cycles that the array takes
longer per line, 0.09 µs at 100 MHz, and leaves the backlog bound as it is. The
longest latency from the high-band firing to the last byte of the line's second
datagram was 53.26 µs with the 100-tap code over a full revolution, so it is about
53.4 µs at 110 taps, against 200 µs. The README gives the measured figure.

The wire figure counts, for each datagram, 8 bytes of preamble, 14 of MAC header, 20
of IPv4 header, 8 of UDP header, 1,040 of payload, 4 of FCS and the 12-byte
inter-packet gap.

Clocks
------

.. list-table::
   :header-rows: 1

   * - Clock
     - Frequency
     - Source
     - Used by
   * - ``link_eclk``
     - 200 MHz
     - forwarded PIM clock on the PCLKT6_0 pair, ECLKSYNCB
     - IDDRX2F cells only
   * - ``link_clk``
     - 100 MHz
     - CLKDIVF, divide by 2 of ``link_eclk``
     - lane receivers, deskew, window write
   * - ``proc_clk``
     - 100 MHz
     - EHXPLLL CLKOP from the 25 MHz oscillator, VCO 500 MHz divided by 5
     - window read to line memory write
   * - ``ctrl_clk``
     - 50 MHz
     - EHXPLLL CLKOS, VCO divided by 10
     - registers, sequencer, command link, safety
   * - ``eth_tx_clk``
     - 125 MHz
     - EHXPLLL CLKOS2, VCO divided by 4, with CLKOS3 at 90 degrees for TXC
     - MAC transmit, line streamer, line memory read
   * - ``eth_rx_clk``
     - 125 MHz
     - PHY RXC on a PCLK pin of bank 2
     - MAC receive

The PIM clock is asynchronous to the oscillator and can drift by up to 200 ppm. Every
crossing between two of these clocks is treated as asynchronous, including
``ctrl_clk`` and ``proc_clk``, which share the PLL. No path between domains relies on
a timed relationship.

Resets
------

Each domain has its own reset, asserted asynchronously and released through a
two-flop synchroniser in its own clock. The power-on reset waits for PLL lock. The
link domain is also reset when its clock returns after a loss, and each domain can be
reset alone through the ``RESET`` register, which stretches the request to 16
``ctrl_clk`` cycles.

A crossing holds each of its sides at once on that side's own reset, and from the
second or third edge of that side's clock after the other side's reset asserts. A
transfer that the side keeping its clock takes in those cycles is flushed with the
crossing and lost like data in flight. The ctrl side of the record, register
request and register reply crossings closes a cycle before the other domain's reset
asserts, so none of these loses a transfer that way. Neither side accepts a transfer
until it has left its hold, two of its own cycles after it sees both resets ended.
No port at the pins or in the register map accepts a transfer while the logic
behind it is in reset. A register access that
needs a domain in reset, or the link domain while its clock is lost, completes with
status 4 within 2 µs. A reset of one domain clears the counters of that domain in the
register map and no others, so a ctrl reset clears ``TICKS_SKIPPED``, 0x00A8, 0x00A9,
0x00AA and 0x00AF and keeps the link, proc and Ethernet counters.

Five crossings out of the ctrl domain see only the power-on reset on their
``ctrl_clk`` side, so a ctrl reset alone does not hold them. The register reply
crossing must still carry the reply to the ``RESET`` write, which has entered it three
``ctrl_clk`` cycles before the ctrl reset starts. The firing record crossing takes
the record of a FIRE that starts as the ctrl reset begins and keeps the records of
the lines fired before it. The two address-settings crossings and the loop-settings
crossing keep copying their settings, because the registers that hold them keep
their values through a ctrl reset. The address-settings crossings see only
power-on resets on their Ethernet side as well, so an eth_tx or eth_rx reset neither
holds them nor clears what they hand to the copy.

.. list-table::
   :header-rows: 1
   :widths: 15 85

   * - Domain reset alone
     - Effect
   * - link
     - Every lane loses lock and relocks with its stored tap. A window in flight is
       aborted, and so is a window that processing is still reading, even when it has
       fully arrived, because the window buffer crossing flushes. Their lines are
       dropped and counted. The lock loss stops firing, which then needs a host
       resume.
   * - proc
     - Windows, records and lines in processing are dropped. The line memory ring is
       flushed, so lines that were waiting to be sent are lost and the host sees the
       gap in the line numbers. A line datagram on the wire is cut short and ends
       with ``TX_ER``. The tracker restarts from ``LAG_INIT``. Firing goes
       on, and the first line whose records arrive after the reset is processed as
       usual with the ``restarted`` flag. A record that finds the record crossing in
       reset is dropped and counted with the records that a full FIFO refuses, so its
       window is then dropped for lack of a record.
   * - ctrl
     - Firing stops and is latched with the ``ctrl`` cause. Status clears. Settings
       (network addresses, loop gains and ``LAG_INIT``), code and
       weight memories, the firing table, the stop number, ``LAST_SEQUENCE``, the
       trained lane taps and the time counter keep their values. Lines are numbered
       again from the next index tick, so nothing fires before it even after a
       resume. Lines fired before the reset, the one whose FIRE is on the line
       included, are processed and sent. Register requests in flight get no reply.
       The register engine sends the reply to the ``RESET`` write and then takes no
       other request. The reset starts three ``ctrl_clk`` cycles after that reply has
       entered the reply crossing, and it empties the request crossing and the
       receive ring behind it. A request whose frame ended more than 160 ns before
       the reset started is therefore dropped without a reply. A request whose frame
       ends less than 140 ns before the reset starts, or later, waits until the
       crossing leaves its hold and is then carried out as usual. The ``RESET`` reply
       reaches you only after the reset has started, so repeat a request that you
       sent between the write and its reply when it gets no answer.
   * - eth_tx
     - The frame being sent is cut short and fails its FCS at the host. The line
       memory ring is flushed. Replies in flight and the ARP requests waiting for
       their replies are lost. A PAUSE hold in force ends
       with the reset, so line datagrams can leave as soon as the transmitter is out
       of reset while the host's pause time is still running. A PAUSE or ARP request that reaches
       its crossing in the first two receive cycles of the reset is lost like a frame
       in flight. One that arrives later in the reset, or in the five receive cycles
       after it, waits in its crossing. Such a PAUSE starts its full hold when the
       reset ends, and such an ARP request is then answered. The copy of the
       network addresses is kept, so the first frame after the reset already carries
       the set addresses.
   * - eth_rx
     - The frame being received, an ARP request that its crossing has not yet taken
       and the register requests queued for ``ctrl_clk`` are dropped. The copy of the
       network addresses is kept, so a frame whose delimiter comes in the first
       cycles after the reset is compared with the set addresses.

Only the power-on reset loads the default codes and weights and clears the stop
number. It copies the defaults into both banks of the high-band codes, the low-band
codes and the weights, and every domain stays in reset until the copy has ended
(1,026 ``ctrl_clk`` cycles, 20.52 µs), so a ``RESET_N`` pulse shorter than that is
stretched to its length.

.. include:: spec/link.rst

.. include:: spec/control.rst

.. include:: spec/processing.rst

.. include:: spec/protocols.rst
