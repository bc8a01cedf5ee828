Top-level run over 16 line pairs
================================

The top-level testbench ran ``tests/cases/long.json`` on commit ``06a8352`` with::

   bash tb/run_top.sh long

The case fires 16 line pairs (lines 2 to 17 of revolution 1) of the layered-tissue
scene at a 38.0 µs line period, near the 37 µs minimum. The PIM model's link clock
runs 150 ppm slow with 60 ps of peak-to-peak jitter, and the eight lanes carry skews
from 0 to 1,500 ps. Every line went through the whole image at full size: eight
lanes, 2,048-sample windows, the 100-tap and 25-tap codes, 1,024-point lines and
both Ethernet paths.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Datagrams compared with the model, bit for bit
     - 32 passed, 0 failed
   * - Lines
     - 16 passed, 0 failed
   * - Longest time from high-band FIRE to the line's last datagram
     - 53.13 µs, against 200 µs
   * - Simulated time
     - 1.15 ms, in 30 s of Verilator run time (38.5 µs/s)
   * - Verilator build
     - 72 s

The excerpt below is from the end of the run::

   [1116.358 us] line 17 rev 1 passed, 32 of 32 datagrams checked, latency 52.90 us
   [1145.600 us] lines: 16 passed, 0 failed of 16
   32 passed, 0 failed
   top-level test PASSED, 0 warnings

The first long run, made before the tracker RTL followed the
knot-memory model, failed on 30 of 32 datagrams. Only the two datagrams of the
first line, which restarts from ``LAG_INIT``, matched. The tracker RTL was then
reworked to the model, and this run passed.

Not covered by this run: faults, resets and PAUSE (``make faults`` covers them),
lines at the nominal period, and more than one revolution.

Worst-case RGMII host: ``d88b1fa``
----------------------------------

``make long`` on a clean clone of ``d88b1fa`` passed with 32 of 32 datagrams, 16 of
16 lines and a longest latency of 53.26 µs. ``make coverage`` in the same clone gave
94.2% (3,354 of 3,560 lines), as in the release, with smoke, ci_faults, ci_recovery
and ci_back_to_back passing.

Trained receive alignment: ``f73bb9d``
--------------------------------------

``make long`` on a clean clone of ``f73bb9d``, with 128 training frames from the host
before the case's traffic, passed with 32 of 32 datagrams and a longest latency of
53.26 µs. ``make coverage`` in the same clone gave 94.3% (3,551 of 3,765 lines), with
smoke, ci_faults, ci_recovery and ci_back_to_back passing. ``make netlist`` gave 8 of 8
datagrams on the synthesised netlist, ``make fourstate`` 20 of 20 and ``make model``
passed every run and caught every planted fault.

Release 3.0, 110-tap code: ``e323c06`` and ``fb602ee``
--------------------------------------------------------

``make long`` in ``make full`` on a clean clone of ``e323c06`` passed with 32 of 32
datagrams and a longest latency of 53.31 µs. ``make coverage`` in the same clone gave
94.8% (3,576 of 3,774 lines) over smoke, ci_faults, ci_recovery, ci_back_to_back and
ci_code_commit.
``make fourstate`` gave 20 of 20, and ``make model`` passed every run and caught every
planted fault. ``make netlist`` failed to build there, because the code steps that
``tb_top`` gained read the tap count from the constant package, which the netlist
build did not compile. With the package added (``fb602ee``), ``make netlist`` on a
clean clone of ``fb602ee`` gave 8 of 8 datagrams on the synthesised netlist.

Release 3.0: ``44339c7``
------------------------

In ``make full`` on a clean clone of ``44339c7``, ``make long`` gave 32 of 32
datagrams bit for bit, ``make fourstate`` 20 of 20, ``make netlist`` 8 of 8 datagrams
on the synthesised netlist with the two reset buffers of ``flow/reset_globals.py``,
``make model`` passed every run and caught every planted fault, and ``make coverage``
gave 94.8% (3,576 of 3,774 lines).
