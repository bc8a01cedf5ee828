RGMII receive window in simulation
==================================

The RGMII receive budget in the *I/O timing* document closes, with the PHY's receive
clock delay off, for an insertion delay *I* of the ``RGMII_RXC`` clock network from
805 ps to 2,503 ps on grade 8 and from 886 ps to 2,452 ps on grade 7. Until ``3550576``
the top-level testbench could not see those limits. Its IDDRX1F model sampled ideally,
so the smoke case passed with any clock delay from about 0.5 ns to 3.5 ns and with a
PHY in the wrong delay mode whose modelled skew was below 0.5 ns (R43). This record
gives the limits that the testbench finds now.

What changed
------------

The IDDRX1F model checks the setup and hold window of the Trellis timing database at
both edges, grade 8 or grade 7 by ``+speed_grade`` (``3550576``). A change inside the
window makes the sample unknown and ends the Verilator run with the instance and the
time. A change exactly at a limit is taken as met (``4420a57``). The host model drives
the receive pins at the figures of the budget (``214a3f5``):

.. list-table::
   :header-rows: 1
   :widths: 46 14 14 26

   * - Figure
     - Grade 8
     - Grade 7
     - Budget row
   * - PHY skew, each side of the edge at the PHY pins
     - 500 ps
     - 500 ps
     - nibble valid 0.5 ns to 3.1 ns, assumed
   * - ``RGMII_RXC`` high time
     - 45%
     - 45%
     - 3.6 ns to the next edge, assumed
   * - board length mismatch
     - 50 ps
     - 50 ps
     - board requirement
   * - spread of the LVCMOS25 input buffers
     - 50 ps
     - 83 ps
     - Trellis timing database
   * - duty-cycle distortion of the clock pad and network
     - 100 ps
     - 100 ps
     - assumed
   * - routed pad delays, clock minus data
     - 200 ps
     - 200 ps
     - routed SDF
   * - IDDRX1F setup and hold
     - 305 and 197 ps
     - 353 and 215 ps
     - Trellis timing database

The host adds the spread rows to the PHY skew and moves the changes late, early, early
and late in turn, so that the setup and the hold side of both edges each meet the full
700 ps (grade 8) or 733 ps (grade 7). ``RGMII_RXC`` reaches the IDDRX1F cells 200 ps +
*I* after the data. Before ``214a3f5`` the host applied its ``rgmii_rx_insertion_ps``
as that whole delay, so its 1.5 ns stood for *I* = 1.3 ns (R49).

Runs
----

``make rgmii-window`` was run at ``4420a57`` from the working tree, 484 runs of the
smoke case with 8 at a time, in 18.5 minutes. It sweeps *I* in 50 ps steps, from 0 to
3,500 ps with the PHY delay off and from 0 to 1,500 ps with the delay-on PHY of RGMII
v2.0 (data changing 2 ns before each edge, 800 ps of skew, 50% high time), then finds
each end of the passing range to 1 ps. It runs the host clock at 0 ppm and stops a run
at 1 ms. It does all of this again on a copy of the tree whose IDDRX1F model has its
setup and hold set to 0, which samples as the model before ``3550576``. The first run,
at ``9bf4600``, found every edge within 1 ps but failed three of the four delay-off
limits themselves, 805, 2,503 and 2,452 ps, by rounding at zero margin, so ``4420a57``
lets a change exactly at a limit pass.

.. list-table::
   :header-rows: 1
   :widths: 28 18 18 18 18

   * - Passing range of *I* (ps)
     - Grade 8, window
     - Grade 8, no window
     - Grade 7, window
     - Grade 7, no window
   * - PHY delay off
     - 805 to 2,503
     - 500 to 2,699
     - 886 to 2,452
     - 533 to 2,666
   * - PHY delay on, RGMII v2.0
     - 0 to 603
     - 0 to 799
     - 0 to 552
     - 0 to 766
   * - budget, PHY delay off
     - 805 to 2,503
     -
     - 886 to 2,452
     -
   * - budget, PHY delay on
     - below 603
     -
     - below 552
     -

