Out-of-context timing of the Ethernet logic
===========================================

``eth_core`` holds all of the Ethernet logic: the line memory ring, the line
streamer, the transmit and receive MACs, the reply and request buffers and
their crossings. It leaves out only the RGMII DDR cells, which nextpnr can
place only next to a pad. It was placed and routed out of context on the
LFE5U-85F, CABGA381, grade 8, with each clock a third above its rate. You can
repeat a run with::

    bash runs/ooc-eth/run.sh build/ooc-eth SEED

The script runs ``synth_ecp5 -nowidelut`` in Yosys (``read_slang``) and
``nextpnr-ecp5 --out-of-context --placer static`` with the clock targets of
``runs/ooc-eth/clocks.py``:

=============== ======== ==========
Clock           Rate     Target
=============== ======== ==========
``eth_tx_clk``  125 MHz  166.7 MHz
``eth_rx_clk``  125 MHz  166.7 MHz
``proc_clk``    100 MHz  133.3 MHz
``ctrl_clk``     50 MHz   66.7 MHz
=============== ======== ==========

The figures below are nextpnr's maximum frequencies after routing. The
crossings between the clocks are not constrained in these runs.

Runs
----

=== ============================================== ========= ========= ======== ========
Run Change                                         eth_tx    eth_rx    proc     ctrl
=== ============================================== ========= ========= ======== ========
1   first placement, seed 1                        116.5     104.8     161.0    131.1
2   bank outputs and request writes registered     136.1     127.1     177.9    134.7
3   transmit decision a cycle ahead                145.7     150.7     164.5    132.0
4   16-bit time copy, header compares registered   158.1     160.8     148.4    165.6
5   command registers, request ring output, seed 1 161.8     150.2     187.3    149.6
5   same, seed 2                                   144.0     153.1     162.3    158.2
5   same, seed 3                                   151.5     156.8     157.3    151.7
5   same, seed 4                                   157.0     149.5     162.7    154.9
6   last indices latched, seed 1                   155.1     151.7     153.6    140.6
6   same, seed 2                                   168.7     162.6     145.7    157.7
6   same, seed 3                                   142.1     150.3     176.4    150.9
6   same, seed 4                                   160.5     166.5     156.8    142.0
7   XOR tree per bit in the Gray conversion,       170.0     162.8     137.2    174.9
    seed 1
7   same, seed 2                                   155.7     151.9     160.1    173.5
7   same, seed 3                                   163.8     138.3     165.0    152.8
7   same, seed 4                                   176.3     155.4     154.1    168.0
8   receive and transmit states one-hot, frame     177.9     158.6     158.7    168.3
    judged after its check, two-step time
    conversion, seed 1
8   same, seed 2                                   181.6     166.4     167.5    175.2
8   same, seed 3                                   174.6     160.5     161.6    184.0
8   same, seed 4                                   172.8     168.6     158.4    183.0
9   request stage register, payload count-down,    177.1     159.0     156.6    224.3
    seed 1
9   same, seed 2                                   159.9     190.3     168.8    190.0
9   same, seed 3                                   180.4     185.8     178.6    229.4
9   same, seed 4                                   177.4     186.1     167.1    234.5
10  space check and header image registered,       170.2     187.6     154.9    212.4
    seed 1
10  same, seed 2                                   182.2     187.9     167.7    224.8
10  same, seed 3                                   180.7     188.6     181.3    228.9
10  same, seed 4                                   184.1     186.0     172.2    222.1
=== ============================================== ========= ========= ======== ========

All figures are in MHz. Run 7 is the logic of run 6 with the Gray conversion
of the common crossing rewritten as one XOR tree per bit, at commit 480ba08.
Run 10 is commit a81a9d1. In run 10 every clock meets its target on all four
seeds, ``eth_tx_clk`` by 2.1% at worst (seed 1) and ``eth_rx_clk`` by 11.6%.
In runs 6 and 7, ``eth_tx_clk`` met the 166.7 MHz target on one or two seeds
and ``eth_rx_clk`` on none. ``proc_clk`` and ``ctrl_clk`` meet their targets
on every seed from run 2 on. Runs 8 and 9 are intermediate steps of the same
rework.

The netlist of run 10 has 2,830 LUT4, 5,641 flip-flops, 464 CCU2C and 18
DP16KD, against 2,772, 5,003, 445 and 18 in run 7. Most of the added
flip-flops are the registered header image of the transmitter.

Causes and fixes
----------------

