Verification
============

The image is verified at five levels. The Python model is the bit-exact reference
for every level that compares data. Each check below was seen to fail once on a bad
input or a planted fault, and the table says how. ``make test`` runs every level
except the protocol models, the four-state run and the long cases, which have their
own targets.

Levels
------

.. list-table::
   :header-rows: 1
   :widths: 22 28 50

   * - Level
     - Command
     - What it checks
   * - Model tests
     - ``make model-test``
     - Framing, scrambler, lock and loss, 8b/10b and CRCs, records and bank rules,
       datagrams and network framing, the processing chain's formats, group delay
       (R4), the tracker's gain against amplitude (R5) and the register replay rule.
   * - Unit testbenches
     - ``make unit``
     - Each unit against model vectors, bit for bit, with stalls and resets in
       mid-traffic: crossing library, link receiver, compression, tracking, Ethernet
       and control, the setup and hold window of the IDDRX1F model, and the RGMII
       receive alignment across the clock delay.
   * - Top-level testbench
     - ``make smoke``, ``make faults``, ``make long``, ``make rgmii-check``
     - The whole image through its pins against the model, and the trained RGMII
       receive path across the clock delay. See the testbench guide in
       ``doc/testbench.rst``.
   * - Protocol models
     - ``make model``
     - Register replay with the bank and resume rules, and window and record
       matching, in Rumur (see the protocol models chapter of the specification).
   * - Four-state run
     - ``make fourstate``
     - No unknown value on a control output or a domain reset after its reset is
       released, in Icarus.
   * - Clock crossings
     - ``make cdc``
     - Every flop whose cone holds a flop of another clock ends in a receiving
       register of the crossing library or in a listed exception, and every clock
       and memory is traced. No register that a reset leaves alone loads from a
       register that this reset clears asynchronously, also through the hold of a
       crossing.
       With ``--routed``, the worst routed delay between two clocks stays within the
       shorter period.
   * - Constraints
     - ``make pins``
     - A site and an I/O standard for every port, no shared site, one VCCIO per
       bank, LVDS pairs on true pins on the left side, and every clock constrained
       at the specification's frequency.
   * - Hold
     - ``make hold-plant``, ``make pnr``
     - Every register-to-register path inside one clock holds on the SDF of each
       routed seed, with minimum delays and the clock arrival of each register traced
       back through its clock tree. nextpnr's own hold report is not used, because it
       takes maximum route delays for hold and relates clocks with the wrong sign
       (see ``runs/hold-check``). nextpnr writes the global clock network with 0 ns,
       so the skew between registers on one global clock is not checked.
   * - Setup
     - ``make hold-plant``, ``make pnr``
     - Every register-to-register path inside one clock meets setup on the SDF that
       each seed writes after the hold repair, with maximum delays and the period of
       the ``FREQUENCY`` constraint on its clock path. nextpnr's own figures are
       written before the repair. The check gives nextpnr's figure on the route before
       the repair, and like nextpnr it leaves out the skew of the global network and
       the paths between clocks (see ``runs/setup-check``).
   * - Line coverage
     - ``make coverage``
     - The top-level cases of ``make test`` run on a coverage build, and the merged
       line coverage of ``rtl/`` must reach 90%.
   * - Planted faults
     - ``python3 flow/mutants.py run``
     - Each row of ``tests/mutants.csv`` is planted in a copy of the tree and the
       row's check must fail.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Check
     - Bad input or planted fault, and the result
   * - Crossing library
     - A FIFO whose full flag is ignored gives 459 wrong-order errors and two benches
       with words never delivered. A Gray conversion shifted by one bit gives 70,609
       errors. Every reset check of the crossing testbench is listed below.
   * - Generated constants
     - ``python3 -m model.gen_constants --check`` fails when a hex file is edited.
   * - Processing model tests
     - ``MODEL_TEST_FAULT=group_delay`` fails the point-scatterer tests,
       ``no_normalisation`` the amplitude test, ``hc_shift`` the saturation test,
       ``corr_gain`` the tracking-line point tests and ``knot_interp`` the knot-load
       test.
   * - Link and control model tests
     - 51 faults planted one at a time in a copy of the model (a scrambler tap of 38,
       a lock count of 22, a loss count of 4, a loss span of 65, parity forced to 0,
       a wrong lane map, a changed 8b/10b entry, wrong CRC polynomials, stale ages of
       924 and 3,000 cycles, a busy guard of 3,000 cycles, removed resume and bank
       checks) are each caught.
   * - Busy drop in the record model
     - Of the 8 tests in ``tests/model/test_records.py`` and
       ``tests/model/test_vectors.py`` that ``-k "busy or back_to_back"`` selects, 7
       fail on the record model of ``ab2ac7d``, whose 512-cycle read never finds a
       buffer busy at these times. With the read times kept and the record left in
       its queue, as that model did, 3 fail (1 stale record instead of 0 after a busy
       drop, the dropped window's record left queued, and 4 stale instead of 3 in
       ``ci_back_to_back``). A busy drop that skips the stale purge fails 1. The
       ``ci_back_to_back`` vectors with the writer's former correction applied on top of
       this model (stale 2, busy 2) fail the top-level run with two counter errors.
   * - Link receiver
     - Lock after 22 headers, loss after 6 misses, a wrong descrambler tap and a wrong
       serialiser tap each fail their checks. The reset, record and descriptor
       checks fail on the RTL before their fixes. The lane lock checks of
       ``tb_link`` fail 7 of 34 on the RTL of ``3f9fb49``, where the lane lock is the
       receiver's own (43 of 154 status reads in training show the lane locked, and
       the lanes read all locked 8 times in the start-up sweep). A lane lock that
       follows the receiver's lock as soon as training ends fails 2. Seven lanes at
       the end of the start-up sweep and lane 5 after its retraining then read locked
       for 40 ns before the move to the trained tap.
   * - Compression
     - ``run.sh`` flips one bit of one written tap and requires the testbench to
       fail. Removing the reset gate on ``in_ready`` fails the reset check.
   * - Tracking
     - Six corrupted expected files (an envelope value, an aligned point, an output
       point, a block lag, a header flag and the knot memory) must each fail. A
       changed smoothing shift and a changed overflow test each fail. On the tracker
       of ``3f9fb49`` the case ``beyond`` fails at block 0 (lag 8192 against 20000),
       and ``repeat`` commits two lines that the model drops and compounds a third
       with the wrong low line. A line buffer that keeps a low line for 2^24 cycles
       fails ``release``, whose high line 32,900 cycles after its low line then
       pairs. A tag compare of three bits fails ``tag``, whose high line with a tag
       8 higher than the held low line's then pairs.
   * - Ethernet
     - A flipped expected point fails. An inter-packet gap of 11 bytes, an urgent age
       of 9,000 cycles, a wrong CRC polynomial, a ring that never fills, a missing
       priority rule, a removed reset and a request tail kept through a
       ``ctrl_clk`` reset each fail. The domain reset testbench fails on an ARP
       crossing that ignores its ready and on address copies cleared by their
       domain's reset (below). The case ``arp_queue`` gets 2 ARP replies of 18
       from the single waiting request of ``3f9fb49``.
   * - Control
     - A flipped bit in the command stream gives four code or CRC errors. A late
       limit of 2,250 cycles fails the coast-down check. A sequence number cleared by
       a ``ctrl_clk`` reset and a disabled drop rule each fail. On the sequencer of
       ``3f9fb49`` the test ``ctrl reset in a FIRE`` finds no record when the reset
       starts 0 or 1 cycles into the FIRE.
   * - Top-level testbench
     - ``+corrupt_byte=12000`` gives exactly one failing datagram. An extra link
       dropout, a wrong ARP target, a missing vector folder, the time limit and the
       stall watchdog each fail the run. A host without training frames, an aligner
       that raises ``aligned`` before its delay has moved and one whose ``RX_ALIGN``
       run length is one short each fail it (below).
   * - IDDRX1F window
     - A copy of the model with setup and hold set to 0 fails 6 of the 10 probes of
       ``tb/unit/ctrl/tb_iddr_window.sv`` and reports no violation. A copy with the
       grade 7 setup and hold times swapped fails 4. At ``1197098`` a copy that samples
       x instead of a random bit fails 39 of 86 checks, and one that counts no
       violation fails 39.
   * - Receive alignment
     - Thirteen faulty copies of ``rgmii_rx_io`` and ``rgmii_rx_align`` each fail
       their check of ``tb/unit/eth/tb_rx_align.sv``, and a spoilt expected frame
       fails the comparison (below).
   * - Protocol models
     - A toggling commit, a stop number cleared by a ``ctrl_clk`` reset, a busy guard
       one unit short, a sequence number cleared by a reset, a matcher without the
       stale purge and a link reset that skips an aborted reader are each caught.
   * - Four-state run
     - A flop without reset in the ``RGMII_TX_CTL`` path gives 2,505 unknown samples.
   * - Crossing check
     - ``make cdc`` also runs a copy in which ``LED[0]`` is fed from a ``proc_clk``
       flop loaded straight from ``ctrl_time[24]``, and requires a fault. A flop
       reset by another domain's reset and a flop clocked from a register each fail.
       The routed mode fails on a log edited to 10.94 ns from ``link_clk`` to
       ``proc_clk`` and on a log without the figures. The reset loads failed on
       ``3f9fb49`` with 21 loads: the four fields of each address copy
       (``u_tx_settings``, ``u_rx_settings``) from ``dst_valid`` and ``dst_data`` of
       its handshake, and the five input registers of ``u_rx_align`` from
       ``u_rx_io`` (see the run record *Register loads across a domain reset*),
       and on ``d1c4106`` with 137 loads into 89 registers through the holds of the
       crossings, among them ``arp_target`` from ``u_arp_cross`` and the transmit MAC
       from the line ring.
       ``make cdc`` also runs a copy in which an ``eth_tx_por_rst`` flop in
       ``ivus_top`` loads from an ``eth_tx_rst`` flop, and requires a fault. An AND
       term in the assertion of ``eth_tx_rst`` stops the reset check with an error.
   * - Vector writer
     - 17 faults planted one at a time in a copy of the writer (lost lines ignored,
       no late-tick shift, a ctrl reset taken as a host stop, no relock wait, each
       refusal rule removed) each fail a model test. Vectors written as if a link
       reset were a host stop fail the top-level run with a missing line.
   * - Multiplier cell model
     - A model that treats the B input as always signed gives 265 errors, and one
       without the pipeline register gives 1,998.
   * - Pin check
     - A missing site, a shared site, a 3.3 V pin in bank 2, LVDS on a complement
       pin, a missing I/O standard, a halved ``proc_clk`` constraint and a missing
       ``ctrl_clk`` constraint each fail.
   * - Hold check
     - ``make hold-plant`` routes a counter whose copy register is clocked through
       four LUTs, with and without a global buffer, and requires failures of -1.93 and
       -3.03 ns. The same clock and a late launch clock must pass. A missing SDF, an
       unread SDF construct, a clock pin with two sources and a design without register
       paths each fail the unit tests in ``tests/flow``.
   * - Setup check
     - A path 1.768 ns slower than its 4 ns period fails the unit tests in
       ``tests/flow``, as do a truncated SDF, an SDF without timing checks, a clock
       without a ``FREQUENCY`` constraint and a ``MULTICYCLE`` statement in the LPF.
       ``make hold-plant`` requires the repaired planted design to fail at 1 GHz
       (-0.991 ns). The repaired grade 7 seed 1 of ``26ff0c7`` fails with
       ``proc_clk`` constrained at 110 MHz (-0.110 ns).
   * - PHY management testbench
     - A PHY model that inverts data bit 5 of every answer (``+phy_flip_bit=5``, run
       by ``tb/unit/ctrl/run.sh``) gives 103 failures. The MDIO master of ``8adfbdb``,
       whose next frame drove MDIO 220 ns after a read's last MDC rise, fails the
       contention check 4 times.
   * - Coverage floor
     - The merged counts of the smoke case with every fifth RTL line's count set to
       zero give 72.9% and fail the 90% floor.
   * - Place-and-route summary
     - ``flow/report.py`` fails when a log, its post-route clock summary, the
       utilisation section of the report or the result of the hold or setup check is
       missing, and ``--require-pass`` fails on a setup exit code of 1.
   * - Reset promotion onto the global network
     - ``flow/reset_globals.py`` stops on a missing net, a bus, a net driven by logic,
       a net with no register reset and a second promotion of the same net
       (``tests/flow/test_reset_globals.py``). A copy that moves every user of the net
       instead of the register resets alone fails two of its six tests.
   * - Free disk space before CI
     - ``.ci/run`` stops with exit code 1 before the first stage when less than 10 GB
       are free under ``build/``. Run on a clean clone of ``570d9a5`` with
       ``CI_MIN_FREE_GB=100000`` it printed ``ci: 110 GB free under build/, 100000 GB
       needed`` and stopped with exit code 1.
   * - Placement of a stopped seed
     - ``flow/handoff_tables.py`` takes the placement of a seed whose routing was
       stopped from a placement-only run (``flow/place.sh``) only when the placer's
       last timing cost and wire length equal those of the stopped run. Given the
       placement of grade 8 seed 3 in the folder of seed 2, it stopped with ``the placer
       ended at timing cost 4347, wire length 299847, the stopped run at 6561, 299308``
       and exit code 1. ``flow/handoff.sh`` on a build folder without place-and-route
       runs stops with ``handoff: FAIL /tmp/nobuild/pnr-g8-s1 has no exit code`` and
       exit code 1.

