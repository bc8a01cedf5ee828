Top-level testbench
===================

The top-level testbench (``tb/tb_top.sv``) drives only the pins of ``ivus_top`` and
checks every line that leaves the Ethernet port against the reference model. It runs in
Verilator 5 with ``--timing``. Three models surround the design: a patient interface
module (PIM) on the link and command pins, a motor encoder, and an Ethernet host on the
RGMII pins. A 25 MHz oscillator and the board reset complete the set.

Running a case
--------------

You run a case from the repository root::

    bash tb/run_top.sh smoke

The script writes the vectors of ``tests/cases/smoke.json`` with ``python3 -m
model.vectors`` into ``build/tb-top/smoke``, builds the testbench when a source has
changed, runs it and exits with a non-zero status on any failure. Plusargs after the case
name go to the simulation, for example ``bash tb/run_top.sh smoke +verbose``. Set
``TOP_BUILD`` to build and run in another folder than ``build/tb-top``, and ``TOP_RUN``
to keep a run in a folder of its own name instead of the case name.

``make test`` runs ten cases: ``make smoke`` with four clean lines, ``make faults``
with the fault case, ``make recovery`` with lane holds and Ethernet resets,
``make back-to-back``, ``make code-commit``, ``make power-on`` (``ci_power_on``),
``make start-arp`` (``ci_start_arp``) and ``make ctrl-resets`` with the three ctrl
reset cases, all described below. ``make code-commit`` runs ``ci_code_commit``,
which loads and commits high-band codes in mid-traffic, and then the same case with
its last commit sent a line late, which must fail. ``make rgmii-check`` adds eleven
runs of the smoke case at clock delays across the RGMII receive budget, described
under *Normal operation*. ``make rates`` and ``make heartbeat`` run the full-length
cases outside CI.

.. list-table::
   :header-rows: 1

   * - Case
     - Content
     - Simulated
     - Run time
   * - ``smoke``
     - lines 2 to 5, link clock +150 ppm, oscillator -100 ppm, host clock +100 ppm
     - 0.70 ms
     - 15 s
   * - ``ci_faults``
     - stalls, errors, resets, a link clock ramp, oscillator +100 ppm and host
       clock -100 ppm, see below
     - 2.08 ms
     - 52 s
   * - ``ci_recovery``
     - two lane holds with the link clock running, an ``eth_rx_clk`` and an
       ``eth_tx_clk`` reset, oscillator -50 ppm and host clock +150 ppm, see below
     - 1.22 ms
     - 24 s
   * - ``ci_code_commit``
     - high-band code loads and commits in mid-traffic, oscillator -60 ppm and host
       clock +40 ppm, see below
     - 1.33 ms
     - 25 s
   * - ``ci_ctrl_fire``
     - eight ctrl resets 40 ns to 100 ns after the start of a high-band FIRE, revolutions
       of two lines, see below
     - 2.12 ms
     - 46 s
   * - ``ci_ctrl_pairing``
     - eight ctrl resets between revolutions of two lines, ``LAG_INIT`` of 20,000 and
       then -20,000, see below
     - 1.28 ms
     - 32 s
   * - ``ci_held_low``
     - two ctrl resets between revolutions of two lines, a low-band result held while
       eight low-band windows are lost, drop counters checked, see below
     - 1.34 ms
     - 25 s
   * - ``ci_power_on``
     - bank 1 of the codes and weights loaded and committed, ``RESET_N`` held low for
       25 µs, lines on the defaults, see below
     - 1.72 ms
     - 43 s
   * - ``ci_start_arp``
     - lane status polled through the start-up sweep, ARP requests from two hosts
       during line datagrams and a PAUSE, see below
     - 1.15 ms
     - 28 s
   * - ``faults``
     - a dropped window, a band flip and a parity error
     - 0.85 ms
     - 24 s
   * - ``stops``
     - a host stop, a link clock dropout and a late tick, each with a resume
     - 1.13 ms
     - 34 s
   * - ``long``
     - 16 lines at a 38 µs line period and -150 ppm
     - 1.15 ms
     - 35 s
   * - ``rates_nominal``
     - one revolution, lines 0 to 511, at the nominal 39.0625 µs line period
     - 20.4 ms
     - see ``runs/top-rates``
   * - ``rates_fast``
     - one revolution at 37.04 µs, the shortest line period the writer accepts
     - 19.4 ms
     - see ``runs/top-rates``
   * - ``heartbeat``
     - 2,572 lines at the nominal period, the last heartbeat 100 ms before line 2,570
     - 101 ms
     - see ``runs/top-stops``

The run times were taken on one core each, with other jobs on the machine. The
Verilator build adds 75 s to 180 s, once for all cases, since the script keeps one binary
until a source changes. A whole ``make -j 4 test`` takes about 11 minutes.

The run prints a progress line every 100 µs of simulated time, one line for each line
that passes, the rates measured on the pins and a final count of the datagrams checked.
The rates are counted between the first and the last of each event: FIRE commands from
the first low-band FIRE to the last one, complete lines by the end of their second
datagram, and line datagrams by their end, each datagram counted on the wire with its
preamble, headers, FCS and a 12-byte gap. The last line of the report is the longest
latency from a high-band FIRE to the end of its line's second datagram::

    8 passed, 0 failed
    top-level test PASSED, 0 warnings

The vector writer converts the line period and every time after a tick into
``ctrl_clk`` cycles of the offset oscillator, so the firing times and the limits
that decide which lines a fault loses follow the oscillator. The testbench scales
the high-band FIRE delay (977 cycles) and the encoder late limit (2,147 cycles) in
the same way. It also measures ``RGMII_TXC`` over 10,000 cycles and fails when its
offset differs from the oscillator offset of the vectors by more than 0.5 ppm,
which shows that the image runs on the clock that the vectors assume.

The test fails on any mismatch, on a missing vector file, on a datagram that never
arrives or is skipped, when the simulated time limit is reached and when neither a FIRE
command nor a datagram has been seen for 400 µs while the encoder runs. No datagram is
optional. The vectors say exactly which lines a fault or reset loses and which lines
restart their tracker, so a line that arrives although it should be lost fails as
unexpected, and a restarted line whose flags or points differ fails the comparison.