In run 1 the transmit path ran from a block RAM of the ring, whose
clock-to-output is 4.26 ns without its output register, through the 16-way
bank select. Each bank output is now registered before the select, which
adds a cycle to the ring's read latency and a stage to the MAC's byte
pipeline. On the receive side the space check of the request ring followed
the offset adders in the same cycle. The write port is now registered, and
the check compares a registered offset against a free count that lags by one
cycle. The lag is safe because reads only add space, and the first write after a
commit comes at least 42 bytes later.

In run 2 the transmit path ran from the MAC's ready through the whole
priority tree of the streamer. The streamer now decides one cycle ahead from
flops and issues on the next cycle. The receive path was the read-ahead
adder of the request ring, now replaced by a precomputed next address.

In run 3 the transmit path was the Gray-to-binary conversion of the 32-bit
time copy, a chain of eleven LUTs inside ``gray_sync``. Only the low 16 bits
of ``ctrl_time`` now cross, and line ages are compared modulo 65,536 cycles
(1.31 ms). No line can stay in the ring that long, because the PAUSE override
sends the oldest line at 160 us of age. The receive path was the single-cycle
classification of a frame header. The elementary compares are now registered
at byte 42 and combined at byte 43.

In run 4 the transmit path ended at the enable of the 300 command registers,
and the receive path at the distributed RAM of the request FIFO, fed straight
from the block RAM output. The command registers now follow their inputs
until a command is taken, so their enable is one flop. The request ring has
an output register ahead of the FIFO.

In run 5 the transmit path on seeds 1 and 2 ran from ``have_cmd`` through the
header end compare, which subtracted one from the header length in a carry
chain, into the frame start. The receive paths on seeds 1 and 2 ran from the
request ring's pop through its read address into the block RAM, and from the
registered write enable into the receive counters. The header and body end
tests now compare against last indices latched with the command.

In run 6 the seeds spread by 27 MHz on ``eth_tx_clk``. The transmit paths ran
from the 16-bit time copy through its Gray-to-binary chain into the
streamer's decision (seed 1, 6.45 ns), and from the latched header end
through the frame state into the first byte stage (seed 3, 7.04 ns). The
receive paths ran from the request ring's registered write port through the
end-of-frame checks into the receive counters (6.6 ns on seeds 1 and 3).

In run 7 the per-bit XOR trees did not survive synthesis. The transmit path
of seed 1 still ran through nine LUTs of the time conversion (5.88 ns), as
the trees share their terms and are mapped back into a chain:

::

  clk-to-q  0.40  0.40 Source u_time.gray_sync_q_TRELLIS_FF_Q_2.Q
  routing   0.53  0.93 Net u_time.binary[15]
  ...
  routing   0.12  5.88 Net u_time.binary[2]

The time copy now crosses through ``time_sync``, which converts the high
byte and then the low byte in two registered steps, so that no chain exceeds
eight bits. Ages are read one cycle later, which is 8 ns against the 40 µs
margin. On seeds 2 and 3 the transmit path ended at the enable of the 464-bit
header shift register (6.42 ns and 6.11 ns), after five LUTs of frame state,
gap count, flush and command kind, with 1.4 ns to 1.8 ns of routing for the
fanout. The frame state is now one-hot, the header and body ends are flags
set a byte ahead, and the shift register holds the preamble as well, so that
it loads while no header is sent and shifts while one is, with no enable.

The receive paths of run 7 on seeds 1 and 3 ran from the MAC state through
the FCS and length checks into the enables of the frame counters (6.14 ns
and 7.23 ns). This is the same cone that failed at 103.0 MHz in the placed
top level, where it started at the receive cells. The received byte, its
valid and error bits and the preamble and delimiter decode are now
registered before the MAC uses them. The state is one-hot, the byte
position flags are set a byte ahead, and the frame is judged in its check
cycle into flags that act one cycle later. On seeds 2 and 4 the path ran
from the request ring's valid flag through the read-ahead address and the
collision logic of the block RAM (6.59 ns and 6.43 ns).

In run 8 the receive paths ran from the block RAM output through the new
spare multiplexer (6.01 ns), and from the byte index through two adders and
a compare into the payload end flags (6.31 ns). Words now leave the block
RAM into a stage register that is loaded only when empty, which passes one
word every other cycle, 62.5 million a second against the 50 million that
``ctrl_clk`` takes. The payload end flags come from a count-down loaded two
bytes before the payload. In run 9 the receive path of seed 1 ran from the
space check of the request ring into the enable of the dropped-request
counter (6.29 ns), and the transmit path of seed 2 from the command kind
through the header image into the shift register (6.26 ns, 5.3 ns of it
routing). The space check is now registered with the rest of the write
port, and the header image is registered, since it settles with the
checksum five cycles before a frame can start.