Longer high-band code checks seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The high-band code has 110 taps. The checks below cover the code map of taps 0 to 109,
the rule that a code counts as written only when all 110 taps were loaded in order since
the last bank switch, the 100 µs refusal of loads into the bank that a commit made
inactive, and a 110-tap code whose taps 100 to 109 are zero. The 100-tap array vectors in
``tests/cases/hc100`` were written once with the 100-tap model and are never written
again, so a zero-padded code is compared with points that the 110-tap model did not make.
Rows that name a script step fail that script unless the bad variant fails. The other
rows were run once, at ``a184347`` unless they name another commit.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Check
     - Bad variant
     - Result
   * - ``tests/model/test_long_code.py``: the model at 110 taps with the codes of
       ``hc100``, padded with zero taps, gives ``hc_out.hex`` bit for bit
     - tap 105 of bank 0 code 0 set to (1000, -1000), in the test itself
     - the two lines of that code differ, the other four do not
   * - ``tests/model/test_records.py``: busy guard over taps 0, 99, 100 and 109, a load
       of taps 0 to 109 after it, case b with taps 100 to 109 refused
     - a copy of the bank model that accepts taps 100 and up in a busy bank, and one with
       a guard of 3,000 cycles
     - ``test_bank_rules``, ``test_bank_refuses_a_short_code`` and case b fail, and
       ``test_bank_rules`` and case b fail
   * - ``tests/model/test_records.py``: taps 0 to 99 of every code leave the bank
       unwritten and its commit refused
     - a bank model that counts 100 taps as a whole code
     - ``test_bank_refuses_a_short_code`` fails
   * - ``tests/model/test_vectors.py``: statuses and banks of ``ci_code_commit``
     - the same bank model counting 100 taps
     - the writer refuses the accepted commit of tick 7, whose time it cannot give
   * - ``tb/unit/compress/run.sh``: ``tb_hc_array`` at 110 taps and 37 a pass on
       ``hc100``, the writes padded with zero writes of taps 100 to 109 at run time
     - step ``nonzero tap 105 caught``: tap 105 of the first code written as 0x03E8FC18
     - 1,840 errors in 7,168 points
   * - the same
     - step ``default taps 100 to 109 caught``: the writes of ``hc100`` without the
       padding, so the default taps 100 to 109 stay
     - 6,818 errors in 7,168 points
   * - ``tb/unit/ctrl/tb_ctrl.sv``, test ``100-tap load refused``: taps 0 to 99 of every
       code into the inactive bank, commit refused with status 3 at word 0, bank 0
       stays active, then taps 0 to 109 and the commit is accepted
     - step ``control unit fails with 100 taps counted as a whole code``: a copy of
       ``ctrl_regs.sv`` whose high-band bank rules count 100 taps
     - ``commit of bank 1 refused (status 0)`` and the checks after it fail
   * - ``tb_ctrl``, test ``bank rules``: taps 100 and 109 mapped, 110 and 127 unmapped,
       taps 0, 1, 99, 100, 105 and 109 refused within 100 µs of the commit with no code
       RAM write, 110 writes for a whole code
     - a copy of ``ctrl_regs.sv`` whose code map ends at tap 99
     - 49 checks fail, among them ``load of tap 105 within 100 us of the commit
       refused`` (status 2)
   * - ``tb/unit/ctrl/tb_defaults.sv``: every word of both banks of the three memories
       loaded with other values, then a 25 µs and a 100 µs ``RESET_N``, a PLL lock lost
       in mid-copy and a second ``RESET_N`` in mid-copy, each leaving the defaults in
       every word
     - step ``default copy fails when it writes bank 0 only``: a copy of
       ``default_loader.sv`` without the both-bank enable of the high-band codes
     - four checks fail, each with 1,024 high-band words of bank 1 left
   * - ``make code-commit``: every line of ``ci_code_commit`` bit for bit against the
       model that switches bank at the tick
     - the run with the commit of tick 18 sent 40 µs late, a step of the target
     - lines 19 to 21 fail, the first with the bank bit 1 against 0
   * - ``ci_code_commit``: the commit after taps 0 to 99 of code 5 refused
     - a copy of the tree at ``4517137`` whose ``ctrl_regs.sv`` counts 100 taps
     - the commit gives status 0 against 3, and lines 16 to 21 fail on the default taps
       100 to 109 of code 5 (see the testbench guide)
   * - ``make power-on``: every line after a ``RESET_N`` power-on reset on the default
       codes and weights, ``BANK_STATUS`` 0x000ffff8
     - the RTL of ``3f9fb49``, whose power-on reset leaves the code and weight memories
       as they were
     - all 14 datagrams differ, ``datagram line 2 rev 1 part 0 differs in 986 bytes``
   * - ``make start-arp``: no lane locked while it trains, lane lock cause through the
       start-up sweep, stop number 0 after it
     - the RTL of ``3f9fb49``, whose lanes report the receiver's lock during training
     - ``LANE_STATUS`` 0x32c, ``STATUS`` 0x3bf and ``LED[1]`` high in the sweep,
       ``CAUSE_ACTIVE`` 00, ``STOP_NUMBER`` 21 after it
   * - ``make start-arp``: a reply to each of two ARP requests 0.67 µs apart
     - the RTL of ``3f9fb49``, which keeps one waiting request
     - 3 of 8 requests answered (see the testbench guide)