The delay-on ranges start at the lowest *I* swept. Every edge with the window is the
budget's limit to the picosecond, and each first failing setting ends on the side that
the budget predicts::

   g8, I = 804:  IDDRX1F setup violation in tb_top.dut.u_eth.u_rx_io.g_data[2].u_data at 122008.000 ns: D changed 0.304 ns before the rising SCLK edge, grade 8 needs 0.305 ns
   g8, I = 2504: IDDRX1F hold violation in tb_top.dut.u_eth.u_rx_io.g_data[1].u_data at 122072.196 ns: D changed 0.196 ns after the rising SCLK edge, grade 8 needs 0.197 ns
   g7, I = 885:  IDDRX1F setup violation in tb_top.dut.u_eth.u_rx_io.g_data[2].u_data at 122008.000 ns: D changed 0.352 ns before the rising SCLK edge, grade 7 needs 0.353 ns
   g7, I = 2453: IDDRX1F hold violation in tb_top.dut.u_eth.u_rx_io.g_data[1].u_data at 122072.214 ns: D changed 0.214 ns after the rising SCLK edge, grade 7 needs 0.215 ns

Without the window the range widens by the setup time at the bottom and by the hold
time at the top, to within 1 ps, because a wrong sample is caught only where a change
crosses the edge itself. Those
runs fail on their data, with no register request answered by the 1 ms limit. Far
outside the window the runs with the window fail the same way, without a violation,
because every change then falls clear of the edge and the cells take the wrong nibble.

Wrong delay mode
----------------

A delay-on PHY whose data change exactly 2 ns before each edge, with no skew and a
50% high time, is the most favourable PHY in the wrong mode. At *I* = 1.5 ns it must
fail, and it does only with the window:

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - IDDRX1F model
     - Grade 8
     - Grade 7
   * - window
     - hold violation, D changed 0.100 ns after the rising edge
     - hold violation, D changed 0.067 ns after the rising edge
   * - no window (copy)
     - passed, 8 of 8 datagrams, 76 register requests
     - passed

This is the seen-to-fail record of the wrong-mode check: ``tb/rgmii_window.py sweep``
builds the copy with the four setup and hold assignments of ``sim/prims/IDDRX1F.sv``
set to 0, refuses a copy in which another number of lines changed, and fails unless
the copy passes the wrong mode and the model with the window fails it on hold.

``make rgmii-check``, part of ``make test``, runs the smoke case 5 ps inside and
outside each limit on both grades and the wrong mode at 1.5 ns, and requires passes
inside, a setup violation below, a hold violation above and in the wrong mode. It
passed, 10 of 10, at ``4420a57`` in 40 s with the testbench built, 31 s at ``9bf4600``.

Not checked
-----------

* The simulated window rests on the budget's own assumed figures, the table above, so
  the sweep checks how the budget combines them (which limit takes setup and which
  hold, which half period, the pad delays) and not the figures. *I* itself is still
  unknown, and the path stays open outside the window (R34).
* The Trellis database gives the IDDRX1F window for the rising edge only. The model
  applies it to the falling edge as well.
* Duty-cycle distortion and input buffer spread are modelled as data skew on every
  change. The rising-edge sample therefore meets the short half period and the
  distortion together, which the budget assumes for the falling-edge nibble with a 45%
  low time. The figures are the same.
* A run stops at its first violation, so the top-level runs saw violations at the
  rising edge only. ``tb/unit/ctrl/tb_iddr_window.sv`` probes both sides of both
  edges, 1 ps inside and outside.
* The host clock runs at 0 ppm in the sweep. At the +100 ppm of the smoke case each
  half period is 0.4 ps shorter, so the upper limits fall by 0.4 ps there.