Normal operation
----------------

After reset the host model waits for ``PHY_RESET_N`` to rise, and 1 µs later sends 128
training frames back to back, before any other frame. They are 64-byte broadcast frames
of the local EtherType 0x88B5, which the image judges for its receive alignment and then
drops. Training is sent once, after power-on, and not after an ``eth_rx`` reset, which
keeps the alignment. The training frames change no counter that a case checks, because
the cases compare only the drop counters of the processing chain, and not the frame and
FCS error counters of ``eth_rx``. The host then reads ``ID`` and ``VERSION`` until the image answers,
checks that ``PHY_RESET_N`` is released, asks for the image's MAC address with ARP, writes
``HEARTBEAT`` every 20 ms, loads the firing table entries of the case and polls
``STATUS`` until all eight lanes and the link clock are good. The encoder then starts
with an index tick, so line 0 of revolution 1 comes first. Just after the high-band firing
time of the line before the first fired line, the host reads ``STOP_NUMBER`` and writes
``RESUME`` with it. At the end of every case it reads ``RX_ALIGN`` and ``RX_ALIGN_MAP``
and requires the image aligned after exactly one scan, with one run of good settings, the
run length of the map and the lower middle of the run as the setting in use. Above about
5 ns of insertion delay the good settings wrap from setting 31 to setting 0, and the map
then holds two runs that touch both ends. The check takes them as one run, and the setting
must be the lower middle of the longer part, as the rule of the interface document gives.

The PIM model decodes the command pin, checks each command's code words, running
disparity and CRC-8, and answers each FIRE with the window of that line and band from
``windows.hex``. The window starts on the first frame boundary at least 1.0 µs after
the end of the command. Between windows every lane carries idle frames. The forwarded
clock has its edges in the middle of each bit, and each lane adds its own skew and
random jitter.

The host model drives ``RGMII_RXD`` and ``RGMII_RX_CTL`` as a PHY with its receive
clock delay off, at the worst-case figures of the RGMII receive budget in the *I/O
timing* document. ``RGMII_RXC`` is high for 45% of each period, and each nibble changes
at its edge at the PHY pins. The simulation has no pads and no global clock network, so
the host brings ``RGMII_RXC`` to the image pin 200 ps (the routed pad delays) plus the
insertion delay *I* after the data, 1.7 ns with the default *I* of 1.5 ns. Every change
is moved by the PHY skew of 500 ps plus the board, input buffer and duty-cycle spread of
the budget (200 ps on grade 8, 233 ps on grade 7), late, early, early and late in turn.
Both sides of the rising and the falling edge therefore meet the full skew in every two
clock periods.

The IDDRX1F model (``sim/prims/IDDRX1F.sv``) checks the setup and hold window of the
Trellis timing database around both edges: 305 ps and 197 ps on grade 8, 353 ps and
215 ps on grade 7. You choose the grade with ``+speed_grade=8`` or ``+speed_grade=7``,
and grade 7, the production grade and the wider window, is taken when you give none. A
data change inside the window gives that sample a random value, as a flop would settle,
and is counted in the cell (``violations``) and in all cells together
(``iddr_check::iddr_violations``). The first ten of each cell are printed, or as many as
``+iddr_report_limit`` gives::

   IDDRX1F setup violation in tb_top.dut.u_eth.u_rx_io.g_data[0].u_data at 30484.952 ns:
   D changed 0.342 ns before the rising SCLK edge, grade 7 needs 0.353 ns, sample random
   (1 in this cell)

While ``iddr_check::iddr_fatal`` is set, or from the start with ``+iddr_fatal``, a
violation is an ``$error`` instead, and Verilator ends the run there. The training scan
breaks the window at its bad settings, so the top-level testbench sets
``iddr_fatal`` only while ``dut.u_eth.u_core.u_rx_align.aligned`` is high, and fails the
run if the alignment is lost. It prints the count of violations during the scan and
fails a run with any while aligned, which ``tb/run_top.sh`` also looks for in the log. The
window is not checked while the cell's reset is high.

The netlist build (``make netlist``) has no design probes, because the netlist keeps other
names. There a violation is only counted, and the run rests on ``RX_ALIGN`` reading
aligned at the end and on every datagram arriving bit for bit.

The settings ``rgmii_rx_lead_ps``, ``rgmii_rx_skew_ps``, ``rgmii_rx_spread_ps``,
``rgmii_rx_duty`` and ``rgmii_rx_insertion_ps`` change the timing, and
``training_frames`` the number of training frames. ``make rgmii-check`` runs the smoke
case at five insertion delays on both grades and with a PHY whose delay is on, and
``make rgmii-window`` requires the case to pass at every insertion delay from 0 to 8.5 ns
in steps of 250 ps. The verification document gives the results under *RGMII receive
timing*.

The host model checks the preamble, the FCS, the IPv4 header and checksum, the
identification counter, the UDP ports and lengths of every frame. It compares each line
datagram with the next expected one from ``expected.hex``, byte for byte, except the fire
time in bytes 12 to 15. A datagram that is skipped is counted as failed. It also measures
each line from the start of its high-band FIRE on the command pin to the end of the
line's second datagram, and fails any line later than 200 µs.

Writing a case
--------------

A case is a JSON file in ``tests/cases/``. Keys that you leave out take the defaults
in ``model/vectors.py``.