The array testbench also runs at 100 taps and 34 a pass on a 100-tap code from the model
(``hcshort`` vectors), and the planted unequal tree and segment depths must fail at both
34 and 37 taps a pass.

Crossing reset checks seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The crossing testbench resets each side of every crossing alone in mid-traffic and
offers a transfer on both sides in the first cycle after each reset ends. Each row
gives one of its checks, the fault that was planted in a copy, and the count of
reports. Library rows ran ``bash tb/unit/common/run.sh`` at 98b077f with
``COMMON_RTL`` pointing at the faulty copy. Ring rows and bench rows compiled the same
testbench at 98b077f with a faulty copy of ``line_ring`` or of the bench.

.. list-table::
   :header-rows: 1
   :widths: 38 40 22

   * - Check
     - Fault
     - Result
   * - FIFO write side ready while a side is in reset
     - ``wr_ready`` not gated by the hold
     - 5,328 errors
   * - FIFO write side ready in cycle 1 or 2 after a reset
     - both holds taken straight from the resets, without ``reset_sync``
     - 560 errors
   * - FIFO write side still not ready in cycle 3
     - write hold released one cycle late
     - 280 errors
   * - FIFO read side valid while a side is in reset
     - read hold taken from ``rd_rst`` only
     - 1,458 errors
   * - FIFO read side valid in cycle 1 or 2 after a reset
     - read hold taken from ``rd_rst`` only
     - 109 errors
   * - FIFO word from before a reset delivered
     - read hold taken from ``rd_rst`` only
     - 218 errors
   * - FIFO word delivered with none outstanding
     - read hold taken from ``rd_rst`` only
     - 1,275 errors
   * - FIFO word out of order
     - full flag ignored
     - 459 errors
   * - FIFO accepted words never delivered
     - full flag ignored
     - 2 benches
   * - FIFO first-cycle word never delivered, and too few delivered
     - ``wr_ready`` not gated by the hold
     - 8 benches each
   * - FIFO write offer never taken
     - read hold without ``reset_sync`` and read pointers not cleared
     - 8 benches
   * - FIFO word accepted while the read side is still held
     - both holds without ``reset_sync``
     - 3 benches
   * - Handshake source ready while a side is in reset
     - ``src_ready`` not gated by the hold
     - 9,298 errors
   * - Handshake source ready in cycle 1 or 2 after a reset
     - ``src_ready`` not gated by the hold
     - 977 errors
   * - Handshake source still not ready in cycle 3
     - source hold released one cycle late
     - 490 errors
   * - Handshake destination valid while a side is in reset
     - destination hold taken from ``dst_rst`` only
     - 242 errors
   * - Handshake destination valid in cycle 1 or 2 after a reset
     - destination hold without ``reset_sync`` and ``req_last`` reset to 1
     - 488 errors
   * - Handshake word from before a reset delivered
     - destination hold taken from ``dst_rst`` only
     - 34 errors
   * - Handshake word delivered with none outstanding
     - destination hold taken from ``dst_rst`` only
     - 218 errors
   * - Handshake word out of order
     - ``src_ready`` ignores the acknowledge
     - 2,912 errors
   * - Handshake accepted words never delivered
     - ``src_ready`` ignores the acknowledge
     - 4 benches
   * - Handshake first-cycle word never delivered
     - ``src_ready`` not gated by the hold
     - 10 benches
   * - Handshake source offer never taken, and too few resets with a word in flight
     - acknowledge never returned
     - 10 benches each
   * - Handshake word accepted while the destination is still held
     - both holds without ``reset_sync``
     - 4 benches
   * - Pulse delivered while a side is in reset, or in the two cycles after
     - ``dst_pulse`` not gated by the hold and ``toggle_last`` reset to 1
     - 3,482 and 392 errors
   * - Pulse delivered with none outstanding
     - source hold without ``reset_sync``
     - 215 errors
   * - Pulse delivered late
     - four-stage synchroniser
     - 42 errors
   * - Pulse not delivered in time
     - ``dst_pulse`` tied low
     - 409 errors
   * - Counter shown while in reset
     - ``dst_count`` not cleared by ``dst_rst``
     - 1,195 errors
   * - Counter not a recent value of the source
     - Gray source register kept through the source's reset
     - 860 errors
   * - Ring ready while a side is in reset, or in cycle 1 or 2 after
     - ``lm_ready`` tied high
     - 647 and 70 errors
   * - Ring line offered while a side is in reset, or in cycle 1 or 2 after
     - read hold taken from ``tx_rst`` only
     - 348 and 32 errors
   * - Ring read side not flushing while a side is in reset
     - read hold taken from ``tx_rst`` only
     - 389 errors
   * - Ring line from before a reset offered, or with none outstanding
     - read hold taken from ``tx_rst`` only
     - 48 and 23 errors
   * - Ring line out of order
     - header written one bank ahead
     - 191 errors
   * - Ring line read with wrong points
     - points written one bank ahead
     - 166 errors
   * - Ring committed lines never offered
     - ``rd_available`` tied low
     - 1 error
   * - Too few first-cycle offers (FIFO, handshake)
     - bench whose writer is idle in the first cycle after a reset
     - 18 benches
   * - Too few resets with words in flight (FIFO, handshake)
     - bench with no traffic between resets
     - 7 benches
   * - Too few first-cycle pulses refused
     - bench without the first-cycle pulse
     - 4 benches
   * - No pulse accepted while the destination is still held
     - bench with its second pulse in cycle 10
     - 2 benches
   * - Too few counts shown
     - bench run for two cycles without resets
     - 6 benches
   * - Too few ring lines started in the first cycle after a reset
     - bench that starts no line at a reset's end
     - 1 bench
   * - Too few resets with lines in the ring, ring never filled
     - bench reading every line at once, and bench without a full phase
     - 1 bench each
   * - Testbench time limit
     - limit cut to 5 µs
     - all 29 benches reported

