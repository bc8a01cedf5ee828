Design review
=============

The architecture was reviewed before design work by working concrete cases through
it: rates, buffer depths, clock crossings, resources and pins. Each row below is a
fault that could be shown with a failing case. The table gives the fix that the design
now carries, or the reason for none, and the test or run that covers it. The status
column says whether that test or run exists and passes at the commit named in the
README.

Findings
--------

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 20 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R1
     - high
     - Windows carried only band and line-start bits. A ``proc_clk`` reset at line 300,
       or one dropped window, paired high 300 with low 301 and gave every later line
       the wrong number and code. A bit error on a band bit filed a high window as low.
     - The sequencer pushes a firing record for every command. A window takes the
       oldest record of its band, unmatched lines are dropped and counted, and a line
       start counts only with good parity.
     - Top-level test with a dropped window, a ``proc_clk`` reset in mid-line and a
       flipped band bit, then every later line checked for number and code.
     - passes: ``make faults`` (dropped window, band flip, parity error, proc reset); unit tests of record matching
   * - R2
     - medium
     - A commit that reached processing between the two windows of a line gave it the
       old low code and the new high code. A ``proc_clk`` reset returned the bank
       select to bank 0 while the registers showed bank 1.
     - The active bank lives in ``ctrl_clk``, is latched at each line tick and travels
       in both records of the line.
     - Top-level test committing at several points inside a line and resetting
       ``proc_clk`` with bank 1 active.
     - open: commits inside a line and a proc reset with bank 1 active are not yet in a top-level case; the bank latching is covered by the control unit test
   * - R3
     - medium
     - A toggling commit, retried after a lost reply, swapped back to the old codes. A
       partial reload of the shadow bank brought back codes two generations old.
     - A commit names its bank, a load into the active bank is refused, and a commit
       needs every code (or weight) of the other bank written since the last commit.
     - Register unit test: repeated commit, load into the active bank, commit after a
       partial load.
     - passes: control unit test and the register-replay protocol model
   * - R4
     - high
     - Causal filters put the high-band peak near s/2 + 52 and the low-band peak near
       s/2 + 100, a static lag of 48 points outside the 32-point range.
     - Both chains refer their output index to echo arrival: the front ends are zero
       phase and the matched filters are correlations that start at the echo.
     - Model test: a single point scatterer gives a lag of zero in both bands.
     - passes: model tests
   * - R5
     - high
     - The block error scales with amplitude squared, so a gain set in speckle was
       thousands of times too high at a strut. A first-order loop lagged a depth ramp.
     - The block error is divided by the block energy through a shift by its leading
       one, and the loop is second order with both states carried between lines.
     - Model test of gain against amplitude, and full-frame tracker runs of every
       scene type.
     - gain test passes; the full-frame target is missed (known issues)
   * - R6
     - high
     - Honouring a long host PAUSE made lines late, and the 64-line ring did not hold
       the 2.5 ms it claimed.
     - PAUSE is honoured only until the oldest queued line has 40 µs left. The ring has
       16 banks, derived from the backlog that the 200 µs deadline allows.
     - Top-level test with a long PAUSE, measuring every line against its deadline.
     - passes: ``make faults`` (300 µs PAUSE, longest line 177.8 µs) and the Ethernet unit test
   * - R7
     - high
     - A link reset cleared the trained taps, so a lane with 1.5 ns of skew never
       relocked after a 2 µs clock dropout, and retraining took up to 328 µs.
     - Trained taps live in ``ctrl_clk`` registers that no link reset clears and are
       reloaded after every link reset.
     - Top-level test: 1.5 ns skew, a 2 µs link clock dropout, relock within 50 µs.
     - passes: ``tests/cases/stops.json`` (relock 14.2 µs after a 2 µs dropout), outside CI; link unit test
   * - R8
     - medium
     - A flop toggling every ``link_clk`` cycle, sampled at 50 MHz, aliased and
       stopped firing on a healthy link.
     - The monitor toggles every eight ``link_clk`` cycles and declares a loss after
       1 µs without a change.
     - Top-level test at 0 and plus or minus 200 ppm, and with a stopped link clock.
     - passes: top-level runs at 0 and plus or minus 200 ppm without a false stop; dropout case
   * - R9
     - high
     - A late limit of 1.1 times the last measured period never tripped on a motor
       that slowed down step by step.
     - The limit is fixed at 2,147 ``ctrl_clk`` cycles (42.94 µs) from the last
       accepted tick.
     - Sequencer unit test with the coast-down ramp 39.06, 42.5, 46.5 µs.
     - passes: control unit test; late-tick case in ``tests/cases/stops.json``
   * - R10
     - high
     - After a ``ctrl_clk`` reset the stop number restarted from zero, so a resume sent
       before the reset restarted firing.
     - The stop number is cleared only at power-on, and a ``ctrl_clk`` reset is a stop.
     - Safety unit test: a resume with the stop number from before a ``ctrl_clk`` reset
       is refused.
     - passes: control unit test, top-level ctrl reset case and the register-replay model
   * - R11
     - low
     - A streaming tracker paced at three cycles per point could not reach a 10-cycle
       loop slack without a second envelope buffer.
     - The tracker runs at the array's pace with 15 cycles of loop slack.
     - Out-of-context timing of the tracker on grades 8 and 7.
     - passes: ``251fdcb`` out of context against 133 MHz, 159.49 and 163.08 MHz on
       grade 8 seeds 1 and 2, 139.06 to 148.65 MHz on grade 7 seeds 1 to 4
       (``runs/ooc-tracker``). In the whole design at ``26eef78`` grade 7 meets
       ``proc_clk`` on seeds 3 and 4 (112.82 and 112.36 MHz, ``runs/pnr-g7``)
   * - R12
     - low
     - The per-depth weights (32 kbit) had no block RAM.
     - Two EBR hold the weights.
     - Resource report of the placed run.
     - passes with four EBR: two banks of 1,024 x 32 bits need 64 kbit, which the plan counted as one bank
   * - R13
     - high
     - Line N ticks at 0 µs with bank 0. The host commits bank 1 at 1 µs and starts
       loading bank 0 at 5 µs. Line N's high-band window starts near 20.5 µs and is
       filtered with half-written codes.
     - A load into a bank is refused for 100 µs after the commit that made it
       inactive, which bounds the last use of a bank by a line ticked before the
       commit. The weight bank travels in the record.
     - Record model test of the case, and a register unit test of the refusal window.
     - passes: record model test, control unit test, register-replay model
   * - R14
     - high
     - Lane 3 loses lock after group 10 of a high-band window. A reader waiting for the
       rest blocks every later window, and a writer padding the window with idle groups
       sends a spliced line.
     - The writer ends such a window with an abort descriptor. The reader frees the
       buffer and delivers zeros for the rest, and the line is dropped and counted.
     - Link unit test of the aborted window and of the next window.
     - passes: link unit test
   * - R15
     - high
     - With ticks every 37.1 µs, one lost low-band window left its record queued, and
       every later window took the record of the line before it.
     - At a window start, records of its band older than 18.5 µs (half the minimum
       line period) are discarded before the oldest is taken.
     - Record model test and link unit test of the case.
     - passes: link unit test and record model test
   * - R16
     - medium
     - With the PIM unplugged, a register read of the lane counters waited for an
       acknowledge from the stopped link clock, and every later request queued behind
       it.
     - A snapshot completes with status 4 within 2 µs when the link clock is lost or
       the link domain is in reset.
     - Register unit test with the link clock stopped.
     - passes: link and control unit tests (status 4 within 2 µs)
   * - R17
     - high
     - A 5 ms PIM outage ran the 1 ms relock timer and started a sweep over dead lanes,
       which broke the 50 µs relock and could store a tap at the edge of the eye.
     - The relock timer runs only while the link clock and the lane's data toggle, and
       a sweep that loses either is aborted and the stored tap restored.
     - Link unit test with a 5 ms outage.
     - passes: link unit test (relock in 11 µs after a 5 ms outage, no sweep)
   * - R18
     - high
     - The network held a repeated commit of bank 1. The host then committed bank 0
       and reloaded bank 1, and the delayed copy arrived. Bank 1 was fully written,
       so the commit was accepted and bank 1 became active while the host believed
       bank 0 was. The register-replay protocol model found the case.
     - The register engine carries out a write only when its sequence number is the
       same as or newer than the last one carried out, which survives a ``ctrl_clk``
       reset and reads back from ``LAST_SEQUENCE``.
     - Register-replay protocol model, model test of the case, control unit test.
     - passes
   * - R19
     - medium
     - A window was aborted and its reader was held by ``ready``. A link reset then
       restarted the write pointers, and the aborted reader delivered words of the
       next window. The window protocol model found the case.
     - A link reset cuts every busy reader, aborted or not.
     - Window protocol model and the link unit check that replays it.
     - passes
   * - R20
     - medium
     - After a link reset, a start, end, drop and start filled the four-entry
       descriptor crossing behind a start that waited for a draining reader, and the
       next end was lost, which hung that band's reader.
     - The writer holds an end or abort in front of the crossing until it has room.
     - Link unit check of the pile-up.
     - passes
   * - R21
     - medium
     - Ethernet counters crossed into ``ctrl_clk`` as Gray copies and were then
       sampled as plain buses in other clocks, so a read could return a torn value,
       and counters that step by more than one broke the Gray copy.
     - Each counter is read through the snapshot of the clock that counts it.
     - Structural crossing check in ``make test``.
     - passes
   * - R22
     - medium
     - The lane activity and relock-failed flags were counter compares fed straight
       into synchronisers, so a glitch while a counter stepped could start a training
       sweep.
     - Each flag is registered in ``link_clk`` before its synchroniser.
     - Structural crossing check in ``make test``.
     - passes
   * - R23
     - medium
     - A register request cut by a ``ctrl_clk`` reset reached the engine without its
       first word, and its tail was carried out as a request.
     - The request ring drops every request that it holds when a ctrl reset starts
       (R32).
     - Ethernet unit check of a reset in the middle of a 64-word write.
     - passes
   * - R24
     - low
     - The late limit of 2,148 cycles, with one cycle lost in sampling the two tick
       edges, let a tick between 42.969 µs and 42.98 µs escape the stop.
     - The limit is 2,147 cycles (42.94 µs).
     - Control unit coast-down check and model test.
     - passes
   * - R25
     - low
     - A window whose first group follows the last group of the previous window is
       not started and was not counted.
     - The lost window's record is counted as stale, which the host can read, and
       the specification says what happens to that line and its neighbours. No
       change in the window logic. The firing sequence leaves at least 7 µs of idle frames
       between windows, and the specification requires an idle group before a window.
     - Top-level case ``ci_back_to_back`` (``make back-to-back``, in CI) with two
       back-to-back windows, one per band: the lost lines and any busy drop that
       follows are counted as the model predicts, every other line arrives bit for
       bit, and the status counters are read and compared.
     - passes

