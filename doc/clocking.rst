Clock and reset plan
====================

The receive image runs on seven clocks. Four come from one PLL on the 25 MHz board
oscillator, two from the forwarded PIM clock (its edge clock and its division by 2)
and one from the PHY's receive clock. Every pair of clocks is treated as asynchronous, including the
PLL outputs, so each signal that passes from one clock to another goes through a
register of the crossing library in ``rtl/common`` or is listed below as an exception
with its reason. ``make cdc`` checks this on the synthesised netlist, together with the
rule that no register kept through a reset loads from a register that this reset
clears asynchronously, and the routed
delay of every clock pair must meet the bound given in this document.

The grade 7 image and the grade 8 image have the same clocks, frequencies, PLL
settings, resets and crossings, because they are built from one netlist and one
``constraints/ivus.lpf``. Everything below holds for both grades, and the figures
that differ are given under *Speed grades*.

Clocks
------

.. list-table::
   :header-rows: 1
   :widths: 16 12 40 32

   * - Clock
     - Frequency
     - Source
     - Drives
   * - ``link_eclk``
     - 200 MHz
     - ``LINK_CLK`` pin (PCLKT6_0 pair), ECLKSYNCB ``u_link_eclk``
     - the edge clock of the eight IDDRX2F gearboxes
   * - ``link_clk``
     - 100 MHz
     - CLKDIVF ``u_link_div``, ``link_eclk`` divided by 2
     - gearbox outputs, lane receivers, deskew, window write
   * - ``proc_clk``
     - 100 MHz
     - EHXPLLL ``u_pll`` CLKOP
     - window read to line memory write
   * - ``ctrl_clk``
     - 50 MHz
     - EHXPLLL CLKOS
     - registers, sequencer, command link, safety, time counter
   * - ``eth_tx_clk``
     - 125 MHz
     - EHXPLLL CLKOS2
     - MAC transmit, line streamer, line memory read
   * - ``eth_tx_clk90``
     - 125 MHz
     - EHXPLLL CLKOS3, 90 degrees after ``eth_tx_clk``
     - the ODDRX1F that drives ``RGMII_TXC``, nothing else
   * - ``eth_rx_clk``
     - 125 MHz
     - ``RGMII_RXC`` pin (PCLKT2_0), used directly
     - IDDRX1F inputs, receive alignment and MAC receive

The PLL takes ``CLK25`` with the settings below. The VCO runs at 25 MHz x 4 x 5 =
500 MHz, and CLKOS3 starts one VCO cycle (2 ns, a quarter of 8 ns) after CLKOS2, so
the transmit clock is centred in the data eye at the PHY.

.. list-table::
   :header-rows: 1
   :widths: 30 20 50

   * - Parameter
     - Value
     - Effect
   * - ``CLKI_DIV``, ``CLKFB_DIV``
     - 1, 4
     - the phase detector compares 25 MHz with CLKOP divided by 4
   * - ``FEEDBK_PATH``
     - ``CLKOP``
     - CLKOP is the feedback, so ``proc_clk`` is phase-aligned to the reference
   * - ``CLKOP_DIV``, ``CLKOP_CPHASE``
     - 5, 4
     - ``proc_clk`` 100 MHz
   * - ``CLKOS_DIV``, ``CLKOS_CPHASE``
     - 10, 9
     - ``ctrl_clk`` 50 MHz
   * - ``CLKOS2_DIV``, ``CLKOS2_CPHASE``
     - 4, 3
     - ``eth_tx_clk`` 125 MHz
   * - ``CLKOS3_DIV``, ``CLKOS3_CPHASE``
     - 4, 4
     - ``eth_tx_clk90`` 125 MHz, 90 degrees late
   * - ``*_FPHASE``, ``RST``, ``STDBY``, phase step inputs
     - 0
     - no fine phase, no dynamic control

The forwarded PIM clock is asynchronous to the oscillator and may drift by 200 ppm.
Its lane data are captured source-synchronously on ``link_eclk`` inside the
gearboxes, so the fabric sees them only on ``link_clk``. ``eth_rx_clk`` exists only
while the PHY drives ``RXC``.

Resets
------

