Register loads across a domain reset
====================================

Each Ethernet domain keeps a copy of the network addresses (``eth_settings`` in
``eth_settings_sync``) that only the power-on reset of its clock clears, so that the
first frame after an eth_tx or eth_rx reset already uses the set addresses. On
``3f9fb49`` the copy took its enable and data from ``dst_valid`` and ``dst_data`` of
its ``cdc_handshake``, whose destination side ``eth_tx_rst`` or ``eth_rx_rst`` clears.
A domain reset is asserted from ``domain_request`` in ``ctrl_clk`` through
``reset_sync``, so it reaches the handshake at any point of the Ethernet clock cycle.
The handshake resends without pause, and ``dst_valid`` is high about one cycle in
ten. When the clear falls in the setup window of such an edge, some of the 80 copy
flops can load 0 while the others load the address. A zero-delay simulation cannot
show this, so the crossing check now looks for it in the netlist.

How the check works
-------------------

``flow/cdc_check.py`` runs the reset check on the generic netlist of the crossing
check, after the crossing table. A reset request is a register (such as
``domain_request[2]``, ``por_request`` or ``u_ctrl.rst``), a pin or the PLL lock
that reaches a reset input. The check walks every asynchronous reset cone bit by bit
back to its requests, through logic and through ``reset_sync`` stages, which assert
at once. A reset cone may hold only OR and NOT cells, so that each request in it
asserts the reset. Any other cell, or a register other than a flop in the cone, is an
error and fails the check.

A register is cleared by the requests of its own asynchronous reset, and also by
those of a ``reset_sync`` output in its load logic when a three-valued evaluation
with that output high gives a constant on every D input (a synchronous reset). For
each register and each source register in its D and enable cone, the check lists the
requests that clear the source but not the register. It drops a request clocked by
the register's own clock, whose clear arrives as a timed path, and a request whose
every setting also sets one of the register's own requests at the same edge
(``por_request`` sets every bit of ``domain_request``). The first stages of the
synchronisers are passed over for their sources in other clocks.

Every load that remains is a fault, also one through the hold of a crossing, where
another domain's reset clears this side. The check prints a table of the loads by
clock, request and synchroniser, then each fault, and fails. Every finding is written
to ``build/cdc/resets.txt``. You can repeat the run with ``make cdc``, which also
checks a copy of the tree with an ``eth_tx_por_rst`` flop in ``ivus_top`` loaded from
an ``eth_tx_rst`` flop, and fails unless that copy fails on it.

Findings on 3f9fb49
-------------------

At first the check failed only on a load in a reset of the register's own clock, and
listed the loads through the hold of a crossing without failing. On ``3f9fb49`` it
failed with 21 loads in a reset of the register's own clock. Eight came
from each address copy (its four fields ``image_mac``, ``image_ip``, ``host_mac`` and
``host_ip``, each from ``dst_valid`` and ``dst_data``), and five from the input
registers of the receive alignment ``u_rx_align``. The alignment keeps its training
through an eth_rx reset, on ``eth_rx_por_rst``, but samples ``rx_dv``, ``rx_er`` and
``rxd`` of ``u_rx_io``, which ``eth_rx_rst`` cleared. Some lines of the output:

::

  cdc: reset check: 158 loads of a register with a reset of its own from logic that another reset clears, 21 of them in a reset of the register's own clock
  FAULT domain_request[2] -> eth_tx_clk: u_eth.u_core.u_tx_settings.eth_settings.image_mac from u_eth.u_core.u_tx_settings.u_handshake.dst_valid: kept through a reset of its own clock that clears its source through u_eth.u_core.u_tx_settings.u_handshake.u_dst_hold, u_eth_tx_reset
  FAULT domain_request[3] -> eth_rx_clk: u_eth.u_core.u_rx_settings.eth_settings.image_ip from u_eth.u_core.u_rx_settings.u_handshake.dst_data: kept through a reset of its own clock that clears its source through u_eth.u_core.u_rx_settings.u_handshake.u_dst_hold, u_eth_rx_reset
  FAULT domain_request[3] -> eth_rx_clk: u_eth.u_core.u_rx_align.in_dv from u_eth.u_rx_io.rx_dv: kept through a reset of its own clock that clears its source through u_eth_rx_reset
  cdc: FAIL

Fix
---