Findings from the grade 8 closure
---------------------------------

These faults were found by tests, probes and runs during timing closure and sign-off
of the grade 8 image. Each was worked the same way as a review finding.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 20 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R26
     - medium
     - A PHY management command taken in the first 4 ``ctrl_clk`` cycles after a read
       drove ``PHY_MDIO`` 220 ns to 280 ns after the read's last ``PHY_MDC`` rise,
       while the PHY may drive its last bit until 300 ns.
     - The next frame drives the line 400 ns after that rise at the earliest.
     - PHY management testbench, command at the end of a frame.
     - passes
   * - R27
     - medium
     - A ``PHY_MDC`` period of 20 ``ctrl_clk`` cycles is 399.96 ns with the oscillator
       100 ppm fast, under the 400 ns minimum of clause 22.
     - 21 cycles, 11 low and 10 high (420 ns).
     - PHY management testbench period check, ``doc/io_timing.rst``.
     - passes
   * - R28
     - medium
     - The crossing check took the tristate buffer as the driver of an inout pin, so
       ``PHY_MDIO`` fed straight into a ``ctrl_clk`` flop passed.
     - The pin stays the source of its net.
     - ``make cdc``, 181 crossings, and the raw-flop copy that must fail.
     - passes
   * - R29
     - high
     - nextpnr 0.11.1 takes maximum route delays for hold and relates clocks with the
       wrong sign. A capture flop whose clock arrives 2.46 ns late through a global
       buffer has -1.93 ns of hold slack, and nextpnr reports none.
     - Hold is checked on the routed SDF of every seed with minimum delays
       (``flow/hold_check.py``).
     - ``make hold-plant``, ``make pnr``.
     - passes
   * - R30
     - low
     - nextpnr writes the global clock network with 0 ns, so the skew between two
       flops on one global clock is missing from the hold check. The worst hold slack
       is 0.359 ns (a flop feeding a flop directly). With an assumed 0.45 ns every
       routed seed of ``26eef78`` failed hold.
     - ``flow/hold_check.py`` takes the skew from the clock tap trees of the Trellis
       database (``e6d3727``). It is 0 in one tile, 0.10 ns plus 0.045 ns per tile
       along one tap tree up to 0.45 ns, and 0.45 ns across tap trees or spine
       halves. No published figure was found, so all three are assumed. After
       routing, ``flow/hold_fix.py`` (``c923990``, ``3fa57a3``, ``f366b18``) detours
       every direct arc from a register into a register, RAM or multiplier input that
       arrives before the skew (0.45 ns across trees, the tap figure less 0.09 ns
       within one). A shared wire is detoured instead where every register below it
       is a direct capture. A detour is at most 1.50 ns and touches no arc with
       logic, and the Fmax that nextpnr reports is taken before it. From ``6b41005``
       the check and the repair ask a hold margin of 0.05 ns on every path within one
       clock on top of the skew (``doc/clocking.rst``, *Hold*). From ``49d568f`` the
       check gives the exact tap-tree worst slack. The 0.001 ns to 0.006 ns of
       ``4ac3973`` was a bound taken with the full skew on passing checks, and the
       exact figures of those routes are 0.097 ns (grade 8) and 0.126 ns (grade 7).
     - ``tests/flow`` (34 of 34) and ``make hold-plant`` at ``4dc08cc``. Variant 0
       fails on its plain route (-0.091 ns, 7 checks) and passes after the repair
       (0.019 ns). A repair that stops at 0.30 ns leaves 5 checks failing
       (-0.048 ns, ``63b7937``). The routed seeds of ``10db6be``, reloaded and
       repaired (``f366b18``), pass on grade 8 seeds 1 and 4 (0.005 ns) and grade 7
       seed 1 (0.013 ns). Grade 8 seed 2 fails one check (-0.038 ns), grade 7 seeds
       2 to 4 fail two each (R44), and grade 8 seed 3 was stopped after 90 minutes in routing. Before the
       repair the tap model failed 29, 18 and 13 checks on grade 8 seeds 1, 2 and 4
       and 24 and 13 on grade 7 seeds 3 and 4 (routed SDFs of ``b56fcd1``,
       ``e6d3727``). ``tests/flow`` (71 of 71) and ``make hold-plant`` with the margin
       at ``3f56855``, and the seeds of ``make pnr-both`` (``runs/hold-check``).
     - met with the 0.05 ns margin on the seeds that ``runs/hold-check`` lists. Skew
       figures and margin assumed
   * - R31
     - high
     - Ready and credit signals ran combinationally from one processing unit into the
       next (a compression array's input handshake into the front end's credit
       counter, the tracker's pairing decision into the low-band queue, the window
       descriptor read into the record queue counters). Placed across the multiplier
       rows, these paths held ``proc_clk`` to 85 MHz to 89 MHz.
     - Every stream between processing units passes a two-entry registered slice, the
       descriptor and the record are registered before their decode, and the queue
       push and the tracker's buffer lock come from flops.
     - ``runs/pnr-g8`` release run: ``proc_clk`` 114.93 to 120.37 MHz on three
       seeds; unit and top-level cases bit for bit.
     - passes
   * - R32
     - high
     - A register read sent right behind a ``RESET`` write with bit 4 (ctrl reset) was
       cut by the reset and answered with a corrupted reply to wrong addresses. The
       request crossing and its flush saw only the power-on reset, and the engine took
       three bytes of the read between the ``RESET`` reply and the reset.
     - The request crossing and the receive ring see ``ctrl_rst``, and the ring drops
       every committed request when a ctrl reset starts. The engine takes no request
       after the ``RESET`` reply until the reset. The reply crossing and the
       address-settings crossings stay on the power-on reset.
     - Ethernet unit test ``tb_request_reset`` (reads queued behind a ``RESET`` write,
       and a read reaching the ring at every half receive cycle from 640 ns before the
       end of the reset to 64 ns after it), top-level ``ci_faults`` with the crossing
       checks.
     - passes
   * - R33
     - medium
     - On some seeds the placer spread the record matcher over 90 columns and the
       tracker over 89, and the router was still working through 44,000 to 77,000
       overused wires after an hour.
     - ``flow/floorplan.py`` holds both units in regions beside their memories and
       multipliers (``doc/floorplan.rst``), and ``flow/pnr.sh`` stops a seed after
       90 minutes and counts it as failing.
     - ``runs/pnr-g8`` runs 7, 8 and the release run.
     - passes