.. list-table::
   :header-rows: 1

   * - Key
     - Meaning
   * - ``scene``, ``seed``, ``scene_options``
     - echo scene and its seed, see the processing chapter
   * - ``lines``
     - number of encoder ticks, the first one and every 512th an index tick (line 0)
   * - ``first_line``
     - first fired line, firing is resumed just before its tick, or before the encoder
       starts for line 0
   * - ``line_period_ns``
     - encoder line period, at least a cycle away from the 37.0 µs and 42.94 µs limits
   * - ``link_ppm``, ``link_ppm_ramp``
     - offset of the forwarded clock, and its change per millisecond (clamped to 200 ppm)
   * - ``osc_ppm``
     - offset of the 25 MHz oscillator, which drives ``ctrl_clk``, ``proc_clk`` and
       ``eth_tx_clk`` through the PLL
   * - ``eth_ppm``
     - offset of the host's RGMII transmit clock, which is the image's ``eth_rx_clk``
   * - ``jitter_ps``, ``skew_ps``
     - peak-to-peak jitter on every link edge, and the delay of each of the eight lanes
   * - ``fire_table``
     - ``zero``, ``cycle`` or a map from line to ``FIRE_TABLE`` entry
   * - ``faults``
     - list of faults, see below
   * - ``code_steps``
     - high-band code loads and commits through the register port, see *CI code
       commit case*
   * - ``power_on_reset``
     - ``true`` for a power-on reset before the encoder starts, see *CI power-on case*
   * - ``sweep_check``
     - ``true`` to poll the lane status through the start-up sweep
   * - ``arp_bursts``
     - pairs of ARP requests from two other hosts, see *CI start-up and ARP case*
   * - ``counters``
     - ``true`` to compare the drop counters 0x00A0 to 0x00A5 with the model at the
       end, accepted only with dropped and back-to-back windows and ctrl resets

Each fault names its kind and the line it acts on.

.. list-table::
   :header-rows: 1

   * - Fault
     - Fields
     - Effect
   * - ``drop_window``
     - ``line``, ``band``, ``by_tick``
     - the PIM does not send that window, of every firing of that line number, or with
       ``by_tick`` only of the firing of tick ``line``
   * - ``flip_band``
     - ``line``, ``band``, ``group``, ``lane``, ``packet``
     - the PIM inverts a band bit before it forms the parity, never in the start packet
   * - ``parity_error``
     - ``line``, ``band``, ``group``, ``lane``, ``packet``
     - the PIM inverts a sent parity bit
   * - ``stop``
     - ``line``, ``resume``, ``scenario``
     - firing stops after the high-band FIRE of ``line`` as ``scenario`` says and is
       resumed before the tick of ``resume``
   * - ``lane_hold``
     - ``line``, ``lane``, ``frames``, ``resume``, ``offset_us``
     - the PIM holds one lane low for ``frames`` whole frames from ``offset_us``
       (34.5 µs by default) after the tick, so that lane loses lock while the link clock
       runs, and firing is resumed before the tick of ``resume``
   * - ``proc_reset``
     - ``line``
     - the host pulses the ``proc_clk`` reset 35 µs after the tick, while firing goes on
   * - ``eth_tx_reset``, ``eth_rx_reset``
     - ``line``, ``offset_us``
     - the host pulses the ``eth_tx_clk`` or ``eth_rx_clk`` reset ``offset_us`` (14 µs
       by default) after the tick, while firing goes on
   * - ``pause``
     - ``line``, ``us``
     - the host sends PAUSE with 65,535 quanta 20 µs after the tick and releases it
       ``us`` microseconds later
   * - ``ctrl_reset``
     - ``line``, ``fire_offset_ns``, ``resume_late``
     - the host pulses the ``ctrl_clk`` reset 22 µs after the tick, or so that it starts
       ``fire_offset_ns`` after the first bit of the tick's high-band FIRE, and resumes
       1 µs after the reset starts, or 5 µs after the next tick with ``resume_late``

Stops come in line order, and each stop's resume line is at least two lines after it
and no later than the stop that follows. A link reset or dropout needs three lines,
because the resume must follow a relock of up to 50 µs, and so does a lane hold. A
lane hold counts as a stop. A ``ctrl_reset`` stop takes no resume and must
be the last stop, because lines are numbered again only from the next index tick. A case
holds at most one ``late_tick`` stop and one ``pause``.

The vector writer runs the sequencer model through the stops and resets and decides which
lines each one loses. It refuses a case when the outcome could depend on where the event
falls in its uncertain range, for example a proc reset that may meet the previous line's
datagrams, a reset that may meet a FIRE, a resume that cannot follow a 50 µs relock
before its tick, or a register write that falls in a PAUSE, whose reply would wait for
its end. Choose another line, line period or resume line then.

The case keys ``index_every`` (512) and ``lag_init`` (0) give an index tick every
*N* ticks and the ``LAG_INIT`` written before firing. With ``index_every`` below 512
every tick has echoes of its own, so that a line paired with the window of another
firing fails the comparison. Each entry of ``lag_init_steps`` (``line``, ``value``)
writes ``LAG_INIT`` again after the ctrl reset of that tick. ``windows.txt`` and
``expected.txt`` carry the tick of each window and datagram in their last column.

Settings
--------

The vector writer puts the case settings in ``tb_config.txt``. A plusarg of the same
name overrides a setting. Repeated keys form a list.