The top-level checks in ``tb/assert/crossing_checks.sv`` stop a run at the first
failure. Each row below ran ``tb/run_top.sh ci_faults`` with the checks compiled in,
at 98b077f on a copy of the tree with the fault, unless the row names another commit.

.. list-table::
   :header-rows: 1
   :widths: 38 40 22

   * - Check
     - Fault
     - First failure
   * - ``async_fifo`` write side ready while a side is in reset
     - ``wr_ready`` not gated by the hold
     - register requests, 8.0 µs
   * - ``async_fifo`` write side ready in cycle 1 after a reset
     - holds without ``reset_sync``
     - register requests, 22.08 µs
   * - ``async_fifo`` read side valid while a side is in reset
     - read hold taken from ``rd_rst`` only
     - window descriptors, 1535.40 µs (link reset)
   * - ``cdc_handshake`` source ready while a side is in reset
     - ``src_ready`` not gated by the hold
     - eth_rx counter reply, 8.0 µs
   * - ``cdc_handshake`` destination valid while a side is in reset
     - destination hold taken from ``dst_rst`` only
     - lane status reply, 1535.45 µs (link reset)
   * - ``gray_sync`` count shown in reset
     - ``dst_count`` not cleared
     - ring write pointer, 1326.67 µs (proc reset)
   * - ``time_sync`` count shown in reset
     - count not cleared, with an eth_tx reset added to the case
     - 939.17 µs (eth_tx reset)
   * - Write accepted while either domain is in reset
     - sequencer that takes a record for the STOP it sends in a ctrl reset
     - firing records, 1919.128 µs (ctrl reset), at be5ace7
   * - Read side valid while its domain is in reset
     - loop settings crossing with its destination reset tied low
     - 1326.71 µs (proc reset)
   * - Window write pointer shown in reset
     - pointer crossing of buffer 0 with its destination reset tied low
     - 1326.68 µs (proc reset)
   * - Window release count shown in reset
     - link-side hold taken from ``link_rst`` only
     - 1326.67 µs (proc reset)
   * - Ring line offered in reset
     - ring read side cleared by ``tx_rst`` only, offer without ``read_ready``
     - 1326.69 µs (proc reset)
   * - Ring write pointer shown in reset
     - pointer crossing with its destination reset tied low
     - 1326.67 µs (proc reset)
   * - Processing time shown in reset
     - low-half crossing with its destination reset tied low
     - 1326.68 µs (proc reset)

