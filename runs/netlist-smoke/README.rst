Smoke case on the synthesised netlist
=====================================

The smoke case of the top-level testbench ran on the gate netlist of the whole
design on commit ``9e17563`` and passed, 8 of 8 datagrams bit for bit against the
model. You run it from a clean checkout with::

   bash flow/netlist_sim.sh smoke

The script synthesises the design with ``flow/synth.sh``, which is the synthesis that
packing and place and route use (``read_slang`` with the installed cell declarations,
then ``synth_ecp5 -nowidelut``). It writes the JSON netlist out as Verilog with
``write_verilog -noattr`` and builds ``tb/tb_top.sv`` around it in Verilator. The
testbench is unchanged. It reaches the design through its pins only, so no netlist
define is needed. The bound crossing checks of ``tb/assert`` name RTL signals and
are left out. The script passes only on the testbench's own ``top-level test
PASSED`` line, and fails on a missing tool or model, a failed build, a non-zero exit
or a run longer than ``NETLIST_TIME_LIMIT`` (4 hours by default).

Cell models
-----------

Every cell is simulated by a model read where it is installed, except where the
installed library has none.

.. list-table::
   :header-rows: 1

   * - Cells
     - Count
     - Model
   * - ``TRELLIS_FF``, ``LUT4``, ``TRELLIS_DPR16X4``
     - 34,802, 21,667, 250
     - ``ecp5/common_sim.vh`` of the Yosys installation
   * - ``CCU2C``
     - 5,621
     - ``ecp5/ccu2c_sim.vh`` of the Yosys installation
   * - ``$_TBUF_`` (the ``PHY_MDIO`` driver)
     - 1
     - ``simcells.v`` of the Yosys installation
   * - ``MULT18X18D``, ``EHXPLLL``, ``ECLKSYNCB``, ``CLKDIVF``, ``DELAYF``,
       ``IDDRX2F``, ``IDDRX1F``, ``ODDRX1F``
     - 120, 1, 1, 1, 8, 8, 5, 6
     - ``sim/prims``, the models of the RTL runs
   * - ``DP16KD``
     - 38
     - ``tb/netlist/DP16KD.sv``

The installed ``DP16KD`` is a black box, so ``tb/netlist/DP16KD.sv`` models the
block RAM in the modes that synthesis uses: 9 and 18-bit ports with read before
write, and the 36-bit simple dual port. It takes the contents from the ``INITVAL``
parameters, where synthesis has placed the ``$readmemh`` images of ``rtl/gen``, and
refuses output registers and inverted clocks. Before the design is built, the script
synthesises ``tb/netlist/ram_modes.sv`` (the design's memory shapes, two of them
loaded from ``rtl/gen``) and runs its netlist beside the RTL ``dp_ram`` on 200,000
cycles of random traffic on two clocks. The run fails when the design uses a block
RAM mode that this check does not cover.

The build reads ``common_sim.vh`` and ``ccu2c_sim.vh`` directly instead of
``cells_sim.v``, whose ``DP16KD`` is only a declaration, and defines
``NO_INCLUDES``, because the netlist uses none of the cells of ``cells_ff.vh`` and
``cells_io.vh``. The start-up code
is compiled at ``-O0`` because the initial values of the flops and memories make up
about half of the generated C++.

Results
-------

The netlist at ``9e17563`` is the same file, byte for byte, as the one at ``93bea5e``,
on which the first passing run was made. The RTL run is ``tb/run_top.sh smoke`` on
the same commit.

.. list-table::
   :header-rows: 1

   * - Figure
     - RTL
     - Netlist
   * - Datagrams compared with the model, bit for bit
     - 8 passed, 0 failed
     - 8 passed, 0 failed
   * - Lines
     - 4 passed, 0 failed
     - 4 passed, 0 failed
   * - Longest time from high-band FIRE to the last datagram
     - 53.13 µs
     - 53.13 µs
   * - Synthesis and netlist writing
     - none
     - 264 s
   * - Block RAM model check
     - none
     - 428,570 compares, 0 mismatches
   * - Verilator build (``-j 6`` for the netlist)
     - 138 s
     - 1,142 s (287 s conversion, 801 s C++)
   * - Run, 695 µs simulated
     - 14 s (47.7 µs/s)
     - 45 s (15.1 µs/s)
   * - Whole script
     - 2 min 34 s
     - 24 min 40 s

Every line of the netlist run's log on ``9e17563`` has the same time as in the RTL
run. A second run on ``7279379``, after a change to the MDIO master, passed in the
same way, with 213 s of synthesis, a 1,064 s build and a 52 s run. The machine
carried a load of 7 to 17 from other jobs during these runs. The end of the netlist
run on ``9e17563``::

   [665.577 us] line 5 rev 1 passed, 8 of 8 datagrams checked, latency 53.06 us
   [694.710 us] lines: 4 passed, 0 failed of 4
   8 passed, 0 failed
   top-level test PASSED, 0 warnings
   netlist_sim: smoke finished in 45 s with status 0
   netlist_sim: smoke passed

The first build failed on the netlist of ``93bea5e``, because synthesis leaves the
tristate driver of ``PHY_MDIO`` as the generic ``$_TBUF_`` cell, which nextpnr takes
but the ECP5 models lack. The script now reads ``simcells.v`` for it and checks that
every cell type of the netlist has a model before it builds.

Checks seen to fail
-------------------

.. list-table::
   :header-rows: 1

   * - Bad input
     - Result
   * - ``+corrupt_byte=5000`` (one wrong expected byte), netlist of ``93bea5e``
     - 7 passed, 1 failed, ``netlist_sim: smoke FAILED``
   * - The D input of the flop of ``lm_data[3]`` in the compounder inverted in a copy
       of the netlist, run with ``NETLIST_FILE``
     - 0 passed, 8 failed, each datagram in 512 bytes, ``netlist_sim: smoke FAILED``
   * - ``DP16KD.sv`` reading ``INITVAL`` at a stride of 18 bits instead of 20
     - block RAM check, 4,486 mismatches
   * - ``DP16KD.sv`` placing both 9-bit words of a row in its low half
     - block RAM check, 313,708 mismatches

``+corrupt_byte=12000`` lies beyond the 8,320 expected bytes of the smoke case, so
it corrupts nothing and the run passes.

Release 2.0
-----------

``make netlist`` ran on a clean clone of ``6d81e12``, whose RTL and testbench are those
of the release, and passed: 8 of 8 datagrams bit for bit, longest latency 53.22 µs,
39 s of simulation after 721 s of synthesis and build. On the same clone ``make
coverage`` gave 94.2% line coverage (3,354 of 3,560 lines over smoke, ci_faults,
ci_recovery and ci_back_to_back), and ``make fourstate`` passed 20 of 20 outputs and
resets with no unknown sample after reset.

Not checked
-----------

* Timing. The netlist runs with zero delays, so it shows the logic of synthesis and
  not the routed delays, which nextpnr checks.
* Unknown values. Verilator has two states, and every flop starts at its configured
  value. The four-state run of the RTL in Icarus is the check for unknowns.
* The primitives that the RTL instantiates (the PLL, the link input cells, the DDR
  cells and 102 multipliers) run on the same ``sim/prims`` models as in the RTL run,
  so a fault in one of those models is common to both runs. The 18 multipliers that
  synthesis inferred (2 in the compounder, 16 in the tracker) use the ``sim/prims``
  model without registers, a mode that its unit testbench checks and that no
  top-level RTL run uses.
* The reset input of ``DP16KD``, which is tied low in every block of the design.
* The other top-level cases and the bound crossing checks.