.. list-table::
   :header-rows: 1

   * - Setting
     - Meaning
   * - ``lines``, ``first_line``, ``line_period_ns``
     - encoder ticks, first fired line and line period
   * - ``link_ppm``, ``link_ppm_ramp``, ``jitter_ps``, ``skew_ps_0`` to ``skew_ps_7``
     - link clock offset and ramp, jitter and lane delays
   * - ``windows``, ``datagrams``
     - counts of ``windows.txt`` and ``expected.txt``, checked at the start
   * - ``drop_window``, ``drop_window_tick``
     - ``line:band`` of a window that the PIM does not send, and ``tick:band`` of a
       window that it does not send in that tick's firing only
   * - ``unpaired_line``
     - ``tick:line:rev:unsent`` of a line that the writer drops for lack of its
       low-band result, ``unsent`` 1 where the PIM never sent that window. The
       testbench names that firing when such a line arrives
   * - ``flip_band``, ``parity_error``
     - ``line:band:group:lane:packet`` of a band bit inverted before the parity is formed,
       or of a sent parity bit inverted
   * - ``stop``
     - ``line:resume`` of a stop, a resume of 0 for none
   * - ``scenario_<line>``
     - scenario of the stop after that line
   * - ``proc_reset``
     - line after whose tick the ``proc_clk`` reset is pulsed
   * - ``lane_hold``
     - ``line:lane:frames:offset_ns`` of a lane hold
   * - ``heartbeat_mark_us_<line>``
     - time after that line's tick at which the 100 ms heartbeat limit ends
   * - ``eth_tx_reset``, ``eth_rx_reset``
     - ``line:offset_ns`` of an Ethernet domain reset
   * - ``pause_line``, ``pause_us``
     - tick after which PAUSE is sent, and its length
   * - ``dropout_offset_us``, ``proc_reset_offset_us``, ``late_factor``
     - times that the vector writer assumed: dropout start and proc reset after the tick,
       and the late tick's distance in line periods
   * - ``lost_line``
     - lines that the writer expects a reset or dropout to lose, printed at the start
   * - ``fire_entry``
     - ``line:value`` written to ``FIRE_TABLE`` before firing
   * - ``index_every``, ``lag_init``, ``lag_init_step``
     - ticks from one index tick to the next, ``LAG_INIT`` before firing, and
       ``tick:value`` of a later ``LAG_INIT`` write
   * - ``ctrl_reset``, ``late_resume_us``
     - ``tick:offset_ns:late`` of a ctrl reset, an offset of 0 for a reset 22 µs after
       the tick, and the time after the next tick of a late resume
   * - ``osc_ppm``, ``eth_ppm``
     - offsets of the oscillator and of the host's RGMII clock. A plusarg changes the
       oscillator but not the vectors, to see the clock check fail
   * - ``corrupt_byte``
     - index of an expected byte to invert, to see the comparison fail
   * - ``extra_dropout_us``
     - time of an unannounced 2 µs link clock dropout, to see the stop check fail
   * - ``arp_target_last``
     - last byte of the address asked for by ARP, to see the ARP check fail
   * - ``stop_limit_us``, ``relock_limit_us``, ``no_fire_extra_us``
     - bounds of the lane hold checks (19.53 µs, 50 µs and 0 µs), to see them fail
   * - ``eth_tx_reset_bits``, ``eth_rx_reset_bits``
     - value written to ``RESET`` for the Ethernet resets (4 and 8), 0 to see their
       checks fail
   * - ``heartbeat_late_write_us``
     - time before the 100 ms mark of one more ``HEARTBEAT`` write, to see the
       heartbeat checks fail
   * - ``speed_grade``
     - grade whose IDDRX1F window the model checks and whose input buffer spread the
       host adds (7)
   * - ``rgmii_rx_lead_ps``, ``rgmii_rx_skew_ps``
     - time by which each ``RGMII_RXD`` change leads its ``RXC`` edge at the PHY pins
       (0, 2,000 for a PHY with its delay on), and the PHY skew by which a change comes
       early or late (500)
   * - ``rgmii_rx_spread_ps``
     - board, input buffer and clock duty-cycle spread added to the skew (200 on grade
       8, 233 on grade 7)
   * - ``rgmii_rx_duty``
     - high time of ``RGMII_RXC`` as a fraction of the period (0.45)
   * - ``training_frames``
     - frames the host sends after power-on to train the receive alignment (128)
   * - ``rgmii_rx_insertion_ps``
     - insertion delay *I* of the global clock network (1,500); the clock reaches the
       IDDRX1F cells 200 ps + *I* after the data
   * - ``power_on_hold_us``, ``power_on_setting``
     - time for which ``RESET_N`` is held low, and ``address:loaded:default`` of each
       setting written before it
   * - ``bank_status_loaded``, ``bank_status_power_on``, ``bank_status_committed``
     - ``BANK_STATUS`` that the model gives after the loads and commits of bank 1, after
       the power-on reset and after the commits that follow it
   * - ``sweep_check``
     - 1 to poll the lane status through every start-up sweep
   * - ``arp_burst``
     - ``line:pause:offset_ns`` of a pair of ARP requests, during a line datagram after
       that tick or ``offset_ns`` into the PAUSE

Stops and resets
----------------

A gap in the fired lines of ``windows.txt`` means that firing stops after the last line
before the gap and resumes before the first line after it. The testbench checks at the
start that the ``stop`` settings account for every gap, and for the end of firing after
a ctrl reset. It resumes with the current stop number 22 µs after the tick before the
resume line, and retries until 2 µs before that tick while a cause is still active.

.. list-table::
   :header-rows: 1

   * - Scenario
     - Stop and check
     - Lines lost
   * - ``host_stop``
     - The host writes ``HOST_STOP`` 22 µs after the tick. A STOP command must follow
       within 5 µs and ``STOP_CAUSE`` must show the host stop.
     - none
   * - ``link_dropout``
     - The link clock and lanes are held low for 2 µs, 34.5 µs after the tick. A STOP
       must follow within one firing period (19.53 µs), no FIRE may leave after that,
       and the link must report lock within 50 µs of the clock's return.
     - the stopped line, whose high-band window is still being read
   * - ``link_reset``
     - The host pulses the link domain reset through ``RESET`` 22 µs after the tick. A
       STOP must follow within 5 µs and the link must lock again within 50 µs.
     - the stopped line, whose high-band window is in flight
   * - ``late_tick``
     - The next tick comes 1.2 line periods late, and every later tick with it. A STOP
       must leave within one firing period of the 42.94 µs limit, and ``STOP_CAUSE``
       must show the encoder.
     - none
   * - ``ctrl_reset``
     - The host pulses the ``ctrl_clk`` reset 22 µs after the tick. A STOP must follow
       within 5 µs and ``STOP_CAUSE`` must show the reset. A resume with the stop number
       read before the reset must be refused, and a resume with the new number must be
       accepted. No FIRE may leave until the end of the run, because the next index
       tick is a revolution away.
     - none, the stopped line is processed and sent
   * - ``lane_hold``
     - The PIM holds one lane low for whole frames, see below. A STOP must follow
       within one firing period of the first held frame, the lane must relock within
       50 µs of its return, and no FIRE may leave until the host resumes.
     - a line whose window the hold aborts
   * - ``heartbeat``
     - The host stops its heartbeat writes when tick 0 comes and writes one last
       ``HEARTBEAT`` 100 ms (5,000,000 ``ctrl_clk`` cycles) before the mark, 25 µs
       after the tick of the stop line. A STOP must follow within one firing period
       of the mark, counted from the host's send time, ``STOP_CAUSE`` and
       ``CAUSE_ACTIVE`` must show the heartbeat, and a resume must be refused until
       the host writes ``HEARTBEAT`` again. No FIRE may leave until the resume.
     - none