Each domain has its own active-high reset. It is asserted asynchronously and released
through a ``reset_sync`` (two flops) clocked by the domain's own clock, so the release
always meets the domain's timing. The table lists the reset of each domain and what
asserts it.

Apart from ``pll_rst``, each cause is registered in ``ctrl_clk`` before it leaves the
control domain, and the flop is ORed with ``pll_rst`` in one LUT in front of each
synchroniser. The assertion of a reset requested through ``RESET``, or of ``RESET_N``
low, therefore reaches the synchronisers one ``ctrl_clk`` cycle later than its cause.
The long wire to each synchroniser then starts at a flop, which keeps the routed
reset assertion within the crossing bounds below (R57 of the review table).

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - Reset
     - Clock
     - Asserted by
   * - ``pll_rst``
     - ``ctrl_clk``
     - PLL not locked
   * - ``ctrl_por_rst``
     - ``ctrl_clk``
     - power-on reset ``por_arst``: ``pll_rst``, ``RESET_N`` low (after its
       glitch filter), or the copy of the default codes and weights running
   * - ``ctrl_rst``
     - ``ctrl_clk``
     - ``ctrl_por_rst``, or a ctrl reset written to ``RESET``, for 16 cycles once
       its reply has left
   * - ``link_por_rst``
     - ``link_clk``
     - ``por_arst``. It resets only the link clock monitor's toggle.
   * - ``link_rst``
     - ``link_clk``
     - ``por_arst``, a link reset request, or ``link_clock_ok`` low (no toggle from
       the link domain for 1 µs)
   * - ``proc_rst``, ``proc_sync_rst``
     - ``proc_clk``
     - ``por_arst`` or a proc reset request. ``proc_sync_rst`` is a second copy that
       the processing chain uses as a synchronous reset.
   * - ``eth_tx_rst``
     - ``eth_tx_clk``
     - ``por_arst`` or an eth_tx reset request
   * - ``eth_rx_rst``
     - ``eth_rx_clk``
     - ``por_arst`` or an eth_rx reset request
   * - ``eth_tx_por_rst``
     - ``eth_tx_clk``
     - ``por_arst`` only. It resets the receiving side of the address handshake and
       the address copy of ``u_tx_settings``.
   * - ``eth_rx_por_rst``
     - ``eth_rx_clk``
     - ``por_arst`` only. It resets the receiving side of the address handshake and
       the address copy of ``u_rx_settings``, the receive cells ``u_rx_io`` and the
       receive alignment ``u_rx_align``, which keeps its setting and scan through an
       eth_rx reset.

Each Ethernet domain keeps its own copy of the MAC and IP addresses, written by the
address handshake of ``eth_settings_sync``. The copy is cleared to the power-on
defaults by the power-on reset of its domain and by nothing else, so a reset of
``eth_tx`` or ``eth_rx`` alone leaves it holding the configured addresses. A frame
that starts in the first ``RGMII_RXC`` cycle after an eth_rx reset is therefore
compared with the configured addresses, which the next transfer of the handshake
would bring too late. The handshake sees only power-on resets, ``ctrl_por_rst`` on its sending side and
the power-on reset of its Ethernet clock on its receiving side, and it resends the
registers without pause. A domain reset asserts at any point of the Ethernet clock
cycle, so it must not clear ``dst_valid`` and ``dst_data`` while they load the copy.

A reset request from the ``RESET`` register is stretched to 16 ``ctrl_clk`` cycles
(320 ns), which is more than four cycles of the slower clock of every crossing that
it touches. The assertion of any reset reaches the other domains' status at once,
because ``ctrl_clk`` watches each of them through its own ``reset_sync``.

After power-up the resets are released in this order:

#. The PLL locks, and ``pll_rst`` is released two ``ctrl_clk`` cycles later.
#. ``RESET_N`` has been high for 1,000 ``ctrl_clk`` cycles (20 µs) and the copy of
   the default codes and weights has ended, so ``por_arst`` falls one ``ctrl_clk``
   cycle later. The copy starts when ``pll_rst`` is released and whenever ``RESET_N``
   is seen low, and it holds the power-on reset for 1,026 ``ctrl_clk`` cycles
   (20.52 µs). After power-up it ends about 24 cycles after the filter, and a
   ``RESET_N`` pulse shorter than about 20.5 µs is stretched to that length. A longer
   pulse ends as the filter alone would end it.