In run 10 the worst path of both clocks on every seed starts at a block RAM
output, whose clock-to-output is 4.26 ns without the output register, and
ends at the first flip-flop (5.30 ns to 5.87 ns).

Open items
----------

The worst ``eth_tx_clk`` slack is 0.12 ns on seed 1, on a path from the
line memory's block RAM output into its bank register, which is placement
alone. Using the DP16KD output register would remove most of the 4.26 ns.
The ODDRX1F and IDDRX1F cells and the paths between them and the fabric are
not part of these runs. They are timed only in the placed top level, which
was not repeated for this record, and grade 7 was not run.

Grade 7
-------

On grade 7 the same logic must still meet 166.7 MHz on both Ethernet clocks.
You can repeat a grade 7 run with::

    bash runs/ooc-eth/run.sh build/ooc-g7 SEED 7 [OUTPUT_REGISTER]

The fourth argument sets ``RAM_OUTPUT_REGISTER`` on ``eth_core``. When it is
left out, the script takes the setting of the image from
``rtl/eth/eth_top.sv``, which is 1 from run 18 on and was 0 before, so give 0
to repeat runs 11, 12, 13, 14 and 16 (and the grade 8 runs above). With 1, the
block RAMs of both Ethernet clocks are read through the output register of
the DP16KD cell. The script reads the cell's black box from
``flow/dp16kd.v``. Every run also writes the routed SDF.

=== ======= ============================================= ==== ====== ====== ====== ======
Run Commit  Change                                        Seed eth_tx eth_rx proc   ctrl
=== ======= ============================================= ==== ====== ====== ====== ======
11  827d344 release logic                                 1    155.30 161.71 171.53 225.48
12  d90eb97 no bypass after the reply and request RAMs    1    160.44 167.48 148.83 224.57
12  d90eb97 same                                          2    153.73 171.29 155.01 233.92
13  8a3a791 reply buffer flags, one-hot bank select       1    157.78 162.92 162.58 247.40
13  8a3a791 same                                          2    159.24 166.83 150.85 234.52
14  75eb177 ``block_ram``, fabric output flops (default)  1    158.60 171.61 151.61 237.93
14  75eb177 same                                          2    149.23 169.46 139.53 229.10
14  75eb177 same                                          3    160.36 166.83 167.59 239.18
14  75eb177 same                                          4    161.11 167.06 170.21 244.26
15  75eb177 ``block_ram``, DP16KD output registers        1    196.93 207.04 153.82 235.96
15  75eb177 same                                          2    201.25 194.93 175.25 211.55
15  75eb177 same                                          3    205.34 201.25 157.18 201.94
15  75eb177 same                                          4    196.00 190.73 181.09 255.62
16  6c5bda0 issue on the MAC's ready alone (default)      1    162.68 167.67 164.07 216.87
16  6c5bda0 same                                          2    156.72 166.83 168.95 224.06
17  6c5bda0 same, DP16KD output registers                 1    188.32 185.94 168.89 255.30
17  6c5bda0 same                                          2    190.44 195.12 159.67 195.39
18  8d2e13e setting on in the image (default)            1    188.32 185.94 168.89 255.30
18  8d2e13e same                                          2    190.44 195.12 159.67 195.39
=== ======= ============================================= ==== ====== ====== ====== ======

All figures are nextpnr's maximum frequencies in MHz after routing, against
166.7 MHz for both Ethernet clocks, 133.3 MHz for ``proc_clk`` and 66.7 MHz
for ``ctrl_clk``. Run 11 is the release logic at ``827d344``. Runs 14 and 15
are one commit with the setting off and on, and so are runs 16 and 17. Only
the runs with the setting on (15, 17 and 18) meet every clock, on every
seed, with 13% and 11% to spare on ``eth_tx_clk`` and ``eth_rx_clk`` at
worst. Up to run 17 the image was built with the setting off, so the
Ethernet logic as built missed 166.7 MHz on ``eth_tx_clk`` on grade 7 on
every seed (149.23 to 162.68 MHz), and ``eth_rx_clk`` met it by 0.1 MHz to
4.9 MHz. The setting is on in the image from run 18.