The first line fired after a resume, and the first line after a lost line, carry the
``restarted`` flag in the expected datagrams, because the line before them was not
tracked.

A ``proc_reset`` fault keeps firing on. The host pulses the ``proc_clk`` reset through
``RESET`` 35 µs after the tick and checks 5 µs later that ``STATUS`` no longer shows
``proc`` in reset. The line of that tick is in processing then and is lost, and the next
line restarts its tracker. No STOP may follow. The previous line must be on the wire
before the reset and the next line must fire after it, whatever the register write's
delay of 0.5 µs to 6 µs. The writer therefore accepts a proc reset only at line periods
from 41.5 µs to 42.9 µs, and only where no PAUSE holds lines in the line memory.

Lane holds
~~~~~~~~~~

A ``lane_hold`` stop makes one lane lose lock while the forwarded clock and the other
lanes run on. The PIM holds the lane low from the first frame boundary after the
requested time, so each held frame has the header ``0000``, and the lane drops its lock
at the fifth. The testbench measures three times from its own observations:

* the lock loss, as the fall of ``LED[1]`` (every lane locked, from the ``ctrl_clk``
  side of the lane status) after the first held frame,
* the STOP command on the CMD pair, which must start within 19.53 µs of the first held
  frame,
* the relock, as the next rise of ``LED[1]``, which must come within 50 µs of the
  lane's first frame after the hold.

It also reads ``STATUS`` and ``CAUSE_ACTIVE`` once the lane has lost lock, and both
must show that lane out of lock, the link clock running and the lane lock cause alone.
After the relock it polls ``STATUS`` and ``LANE_STATUS`` until every lane is locked and
none trains. ``STOP_CAUSE`` must then show the lane lock cause, and the lane's header
error count must have grown by at least four. Firing must stay off from the STOP until
the host's ``RESUME`` write is accepted, and at least one tick must pass between the
relock and the resume, so that a restart without the host would be seen.

The vector writer loses a line when the hold surely aborts one of its windows, which
is when the window started before the first held frame and still arrives at the
fifth. It refuses a hold that may fall in the last frames of a window, because held
frames before the loss are delivered as data and would corrupt the window without an
abort.

Ethernet resets
~~~~~~~~~~~~~~~

An ``eth_tx_reset`` fault makes the host send a read of ``STOP_NUMBER`` and write 4
to ``RESET`` directly behind it, while a line datagram is on the wire. The read's reply
waits behind the line, because a reply may not go between the two datagrams of a line,
so the reset must drop it, and no reply to the read may arrive at any time in the run.
The frame on the wire is cut short, and the host must see exactly one cut frame with a
bad FCS, from a line that the vectors lose. A receive error on the last byte of the cut
frame is accepted, and anywhere else it fails the test. The line memory ring is flushed, so every
line that is open, waiting or being sent when the ring is held is lost, and the next
line is sent normally without the ``restarted`` flag, since its tracker ran on. The
writer counts a line as open from the start of its high-band window and as committed at
the end of its compounding, and refuses a reset time at which a line may or may not be
in the ring, or at which no line is surely on the wire from the host's requests to the
end of the reset. The IPv4 identification must start again from 0 with the first frame after
the cut. The reply to the ``RESET`` write itself is made after the reset, and the host waits
20 µs for it and accepts it or its loss, which the specification leaves open.

An ``eth_rx_reset`` fault makes the host write 8 to ``RESET`` and send a read of
``STOP_NUMBER`` directly behind that request. The reset must drop the read, whether it
is still being received or already queued for ``ctrl_clk``, so no reply to it may
arrive at any time in the run. The reply to the ``RESET`` write must arrive with
status 0. No line is lost.

After either reset the host reads ``STATUS``, which must no longer show the domain in
reset. The writer keeps both resets out of a PAUSE.

A ``pause`` fault makes the host send PAUSE with 65,535 quanta and release it after
``us`` microseconds. Register replies wait for the end of the PAUSE. Every line must
still arrive within 200 µs of its high-band FIRE, and a datagram sent while the PAUSE
holds must belong to a line older than 150 µs. Dropped windows, band flips and parity
errors need no scenario, since the vectors already expect their outcome.

CI fault case
-------------

``ci_faults`` covers stalls, errors, resets and drifting clocks in one run of
40 ticks at a 42.5 µs line period. The link clock starts at -150 ppm and ramps by
120 ppm/ms, so it passes through zero and ends near +100 ppm. The oscillator runs
at +100 ppm and the host's RGMII clock at -100 ppm. The lanes carry up to 1.5 ns of
skew and 60 ps of jitter.

.. list-table::
   :header-rows: 1

   * - Line
     - Fault
     - Expected lines
   * - 4
     - low-band window dropped
     - line 4 is lost as unpaired, line 5 restarts
   * - 6
     - band bit flipped in group 9, lane 5, packet 3 of the high-band window
     - line 6 is sent without a flag
   * - 7
     - parity error in group 21, lane 2, packet 1 of the low-band window
     - line 7 carries the low-band parity flag
   * - 9
     - PAUSE for 300 µs
     - lines 8 to 16 leave late, each within 200 µs
   * - 21
     - ``proc_clk`` reset
     - line 21 is lost, line 22 restarts
   * - 26
     - link reset, resume before line 29
     - line 26 is lost, lines 27 and 28 are not fired, line 29 restarts
   * - 35
     - ctrl reset, no resume
     - line 35 is sent, ticks 36 to 39 fire nothing