#. ``ctrl_por_rst``, ``proc_rst``, ``proc_sync_rst``, ``eth_tx_rst`` and
   ``eth_tx_por_rst`` are released two cycles of their own clocks later, and
   ``ctrl_rst`` one ``ctrl_clk`` cycle after ``ctrl_por_rst``. ``PHY_RESET_N`` rises
   with ``ctrl_por_rst``.
#. ``link_por_rst`` is released two ``link_clk`` cycles after ``por_arst`` falls,
   provided the PIM clock runs. The monitor toggle then changes every eight
   ``link_clk`` cycles, ``link_clock_ok`` rises at its first change seen in
   ``ctrl_clk``, and ``link_rst`` is released two ``link_clk`` cycles after that.
#. ``eth_rx_rst`` and ``eth_rx_por_rst`` are released two ``RXC`` cycles after
   ``por_arst`` falls, once the PHY drives ``RXC``.
#. Each side of a crossing leaves its hold two cycles of its own clock after it sees
   both resets ended. Until then that side shows not ready.

You can therefore expect ``ctrl_clk``, ``proc_clk`` and ``eth_tx_clk`` to be running
logic within a few cycles of each other, and the link and receive domains to follow
whenever their outside clocks start. What a reset of one domain alone does to the
data in flight is given in the Resets section of the specification.

Reset distribution
~~~~~~~~~~~~~~~~~~

``ctrl_rst`` and ``ctrl_por_rst`` reach registers of every unit: 885 and 639 register
reset inputs on the release netlist. Routed as general nets, both ran through the
middle of the device between the multiplier rows, where the control unit, the
Ethernet core and the edges of the high-band segments meet, and that area held the
routing congestion that stalled the router on most seeds of the 110-tap image
(R45 of the review table, ``runs/pnr-g8``). The synthesis flow therefore puts both
nets on the primary clock network: ``flow/reset_globals.py`` inserts a ``DCCA``
buffer behind each net's register (cells ``ctrl_rst_dcc`` and ``ctrl_por_rst_dcc``,
nets ``ctrl_rst_glb`` and ``ctrl_por_rst_glb``) and moves every register reset input
(``LSR``) of the net onto it. The few LUT inputs of the same nets stay on the general
routing, because the global network reaches the clock, reset and enable inputs of a
slice but not the LUT inputs. The function is unchanged: the buffer passes its input
with its enable tied high, and the netlist simulation uses a model of it
(``sim/prims/DCCA.sv``).

nextpnr puts a buffer whose output drives non-clock inputs on one of the eight
global networks that reach the fabric. The six clocks take globals 0 to 5 first, so
these two resets take globals 6 and 7 and no other net can follow them there with
this nextpnr. ``eth_rx_rst`` and ``eth_tx_rst``, the next nets by users in that area,
stay on the general routing. Copies of their registers, 64 register resets each,
lengthened every placement and were not kept (``runs/pnr-g8``, attempt 3).

The release of a reset over the global network is timed like any other path inside
its clock: nextpnr writes the global network with 0 ns for the reset and for the
capture clock alike, so the check takes the same skew margin as between two
registers on the global network (Hold, below). The assertion is asynchronous and
not timed.

Crossings
---------

The table lists every crossing of the design as the check finds it. A row stands for
all instances of its kind where the instance name has an index. Each crossing module holds a side (``reset_hold``) at once on that side's own reset,
and on the other side's reset from the second or third edge of its own clock, which
samples that reset through a ``sync_bit`` (``u_far_sync``). The ports of the side
stop one edge before its hold (``halt``), so a register that keeps running through
the other domain's reset never loads from logic that this reset clears in
mid-cycle. The write pointer into the read side of a FIFO and the toggle of a
``pulse_sync`` pass three stages, and the data word of a ``cdc_handshake`` is never
cleared. Every reset must last at least two cycles of the other side's clock. These
reset crossings are not repeated in the table. The ``ctrl_clk`` side of the record,
register request and register reply crossings also closes from the cycle that
requests the reset of the other domain (``reset_request``), one cycle before that
reset asserts.