The other instances of the last seven checks (window buffer write, buffer 1 pointers,
ring write and read pointer, time high half, transmit time, and the write and read
checks of the other 18 FIFO and handshake crossings) share their check module with a
row above and were not failed one by one.

The pairing check in ``tb/assert/pairing_checks.sv`` stops a run when a pairing takes
a low-band result 10,000 ``proc_clk`` cycles or more after its last point, since the
release of a held result after 32,768 cycles relies on a much shorter wait, and prints
the largest age at the end. With the limit lowered to 100 cycles
(``+held_age_limit=100``), ``smoke`` failed at ``210b855`` at its first pairing,
499.94 µs into the run, at an age of 198 cycles. In ``make full`` at ``aea0b89`` the
largest age over the fourteen top-level cases was 1,161 cycles, in
``ci_back_to_back``, whose PIM holds a window, and at most 204 cycles in the others.

Ethernet domain reset checks seen to fail
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The domain reset testbench (``tb/unit/eth/tb_domain_reset.sv``) runs the Ethernet unit
with network addresses other than the power-on ones. It hands an ARP request to the
crossing into ``eth_tx_clk`` in every receive cycle from 40 before to 12 after the end
of an eth_tx reset, and it sends register requests whose delimiter is taken in receive
cycles 5 to 16 after an eth_rx reset, cycle 5 being a frame that starts with its
delimiter on the first edge. ``tb/unit/eth/run.sh`` builds it again on the two faulty
copies below and fails unless each copy fails with the line quoted. It also fails when
a copy cannot be made, which was seen once with the ARP hold register renamed. Neither
copy can be written with the operators of ``flow/mutants.py``, so neither is a row of
``tests/mutants.csv``.