The destination side of both address handshakes now takes the power-on reset of its
Ethernet clock (``eth_por_rst``) instead of the domain reset, and
``eth_settings_sync`` has no domain reset input. The handshake keeps copying through
an Ethernet reset, and the copy is never loaded from a register that such a reset
clears. The copy still holds the set addresses through the reset, so the first frame
after an eth_tx reset carries them, and a delimiter in the first cycles after an
eth_rx reset is compared with them. ``rgmii_rx_io`` now takes ``eth_rx_por_rst``, the
reset of the alignment behind it. The receive MAC behind the alignment is still
cleared by ``eth_rx_rst``, so the frame being received is dropped as before. The
crossing assertions of the top-level testbench now hold the destination side of the
two address handshakes against ``eth_tx_por_rst`` and ``eth_rx_por_rst``. With the
domain resets, ``ci_recovery`` stopped at 526.146 us with ``eth_rx address settings
write accepted while in reset``.

=================================================== ============= =========
Figure                                              ``3f9fb49``   fix
=================================================== ============= =========
loads in a reset of the register's own clock         21            0
``make cdc``                                         FAIL          PASS
=================================================== ============= =========

The Ethernet unit tests passed (21 suites), among them the domain reset testbench
with 195 checks, among them request probes whose delimiter comes 2 to 16 receive
cycles after an eth_rx reset. Its copy of ``eth_core`` with both copies on their domain
resets still fails, 53 of 195. ``make recovery`` passed with 20 of 20 datagrams
and 10 of 10 lines, through two eth_rx and two eth_tx resets, and reported
``address settings copied in RGMII_RXC cycle 4 and the delimiter of read 0000104f
taken in cycle 12 after the eth_rx reset``. ``make -j2 test`` passed at ``183233f``
in 15 minutes, and ``make fourstate`` gave 20 of 20.
Out of context, ``eth_core`` on seed 1 reached
223.21 MHz on ``eth_tx_clk`` and 215.89 MHz on ``eth_rx_clk`` on grade 8, and
194.51 MHz and 192.86 MHz on grade 7, against 166.7 MHz.

Crossing holds
--------------

A crossing held both of its sides in reset while either side was, through a
``reset_sync`` per side whose input was ``wr_rst | rd_rst``. The other domain's
reset therefore cleared this side's pointers, ``valid`` and ``ready`` asynchronously
at any point of this side's clock cycle, while registers of this side that keep
running loaded from them. With the check failing on every load, ``d1c4106`` (the
tree of ``9af0936`` with the stricter check) failed with 137 loads into 89
registers, for example:

::

  cdc: reset check: 137 loads of a register with a reset of its own from logic that another reset clears, into 89 registers
  FAULT domain_request[3] -> eth_tx_clk: u_eth.u_core.arp_target from u_eth.u_core.u_arp_cross.dst_data: kept through a reset that clears its source through u_eth.u_core.u_arp_cross.u_dst_hold, u_eth_rx_reset
  FAULT domain_request[1] -> eth_tx_clk: u_eth.u_core.u_tx_mac.body_index from u_eth.u_core.u_ring.read_settle: kept through a reset that clears its source through u_eth.u_core.u_ring.u_read_hold, u_proc_reset
  FAULT u_ctrl.rst -> proc_clk: u_ctrl.u_proc_settings.dst_value from u_ctrl.u_proc_settings.u_copy.dst_valid: kept through a reset that clears its source through u_ctrl.u_proc_settings.u_copy.u_dst_hold
  cdc: FAIL

Each side of a crossing now holds through ``reset_hold``. Its own reset asserts the
hold at once, as before. The other side's reset passes a two-flop synchroniser in this
side's clock and sets the hold at an edge, so every register of this side sees a timed
path. The ports of the side (``wr_ready``, ``rd_valid``, ``src_ready``, ``dst_valid``,
``dst_pulse``, the ring's ``lm_ready`` and ``rd_available``, the window's
``link_hold`` to the matcher) stop from the edge at which the synchroniser output
rises, one edge before the hold. The hold ends two edges after both resets are seen to
have ended, so it lasts two to three cycles longer than before after the other side's
reset.