Five crossings take ``ctrl_por_rst`` on their ``ctrl_clk`` side instead of
``ctrl_rst``, so a ctrl reset does not hold them. The register reply FIFO must still
pass the reply to the ``RESET`` write, which enters it three ``ctrl_clk`` cycles
before the ctrl reset that it asks for starts. The firing record FIFO must take the
record of a FIRE that starts in the first cycle of a ctrl reset, which the
sequencer pushes a cycle later from a register that only power-on clears, and keep
the records of the lines fired before the reset. The two address-settings handshakes
and the loop-settings handshake keep copying their registers, which keep their
values through a ctrl reset. Both sides of the address-settings handshakes take
power-on resets only.

.. list-table::
   :header-rows: 1
   :widths: 20 9 9 24 22 16

   * - Signal
     - From
     - To
     - Method and instance
     - Routed bound
     - Covered by
   * - Window samples
     - link
     - proc
     - ``dp_ram`` ``u_link.u_window.g_buffer[b].u_buffer``
     - written one ``link_clk`` cycle before its pointer moves
     - check, link unit tests
   * - Window write pointers (11 bits)
     - link
     - proc
     - ``gray_sync`` ``u_link.u_window.g_buffer[b].u_write_pointer``
     - bit skew under 10 ns (one ``link_clk`` period)
     - check, routed pair
   * - Window descriptors (14 bits)
     - link
     - proc
     - ``async_fifo`` ``u_link.u_window.u_descriptors``
     - pointer skew under 10 ns, data under 10 ns
     - check, routed pair
   * - Buffer release counts (2 bits)
     - proc
     - link
     - ``gray_sync`` ``u_link.u_window.g_buffer[b].u_released``
     - bit skew under 10 ns
     - check, routed pair
   * - Firing records (66 bits)
     - ctrl
     - proc
     - ``async_fifo`` ``u_rec_match.u_records``, write side on ``ctrl_por_rst``
     - pointer skew under 20 ns, data under 10 ns
     - check, routed pair
   * - Time counter, two halves (16 and 17 bits)
     - ctrl
     - proc
     - ``gray_sync`` ``u_rec_match.u_time_low``, ``u_time_high``
     - bit skew under 20 ns
     - check, routed pair
   * - ``LAG_INIT``, ``LOOP_KP``, ``LOOP_KI`` (48 bits)
     - ctrl
     - proc
     - ``cdc_handshake`` ``u_ctrl.u_proc_settings.u_copy``, source side on
       ``ctrl_por_rst``
     - data under 10 ns, held for two ``proc_clk`` periods
     - check, ctrl unit tests
   * - High-band codes, low-band codes, compounding weights
     - ctrl
     - proc
     - ``dp_ram`` ``u_proc_chain.u_hc_array.bank[b].u_code``,
       ``u_proc_chain.u_lc_array.bank[b].u_code``,
       ``u_proc_chain.u_compounder.g_bank[b].weights``
     - none, because a bank is written only while it is inactive and not busy
     - check, ctrl unit tests
   * - Counter snapshot request and reply (3 and 32 bits)
     - ctrl, proc
     - proc, ctrl
     - ``cdc_handshake`` ``u_ctrl.u_proc_peek.u_request``, ``u_reply``
     - data under one destination period
     - check, ctrl unit tests
   * - Lane commands and status requests (11 and 5 bits)
     - ctrl
     - link
     - ``cdc_handshake`` ``u_link.u_cdc.u_command``, ``u_snapshot``
     - data under 10 ns
     - check, link unit tests
   * - Training results and lane status replies (12 and 34 bits)
     - link
     - ctrl
     - ``cdc_handshake`` ``u_link.u_cdc.u_result``, ``u_reply``
     - data under 20 ns
     - check, link unit tests
   * - Lane locked, active, relock failed, training (8 each)
     - link
     - ctrl
     - ``sync_bit`` ``u_link.u_cdc.g_levels[k].*``
     - none, each bit is its own level
     - check
   * - Link clock activity toggles
     - link
     - ctrl
     - ``sync_bit`` ``u_link.u_cdc.u_alive``, ``u_ctrl.u_safety.u_toggle_sync``
     - none, a toggle every eight ``link_clk`` cycles
     - check, top-level clock loss test
   * - Completed lines
     - proc
     - eth_tx
     - ``block_ram`` ``u_eth.u_core.u_ring.g_bank[n].u_bank`` (16 DP16KD, read
       through their port B output registers)
     - written before the write pointer moves
     - check, Ethernet unit tests
   * - Line headers
     - proc
     - eth_tx
     - ``dp_ram`` ``u_eth.u_core.u_ring.u_header`` (16 words, distributed RAM)
     - written in the cycle in which the write pointer moves, and offered two
       ``eth_tx_clk`` cycles after the pointer has crossed
     - check, Ethernet unit tests
   * - Ring write and read pointers (5 bits)
     - proc, eth_tx
     - eth_tx, proc
     - ``gray_sync`` ``u_eth.u_core.u_ring.u_write_to_read``, ``u_read_to_write``
     - bit skew under 8 ns
     - check, routed pair
   * - Time counter, low half (16 bits)
     - ctrl
     - eth_tx
     - exception ``u_eth.u_core.u_time``
     - bit skew under 8 ns
     - check, routed pair
   * - Register replies (10-bit stream)
     - ctrl
     - eth_tx
     - ``async_fifo`` ``u_eth.u_core.u_reply_fifo``, write side on ``ctrl_por_rst``
     - pointer and data under 8 ns
     - check, Ethernet unit tests
   * - Network addresses (160 bits)
     - ctrl
     - eth_tx, eth_rx
     - ``cdc_handshake`` ``u_eth.u_core.u_tx_settings``, ``u_rx_settings``, source
       side on ``ctrl_por_rst``, copy in each Ethernet domain on its own power-on
       reset
     - data under 8 ns
     - check, Ethernet unit tests
   * - Register requests (10-bit stream)
     - eth_rx
     - ctrl
     - ``async_fifo`` ``u_eth.u_core.u_request_fifo``, read side on ``ctrl_rst``
     - pointer and data under 8 ns
     - check, Ethernet unit tests
   * - ARP requests (80 bits), PAUSE quanta (16 bits)
     - eth_rx
     - eth_tx
     - ``cdc_handshake`` ``u_eth.u_core.u_arp_cross``, ``u_pause_cross``, each fed
       from a register that keeps its request until the crossing takes it
     - data under 8 ns
     - check, Ethernet unit tests
   * - Counter snapshots of eth_tx and eth_rx, and the ``RX_ALIGN`` and
       ``RX_ALIGN_MAP`` words (eth_rx indices 4 and 5)
     - ctrl, eth
     - eth, ctrl
     - ``cdc_handshake`` ``u_ctrl.u_eth_tx_peek.*``, ``u_ctrl.u_eth_rx_peek.*``
     - data under 8 ns
     - check
   * - Request flush on a ctrl reset, which empties the receive ring
     - ctrl
     - eth_rx
     - ``reset_sync`` ``u_eth.u_core.u_request_flush`` from ``ctrl_rst``, then
       ``sync_bit`` ``u_request_ring.u_flush_sync`` before it steers the ring
     - none
     - check, Ethernet unit tests
   * - Other domains' resets, seen in ``ctrl_clk``
     - link, proc, eth
     - ctrl
     - ``reset_sync`` ``u_ctrl.u_*_reset``, ``u_link.u_cdc.u_link_reset``
     - none
     - check
   * - Domain resets from the power-on reset and requests
     - ctrl
     - every domain
     - ``reset_sync`` ``u_*_reset`` in ``ivus_top``
     - none
     - check, four-state run
   * - ``ENC_LINE``, ``ENC_INDEX``, ``RESET_N``
     - pins
     - ctrl
     - ``sync_bit`` in each ``input_filter``, then a stability filter
     - none
     - check
   * - PLL lock
     - PLL
     - ctrl
     - ``sync_bit`` ``u_ctrl.u_pll_locked``, ``reset_sync`` ``u_pll_reset``
     - none
     - check
   * - ``PHY_MDIO`` read data
     - pin
     - ctrl
     - ``sync_bit`` ``u_ctrl.u_mdio.u_sync``
     - none
     - check, PHY management testbench