Findings of the grade 7 port
----------------------------

These faults were found in the plan of the grade 7 port before the rework.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 20 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - G1
     - medium
     - The tracker's block sums were already accumulated as points arrive, so that
       change freed no loop cycle, and the bound for queuing the lag of block m+2 was
       wrong. An added register in the loop can push that lag past the next block.
     - One carry chain per loop cycle, clamps and saturation from compares beside the
       add. At the array pace the lag of block m+2 is queued in cycle 14 after the
       last point of block m, against a bound of 20.
     - ``tb/unit/track/track_schedule_tb.sv`` at the array pace; its slow-loop
       variant fails.
     - passes
   * - G2
     - medium
     - From a backlog, blocks 0 and 1 of a line run back to back, and a value that
       block 0 writes for block 1 (leaked correction, knot-profile step, restart
       state) can be read stale while tests at the array pace still pass.
     - Every value that one block writes for the next closes within four cycles.
     - ``track_schedule_tb`` with a held line start and one point per cycle, bit for
       bit against the model; its stale correction and stale restart variants fail.
     - passes
   * - G3
     - medium
     - The tracker's worst out-of-context paths on grade 8 (low-input phase decode,
       first knot into the clamp of block 0) were off the loop, and the tracker
       reached about 115 MHz on grade 7.
     - Both paths are registered. The tracker reaches 139.06 to 148.65 MHz out of
       context on grade 7 (``251fdcb``, ``runs/ooc-tracker``).
     - Out-of-context runs of the tracker and of the processing chain as one top on
       grade 7. The chain reaches 111.88 MHz (``make ooc SPEED=7`` on a clean clone
       of ``26eef78``, seed 1).
     - tracker met, chain missed (known issues)
   * - G4
     - low
     - ``RGMII_RXC`` has about 20% margin on grade 7, not 40%.
     - The receive MAC is registered with the transmit side, and the Ethernet block
       RAMs are read through their DP16KD output registers.
     - ``runs/ooc-eth`` run 18 (``8d2e13e``): ``eth_rx_clk`` 185.94 and 195.12 MHz,
       ``eth_tx_clk`` 188.32 and 190.44 MHz against 167 MHz.
     - passes
   * - G5
     - low
     - Segments of the high-band array with unequal tree depth would add pass p of
       some segments to pass p+1 of others and change every point.
     - Three segments of one tree depth (12, 11, 11 taps at 34 per pass and 13, 12,
       12 at 37), combined in one registered stage.
     - Array unit tests at 34 and 37 taps per pass, bit for bit against the model;
       a copy with a deeper first segment fails both from point 0.
     - passes