* The window is not checked while the cells' reset is high.
* The long cases (``make long``, ``rates``, ``heartbeat``, ``stops``) and ``make
  coverage`` were not run again with the new host and model. At ``6279eca`` ``make -j
  4 test`` passed in 11 min 15 s from an empty build folder with other jobs on the
  machine, ``make fourstate`` gave 20 of 20 and ``make netlist`` 8 of 8 datagrams.

Trained receive path
--------------------

With the DELAYF and nibble pairing trained by ``rgmii_rx_align`` (merged at ``bea3868``)
the host sends 128 training frames after power-on, and the window above no longer limits
*I*. ``make rgmii-window`` at ``5f84189`` ran the smoke case at every *I* from 0 to
8.5 ns in steps of 250 ps, on both grades, with the PHY delay off and with the RGMII
v2.0 delay-on PHY, and all 141 runs passed bit for bit with ``RX_ALIGN`` aligned after
one scan (7 min 8 s, six runs side by side)::

    grade | PHY | lowest passing I (ps) | highest passing I (ps) | required (ps)
    8 | delay off | 0 or lower | 8500 or higher | 0 to 8500
    8 | delay on | 0 or lower | 8500 or higher | 0 to 8500
    7 | delay off | 0 or lower | 8500 or higher | 0 to 8500
    7 | delay on | 0 or lower | 8500 or higher | 0 to 8500
    rgmii-window: every setting swept passed

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - *I*, PHY delay off
     - Grade 8, setting and run
     - Grade 7, setting and run
   * - 0.5 ns
     - 11, 8 settings
     - 12, 7 settings
   * - 1.5 ns
     - 16, 7 settings
     - 16, 6 settings
   * - 2.5 ns
     - 20, 9 settings
     - 20, 8 settings
   * - 5.25 ns
     - 30, 2 settings (map ``c0000001``)
     - 30, 2 settings (map ``c0000000``)

An earlier sweep, whose end-of-case check required a single run of good settings, failed at
5.25 ns and 5.5 ns on grade 8 and at 3.25 ns and 3.5 ns with the delay on, where the good
settings wrap from 31 to 0 (map ``c0000001``, ``80000003``). The image chose the setting
that the interface document's rule gives and passed, so the end-of-case check now takes a
wrapped run as one. At those delays the chosen setting 30 keeps only 2 ps to 3 ps of the
budget's margin, see the verification document under *RGMII receive timing*.

Cross-cycle settings at 8k + 7 taps
-----------------------------------

From ``5227dc0`` the cross-cycle settings take 8k + 7 taps. ``make rgmii-window`` on a
clean clone of ``f73bb9d`` again passed all 141 runs bit for bit, each aligned after
one scan (``rgmii-window: every setting swept passed``).

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - *I*, PHY delay off
     - Grade 8, setting and run
     - Grade 7, setting and run
   * - 0.5 ns
     - 11, 8 settings
     - 11, 8 settings
   * - 1.5 ns
     - 16, 7 settings
     - 16, 7 settings
   * - 2.5 ns
     - 20, 9 settings
     - 20, 8 settings
   * - 5.25 ns
     - 30, 2 settings (map ``c0000000``)
     - 30, 2 settings (map ``c0000000``)
   * - 5.5 ns
     - 0, 1 setting (map ``80000001``)
     - 0, 1 setting (map ``00000001``)

Inside the assumed range of 0.5 ns to 2.5 ns every run holds 7 or more good settings
on grade 8 and 6 or more on grade 7, with the PHY delay off or on. Runs of one or two
settings remain at 5.25 ns to 5.75 ns with the delay off and at 3.25 ns to 3.75 ns
with it on, where the window falls in the step between settings 31 and 0. There the
chosen setting has almost no margin, and the simulation passes only because the host
meets the budget's worst case exactly. The margin at those points was not computed for
8k + 7 taps.

Release 3.0: ``44339c7``
------------------------

``make rgmii-window`` in ``make full`` on a clean clone of ``44339c7`` passed: every
insertion delay from 0 to 8.5 ns on both grades, PHY delay off and on, trained and
passed bit for bit (141 of 141 runs), and the sweep reported every
setting passed.