The time counter into ``eth_tx_clk`` is the one crossing outside the library. It is
built like ``gray_sync``, with a Gray source register that has no reset and two
``async_reg`` stages, and it converts back to binary in two registered bytes so that
the conversion meets 125 MHz. The check accepts it by name only.

Every ``gray_sync`` and ``async_fifo`` pointer assumes that its count steps by at most
one per source cycle. The ring and window pointers, the buffer release counts and
both time counters do. No ``pulse_sync`` is used, and no single-cycle pulse enters a
``sync_bit``. A ``pulse_sync`` gives one destination pulse for each source pulse
while the source pulses are at least two destination cycles apart. Closer pulses can
be lost, both of a pair, because its toggle can return to its old value before the
destination samples it.

Bounds on the routed delays
---------------------------

A Gray word is read correctly only while the skew between its bits stays under one
source period, and the data of a handshake or a FIFO must settle within one
destination period, because the request or pointer that announces it takes two
destination cycles. Both bounds are met when the longest routed path between the two
clocks is shorter than the shorter of their two periods. The table gives that bound
for every pair that has a crossing.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Clock pair (either direction)
     - Bound
     - Set by
   * - ``link_clk`` and ``proc_clk``
     - 10 ns
     - Gray pointers and FIFO data at 100 MHz
   * - ``link_clk`` and ``ctrl_clk``
     - 10 ns
     - handshake data into ``link_clk``
   * - ``proc_clk`` and ``ctrl_clk``
     - 10 ns
     - FIFO and handshake data into ``proc_clk``
   * - ``proc_clk`` and ``eth_tx_clk``
     - 8 ns
     - ring pointers read in ``eth_tx_clk``
   * - ``ctrl_clk`` and ``eth_tx_clk``
     - 8 ns
     - FIFO and handshake data into ``eth_tx_clk``
   * - ``ctrl_clk`` and ``eth_rx_clk``
     - 8 ns
     - FIFO pointers written in ``eth_rx_clk``
   * - ``eth_rx_clk`` and ``eth_tx_clk``
     - 8 ns
     - handshake data into ``eth_tx_clk``

