Top-level runs at full rate
===========================

The top-level testbench ran one full revolution at two line periods on commit
``20bcd53``, each in Verilator from a clean case folder::

   bash tb/run_top.sh rates_nominal
   bash tb/run_top.sh rates_fast

``rates_nominal`` fires lines 0 to 511 of revolution 1 at the nominal line period of
39.0625 µs (25,600 lines a second, 50 revolutions a second). ``rates_fast`` fires the
same lines at 37.04 µs, which is 1,852 ``ctrl_clk`` cycles. The sequencer accepts
ticks down to 1,850 cycles (37.0 µs), and the vector writer keeps two cycles clear of
that limit, because synchronising a tick moves it by a cycle. Both cases run the whole
image at full size, with eight lanes of skew up to 1.5 ns and 60 ps of jitter, a
drifting link clock and offsets on the oscillator and the host's RGMII clock
(``tests/cases/rates_*.json``).

Results
-------

Every figure below was counted by the testbench from its own observations: FIRE
commands decoded on the CMD pair, and frames captured on the RGMII transmit pins.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rates_nominal``
     - ``rates_fast``
     - Expected
   * - Datagrams compared with the model, bit for bit
     - 1,024 passed, 0 failed
     - 1,024 passed, 0 failed
     - every one
   * - Firings per second
     - 51,199.8
     - 53,995.7
     - 51,200 and 53,995.7
   * - Lines per second
     - 25,600.4
     - 26,997.7
     - 25,600 and 26,997.8
   * - UDP payload rate
     - 426.22 Mb/s
     - 449.47 Mb/s
     - 425.98 and 449.24 Mb/s
   * - Wire rate with preamble, headers, FCS and gap
     - 453.27 Mb/s
     - 478.00 Mb/s
     - 453.0 and 477.8 Mb/s
   * - Longest line latency, high-band FIRE to the end of the second datagram
     - 53.17 µs (line 502)
     - 53.16 µs (line 319)
     - under 200 µs

The expected rates follow from the line period: two firings a line, two datagrams of
1,040 payload bytes a line, and 1,106 byte times on the wire for each datagram. The
firings are counted from the first low-band FIRE to the last one, so the count spans
511 whole line periods. The datagram rates count 1,023 datagrams from the end of the
first to the end of the last, a span of 511 line periods and one datagram time (8.85
µs), so they read about 0.05% above the rate over whole lines. No line was dropped,
and every line left within 53.2 µs of its high-band FIRE.

Some lines from the nominal run::

   [23123.938 us] lines: 512 passed, 0 failed of 512
   [23123.938 us] rates: 1022 FIRE commands in 19.961 ms, 51199.8 firings/s
   [23123.938 us] rates: 512 lines complete in 19.961 ms, 25600.4 lines/s
   [23123.938 us] rates: 1024 line datagrams, UDP payload 426.22 Mb/s, wire 453.27 Mb/s with preamble, headers, FCS and gap
   [23123.938 us] rates: longest line latency 53.17 us, line 502 rev 1
   1024 passed, 0 failed
   top-level test PASSED, 0 warnings

Run times
---------

Both runs shared the machine with other jobs, one core each.

.. list-table::
   :header-rows: 1

   * - Step
     - ``rates_nominal``
     - ``rates_fast``
   * - Vector writer, 1,024 windows and 1,024 datagrams
     - 46 s
     - 47 s
   * - Simulation
     - 595 s for 23.1 ms (39.2 µs/s)
     - 595 s for 22.1 ms (37.4 µs/s)
   * - Whole script, without a build
     - 646 s
     - 640 s

The Verilator build of the testbench takes 135 s to 190 s once for all cases. The
vector files are 20 MB of window samples and 4 MB of expected bytes for each case.

Not covered
-----------

These runs hold no faults, stops or PAUSE, and fire a single revolution. Lines of later
revolutions, the stop after a missed heartbeat and the index wrap from line 511 to line
0 of revolution 2 are covered by the heartbeat run in ``runs/top-stops``. The rates were
not measured on the synthesised netlist.

Release 1.0
-----------