Findings of the grade 7 rework and after release 1.0
----------------------------------------------------

These faults were found by reading, by tests and by runs during the grade 7 rework
and on the release 1.0 logic. Each was worked the same way as a review finding.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 20 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - R34
     - high
     - The RGMII receive path was timed for the PHY's delayed receive clock. Hold at
       the IDDRX1F cells closes only while the insertion delay *I* of the global
       buffer and primary clock network of ``RGMII_RXC`` stays below 603 ps on
       grade 8 and 552 ps on grade 7. nextpnr writes *I* as 0 ns, and it is assumed
       to lie between 0.5 ns and 2.5 ns.
     - The PHY runs with both clock delays off, set by its straps and written again
       over MDIO after every power-on (``57781f2``, ``e8f1a78``). The path then
       closes for *I* from 805 to 2,503 ps on grade 8 and from 886 to 2,452 ps on
       grade 7. If the board shows *I* outside that window, trained DELAYF input
       delays are the proposed fix. They are not in the RTL.
     - Hand budget in ``doc/io_timing.rst`` (RGMII receive). *I* is not measured,
       and no published figure was found. ``make rgmii-check`` runs smoke 5 ps inside
       and outside each limit on both grades and with a delay-on PHY, and ``make
       rgmii-window`` finds the same limits to 1 ps (``4420a57``,
       ``runs/rgmii-window``, R43).
     - closed by the trained receive alignment (R50)
   * - R35
     - medium
     - The host sets the PHY's receive delay mode over MDIO (``MDIO_COMMAND``), but
       its register requests reach the image over the receive path that this mode
       sets up. With straps that select a mode in which the receive path does not
       close, the write that would correct the mode may never be received. A PHY
       reset brings the straps back, and ``PHY_RESET_N`` follows the power-on reset.
     - The straps must give receive delay off, and the host writes both delays off
       again after every power-on with a read, a write and a read-back
       (``e8f1a78``, ``doc/interface.rst`` *RGMII delay mode*, ``doc/pins.rst``).
     - Smoke with ``+rgmii_rx_lead_ps=2000 +rgmii_rx_skew_ps=800``, straps that give
       delay on, loses every register request (``c918b8d``). No test can check the
       straps of a board.
     - fixed in the specification, straps are a board requirement
   * - R36
     - low
     - The transmit budget takes the assumed 0.45 ns skew between the two primary
       clocks at bank 2 and leaves 200 ps on each side for an RGMII v2.0 receiver
       with its delay off. A PHY that is specified only by the receive window of
       RGMII v1.3 (clock 1.0 ns to 2.6 ns after the data) sees the clock 1.2 ns to
       2.8 ns after the data and misses the late side by 0.2 ns.
     - None in the design. Such a PHY needs the clock skew confirmed below 250 ps.
     - Hand budget in ``doc/io_timing.rst`` (RGMII transmit). The skew is assumed,
       because the data sheet figure was not available.
     - open, skew assumed
   * - R37
     - low
     - After an ``eth_rx_clk`` reset the receiver compared frames with the power-on
       addresses until the settings crossing copied the registers in ``RGMII_RXC``
       cycle 8 to 10. A request that starts on the first edge has its delimiter taken
       in cycle 12, only 2 to 4 cycles after the copy.
     - The address copies of both Ethernet domains are reset by the power-on reset of
       their domain only (``eth_tx_por_rst``, ``eth_rx_por_rst``), so they keep the
       configured addresses through a reset of that domain alone (``7871036``).
     - Domain reset testbench in the eth unit (``f2a9679``): register requests whose
       delimiter is taken from receive cycle 5 after an eth_rx reset. Built again
       with copies cleared by their own domain's reset, it must fail and fails 50
       checks (``2621ae8``). ``ci_recovery`` does not catch the old reset.
     - passes (195 of 195 checks, eth unit 19 of 19 at ``4dc08cc``)
   * - R38
     - low
     - The vector writer named faults and lost lines by tick, while the PIM and the
       matching know windows by line number. Over two revolutions it expected line 2
       of revolution 2 lost with line 2 of revolution 1, and it ignored a window
       dropped on tick 516 (line 4 of revolution 2).
     - Dropped windows and packet faults are named by line number (tick modulo
       512), and a case whose faulted or lost line number fires in two revolutions
       is refused (``6f8d0d9``).
     - Revolution tests of ``tests/model/test_vectors_faults.py``. With the writer
       of the commit before ``6f8d0d9``, four of the six fail (the window dropped on
       tick 516 and the three cases that must be refused).
     - passes
   * - R39
     - low
     - A window dropped because its band's buffer is still being read takes its
       record in the specification, in the RTL (``rec_match`` opens a match for a
       drop descriptor as for a start and pops the record in ``TAKE``) and in the
       window protocol model. The Python record model (``RecordMatcher.window`` in
       ``model/records.py``) returns before it takes the record, which is then
       counted later as stale, so the model's stale and busy counts differ from the
       image's.
     - The record model takes the record of a busy drop after the stale purge, as
       ``rec_match`` does (``d1137ad``). The vector writer writes the drop counters from
       the model unchanged, and refuses a case in which a window may or may not find
       its buffer busy.
     - ``ci_back_to_back`` reads stale 3 and busy 1 from the model alone. The model
       tests of a busy drop fail on the former model (``doc/verification.rst``).
     - fixed
   * - R40
     - low
     - The hold check subtracted the assumed 0.45 ns global clock skew from every
       path between two registers on one global clock, also where launch and capture
       sit in one tile and take their clock from one branch wire. On grade 8 seed 1
       of ``827d344`` 6,128 checks failed, and the worst paths joined two registers
       of one tile.
     - ``flow/hold_check.py`` leaves the skew out where launch and capture share a
       tile, from the placement that ``flow/pnr.sh`` writes (``1cd6a78``). On the
       same run the failing checks fall to 431 and the worst slack from -0.091 ns to
       -0.072 ns. The tap-tree model of R30 extends it with a smaller skew between
       tiles of one tap tree (``e6d3727``). No skew within a tile is assumed, not a
       confirmed figure.
     - ``tests/flow``: one tile, two tiles, a same-tile launch beside a later launch
       from another tile, an unreadable placement, and six tap-tree tests, three of
       which fail on the check before ``e6d3727``.
     - passes (``tests/flow`` 34 of 34 at ``4dc08cc``), figures assumed (R30)
   * - R41
     - medium
     - ARP requests cross from ``eth_rx_clk`` into ``eth_tx_clk`` through
       ``u_arp_cross``, whose ready was not watched, because ``arp_valid`` is a
       one-cycle pulse. The handshake holds its source side while either side is in
       reset and for two ``RGMII_RXC`` cycles after, so an ARP request handed over
       during an ``eth_tx_clk`` reset or just after it was counted and never
       answered.
     - ``eth_rx`` keeps an ARP request until its crossing takes it, as for a PAUSE,
       and the request is answered when the reset ends (``585e21b``). The
       specification says what eth_tx and eth_rx resets do to ARP requests.
     - Domain reset testbench in the eth unit (``f2a9679``): an ARP request in every
       receive cycle from 40 before to 12 after the end of an eth_tx reset. Built
       again with the crossing fed straight from the receiver, it must fail and fails
       40 checks (``2621ae8``).
     - passes (195 of 195 checks, eth unit 19 of 19 at ``4dc08cc``)
   * - R42
     - low
     - The first delay-off limits of the RGMII receive budget (697 to 2,395 ps on
       grade 8, 748 to 2,314 ps on grade 7) took the IDDRX1F hold time for the lower
       limit and the setup time for the upper one. The window was placed 108 ps
       (grade 8) and 138 ps (grade 7) too low.
     - Corrected to 805 to 2,503 ps and 886 to 2,452 ps (``57781f2``).
     - Hand budget in ``doc/io_timing.rst`` (RGMII receive) only.
     - fixed, hand budget only
   * - R43
     - medium
     - The IDDRX1F simulation model had no setup or hold window. A PHY with its
       receive delay on and under 0.5 ns of modelled skew passed smoke, although
       the budget gives it -697 ps of hold margin at the 1.5 ns clock delay, and any
       clock delay from about 0.5 ns to 3.5 ns passed.
     - The model checks the IDDRX1F window of the Trellis database at both edges,
       grade 7 unless ``+speed_grade=8`` is given, and a change inside it ends the run
       (``3550576``, ``4420a57``). The host drives the budget's worst-case figures
       (``214a3f5``).
     - ``make rgmii-check`` in ``make test``, 10 of 10 at ``4420a57``. ``make
       rgmii-window`` finds 805 to 2,503 ps and 886 to 2,452 ps, the budget's limits,
       and a copy without the window passes the wrong mode (``runs/rgmii-window``).
     - fixed, on the budget's assumed figures
   * - R44
     - medium
     - After the hold repair, grade 7 seeds 2, 3 and 4 of ``10db6be`` each fail two
       hold checks (-0.005, -0.005 and -0.003 ns), and grade 8 seed 2 fails one
       (-0.038 ns). Each is an arc into a slice input whose every other feed is
       taken by other nets, and the repair finds no free detour for it.
     - From ``e96e672`` the repair may take up to two wires of other nets and
       routes their users again, no earlier and at most 0.30 ns later, three nets
       deep. Grade 7 seeds 2 and 4 keep one check each at -0.001 ns, where the nets
       that would have to move have no other route. From ``cfde9b6`` a capture
       register fed on M, with no CE or LSR net, that still has no detour is placed on
       one of the 24 nearest free and legal flip-flop sites within two tiles, and its
       clock, data and output nets are routed again to the hold need of the new tile.
       Each short arc is logged with its shortfall and the reason.
     - ``make pnr-both`` at ``e96e672``, ``5227dc0`` and ``4ac3973``
       (``runs/pnr-g7``, ``runs/pnr-g8``, ``runs/hold-check``), ``tests/flow`` (the
       move test fails on the script before ``cfde9b6``). ``make hold-plant`` plants a
       capture register whose free feeds are all taken, so that only a move repairs
       it, and requires the check to fail with ``HOLD_FIX_MOVE=0`` (``48145cc``)
     - met on all four seeds of both grades at ``4ac3973``. At ``5227dc0`` grade 8
       seed 1 missed one check by 0.046 ns with no free detour, which the register
       move of ``cfde9b6`` repairs. The committed grade 8 seed is seed 2
   * - R45
     - medium
     - Grade 8 seed 3 of ``10db6be`` and of ``26ff0c7`` places with a normal
       estimate (``proc_clk`` 91.55 MHz, against 87.10 to 97.65 MHz) and then stalls
       in routing with about 110,000 overused wires until the 90-minute limit. At
       ``26eef78`` the same seed stalled in the placer.
     - None. In its last hour router1 rips up other arcs for about half of the
       arcs of each batch while about 110,000 arcs stay left, from a placement with
       a normal estimate, so the stall is congestion in routing. The region that
       causes it was not found. Router2 routed this seed in 217 s but
       left ``link_clk`` at 94.89 MHz, and on grade 8 seed 1 and grade 7 seeds 2
       and 4 it still had 400 to 2,300 overused wires after 100 iterations, so the
       flow keeps router1. The seed is reported as failing. At ``e323c06`` (110
       taps) six of eight seeds stalled. The router2 congestion maps of those
       placements put the overuse in columns 64 to 87, rows 16 to 39, between the
       multiplier rows, where ``ctrl_rst`` and ``ctrl_por_rst`` had about 710 and
       480 of their users and the Ethernet and control logic meet the segments.
       Moving the Ethernet core to the top right cut router2's overuse from 4,216
       to 51 wires but router1 still stalled on seven of eight seeds. With both
       ``ctrl_clk`` resets on the global network (``flow/reset_globals.py``), five
       of eight seeds route (four in about 19 minutes) and meet every check.
       Copies of the ``eth_rx_rst`` and ``eth_tx_rst`` registers, 64 resets each,
       lengthened every placement by 4% to 8% and were not kept
     - router2 congestion maps and ``make pnr-both`` at ``e323c06``, the three
       attempts and ``make pnr-both`` at ``6363f0c``, ``44339c7``, ``61e0545`` and
       ``aea0b89`` (``runs/pnr-g8``, ``runs/pnr-g7``)
     - partly fixed at ``6363f0c`` and so in release 3.0 (``44339c7``): grade 8
       seeds 1 and 4 and grade 7 seeds 2, 3 and 4 meet every check, the other three
       still stall (known issues); at ``61e0545`` grade 8 seeds 3 and 4 and all four
       grade 7 seeds route, grade 8 seeds 1 and 2 stall; at ``aea0b89`` every seed
       but grade 7 seed 4 routes
   * - R46
     - medium
     - The processing chain as one out-of-context top reaches 110.84 MHz on grade 8
       and 111.88 MHz on grade 7 against 133 MHz. Without regions a tracker
       coefficient crosses the device to a multiplier (5.47 ns of routing).
     - From ``9c5d423`` the chain out of context takes the regions of the whole
       design. It then reaches 138.56 and 149.48 MHz on grade 8 and 133.23 and
       125.87 MHz on grade 7 (seeds 1 and 2).
     - ``make ooc-both`` at ``26ff0c7``, chain runs at ``9c5d423``
       (``runs/ooc-release``)
     - met on seed 1 of both grades, grade 7 seed 2 missed
   * - R47
     - medium
     - nextpnr reports Fmax before the hold repair, and no setup check ran on the
       repaired SDF, while the repair lengthens routes by up to 1.50 ns at minimum
       delay (1.647 ns at maximum delay on grade 8 seed 4 of ``26ff0c7``).
     - ``flow/setup_check.py`` checks setup on the repaired SDF with maximum delays
       in every ``make pnr`` from ``9956400``, and a failing or missing result fails
       the run.
     - Unit tests in ``tests/flow``, ``make hold-plant`` (fails at 1 GHz),
       ``runs/setup-check``, ``make pnr-both`` at ``e96e672``
     - fixed, every seed at nextpnr's Fmax
   * - R48
     - low
     - A route read back into nextpnr from ``placed.json`` writes the upper half of
       every CCU2C with the carry delays of the lower half, so timing figures taken
       from such an SDF are up to 0.24 ns pessimistic on carry paths.
     - None in the flow, which times the SDF of the run itself. Figures from reloaded
       routes are read with the run's own cell delays (``runs/setup-check``). The hold
       figures of reloaded routes in ``runs/hold-check`` end at direct arcs without
       carry cells.
     - ``runs/setup-check`` (``compare.py``)
     - open, reloaded routes only
   * - R49
     - low
     - The host model applied ``rgmii_rx_insertion_ps`` as the whole delay from the
       data to the clock at the IDDRX1F cells, without the 200 ps of routed pad delays
       that the budget adds to the insertion delay *I*. Its 1.5 ns default stood for
       *I* = 1.3 ns, and a run at the budget's lower limit of 805 ps would have run at
       605 ps.
     - The host adds the 200 ps (``214a3f5``).
     - ``make rgmii-window``, whose edges equal the budget's limits of *I*
       (``runs/rgmii-window``).
     - fixed
   * - R50
     - high
     - The RGMII receive path closed only for an insertion delay *I* of the
       ``RGMII_RXC`` clock network from 805 ps to 2,503 ps on grade 8 and from 886 ps
       to 2,452 ps on grade 7, a window narrower than the assumed range of 0.5 ns to
       2.5 ns, and no figure for *I* was found. On a board outside the window the
       image would take no register request (R34).
     - Each receive input passes a DELAYF with one shared tap count, the nibbles of a
       byte can be paired within one RXC cycle or across two, and ``rgmii_rx_align``
       trains both on received frames in a scan of 32 settings and takes the middle of
       the longest good run (``227116c``, ``5227dc0``). ``RX_ALIGN`` and
       ``RX_ALIGN_MAP`` show the result. The budget leaves 153 ps (grade 8) and 96 ps
       (grade 7) on each side after training, for *I* from -0.9 ns to 3.8 ns.
     - ``tb_rx_align`` in ``make unit``, ``make rgmii-check``, ``make rgmii-window``,
       budget in ``doc/io_timing.rst`` (``flow/rx_align_margin.py``)
     - fixed, on assumed figures
   * - R51
     - medium
     - The training scan samples outside the data window on purpose, and the IDDRX1F
       model ended the run at the first setup or hold violation, so every top-level
       case stopped in the scan (smoke at 1,082 µs with no datagram). In Icarus an
       unknown sample of ``RGMII_RX_CTL`` would also have held a frame start unknown
       and stalled the scan.
     - A sample inside the window takes a random known value and is counted, and a
       violation ends the run only while ``u_rx_align.aligned`` is set (``1197098``,
       ``7497b5b``). The host sends 128 training frames after power-on.
     - ``tb/unit/ctrl/tb_iddr_window.sv`` (copies that sample x or count nothing fail
       39 of 86 checks), every top-level case, ``make fourstate``
     - fixed
   * - R52
     - low
     - Far above the assumed insertion delay (5.25 ns to 5.75 ns with the PHY delay
       off, 3.25 ns to 3.75 ns with it on) the window falls in the step between
       settings 31 and 0. The good settings then wrap from 31 to 0, which the first
       text of the specification did not allow for, and the run holds one or two
       settings with almost no margin.
     - The specification says that the run can wrap and that the image takes the longer
       part. No change in the design, because the assumed range keeps runs of 6 or
       more settings.
     - ``make rgmii-window`` at ``5f84189`` and ``f73bb9d`` (``runs/rgmii-window``)
     - open outside the assumed range, listed in the known issues
   * - R53
     - low
     - The placement that ``--write`` saves carries the cell attributes and routes that
       nextpnr exported before the post-route script ran. Its routes are the router's,
       and a register that the hold repair moves would keep its old site there, so the
       hold check, which reads sites from that file, would take the old tile.
     - The repair writes the new site into ``NEXTPNR_BEL`` of a moved register, and it
       stops on a placement whose saved routes do not start at their driver
       (``cfde9b6``). The saved routes are still the router's. From ``6b41005``
       ``flow/netlist_compare.py`` compares every cell's type, parameters and
       connections and every net's driver and users in the saved placement with a
       snapshot that the repair takes before its first change, on every seed, so the
       repair is shown to change no logic. nextpnr can write a design only once, so
       the snapshot is its netlist in memory at the start of the repair, not the
       synthesis netlist.
     - ``tests/flow`` (a route that misses its driver stops the repair, which fails on
       the script before ``cfde9b6``). A reload of the repaired grade 8 seed 1
       placement stops with nextpnr exit code 125 and writes no SDF
       (``runs/hold-check``). ``make hold-plant`` compares the repaired plants and
       fails on a copy with one connection changed.
     - fixed for sites and connectivity, routes in the saved placement open
   * - R54
     - low
     - The repair detours short arcs that cross between clocks as well, although the
       hold check does not time them, because every crossing is bounded by the crossing
       checks instead. Wires spent on them are lost to arcs that need them, and grade 8
       seed 4 of ``5227dc0`` logs one such arc as not rerouted
       (``u_rx_settings.u_handshake.held[93]``).
     - The repair leaves arcs between clock sources as routed (``6b41005``), and a
       block RAM counts as on the launch clock if either of its clocks is
       (``3f56855``). 25 of the 462 arcs lengthened at ``4ac3973`` were crossings.
     - ``tests/flow`` (the block RAM case fails on ``6b41005``), ``runs/hold-check``
     - fixed
   * - R55
     - low
     - One ``lc_array`` multiplier landed outside its region on every routed seed. The
       ``lfe`` multipliers had no region and took six sites of the ``lc_array`` region,
       and nextpnr's annealing checks a swap against the region of the moving cell only,
       so the displaced ``lc_array`` multiplier was pushed out.
     - Every multiplier is held in exactly one region, and the multiplier sites of the
       regions are disjoint (``4d8d13c``).
     - ``flow/floorplan_report.py`` on every routed seed, which fails on a multiplier
       outside its region or in none (``tests/flow/test_floorplan.py``)
     - fixed
   * - R56
     - low
     - With region boxes one multiplier row high, ``hc_array`` and ``hfe`` placed alone
       stayed in the static placer's spreading loop (multiplier overlap 23% and 17%).
     - Each box reaches eight rows either side of its multiplier sites and holds the
       same sites (``706178d``).
     - ``make ooc`` on both grades (``runs/pnr-g8``, *110-tap floorplan*)
     - fixed
   * - R57
     - low
     - On grade 7 seed 1 of ``ab2ac7d`` the assertion of the Ethernet transmit reset,
       from ``pll_rst`` through two LUTs into the synchroniser, took 8.02 ns against the
       8 ns bound of ``ctrl_clk`` into ``eth_tx_clk``.
     - The power-on reset and each domain's reset request are registered in
       ``ctrl_clk``, so one LUT stands between a flop and each synchroniser.
     - ``flow/cdc_check.py --routed`` in ``make pnr`` on both grades
       (``runs/pnr-g7``)
     - fixed: both routed seeds of ``e323c06`` within every bound (largest 4.34 ns on
       grade 8 and 6.61 ns on grade 7), and the five routed seeds of ``6363f0c`` and
       of ``44339c7`` (largest 6.53 ns, ``ctrl_clk`` into ``eth_rx_clk`` on grade 7
       seed 4), the six routed seeds of ``61e0545`` (largest 6.38 ns, the same pair
       and seed) and the seven routed seeds of ``aea0b89`` (largest 6.32 ns, the same
       pair on grade 7 seed 3)