``flow/report.py`` prints the longest delay of each clock pair from a routed run
(``Max delay`` lines of nextpnr), and you check them against this table with
``python3 flow/cdc_check.py --routed <run>/nextpnr.log``, which fails on any pair
over its bound or on a log without the figures.

The tables below are generated by ``make handoff`` (``flow/handoff_tables.py``) from
``make pnr-both`` in ``make full`` at ``aea0b89`` (release 3.0 with the mends F1 to
F8 of the design review), seeds 1 to 4 of each grade. Grade 7 seed 4 was stopped in
routing by the 90-minute limit and has no figures. ``flow/report.py`` gives the longest
routed delay of each clock pair from the ``crossing`` lines of each routed seed, and
``flow/cdc_check.py --routed`` passes on the log of the committed seed of each grade
(14 pairs each), as ``make pnr`` runs it. The table gives the committed seed of each
grade (seed 3 of both grades) and the largest delay of each pair on the other routed seeds
(grade 8 seeds 1, 2 and 4, grade 7 seeds 1 and 2), in nanoseconds.

.. include:: generated/crossings.rst

On the committed seeds the largest delay is 5.27 ns on grade 8 (``ctrl_clk`` into
``proc_clk``, against 10 ns) and 6.32 ns on grade 7 (``ctrl_clk`` into
``eth_rx_clk``), which is also the pair nearest its bound, 1.68 ns inside 8 ns. Over
the other routed seeds the largest delay is 5.83 ns (``ctrl_clk`` into ``link_clk``,
grade 8 seed 4, against 10 ns), and the least margin is 2.20 ns inside 8 ns
(``ctrl_clk`` into ``eth_tx_clk``, grade 7 seed 1).

Speed grades
------------