The case checks 29 lines (58 datagrams) and simulates 2.1 ms.

CI recovery case
----------------

``ci_recovery`` covers the lane holds and the Ethernet resets in 18 ticks at a 42.5 µs
line period. The oscillator runs at -50 ppm, the host's RGMII clock at +150 ppm, and
the link clock starts at +60 ppm and ramps by -100 ppm/ms.

.. list-table::
   :header-rows: 1

   * - Line
     - Fault
     - Expected lines
   * - 3
     - ``eth_rx_clk`` reset 14 µs after the tick, a read request right behind it
     - none lost, the read gets no reply
   * - 5
     - ``eth_tx_clk`` reset 15 µs after the tick, a read request right before it
     - line 4 is lost with its first datagram cut, line 5 is sent without a flag, the
       read gets no reply
   * - 7
     - lane 3 held for 10 frames 34.5 µs after the tick, after the high-band window,
       resume before line 10
     - lines 8 and 9 are not fired, line 10 restarts
   * - 12
     - lane 6 held for 8 frames 25 µs after the tick, in the high-band window, resume
       before line 15
     - line 12 is aborted and lost, lines 13 and 14 are not fired, line 15 restarts

The case checks 10 lines (20 datagrams) and simulates 1.22 ms. ``bash tb/run_top.sh
ci_recovery`` at ``7279379`` gave these figures:

.. list-table::
   :header-rows: 1

   * - Event
     - Lock lost after the first held frame
     - STOP after the first held frame
     - Relock after the lane's return
   * - lane 3, 10 frames
     - 1.35 µs
     - 1.49 µs
     - 7.11 µs
   * - lane 6, 8 frames
     - 1.36 µs
     - 1.50 µs
     - 7.12 µs

The ``eth_tx_clk`` reset cut the first datagram of line 4 after 574 bytes with a bad
FCS, the read before it got no reply, and the reply to the ``RESET`` write arrived.
With the reset 1 µs earlier, at ``85eb939``, the cut came after 302 bytes with a
receive error on the last byte.

CI code commit case
-------------------

``ci_code_commit`` loads and commits high-band codes through the register port while
lines are fired and processed, in 22 ticks at the nominal line period. Each entry of
``code_steps`` names a tick, a load or a commit, a bank and, for a load, the taps 0 to
*N* - 1 and the codes that it writes (all eight unless listed). The steps of a tick start
22 µs after it, between the high-band FIRE and the end of that line's compression, and run
one after another. A load writes 64 taps a request. After every step the host reads
``BANK_STATUS``.

The vector writer runs every step through the bank model and gives the testbench the
reply status of each step and bits [10:0] of ``BANK_STATUS`` after it. The model switches
the bank of the records at the first tick after an accepted commit, and the expected
datagrams of each line are computed with the code memory as it was when the line fired.
The loaded codes are the default codes rotated by three and cut to their first 100 taps,
with taps 100 to 109 zero, as a host that keeps 100-tap codes would write them. The writer
refuses a commit that changes the bank unless it is the first step of its tick, because
its time would then be unknown, and a load that can meet the end of the 100 µs busy
time.

.. list-table::
   :header-rows: 1

   * - Tick
     - Step
     - Expected outcome
   * - 4
     - commit bank 1
     - status 0, bank 1 active, no code of bank 0 written, lines 5 and later read bank 1
   * - 4
     - load tap 0 of every code into bank 0, a few µs after the commit
     - status 3 for each, bank 0 is busy
   * - 7
     - load taps 0 to 109 of codes 0 to 4, 6 and 7 into bank 0
     - status 0, seven codes written (``BANK_STATUS`` [10:3] = 0xDF)
   * - 7
     - load taps 0 to 99 of code 5
     - status 0, code 5 not written
   * - 7
     - commit bank 0
     - status 3, bank 1 stays active
   * - 7
     - load taps 0 to 109 of code 5
     - status 0, all eight codes written
   * - 18
     - commit bank 0, while line 18 is compressed with bank 1
     - status 0, line 18 on bank 1, lines 19 and later read the loaded codes of bank 0

Every datagram is compared with the model bit for bit, including the bank bit of the
header, so a line that read the other bank, or a code with old taps 100 to 109, fails.
At ``4517137`` the steps of tick 7 ran from 678 µs to 1,032 µs, which leaves 76 µs before
the commit of tick 18 is due, and the testbench fails when the steps of a tick start more
than 2 µs late. Replies to the loads wait behind the line datagrams, so a load request of
64 taps takes about 20 µs. The
plusargs ``+code_step_late_tick=T +code_step_late_us=U`` send the steps of tick *T* *U*
µs late.

CI ctrl reset cases
-------------------

The three cases run at the nominal 39.0625 µs line period with an index tick every other
tick, so a revolution has two lines and every line 0 is a restarted line. After a ctrl
reset lines are numbered again from the next index tick, and the revolution number
starts again at 1, so the same line and revolution numbers are fired many times.

For each ctrl reset the host reads ``STOP_NUMBER`` at the tick, sends the ``RESET``
write and then ``RESUME`` with the next stop number, without waiting for the reply to
the reset, which can wait behind a line's datagrams. The start of the reset is taken
from the design (``ctrl_rst`` of ``ivus_top``), since no pin shows it, so the cases
need the design probes. The ``RESET`` reply and the resume must both give status 0.

``ci_ctrl_fire`` first pulses the reset 22 µs after tick 3 to measure the delay from
the host's send time to the start of the reset (2.04 µs). It then resets after the
high-band FIRE of line 0 of revolution 2 on ticks 6, 10 and so on, eight times. The
testbench predicts the start of that FIRE on the CMD pin from the FIREs before it and
sends the ``RESET`` write so that the reset starts ``fire_offset_ns`` after the FIRE's
first bit. It prints where each reset started and fails a reset that comes before the
FIRE or after its end, since the vectors assume that the FIRE is sent. The line of the
FIRE must be processed and sent, the next tick fires nothing, and firing starts again
at the next index tick. The resets started 40, 60, 80, 40, 80, 80, 60 and 100 ns
after the FIRE at ``1b019dd``. The plusarg ``+ctrl_reset_early_ns=N`` sends these resets
*N* ns early. The case checks 28 lines.