Longer high-band code
---------------------

The change of the high-band code from 100 to 110 taps was reviewed in the same way
before it was built. Its findings are numbered L1 to L4.

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 20 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - L1
     - medium
     - Power-on loads 110-tap default codes. A host that still loads taps 0 to 99 of
       each code and commits would run every code with taps 100 to 109 of the default,
       which puts a false echo about 50 points shallower than every bright reflector,
       with no error.
     - A code counts as written only when all 110 taps were loaded in ascending order
       since the last commit, so that commit is refused with status 3. The code map
       grows to taps 0 to 109, and a shorter code is loaded with zeros in its last
       taps (``doc/interface.rst``, *Loading codes*).
     - ``tb_ctrl``: a load of taps 0 to 99 of every code is refused at the commit and
       bank 0 stays active, and the commit is accepted after taps 0 to 109.
       ``ci_code_commit`` (``make code-commit``, in ``make test``): a code loaded with
       taps 0 to 99 only makes the commit fail, then codes zero in taps 100 to 109 are
       committed in mid-traffic and every line matches the model bit for bit.
       ``tb_hc_array`` at 110 taps and ``tests/model/test_long_code.py`` reproduce the
       fixed 100-tap vectors of ``tests/cases/hc100`` with zero-padded codes. A
       nonzero tap 105, the padding left out and copies that count 100 taps each fail
       (``doc/verification.rst``).
     - fixed
   * - L2
     - medium
     - Line *n* ticks with bank A, the host commits B at once and starts loading A
       while line *n*'s high-band window (about 20.5 µs to 52 µs) still reads A.
     - Already fixed by the 100 µs refusal of loads into a bank after the commit that
       made it inactive (R13). The bound takes the whole per-line budget, so it holds
       at 110 taps (``doc/spec/control.rst``, *Bank rules*).
     - ``tests/model/test_records.py`` and ``tb_ctrl`` at 110 taps: loads of taps 0,
       99, 100, 105 and 109 are refused for 100 µs after the commit with no memory
       write, and all 110 taps load afterwards. ``ci_code_commit`` refuses a load into
       the bank that its commit made inactive.
     - fixed
   * - L3
     - low
     - The plan's unit table gave the front ends 24 multipliers and the compounder 4,
       so the other units would hold 60 multipliers and the image 134, and regions
       sized from the lower counts would not place.
     - The counts are the built ones (front ends 12 and 6, compounder 2): 120
       multipliers at 100 taps and 126 at 110. Regions are sized from the synthesis
       report.
     - Synthesis utilisation (126 MULT18X18D) and the multiplier count per row and
       half in ``floorplan.txt`` of every routed seed (``doc/floorplan.rst``)
     - fixed
   * - L4
     - low
     - Measured from the die centre, the right half of a multiplier row holds 24
       sites, not 26, and 72 sites cannot take 74 segment multipliers. Regions of other
       units that share the spare right-half sites make the segment placement depend on
       the seed.
     - Halves are counted in site columns (4 to 59 and 62 to 119, 26 sites each per
       row), every region is given in those columns, and no region of another unit
       overlaps a segment region. ``flow/floorplan.py`` stops on a short region, a
       shared site or an unheld multiplier.
     - Floorplan log of the sites in each region, the multiplier table per row and
       half from the routed placement of every seed, and the region check of
       ``flow/floorplan_report.py``
     - fixed on every seed of release 3.0 (``44339c7``): ``doc/generated/multipliers.rst``
       gives 0 of 126 multipliers outside their regions on all eight seeds, the three
       seeds stopped in routing taken from placement-only runs (``make handoff``), and
       earlier on every routed seed of ``706178d`` and ``e323c06``