The clocks are constrained at the same frequencies on both grades, and the whole
design was placed and routed on both from one netlist with ``make pnr-both`` in
``make full`` at ``aea0b89``, seeds 1 to 4 of each grade. Each seed may run for 90
minutes, and the seeds stopped by that limit are given as not routed. The
figures are nextpnr's routed maximum frequencies in MHz, as ``flow/report.py``
prints them, and ``flow/handoff_tables.py`` writes the table. nextpnr reports them
when routing ends, before the detours of ``flow/hold_fix.py``.

.. include:: generated/clocks.rst

Every clock passes on the seven routed seeds. The tightest clocks on grade 7 are
``proc_clk``, 8.7% to 19.0% above its target over the three routed seeds, and
``link_clk``, 13.5% to 19.4%. On the committed seed ``link_clk`` is the tighter of the
two (13.5% against 19.0%). On grade 8 ``proc_clk`` is 25.9% to 32.8% above its target
and ``link_clk`` 30.2% to 39.9%.

Hold is not part of these figures and is described under *Hold* below.

Setup is checked again on the same delays after the repair by ``flow/setup_check.py``,
which ``flow/pnr.sh`` runs after the hold check. On the seven routed seeds of
``aea0b89`` every check passes after the detours, with a least slack of 0.797 ns
(grade 7 seed 1) to 2.470 ns (grade 8 seed 3). On the
seven routed seeds of ``26ff0c7`` the least slack of a check that they lengthen was
5.666 ns (``runs/setup-check``).

``link_eclk`` has no fabric path. It drives only the IDDRX2F cells, whose minimum
edge clock pulse width in the Trellis timing database is 1,250 ps on grade 8 and
1,524 ps on grade 7, so the edge clock may run up to 400 MHz and 328 MHz. The PLL
settings are the same on both grades. The VCO and output frequency limits of each
grade were not checked, because the family data sheet was not at hand.

The Ethernet block RAMs (the 16 banks of the line ring, the request ring and the
reply buffer) are read through the output register of their DP16KD cells. The
Trellis database gives the read port a clock-to-output of 5.02 to 5.05 ns on grade 7
and 4.25 to 4.26 ns on grade 8 without the register, and 0.78 to 0.84 ns and 0.68 to
0.72 ns with it. The netlist of ``make pnr-both`` at ``5227dc0`` mapped every one of
these 18 memories to a DP16KD with ``REGMODE_B`` set to ``OUTREG`` (22,353 LUT4,
5,934 CCU2C, 35,851 flip-flops, 38 DP16KD and 120 MULT18X18D); this was not counted
again on the 110-tap netlist, which has the same 38 DP16KD.

Hold
----

``flow/pnr.sh`` checks hold on the routed delays of each seed after the repair of
``flow/hold_fix.py`` with ``flow/hold_check.py``, which adds an assumed skew and
insertion delay of the global clock network. ``runs/hold-check`` records the method and
its results.

Every register-to-register path within one clock must also clear its hold limit by a
hold margin of 0.05 ns, on top of the clock network figures. The margin stands for what
the timing model leaves out. The check reads the minimum delays of the Trellis database
at one corner, without derating or on-chip variation, and the repair measures a detour
by the sum of its pip delays. A 5% derate of the data path of the shortest repaired arc
(0.33 ns clock to output and 0.45 ns of routing on grade 8, 0.38 ns and 0.45 ns on
grade 7) is 0.039 ns to 0.042 ns, which is rounded up to 0.05 ns. The check fails any
path below the margin and refuses a smaller one. The repair adds the margin to the
route it asks of an arc within one tap tree. Across tap trees it asks 0.45 ns, which
already leaves about 0.09 ns over the skew, because clock to output exceeds the hold
limit by at least that much on both grades.

Paths between two clocks are not timed for hold, because every crossing is
synchronised and bounded as listed above, so the repair leaves such arcs as routed. A
capture register whose clock the repair cannot tell (LUT RAM) is taken as being on the
launch clock.

The repair changes routes and the sites of registers, never the logic. Before its first
change it writes the type, parameters and connections of every cell and the driver and
users of every net, and ``flow/pnr.sh`` compares them with the design that nextpnr
writes after the repair (``flow/netlist_compare.py``). A seed with any difference fails.