The ARP crossing fed straight from the receiver, its ready ignored, was the design up
to ``f2a9679``. At that commit ``bash tb/unit/eth/run.sh`` reported ``eth:
domain_reset FAILED`` with 40 checks failed. The 39 requests handed over
during the reset and the one handed over 0.4 ns after it got no reply (``FAIL ARP probe
49, handed over 0.4 ns after the eth_tx reset ends, with the crossing still held, is
answered once (0 replies)``), and the 13 later ones were answered. The copy
``domain_reset_arp_direct`` gives the same result.

Address copies cleared by their own domain's reset were the design before ``7871036``.
A copy of ``585e21b`` with the ``eth_settings_sync.sv`` of that time failed 50 checks
of the testbench. After an eth_rx reset the settings crossing loads the copy in
receive cycle 9 to 11, and the 10 register requests whose delimiter was taken by then
were dropped (``FAIL request probe 119, delimiter taken in receive cycle 5 after the
eth_rx reset, reaches ctrl_clk once and intact (0)``). The 40 ARP requests that waited
for the end of an eth_tx reset were answered from the power-on addresses, because the
copy reaches ``eth_tx_clk`` in transmit cycle 9, after the reply has taken its
addresses. A frame with a full preamble that starts on the first edge after an eth_rx
reset has its delimiter taken in cycle 12 and passes on both designs, so the fault
shows only for a delimiter that comes earlier, after a shortened preamble or a
preamble begun during the reset. The copy ``domain_reset_copy_reset`` gives the same
result.

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Design
     - ARP probes answered
     - Request probes through
     - Checks failed
   * - ARP crossing without its ready (``f2a9679``)
     - 13 of 53
     - 20 of 20
     - 40
   * - Address copies cleared by their domain's reset
     - 53 of 53, 40 from the power-on addresses
     - 10 of 20
     - 50
   * - Both fixed (``585e21b``)
     - 53 of 53
     - 20 of 20
     - 0

Receive alignment testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~

``tb/unit/eth/tb_rx_align.sv`` drives ``rgmii_rx_io`` and ``rgmii_rx_align`` with the
DELAYF and IDDRX1F models of ``sim/prims``. Its PHY has the figures of the RGMII receive
budget in the *I/O timing* document: receive clock delay off, every change 500 ps of PHY
skew plus the board, input buffer and duty-cycle spread (200 ps on grade 8, 233 ps on
grade 7) early or late in the pattern of the top-level host, the clock 200 ps + *I* after
the data, and a high time of 45% or 55%. ``tb/unit/eth/run.sh`` runs it on both grades.
Each run powers the aligner on at 17 insertion delays from 0 to 4 ns in steps of 250 ps,
the duty cycle alternating, and at 0.5 ns and 1.5 ns with a PHY whose delay is on (data
changing 2 ns before the edge with 800 ps of skew). It sends minimum-size frames back to
back until the scan aligns, then frames of 64 to 1,518 bytes. At 1.55 ns it also runs the
judge, the resets, a split map and a scan without a good setting.