``ctrl_clk`` in this unit carries only the request and reply FIFO sides and
the settings crossings. It stays between 195 and 256 MHz on grade 7, more
than three times its 50 MHz rate.

The runs of 15 have 4,328 flip-flops against 4,602 in run 14, since the 274
bank, byte and stage registers move into the block RAMs. The LUT4 (2,268),
CCU2C (470) and DP16KD (18) counts do not change.

Cause
~~~~~

The DP16KD clock-to-output without its output register is 5.05 ns on grade 7
(4.26 ns on grade 8), which leaves 0.95 ns of the 6.0 ns period for the route
to the first flip-flop. In run 11 the worst path of each clock was a block RAM
output through the read bypass that Yosys adds for a read of the word being
written:

::

  clk-to-q  5.05  5.05 Source u_request_ring.u_ring.mem.0.0.DOB9
  routing   0.81  5.85 Net u_request_ring.u_ring.mem.0.0_DOB17[9]
  logic     0.21  6.06 Source u_request_ring.u_ring.rd_data_LUT4_Z.F

Without the bypass, the output goes straight to a flip-flop, and the route
alone decides. Over the 274 block RAM outputs of runs 13 and 14 it took
0.62 ns at best and 1.23 ns to 1.65 ns at worst, where the placer pulled the
flip-flop towards the bank select. Every ``eth_tx_clk`` and ``eth_rx_clk``
path of run 13 that misses 6.0 ns is such a route (40 endpoints on seed 1, 39
on seed 2), for example in run 14, seed 1:

::

  clk-to-q  5.05  5.05 Source u_ring.g_bank[1].fabric.u_bank.mem.0.0.DOB6
  routing   1.26  6.30 Net u_ring.g_bank[1].fabric.bank_data[6]

No fabric change can remove this route. The DP16KD output register has a
clock-to-output of 0.81 ns, and reading through it costs no cycle, because
each of these memories already had a flip-flop on its output.

Fixes
~~~~~

The reply buffer and the request ring read a memory on the clock that writes
it. ``block_ram`` marks that memory ``no_rw_check``, so that synthesis adds no
bypass, because neither user reads a word in the cycle of its write. The
reply buffer writes only while no reply is pending, and the transmitter reads
it only while one is. The request ring takes a word only after its commit
reached the read side, two cycles after the write. In simulation such a read
returns the inverted word, so that a testbench sees any use of it. A directed
run of ``block_ram`` at ``75eb177`` (a read of address 5 in the cycle that
writes 0xA5 over 0x3C) returned 0xC3, and the read a cycle later 0xA5.

A trial of ``d90eb97`` with every eth block RAM replaced by a DP16KD cell
with its output register (not committed) met 175.13 MHz on ``eth_tx_clk`` on
seed 1 and 166.11 MHz on seed 2. Its worst paths were the 16-way bank
select, four LUTs deep (6.02 ns on seed 2), and the reply buffer's index
through an adder and a compare into the dropped-reply counter enable
(5.71 ns on seed 1, 5.81 ns on seed 2). The reply buffer now keeps its
payload offset and its range flags beside the word index, set from the index
before it steps. The bank select is a one-hot AND-OR, three LUTs deep, from a
registered one-hot copy of the read bank. Both keep every byte and cycle as
before.

``block_ram`` holds the memory and its output register. With
``OUTPUT_REGISTER`` off it is an inferred memory and a fabric flip-flop, and
with it on (only in synthesis) a DP16KD cell with ``REGMODE_B`` set to
``OUTREG``. Both read a word two cycles after its address, and simulation
always uses the inferred memory. The line memory ring keeps ``dp_ram`` and a
fabric flip-flop while the setting is off, so that the crossing check still
finds its library memory. In run 15 the worst paths are fabric paths, for
example from a command flag of the transmit MAC through the streamer's issue
logic into a frame counter enable (5.08 ns on seed 1). The streamer now issues
a decided frame on the MAC's ready alone, because its command is never valid
while a decision is held (a decision needs no valid command, and none becomes
valid in the next cycle), which leaves one LUT between four flip-flops and the
wide enables. In run 17 the worst ``eth_tx_clk`` path is the transmit MAC's
body end compare (5.31 ns on seed 1). The spread between runs 15 and 17 is
placement, since the paths that changed were not the limiting ones.

What was checked
~~~~~~~~~~~~~~~~

