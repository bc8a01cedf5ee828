Top-level run of a missed heartbeat
===================================

The top-level testbench ran ``tests/cases/heartbeat.json`` on commit ``20bcd53`` with::

   bash tb/run_top.sh heartbeat

The case fires every line at the nominal 39.0625 µs period, from line 2 of revolution
1 to line 2,570 (line 10 of revolution 6), with the layered-tissue scene, 60 ps of
jitter and up to 1.5 ns of lane skew. The oscillator runs at +20 ppm, so 100 ms of
``ctrl_clk`` (5,000,000 cycles) is 99.998 ms of testbench time. The host writes
``HEARTBEAT`` after reset as usual and stops its periodic writes at the first encoder
tick. It then writes one last ``HEARTBEAT`` 100 ms before a mark 25 µs after the tick of
line 2,570, which is 0.35 ms after firing started. The heartbeat timer in the image is
the RTL's own 5,000,000-cycle counter.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Last ``HEARTBEAT`` sent
     - 3,473.03 µs
   * - 100 ms mark (send time plus 5,000,000 ``ctrl_clk`` cycles)
     - 103,471.03 µs, 25.00 µs after the tick of line 2,570
   * - STOP on the CMD pair
     - 1.59 µs after the mark, against one firing period (19.53 µs)
   * - ``STOP_CAUSE`` and ``CAUSE_ACTIVE``
     - heartbeat missed in both
   * - ``RESUME`` with the current stop number before a new heartbeat
     - refused with status 3
   * - FIRE commands between the STOP and the accepted resume
     - none (lines 2,571 and 2,572 were not fired)
   * - Lines after a new ``HEARTBEAT`` and ``RESUME``
     - 2,573 to 2,575 fired and sent, 2,573 with the ``restarted`` flag
   * - Datagrams compared with the model, bit for bit
     - 5,144 passed, 0 failed (2,572 lines)
   * - Longest line latency
     - 53.16 µs (line 314 of revolution 2)

The end of the run::

   [3480.625 us] last HEARTBEAT sent, its limit ends at 103471.025 us, 25.000 us after tick 2570
   [103473.650 us] PIM STOP command 2
   [103491.555 us] missed heartbeat: STOP 1.59 us after the cause
   [103519.555 us] resume with stop number 22 refused while the heartbeat is missing
   [103554.550 us] firing resumed with stop number 22 before tick 2573
   [103743.337 us] no FIRE from the STOP at 103472.61 us to the resume at 103554.55 us
   [103743.337 us] lines: 2572 passed, 0 failed of 2572
   5144 passed, 0 failed
   top-level test PASSED, 0 warnings

The STOP comes 1.59 µs after the mark, because the mark is counted from the host's
send time and the request takes about 1.5 µs to reach the register engine.

Run time
--------

The vector writer took 89 s for 5,144 windows and 5,144 datagrams (53 MB of window
samples and 16 MB of expected bytes). The simulation took 2,658 s for 103.7 ms of
simulated time (39.4 µs/s) and the whole script 2,749 s, without a build, on one core
with other jobs on the machine.

The run is kept short where that loses no check. The heartbeat writes stop at the first
tick, so firing covers the 100 ms and only 0.35 ms more. Three lines follow the resume,
and the firing table loads only the 512 entries of one revolution. Every line is still
compared with the model, bit for bit, and the timer is the image's own.

Seen to fail
------------

The same case ran on commit ``86d0010``, from a clean copy of the tree, with one more
``HEARTBEAT`` written 50 µs before the mark, so the host does not miss its heartbeat::

   bash tb/run_top.sh heartbeat +heartbeat_late_write_us=50

Every heartbeat check failed, and the FIREs of the two lines after the mark had no
window in the vectors. The run took 2,805 s::

   [103423.825 us] HEARTBEAT written again before the mark, as asked
   [103486.410 us] ERROR PIM FIRE line 11 band 0 rev 6 has no window in the vectors
   [103491.555 us] ERROR missed heartbeat: no STOP between 103471.03 us and 103490.56 us
   [103497.155 us] ERROR STOP_CAUSE 00, CAUSE_ACTIVE 00 after a missed heartbeat
   [103519.555 us] ERROR resume without a heartbeat gives status 0
   [103743.337 us] ERROR 5148 FIRE commands for 5144 windows in the vectors
   top-level test FAILED, 8 errors

Not covered
-----------

The heartbeat was not missed during a PAUSE, a stop for another cause or a
``ctrl_clk`` reset, which the heartbeat timer runs through.

Release 1.0
-----------

The case ran again with ``make heartbeat`` on a clean checkout of ``dd59e53``. STOP
came 1.59 µs after the 100 ms mark, the resume was refused while the heartbeat was
missing, no FIRE left between the STOP and the accepted resume, and 5,144 of 5,144
datagrams passed bit for bit. The run took 2,818 s of Verilator time for 104 ms.

Release 2.0
-----------

The case ran with ``make heartbeat`` on a clean clone of ``6d81e12``, whose RTL and
testbench are those of the release. STOP came 1.59 µs after the cause, the resume
with stop number 22 was refused while the heartbeat was missing, no FIRE left
between the STOP at 103,472.61 µs and the accepted resume at 103,554.55 µs, and
5,144 of 5,144 datagrams passed bit for bit (425.70 Mb/s of UDP payload, longest
latency 53.27 µs). The run took 1,774 s of Verilator time for 104 ms.

Worst-case RGMII host: ``d88b1fa``
----------------------------------

``make heartbeat`` on a clean clone of ``d88b1fa``, with the RGMII host at the
budget's worst case and the IDDRX1F window, gave the same result as the release:
STOP 1.59 µs after the cause, the resume refused while the heartbeat was missing, no
FIRE between the STOP and the accepted resume, and 5,144 of 5,144 datagrams bit for
bit (longest latency 53.27 µs). The run took 1,888 s of Verilator time.

Trained receive alignment: ``f73bb9d``
--------------------------------------

``make heartbeat`` on a clean clone of ``f73bb9d``, with 128 training frames from the
host after power-on, gave the STOP 1.54 µs after the cause (1.59 µs before), the
resume refused while the heartbeat was missing, no FIRE from the STOP at
103,459.61 µs to the accepted resume at 103,541.60 µs, and 5,144 of 5,144 datagrams
bit for bit (425.70 Mb/s of UDP payload, longest latency 53.27 µs). The run took
1,934 s of Verilator time. The 0.05 µs shorter stop time was not looked into.

Release 3.0, 110-tap code: ``e323c06``
--------------------------------------

``make heartbeat`` in ``make full`` on a clean clone of ``e323c06`` passed. STOP
followed the missed heartbeat 1.53 µs after the cause (limit 19.53 µs), the resume
with stop number 24 was refused while the heartbeat was missing, and 5,144 of 5,144
datagrams (2,572 lines) passed bit for bit. The run took 2,172 s of Verilator time
with other runs beside it.

``make heartbeat`` in ``make full`` on a clean clone of ``44339c7`` (release 3.0, the
RTL of ``e323c06``) passed with the same figures: STOP 1.53 µs after the missed
heartbeat, 5,144 of 5,144 datagrams (2,572 lines) bit for bit, longest latency
53.36 µs. The run took 2,386 s of Verilator time.