Both cases ran again with ``make rates`` on a clean checkout of ``dd59e53``, which
carries the registered unit boundaries. Every datagram passed, and the counts are
unchanged except for the latency, which grew by the added register stages.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rates_nominal``
     - ``rates_fast``
   * - Datagrams compared with the model, bit for bit
     - 1,024 passed, 0 failed
     - 1,024 passed, 0 failed
   * - Firings per second
     - 51,199.8
     - 53,995.7
   * - Lines per second
     - 25,600.4
     - 26,997.8
   * - UDP payload rate
     - 426.22 Mb/s
     - 449.47 Mb/s
   * - Wire rate
     - 453.27 Mb/s
     - 478.00 Mb/s
   * - Longest line latency
     - 53.25 µs
     - 53.24 µs

Release 2.0
-----------

Both cases ran with ``make rates`` on a clean clone of ``6d81e12`` with an empty
``build/``. The RTL and testbench of that commit are those of the release: the
commits after it change the flow scripts, the seeds and the documents. The host
model now drives the receive pins as a PHY with its receive clock delay off, and
``RGMII_RXC`` reaches the image 1.5 ns after the data.

.. list-table::
   :header-rows: 1

   * - Figure
     - ``rates_nominal``
     - ``rates_fast``
   * - Datagrams compared with the model, bit for bit
     - 1,024 passed, 0 failed
     - 1,024 passed, 0 failed
   * - Firings per second
     - 51,199.8
     - 53,995.7
   * - Lines per second
     - 25,600.4
     - 26,997.8
   * - UDP payload rate
     - 426.22 Mb/s
     - 449.47 Mb/s
   * - Wire rate
     - 453.27 Mb/s
     - 478.00 Mb/s
   * - Longest line latency
     - 53.27 µs
     - 53.26 µs

The rates are those of release 1.0. The longest latency is 0.02 µs longer, and its
cause was not looked into. The cases took 430 s and 385 s of Verilator time on one
thread each.

Worst-case RGMII host: ``d88b1fa``
----------------------------------

Both cases ran again with ``make rates`` on a clean clone of ``d88b1fa``, where the
host drives the RGMII receive pins at the budget's worst case and the IDDRX1F model
has its setup and hold window (``runs/rgmii-window``). Every figure of the table
above came out the same: 1,024 of 1,024 datagrams on each case, 51,199.8 and
53,995.7 firings/s, and a longest latency of 53.27 and 53.26 µs. The cases took 414 s
and 421 s.

Trained receive alignment: ``f73bb9d``
--------------------------------------

Both cases ran again with ``make rates`` on a clean clone of ``f73bb9d``, where the
host first sends 128 training frames and the image aligns its RGMII receive delay
(setting 16, ``RX_ALIGN_MAP`` ``000fe000``, no IDDRX1F violation while aligned).
Each case gave 1,024 of 1,024 datagrams bit for bit. The nominal case gave 51,199.8
firings/s, 25,600.0 lines/s (25,600.4 before), 426.21 Mb/s of UDP payload and
453.26 Mb/s on the wire, the shortest period 53,995.7 firings/s, 26,997.8 lines/s,
449.47 and 478.00 Mb/s, and both a longest latency of 53.26 µs. The receive path
aligned at 87 µs, before the first firing. The lines-per-second and payload figures of
the nominal case differ in the last digit from the earlier runs, and the cause was not
looked into. The cases took 493 s and 403 s.

Release 3.0, 110-tap code: ``e323c06``
--------------------------------------

``make rates`` ran in ``make full`` on a clean clone of ``e323c06``, whose vectors
come from the model with the 110-tap code and whose reset causes are registered in
``ctrl_clk``. Both cases gave 1,024 of 1,024 datagrams bit for bit. The nominal case
gave 51,199.8 firings/s, 25,600.0 lines/s, 426.21 Mb/s of UDP payload and 453.26 Mb/s
on the wire, and the shortest period 53,995.7 firings/s, 26,997.8 lines/s, 449.47
and 478.00 Mb/s. The longest latency was 53.36 µs and 53.34 µs, 0.10 µs more than
with the 100-tap code, as the specification derives from the longer array fill. The
receive path aligned at 87 µs at setting 16. The cases took 634 s and 417 s with the
place-and-route seeds running beside them.

Release 3.0: ``44339c7``
------------------------

``make rates`` in ``make full`` on a clean clone of ``44339c7`` (the RTL and vectors of
``e323c06``) gave the same figures: 1,024 of 1,024 datagrams bit for bit in both cases,
51,199.8 firings/s and 426.21 Mb/s of UDP payload at the nominal period, 53,995.7
firings/s and 449.47 Mb/s at the shortest, longest latency 53.36 µs and 53.34 µs. The
cases took 570 s and 493 s with the other runs of ``make full`` beside them.