After each commit ``tb/unit/eth/run.sh`` passed 16 of 16. At ``75eb177``
``make lint`` and ``make cdc`` (181 listed crossings) passed, and ``make
smoke`` (8 of 8 datagrams), ``make faults`` and ``make recovery`` (20 of 20)
passed bit for bit against the model. The logs of the smoke and recovery
cases are the same line for line as those of ``827d344``, every datagram at
the same time and with the same latency. ``make rates`` at ``75eb177`` gave, at
the nominal period, 1,024 of 1,024 datagrams, 426.22 Mb/s of UDP payload,
453.27 Mb/s on the wire and a longest latency of 53.25 µs, and at the
shortest period 1,024 of 1,024, 449.47 Mb/s, 478.00 Mb/s and 53.24 µs, all as
in release 1.0. The unit tests also pass (16 of 16) with
``RAM_OUTPUT_REGISTER`` set, which simulates the inferred memories in place of
the cells. The planted fault of row 4 of ``tests/mutants.csv``, which is
listed as equivalent, still passes all 16 unit tests at ``75eb177``. ``make
-j 2 test`` passed every stage at ``6a071c3``, whose RTL is that of
``75eb177``.

At ``6c5bda0`` the unit tests passed 16 of 16, ``make lint`` passed, and the
logs of ``make smoke``, ``make faults`` and ``make recovery`` were again the
same line for line as those of ``827d344``. At ``8d9f0a7``, whose RTL is that
of ``6c5bda0``, ``make -j 2 test`` passed every stage, and ``make rates`` gave
the same figures as above (426.22 and 449.47 Mb/s, 453.27 and 478.00 Mb/s,
53.25 and 53.24 µs, 1,024 of 1,024 datagrams each).

The same logic at ``6c5bda0`` on grade 8, as built, reached 184.40 and
168.95 MHz on ``eth_tx_clk``, 197.08 and 196.97 MHz on ``eth_rx_clk``, 202.31
and 190.33 MHz on ``proc_clk`` and 232.99 and 253.81 MHz on ``ctrl_clk`` on
seeds 1 and 2, against 170.2 to 184.1 MHz and 186.0 to 188.6 MHz for the
Ethernet clocks in run 10.

The synthesised ``eth_core`` with ``RAM_OUTPUT_REGISTER`` set (18 DP16KD
cells, each with ``REGMODE_B`` set to ``OUTREG``) was also run in the unit
testbench as a netlist, with a copy of ``tb/netlist/DP16KD.sv`` that models
the port B output register (not committed). All 14 scripted cases passed at
``75eb177`` and again at ``a663315``. With the output register left out of
that model, 8 of the 14 failed at ``75eb177``, the datagram case at byte 67,
the first byte read from the ring.

Setting on in the image
~~~~~~~~~~~~~~~~~~~~~~~

From ``8d2e13e`` ``rtl/eth/eth_top.sv`` sets ``RAM_OUTPUT_REGISTER`` on
``eth_core``, so the image reads every Ethernet block RAM through its DP16KD
output register. Run 18 is ``eth_core`` of that commit with the script's
default, which is now the image's setting. It gives the figures of run 17 to
the hundredth on both seeds, with 18 DP16KD cells, 4,328 flip-flops and 2,270
LUT4 (2,268 in run 15). The logic with the setting on did not change after
``6c5bda0``. The line ring now uses ``block_ram`` for both settings and lost
only its ``dp_ram`` branch for the setting off. In the whole-design synthesis
of ``8d2e13e`` the image has 274 fewer flip-flops than at ``ed9cdd2``, the
commit before:

=========== ========= =========
Cell        ed9cdd2   8d2e13e
=========== ========= =========
TRELLIS_FF  35,769    35,495
LUT4        22,043    22,055
CCU2C       5,895     5,879
DP16KD      38        38
=========== ========= =========

Three parts of the flow had to learn the cell before the setting could be
turned on:

* The Yosys cell library has DP16KD only as a simulation model, so
  ``flow/synth.sh``, the crossing netlist and ``run.sh`` read the black box
  ``flow/dp16kd.v``, which moved there from this folder.
* ``block_ram`` moved to ``rtl/common`` and joined the crossing library. The
  crossing check splits each DP16KD into its array, written on CLKA, and a
  read port per clock, and lets port B of a ``block_ram`` cell sample its own
  array, as ``dp_ram`` may its memory. With the setting on, ``make cdc`` lists
  the same 181 crossings as before, the 16 line ring banks now as
  ``block_ram``. It was checked instead of reading the RTL with the inferred
  memory in its place, because then the wiring of the cell that is built
  (its clocks, enables and reset) would never be traced.