``flow/report.py`` gives one hold line per seed, with these columns:

.. list-table::
   :header-rows: 1

   * - Column
     - Meaning
   * - hold worst
     - least hold slack with the 0.05 ns margin, negative when a check fails
   * - no margin
     - the same slack without the margin
   * - failing
     - checks below the margin
   * - arcs
     - arcs within one clock that the repair found below their need
   * - detoured, moved, short
     - arcs detoured, registers moved, and arcs left below their need
   * - crossings
     - short arcs between clocks, left as routed

For every check below the margin it adds the reason that the repair logged for the
arc, or says that the repair does not lengthen it.

Running the check
-----------------

``make cdc`` synthesises the design with ``flow/cdc_netlist.tcl`` to a flat generic
netlist in ``build/cdc``, which takes a few seconds. The script then traces the
clock pin of every flop, memory and clocked primitive to a PLL output, the CLKDIVF,
the ECLKSYNCB or ``RGMII_RXC``, and follows every data, enable and reset input back
through combinational logic to the flops, memories and pins that drive it. A source
on another clock is a crossing. It passes only at these registers of the library:

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Library module
     - Receiving register
   * - ``sync_bit``
     - ``stage``, from a single bit with no logic in front of it
   * - ``gray_sync``
     - ``gray_meta``, from ``gray`` of the same instance
   * - ``cdc_handshake``
     - ``dst_data``, from ``held`` of the same instance
   * - ``async_fifo``
     - ``rd_gray_meta`` and ``wr_gray_meta`` from the other side's pointer, and any
       read-side register from the FIFO memory
   * - ``dp_ram``
     - ``rd_data``, from the memory of the same instance
   * - ``block_ram``
     - the read port (port B) of its DP16KD from the array of the same instance, or
       ``word`` from the inferred memory where the cell is not used
   * - ``reset_sync``
     - ``stage``, through its asynchronous reset only

A flop whose asynchronous reset comes from another clock fails unless it is a
``reset_sync`` stage, so every reset release is synchronous to its own clock. The
check also fails when bits of one register cross through separate ``sync_bit``
instances, when it cannot name a register's clock, when a memory is written on two
clocks, and when an exception matches nothing. It prints the crossing table and
each fault with its source and destination, and ``--plant`` then repeats the check on
a copy of the tree in which ``LED[0]`` comes from a ``proc_clk`` flop fed straight from
``ctrl_time``, which must fail.

``make cdc`` at ``b56fcd1`` (the RTL of ``26eef78``) lists 183 crossings with the one
exception, passes, and catches the planted crossing
(``FAULT ctrl_clk -> proc_clk: planted from u_ctrl.ctrl_time``). Both runs took 7 s.

What is not yet checked
-----------------------

These parts of the plan rest on review or on later runs:

* The routed bounds were checked on the seven routed seeds of ``aea0b89`` only (one
  seed stopped in routing), before the detours of the hold repair. nextpnr gives one figure per clock pair,
  the longest path of all, so a pair over its bound does not name the crossing at
  fault, and no shortest path or skew is reported. Paths between ``ctrl_clk`` and
  the pins (at ``5227dc0`` up to 11.22 ns on grade 7 seed 4, 9.48 ns and 10.51 ns on the committed
  seeds) are not crossings and have no bound here.
* Recovery and removal of the asynchronous resets at each flop are not timed.
* The unit and top-level tests of the Ethernet resets (eth unit 16 of 16 at
  ``7871036``) were not rerun for this document, and the per-pair routed figures
  were read from the logs of a run and not from a new one.
* The rule that a Gray count steps by at most one per source cycle is checked by
  review only.
* Only the input of a ``sync_bit`` is checked for logic in front of it. An OR of
  resets into a ``reset_sync`` is allowed, since it can only assert a reset early.
* The check sees the netlist after synthesis has removed unused logic, so a crossing
  in logic that drives nothing is not listed.
* Whether a pulse is long enough for its receiving clock, and whether a handshake's
  source value is the one intended, are functional questions for the unit and
  top-level testbenches.
* No multicycle or false path is declared in the constraints, so none needs a proof.