``ci_ctrl_pairing`` pulses the reset 22 µs after the ticks of line 1, after the
high-band FIRE has ended, eight times. Six of the resumes come 5 µs after the next
index tick, so line 0 is not fired and line 1 of revolution 1 follows line 1 of the
revolution before. Each line must be computed from its own two windows. ``LAG_INIT``
is 20,000 before firing and -20,000 from the ctrl reset of tick 9 on, beyond the
±8,192 of the lag, so every restarted line must carry that value as its lag at block
0, use it for blocks 0 and 1 and carry the lag-saturated flag from its first update.
The case checks 14 lines.

``ci_held_low`` keeps a low-band result waiting while eight lines are armed after it,
the last of them with the same line and revolution number. The reset 22 µs after tick 5
(line 1 of revolution 3) resumes late, so tick 7 is line 1 of revolution 1. The PIM
sends the low-band window of tick 7 but not its high-band window, and then only the
high-band windows of ticks 8 to 15. A second reset after tick 13 resumes at once, so
ticks 14 and 15 are lines 0 and 1 of revolution 1 again, and tick 15 is the eighth line
armed after tick 7. The drops name their tick with ``by_tick``, because line 1 of
revolution 1 fires at both ticks.

.. list-table::
   :header-rows: 1

   * - Ticks
     - Windows sent
     - Expected lines
   * - 2 to 5
     - both
     - sent, ctrl reset after tick 5, tick 6 not fired
   * - 7
     - low band only
     - not sent, the low-band result pairs with no later line
   * - 8 to 15
     - high band only
     - dropped as unpaired, ctrl reset after tick 13
   * - 16 to 21
     - both
     - sent, each line 0 restarted

A datagram of a dropped line fails as unexpected, and the testbench names the firing
that the vectors drop, for example ``line 1 rev 1 of tick 15 sent although its
low-band window was never sent``. The case sets ``counters``, because a ctrl reset
keeps the proc counters. At the end 0x00A5 must read 8 and 0x00A1 9 (the high-band
record of tick 7 and the eight low-band records without a window), and the other
drop counters 0. The case checks 10 lines.

CI power-on case
----------------

``ci_power_on`` pulses ``RESET_N`` after the receive path is trained and the link is
locked, and before the encoder starts. The host first loads bank 1 of the high-band
codes (all eight, taps 0 to 109), of the low-band codes and of the weights with other
values than the defaults, commits bank 1 of all three and writes ``LAG_INIT``,
``LOOP_KP`` and ``LOOP_KI``. The high-band codes are those of the code steps, the
low-band codes are the defaults rotated by three and the weights of the two bands change
places. ``BANK_STATUS`` [19:0] must then read what the bank model gives (0x00007). The
host writes ``HOST_STOP``, holds ``RESET_N`` low for 25 µs and checks that
``PHY_RESET_N`` is low at the end of the hold.

After the release the host brings the image up as after the first power-on: it waits for
``PHY_RESET_N``, sends the training frames, reads ``ID`` and asks for the MAC address. The
PIM model drops its command alignment at the reset and aligns again on the next K28.5.
``BANK_STATUS`` must read 0x000ffff8, the three settings and the six address registers
their power-on values, and the firing table what was written before the reset, because
only power-on loads the defaults and the firing table keeps its values. The host then
commits bank 1 of all three, which must be accepted, waits for lock and fires lines 2
to 8. The vector writer knows that the power-on reset brings back the default codes and
weights, so it computes every line with the defaults on bank 1, and a line that reads a
loaded word fails the comparison.

CI start-up and ARP case
------------------------

``ci_start_arp`` sets ``sweep_check``. From the first register reply after power-on the host
reads ``LANE_STATUS`` of each lane in turn, each followed by ``STATUS`` and ``CAUSE_ACTIVE``,
and ``STOP_NUMBER`` once a round, about one read every 3.4 µs, until a round finds no lane
training. It also samples ``LED[1]`` every 100 ns. A lane counts as training from the reply
of its first read with bit 9 set to the request of its last one. The case fails when
a lane reads bit 8 and bit 9 together, when a ``STATUS`` read or ``LED[1]`` shows a lane
locked while it trains, when ``CAUSE_ACTIVE`` [0] reads 0 while any lane trains, and
when ``STOP_NUMBER`` is not 0 during or after the sweep. The power-on stop is stop 0
and the lane lock cause is present from power-on, so no other stop may be counted.

The case then fires lines 2 to 13 with a PAUSE of 120 µs after tick 7. Each entry of
``arp_bursts`` sends two ARP requests for the image's IP address back to back
(0.67 µs apart), from 02:49:56:55:53:10 (192.168.10.10) and 02:49:56:55:53:11
(192.168.10.11).

.. list-table::
   :header-rows: 1

   * - Burst
     - Sent
     - Reply limit
   * - 1, 2
     - after ticks 3 and 5, once a frame has been on the wire for 2 µs, which only a
       line datagram lasts
     - 200 µs after the requests
   * - 3, 4
     - 25 µs and 70 µs into the PAUSE
     - 200 µs after the PAUSE ends

Every request must get exactly one reply by its limit, addressed to the requesting
host, with the image's MAC and IP address as sender and the requesting host's as
target. The specification gives no time for a reply. A reply that waits leaves after
the line that is being sent, so after a PAUSE the four replies leave one after each of
the held lines, and the limit is that of a line.

Checks seen to fail
-------------------

Each check below was run once on a bad input and failed as shown. The lane hold and
``eth_rx_clk`` rows ran at ``85eb939``, the ``eth_tx_clk`` row at ``7279379`` and the
clock row at ``d174bf1``.