.. list-table::
   :header-rows: 1
   :widths: 26 74

   * - Check
     - Requirement
   * - aligns
     - aligned within 128 frames of power-on
   * - settings in order
     - the scan tries settings 0 to 31 in turn, then only the chosen one
   * - one run
     - the map of every point holds one run of good settings
   * - map of the budget
     - every setting with at least 10 ps of margin in the budget's window is good, every
       setting at least 10 ps outside it is bad
   * - lower middle
     - the setting in use is the lower middle of the first longest run, also for a run
       split into two of equal length
   * - RX_ALIGN fields
     - all fields 0 in the power-on reset, the run length of the map, one scan per scan
       started, and the map of the last completed scan while a new one runs
   * - tap of setting
     - the tap that the DELAYF controls give is 8 *k* + 7 for *k* below 16 and
       8 (*k* - 16) above, and the pairing cross-cycle for *k* below 16, at alignment
       and at every frame start 16 cycles after the last move
   * - move protocol
     - MOVE high for exactly two cycles and low for at least two, DIRECTION 0, no tap
       above 127
   * - bit for bit
     - every frame after alignment arrives with its preamble, bytes and length, and no
       receive error
   * - no violation
     - no IDDRX1F violation in any aligned cycle
   * - seven bad frames keep
     - seven bad frames and a good one (minimum length, one byte of preamble, 1,518 bytes)
       keep the setting and the scan count
   * - eight bad frames rescan
     - eight bad frames start a scan, with the eighth a bad FCS, a receive error, 63
       bytes, no preamble, eight bytes of preamble or a wrong delimiter, and the scan finds
       the same map again
   * - eth_rx reset keeps
     - an io reset in mid-frame while aligned, and between frames in mid-scan, keeps the
       setting, the scan and its map
   * - no good setting rescans
     - a scan on bad frames alone ends with an empty map and run length 0, starts the next
       scan without raising ``aligned``, and the next scan aligns

At ``2de0cd4`` the cross-cycle settings stepped the delay by 8 *k* taps, every point
aligned after 99 to 105 frames, every map agreed with the budget, and the runs gave
440,182 passed checks on grade 8 and 445,513 on grade 7, none failed. The RTL takes 8 *k*
+ 7 taps from ``5227dc0``, as does the testbench merged with it, and the runs give
447,415 passed checks on grade 8 and 437,508 on grade 7, none failed. The margin that
the trained setting keeps is derived in ``doc/io_timing.rst`` under *Trained setting*.

``make align-variants`` (``tb/unit/eth/align_variants.sh``) builds copies of both RTL
files under ``build/unit-eth/align-variants``, each with one line changed, runs grade 8
and requires the named check to fail. It runs outside CI. At ``2de0cd4`` every copy
failed as required, in 8 min 45 s, and at ``f73bb9d`` all 14 did, with the copy that
starts the cross-cycle settings at tap 0 failing ``tap of setting`` (959 checks).

.. list-table::
   :header-rows: 1
   :widths: 26 44 30

   * - Variant
     - Change
     - Check failed
   * - ``run_start``
     - the first setting of the longest run is used
     - lower middle, 20 points
   * - ``no_cross_cycle``
     - ``rgmii_rx_io`` pairs within one cycle at every setting
     - one run and map of the budget, 20 points
   * - ``rescan_after_seven``
     - a scan starts after seven bad frames
     - seven bad frames keep, 4 times
   * - ``eight_byte_preamble``
     - eight bytes of preamble are taken
     - eight bad frames rescan, 2 times
   * - ``reset_reloads_delay``
     - the io reset also pulls LOADN low
     - eth_rx reset keeps, once
   * - ``no_rescan_without_good``
     - a scan without a good setting applies setting 31
     - no good setting rescans, once
   * - ``aligned_while_moving``
     - ``aligned`` rises before the delay has moved to the chosen setting
     - no violation, 777 cycles
   * - ``cross_cycle_from_tap_0``
     - the cross-cycle settings at 8 *k* taps instead of 8 *k* + 7
     - tap of setting, 959 times
   * - ``seven_taps_per_step``
     - seven taps per setting
     - tap of setting, 1,800 times
   * - ``short_move_pulse``
     - MOVE high for one cycle
     - move protocol, 8,440 times
   * - ``skip_setting_15``
     - the scan goes from setting 14 to 16
     - settings in order, 20 points
   * - ``run_length_short``
     - the run length is published one short
     - RX_ALIGN fields, 20 times
   * - ``no_scan``
     - the first load of a scan repeats for ever
     - aligns, 40 times
   * - ``corrupt_expected``
     - one byte of an expected frame inverted (``+corrupt_expected``), RTL unchanged
     - bit for bit, 19 times

The check that a scan takes two frames per setting is not tested on its own. A copy that
judges one frame would give the same maps, because the testbench spoils every frame at
the settings it marks bad. The saturation of the scan count at 65,535 is not reached.

RGMII receive timing
~~~~~~~~~~~~~~~~~~~~

The host model drives the receive pins at the worst-case figures of the receive budget,
and the IDDRX1F model checks the window of the grade, as the testbench guide describes
under *Normal operation*. With the trained delay the top-level cases no longer depend on
*I*. ``make rgmii-check`` runs the trained smoke case at five insertion delays on both
grades and with an RGMII v2.0 PHY whose delay is on, and requires each run to pass bit
for bit with ``RX_ALIGN`` as the testbench guide requires.

.. list-table::
   :header-rows: 1
   :widths: 16 16 16 16 16 20

   * - Grade
     - PHY delay
     - *I* (ps)
     - Setting
     - Run
     - ``RX_ALIGN_MAP``
   * - 8
     - off
     - 300
     - 11
     - 9
     - ``0000ff80``
   * - 8
     - off
     - 500
     - 11
     - 8
     - ``0000ff00``
   * - 8
     - off
     - 1,500
     - 16
     - 7
     - ``000fe000``
   * - 8
     - off
     - 2,500
     - 20
     - 9
     - ``01ff0000``
   * - 8
     - off
     - 3,000
     - 22
     - 8
     - ``07f80000``
   * - 7
     - off
     - 300
     - 11
     - 8
     - ``0000ff00``
   * - 7
     - off
     - 500
     - 12
     - 7
     - ``0000fe00``
   * - 7
     - off
     - 1,500
     - 16
     - 6
     - ``000fc000``
   * - 7
     - off
     - 2,500
     - 20
     - 8
     - ``01fe0000``
   * - 7
     - off
     - 3,000
     - 22
     - 8
     - ``07f80000``
   * - 7
     - on
     - 1,500
     - 24
     - 7
     - ``0fe00000``

