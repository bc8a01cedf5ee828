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

A load that remains is a fault when the request resets the register's own clock
outside the hold of a crossing, as ``domain_request[2]`` does for ``eth_tx_clk``.
The check prints each fault and fails. A load that remains only through the hold of
a crossing, where another domain's reset clears this side, is printed in a table and
does not fail (see below). Every finding is written to ``build/cdc/resets.txt``. You
can repeat the run with ``make cdc``, which also checks a copy of the tree with an
``eth_tx_por_rst`` flop in ``ivus_top`` loaded from an ``eth_tx_rst`` flop, and
fails unless that copy fails on it.

Findings on 3f9fb49
-------------------

The check failed with 21 loads in a reset of the register's own clock. Eight came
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
loads through the hold of a crossing (listed)        137           137
registers and memories without a reset passed over   164           164
``make cdc``                                         FAIL          PASS
planted reset load                                   caught        caught
=================================================== ============= =========

::

  cdc: reset check: 137 loads of a register with a reset of its own from logic that another reset clears, 0 of them in a reset of the register's own clock
  cdc: PASS
  FAULT domain_request[2] -> eth_tx_clk: planted_copy from planted_toggle: kept through a reset of its own clock that clears its source through u_eth_tx_reset
  cdc: planted reset load caught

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

Open items
----------

The 137 listed loads, into 89 registers, are of the same kind. A crossing holds
both of its sides in reset while either side is, and its ``reset_sync`` asserts
asynchronously in the side that is not being reset. A register of that side that
keeps running and loads from the crossing, for example ``arp_pending`` and
``arp_target`` in ``eth_tx_clk`` from ``u_arp_cross`` at an eth_rx reset, the
transmit MAC and streamer from the line ring at a proc reset, or ``u_rec_match``
from the record FIFO at a ctrl reset, can take a mixed value. A mend changes the
hold rule of the crossing library and every crossing behind it, so it is left open
here.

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