Faults found in the built image
-------------------------------

Eight faults were found later by working cases through the built image at its pins,
and the reset-load case through its netlist. Each was mended at its cause, and the
case that shows it fails on the image before the mend (``doc/verification.rst``).

.. list-table::
   :header-rows: 1
   :widths: 5 7 30 28 20 10

   * - #
     - Severity
     - Failing case
     - Fix
     - Covered by
     - Status
   * - F1
     - high
     - Bank 1 of all three memories loaded and committed, then ``RESET_N`` held low for
       25 µs: ``BANK_STATUS`` showed both banks written with the defaults, but every
       later line used the loaded codes and weights, because the defaults were only
       the memories' initial contents.
     - ``default_loader`` holds the default images in five block RAMs and writes them
       into both banks of each memory after every power-on reset, which lasts until
       the copy ends (1,026 ``ctrl_clk`` cycles).
     - ``make power-on`` (``ci_power_on``), ``tb_defaults`` in the ctrl unit suite
     - passes
   * - F2
     - medium
     - During the start-up sweep ``LANE_STATUS`` read locked and training together,
       ``STATUS`` and ``LED[1]`` showed training lanes locked, the lane-lock cause
       cleared, and each relock opened a new stop (``STOP_NUMBER`` 21 after the sweep in
       ``ci_start_arp``).
     - The lane lock comes from ``lane_train`` and is 0 from the start of a sweep until
       the lane relocks at its trained tap. Every consumer takes this lock.
     - ``make start-arp`` (``ci_start_arp``, sweep check), ``tb_link``
     - passes
   * - F3
     - medium
     - Two ARP requests 0.67 µs apart while a line datagram was on the wire, or during
       a PAUSE hold: only the second host got a reply.
     - A 16-entry queue of waiting requests in ``eth_tx_clk``, answered in arrival
       order.
     - ``make start-arp`` (ARP bursts), ``arp_queue`` in the Ethernet unit suite
     - passes
   * - F4
     - high
     - A ctrl reset 40 ns to 60 ns after the first bit of a high-band FIRE flushed the
       line's record from the record crossing, so its window was dropped and the line
       never reached the host.
     - The record is taken at the edge where the command link accepts the FIRE, into
       a register that only power-on clears, and the write side of the record
       crossing is reset only at power-on.
     - ``make ctrl-resets`` (``ci_ctrl_fire``), ctrl unit test *ctrl reset in a FIRE*
     - passes
   * - F5
     - high
     - Revolutions of two lines with ctrl resets between them: line 1 of revolution 1
       was compounded with a low-band result of an earlier firing of the same line
       and revolution.
     - Records carry a tag counted over lines since power-on. The tracker pairs on
       line, revolution and tag, and a low-band line that has paired is no longer
       offered.
     - ``make ctrl-resets`` (``ci_ctrl_pairing``), track unit case *repeat*
     - passes
   * - F6
     - medium
     - ``LAG_INIT`` of 20,000 gave a block-0 lag of 8,192 and no lag-saturated flag,
       against the reference model.
     - Lags are 16 bits wide and blocks 0 and 1 take ``LAG_INIT`` as written. The
       first update clamps and sets the flag.
     - ``make ctrl-resets`` (``ci_ctrl_pairing``), track unit case *beyond*
     - passes
   * - F7
     - medium
     - An Ethernet reset cleared the address handshake asynchronously while it loaded
       the kept address copy, so some of the 80 copy flops could load 0. The same
       pattern stood in 21 loads under a domain reset and 137 loads through the holds
       of crossings.
     - The address handshakes and the receive cells take the power-on resets of
       their Ethernet clocks. Each crossing side takes the other side's reset through
       a synchroniser of its own clock (``reset_hold``).
     - ``make cdc`` reset check, with a planted reset load that must fail
     - passes
   * - F8
     - high
     - A ctrl reset after the high-band FIRE of a line 1, only the low-band window of
       the next line 1, six lines with only their high-band windows, a second ctrl
       reset and two more such lines: the last line 1, the eighth line armed after
       the first, was compounded with the low-band result of the first. The 3-bit tag
       had wrapped, and the result stayed held until a new low line was written into
       its buffer.
     - The tag holds 16 bits, and the low line buffer releases a result 32,768
       ``proc_clk`` cycles after its last point. At most one line is armed per
       ``ctrl_clk`` cycle, so a tag recurs only 1.31 ms later.
     - ``make ctrl-resets`` (``ci_held_low``), the pairing check of every top-level
       run, track unit cases *tag* and *release*, model test of tags across a ctrl
       reset
     - passes