* ``tb/netlist/DP16KD.sv`` models the port B output register, and the block
  RAM model check of ``flow/netlist_sim.sh`` has the three ``block_ram``
  shapes with the cell's output register (8 x 512 and 10 x 1024 on one
  clock, the latter with its read reset, and 16 x 1024 on two clocks).

Each changed check was seen to fail. A copy of the tree whose line ring banks
take their read enable from the ``proc_clk`` bank write gives 96 unlisted
crossings into ``u_ring.g_bank[n].u_bank.ebr.u_ram.port_b``. With the port B
output taken from the latch in place of the register, in a copy of the tree
and on the netlist of ``8d2e13e``, the model check of ``make netlist`` stops
with 375,228 mismatches in 428,570 compares, each of
the three new shapes differing and none of the eight old ones.

At ``8d2e13e`` these passed: ``make cdc`` (181 crossings, planted crossing
caught), ``make lint``, ``tb/unit/eth/run.sh`` (16 of 16), ``make smoke`` (8
of 8 datagrams), ``make recovery`` (20 of 20), ``make pack`` and ``make
netlist``. The netlist run had 0 mismatches in the model check, and its smoke
log is the same line for line as that of the RTL, with a longest latency of
53.22 µs. The logs of ``make smoke`` and ``make recovery`` are the same line for line
as those of ``ed9cdd2``, since simulation always uses the inferred memory.
``make fourstate`` passed (20 of 20 outputs known).
``make -j 4 test`` passed every stage in 6.5 minutes, with the
four drawn rows of ``tests/mutants.csv`` caught (row 4 is listed as
equivalent and not run).

Open items
~~~~~~~~~~

* Grade 8 was rerun out of context on seeds 1 and 2 only, with the setting
  off, and not with the setting on. Hold was not checked on the
  out-of-context runs.
* The whole design has not been placed and routed with the setting on, so
  hold on the new block RAM output paths is not yet checked.
* The DP16KD cell with the output register is never simulated by the unit or
  top-level testbenches, which use the inferred memory. It is simulated only
  in ``make netlist`` and in the unit netlist run above, with a block RAM model
  that assumes the reset clears the output register as well as the output
  latch. That assumption was not checked against the cell's description. The
  model check loads the reset shape's output register only after a read that
  follows the reset, as every Ethernet user does, so it does not test it.

ARP request queue: ``1908a74``
------------------------------

The transmitter kept one waiting ARP request, which a later request overwrote. The
requests that leave the crossing now wait in a 16-entry queue in distributed RAM in
``eth_tx_clk``. The first form set the pending flag from the sums of the queue
pointers, and on grade 7 ``eth_tx_clk`` reached 158.25 MHz against 166.7 MHz:

.. code-block:: text

   clk-to-q  0.46  0.46 Source arp_read_TRELLIS_FF_Q.Q
   logic     0.21  3.24 Source arp_push_LUT4_Z.F
   logic     0.38  4.83 Source arp_write_next_CCU2C_S1_1$CCU2_COMB0.F
   setup     0.00  6.32 Source u_streamer.next_kind_..._TRELLIS_FF_Q.DI
   2.29 ns logic, 4.03 ns routing

The flag is now set from a compare of the write pointer with a register that holds
the read pointer plus one. The worst ``eth_tx_clk`` path of grade 7 is then the
streamer's issue decision into a counter enable, as before the change. Both runs are
``bash runs/ooc-eth/run.sh DIR 1 GRADE`` on seed 1, with the block RAM output register
on as in the image. Before is ``3f9fb49``.

====== ================ ================ ================ ================
Grade  ``eth_tx_clk``   ``eth_rx_clk``   ``proc_clk``     ``ctrl_clk``
====== ================ ================ ================ ================
8      230.84, 235.07   222.22, 233.81   189.07, 200.00   271.44, 255.10
7      190.08, 186.39   193.80, 199.32   167.48, 169.41   232.67, 235.02
====== ================ ================ ================ ================

Each cell gives before, then after, in MHz. Every clock meets its target on both
grades. ``eth_core`` takes 3,775 LUT4, 4,560 flip-flops and 48 distributed RAM write
ports (``TRELLIS_RAMW``) against 3,631, 4,625 and 28 before. Only seed 1 was run.