.. list-table::
   :header-rows: 1
   :widths: 25 40 35

   * - Check
     - Bad input
     - Result
   * - ctrl reset timed to a FIRE, never before the FIRE starts
     - ``ci_ctrl_fire +ctrl_reset_early_ns=200`` at ``1b019dd``, which makes every timed reset
       start before its FIRE
     - ``no high-band FIRE of tick 6 before its ctrl reset`` and the same for the
       other seven, 25 errors
   * - ``RGMII_TXC`` against the oscillator offset of the vectors
     - ``bash tb/run_top.sh smoke +osc_ppm=300``, the vectors assume -100 ppm
     - ``RGMII_TXC runs at 300.09 ppm, the vectors assume an oscillator at
       -100.00 ppm``, 1 error
   * - lane hold, STOP within one firing period
     - ``ci_recovery +stop_limit_us=1.0``
     - ``lane hold: no STOP within 1.00 us of the first held frame``, twice
   * - lane hold, relock within 50 µs
     - ``ci_recovery +relock_limit_us=5``
     - ``lane 3 not relocked within 5.00 us of its return``, and lane 6
   * - lane hold, no FIRE before the resume
     - ``ci_recovery +no_fire_extra_us=30``, which extends the quiet time past the
       first FIRE after the resume
     - ``lane hold: FIRE of tick 10 at 823.30 us after firing had to stop``, and
       tick 15
   * - lane hold, lock loss in ``STATUS``, ``CAUSE_ACTIVE``, ``LED[1]`` and
       ``STOP_CAUSE``
     - ``ci_recovery +lane_hold=7:3:4:34500,12:6:8:25000``, four held frames, which
       keep the lock
     - ``STATUS 000007ff while lane 3 is held``, ``CAUSE_ACTIVE 00``, ``LED[1] shows
       no lock loss``, ``STOP_CAUSE 00 after a lane hold`` and FIREs without windows
   * - eth_tx reset, cut frame, lost line and lost reply
     - ``ci_recovery +eth_tx_reset_bits=0``
     - ``unexpected datagram line 4 rev 1 part 0``, ``reply to request 00001051,
       which the reset should have dropped`` and ``0 frames cut for 1 eth_tx
       resets``
   * - missed heartbeat, STOP, causes and refused resume
     - ``heartbeat +heartbeat_late_write_us=50`` at ``86d0010``, one more heartbeat
       50 µs before the mark
     - ``missed heartbeat: no STOP between 103471.03 us and 103490.56 us``,
       ``STOP_CAUSE 00, CAUSE_ACTIVE 00`` and ``resume without a heartbeat gives
       status 0``, see ``runs/top-stops``
   * - eth_rx reset, queued request dropped
     - ``ci_recovery +eth_rx_reset_bits=0``
     - ``reply to request 0000104f, which the reset should have dropped``
   * - code commit, every line from the bank of its tick
     - ``ci_code_commit +code_step_late_tick=18 +code_step_late_us=40``, run by ``make
       code-commit``, the commit lands after tick 19
     - ``datagram line 19 rev 1 part 0 differs in 956 bytes``, the bank bit 1 against 0,
       and lines 20 and 21 differ through the tracker
   * - code commit, refusal of a code loaded with taps 0 to 99
     - a copy of the tree at ``4517137`` whose ``ctrl_regs.sv`` counts 100 taps as a whole
       high-band code
     - the commit of tick 7 ``gives status 0, the model gives 3``, ``BANK_STATUS`` 7f9
       against 6f9 after the 100-tap load, the last load refused, and lines 16 to 21
       read bank 0 with the default taps 100 to 109 of code 5 and fail, 17 errors

   * - power-on reset, default codes and weights on every later line
     - ``ci_power_on`` on the RTL of ``3f9fb49``, whose power-on reset leaves the code and
       weight memories as they were
     - ``datagram line 2 rev 1 part 0 differs in 986 bytes`` and every other datagram, 14
       errors
   * - start-up sweep, lock, lane lock cause and stop number
     - ``ci_start_arp`` on the RTL of ``3f9fb49``, whose lanes report the receiver's
       lock during training
     - ``LANE_STATUS 0 reads 0000032c after power-on, locked while training``, ``STATUS
       000003bf at 159.04 us after power-on shows lane 0 locked while it trains``,
       ``CAUSE_ACTIVE 00 at 179.04 us``, ``LED[1] shows every lane locked at 166.24 us``
       and ``STOP_NUMBER reads 21 after the start-up sweep``
   * - held low-band result, no pairing with a line of another firing
     - ``ci_held_low`` on the RTL of ``a2f2f63``, whose 3-bit tag recurs at the eighth
       line armed
     - ``unexpected datagram line 1 rev 1 part 0, line 1 rev 1 of tick 15 sent
       although its low-band window was never sent``, the same for part 1, and
       ``counter 00a5 (unpaired) reads 7, the model gives 8``, 3 errors
   * - ARP requests from two hosts 0.67 µs apart
     - ``ci_start_arp`` on the RTL of ``3f9fb49``, which keeps one waiting request
     - ``ARP request from 02:49:56:55:53:10 after tick 3, 2 us into a line datagram got
       no reply`` and four more, ``3 of 8 requests of 4 bursts answered``

Coverage
--------

Set ``COVERAGE=1`` to build with line coverage into ``build/tb-top/sim-coverage``::

    COVERAGE=1 bash tb/run_top.sh smoke

The script then prints the line coverage of the files under ``rtl/`` and writes an
annotated copy of the sources into the case folder. The coverage build ends a failing run
with ``$finish`` so that the counts are kept, and the script still reports the failure.

Model self-tests
----------------

The PIM and host models are tested against themselves::

    make selftest

The self-tests take about 2.5 minutes with their two builds, so they are not part of
``make test``. Run them after you change a model in ``tb/``.

A small receiver of its own samples the PIM lanes at +200, -200 and a drifting ppm with
1.5 ns of skew, finds the frames, descrambles them and compares every window. The lane
streams are also decoded by the link model's receiver. The host model is looped onto a
stand-in for the image that answers register requests and sends the expected datagrams.
Each check is also run once with a corrupted sample, byte, line bit or FCS, and must fail
then.