It passed, 11 of 11, inside ``make -j 4 test`` at ``2de0cd4``. Every run aligned after
one scan, and the chosen setting moves with *I* as the budget's windows predict.

``make rgmii-window`` runs the smoke case with the host clock at 0 ppm for every *I*
from 0 to 8.5 ns in steps of 250 ps, on both grades, with the PHY delay off and with the
delay-on PHY above, and requires every run to pass. At ``5f84189``, with the
cross-cycle settings at 8 *k* taps, all 141 runs passed in 7 min 8 s with six runs side
by side, and the table gives that run. At ``f73bb9d``, with 8 *k* + 7 taps, all 141
passed again, with runs of one or two settings at 5.25 ns to 5.75 ns (delay off) and
3.25 ns to 3.75 ns (delay on) and of 6 or more inside the assumed range
(``runs/rgmii-window``).

.. list-table::
   :header-rows: 1
   :widths: 16 16 22 46

   * - Grade
     - PHY delay
     - Passing *I* (ns)
     - Shortest run of good settings
   * - 8
     - off
     - 0 to 8.5, every step
     - 2 at 5.25 and 5.5 ns, 6 or more from 0.5 to 2.5 ns
   * - 7
     - off
     - 0 to 8.5, every step
     - 2 at 5.25 and 5.5 ns, 6 or more from 0.5 to 2.5 ns
   * - 8
     - on
     - 0 to 8.5, every step
     - 2 at 3.25 and 3.5 ns
   * - 7
     - on
     - 0 to 8.5, every step
     - 2 at 3.25 and 3.5 ns

The settings reach over a whole ``RGMII_RXC`` period, because the cross-cycle settings
take over one cycle later where the same-cycle ones end, so the path closes at every
*I*. Where it changes over, above setting 31 and again above setting 15, the step between
two settings is larger than 200 ps. At about 5.25 ns with the delay off and 3.3 ns with it
on, most of the window lies in the step above setting 31, only settings 30 and 31 (and at
times setting 0) are good, and the lower middle of the run is setting 30. By the budget's
window figures that setting then keeps only 2 ps (grade 7) or 3 ps (grade 8) of margin,
against at least 402 ps inside the assumed range. The simulation passes because the host
meets the budget's worst case exactly and no worse. The good settings there also wrap
from setting 31 to setting 0, which the sentence of the interface document that the good
settings form one run of consecutive *k* does not allow for.

Each run rests on the same figures as the hand budget (PHY skew and duty cycle, board,
input buffer and duty-cycle spread, routed pad delays and the IDDRX1F window of the
Trellis database), so the sweep checks the training against those figures and not the
figures themselves. Before the receive alignment the path closed only for *I* from 805 ps
to 2,503 ps on grade 8 and from 886 ps to 2,452 ps on grade 7 (``runs/rgmii-window``,
``4420a57``).

The top-level checks of the training were seen to fail as follows. Each copy of the tree
was made under ``build/top-variants`` with one line of ``rgmii_rx_align.sv`` changed.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Check
     - Bad input or copy
     - Result
   * - training before the case's traffic
     - ``bash tb/run_top.sh smoke +training_frames=0``
     - ``image never answered a register read`` at 2,423 µs, every datagram missing
   * - no IDDRX1F violation while aligned
     - ``aligned`` raised at the end of the scan, before the delay moves (``training <=
       1'b0; aligned <= 1'b1;``), smoke at *I* = 3.0 ns with ``+training_frames=200``
     - ``%Error`` at the first violation, 87.039 µs, 136 ns after ``aligned`` rose
   * - ``RX_ALIGN`` at the end of the case
     - run length published one short (``run_length <= best_length - 6'd1;``), smoke
     - ``RX_ALIGN 00010530 and RX_ALIGN_MAP 000fc000, expected aligned after one scan
       at the lower middle of one run``

Both testbenches take the longest run of a map from one function in ``tb/align_pkg.sv``.
At ``f6c6326``, after that change, the run-length copy failed the smoke case again
(``RX_ALIGN 00010630``, map ``000fe000``), and ``tb/unit/eth/align_variants.sh`` gave
14 of 14 copies failing as required.

The same ``aligned_while_moving`` copy passes the smoke case at *I* = 1.5 ns and 2.5 ns
with 128 training frames. At 1.5 ns the chosen setting has tap 0, and at 2.5 ns the
settings passed on the way are bad only in the gap between frames, so the top-level check
catches this fault only where frames arrive during the move. The unit testbench sends
frames back to back and catches it at every point.

With the training in place, ``make netlist`` at ``dbe29c8`` passed 8 of 8 datagrams of
the smoke case on the synthesised netlist, where only ``RX_ALIGN`` (``00010630``, map
``000fc000``) and the datagrams are checked, in 11 min 5 s. ``make fourstate`` gave 20 of
20 at ``2de0cd4``, and ``make -j 4 test`` passed there in 10 min 42 s with synthesis, from
a build folder whose top-level testbench had to be built again. The long cases (``make
long``, ``rates``, ``heartbeat``, ``stops``) and ``make coverage`` were not run with the
training.