The other side clears its own pointers at once when its reset asserts, and that jump
can pass this side's data synchronisers a cycle ahead of the reset synchroniser. Each
port that a data synchroniser feeds therefore sits at least one stage behind the
reset synchroniser: the write pointer into the FIFO read side and the pulse toggle
take a third stage (one more cycle of latency), the handshake delivers from a
registered flag, and the ring and window pointers already pass three stages and the
source's Gray register. The handshake word (``held``) is no longer cleared by the
source hold, because the destination may be taking it at the moment a source reset
asserts. It changes only while no transfer is in flight. Both sides start from cleared
pointers after the hold, because the other side is held (its synchronisers cleared)
before this side leaves. This needs each reset to last at least two cycles of the
other side's clock, which the 16-cycle stretch of a reset request and the clock-loss
reset meet.

A side can now accept a transfer in the first two cycles of the other side's reset,
and the crossing flushes it with the rest. Where that transfer comes from a register
access, ``ivus_top`` closes the port in ``ctrl_clk`` from the cycle of the reset
request (``reset_request`` of ``u_ctrl``), a cycle before the reset asserts: the
firing records at a proc reset (a record is then refused and counted as before), the
register requests at an eth_rx reset and the register replies at an eth_tx reset.
Without the last, ``ci_recovery`` failed with ``no reply start waits at the reply
crossing through its hold after the eth_tx reset at 614.267 us``, because the reply
to the eth_tx ``RESET`` write entered the crossing in those two cycles and was lost.

=================================================== ============= =========== ===========
Figure                                              ``3f9fb49``   ``d1c4106`` ``3819016``
=================================================== ============= =========== ===========
loads through a reset of the register's own clock    21            0           0
loads through the hold of a crossing                 137 (listed)  137         0
registers and memories without a reset passed over   164           164         178
``make cdc``                                         FAIL          FAIL        PASS
planted reset load                                   caught        caught      caught
=================================================== ============= =========== ===========

The 14 more registers without a reset are the 15 handshake words, less the header
memory of the line ring, which no longer loads from a register that the eth_tx reset
clears. On ``3819016``:

::

  cdc: reset check: 0 loads of a register with a reset of its own from logic that another reset clears, into 0 registers
  cdc: PASS
  FAULT domain_request[2] -> eth_tx_clk: planted_copy from planted_toggle: kept through a reset that clears its source through u_eth_tx_reset
  cdc: planted reset load caught

The crossing check also stopped failing separate synchronisers of one register when
each of them samples the same bit. The far-reset synchronisers of several crossings
sample the one output bit of a domain's ``reset_sync``, and the holds of two
crossings in one clock can therefore start a cycle apart.

On ``1e770bd``, ``make lint`` passed, and ``make smoke``, ``make faults``, ``make
recovery``, ``make back-to-back`` and ``make code-commit`` passed with 4, 29, 10, 5
and 20 lines of 4, 29, 10, 5 and 20, as the model predicts. ``ci_recovery`` reported
``the reply crossing takes the reply that waited through the eth_tx reset at ctrl_clk
edge 5 after it`` and ``the reply to the eth_tx RESET write arrives``. The unit suites
of common (29 of 29, 231,164 crossing checks), link (40 of 40), ctrl, eth (21 of 21)
and track (64 of 64) passed. Before the bench was given each side's view of the
resets, the crossing library bench failed on the longer hold and on the reads in the
first two cycles of a write side reset, which the new rule allows. It also found
the line ring offering a line in the cycle after its read side saw a proc reset,
which ``3c75e13`` mends. ``make test``, ``make fourstate`` and the placed top level
were not run for this record. Out of context on grade 7, seed 1, ``eth_core`` reached
192.38 MHz on ``eth_tx_clk`` and 189.68 MHz on ``eth_rx_clk`` (194.51 MHz and 192.86
MHz before), 208.03 MHz on ``ctrl_clk`` and 151.40 MHz on ``proc_clk``, against
166.7, 66.7 and 133.3 MHz. Grade 8 was not run.

Open items
----------

The check passes over registers and memories without a reset. It takes their
content as lost at every reset, which holds for pipeline registers but cannot be
told apart in the netlist from a register that is meant to keep its value. It also
takes a clear from a register of the same clock as a timed path. nextpnr times such
a request up to the reset input that it clears, which its ECP5 timing model treats as
a register input, but not on from the cleared flop into the register that loads from
it, so that part of the path is not checked. A request with
more than eight inputs to its register is never taken as implying another. The
placed top level was not run for this record, so the reset of the receive cells
(``eth_rx_por_rst``) was not timed, since ``rgmii_rx_io`` is not part of
``eth_core``.
