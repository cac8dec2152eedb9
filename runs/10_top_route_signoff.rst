Top clock tree, routing and first whole sign-off
================================================

Run 18 takes the top of commit ``ac25e9f`` from placement through its clock tree, routing and GDS, on the
partition views of run 15, and runs the top's first whole sign-off on it. Run 19 is the sign-off of the
top after the fixes below.

Clock tree and routing
----------------------

The core root splits into one branch for the four partitions' ``clk`` pins and one for the top's
registers. Delay buffers go in front of whichever branch is early until the partitions' registers (pin
arrival plus the tree inside the view, 1.68 ns slow) sit within 30 ps of the top's register mean at the slow
corner. In shift the register and TAP roots are delayed to meet the core root, which took the hold cells
from 1.61% to 0.05% of the cell area. On Metal2 to Metal5 the corners where the two arms meet ran short of
horizontal tracks (about 600 wires go to the partitions' pins there): 18,000 tracks of overflow with the
partition's layer adjustments and 17 without them. The top therefore routes signals on Metal2 to
TopMetal2, between the power straps, with 0 overflow. An antenna diode stands beside every partition input
and every gate on a partition output (792 diodes), since the partition's abstract carries no antenna
figures.

.. list-table::
   :header-rows: 1

   * - Root, after routing
     - Slow
     - Fast
   * - ``core_clk`` registers
     - 2.490 to 2.603 ns, spread 0.113 ns
     - 1.073 to 1.131 ns, spread 0.058 ns
   * - Partitions' ``clk`` pins plus the views' trees
     - 0.776 + 1.679 ns, 0.092 ns before the registers' mean
     - 0.350 + 0.718 ns, 0.042 ns before
   * - ``reg_clk``, ``tck``
     - 2.757, 2.758 ns
     - 1.174, 1.202 ns

First whole sign-off
--------------------

Run 18 passed 21 checks and failed six::

    FAIL  crossings    11 of 12 items passed
            fail reset/core_rst_n: core_rst_n to u_core_clock.pulse_window[1]: stage 1 of 2 ... must feed one
            flip-flop of its own clock and nothing else ... trst_n to u_tap.data_shift[0] ...
    FAIL  lvs          1 of 3 items passed
            fail gds/cells: 6 cells differ between the GDS and the database: u_part_lr (frp_partition) is not at
            (718.08, 553.77) in the GDS ...
    FAIL  slack        86 of 90 items passed
            fail setup/func/slow_1p08V_125C: -0.007941 ns ... u_datapath.u_estimator.gate[0] ... to ...gate_angle[15]
            fail recovery/capture/slow_1p08V_125C: -0.10906 ns ... core_rst_n to u_datapath.u_angles.angle[55][15] ...
    FAIL  ir           0 of 2 items passed
            fail drop/VDD: 1.1851 % (at most 1), 14.2 mV at clkbuf_leaf_517_clk_register6028 (2858.86, 1197.84)
    FAIL  equiv        5 of 6 items passed
            fail macros: 32 of 484 macro inputs differ from the synthesised netlist: u_part_rr/scan_in[0] ...
    FAIL  rtl          4 of 6 items passed
            fail registers: 83 of 4013 registers' next states differ from the RTL: u_datapath.u_derotator.stage_valid[1] ...

.. list-table::
   :header-rows: 1

   * - Miss
     - Cause
     - Fix
   * - crossings
     - The clock controllers' flops and the TAP controller take their raw reset on purpose, and the check
       reads each pair of them as a synchronizer.
     - Two ``other`` entries in the top's configuration name them, with the reason: the controllers' flops
       hold their reset value after a release while scan_en is low, and IEEE 1149.1's TAP leaves
       Test-Logic-Reset or Run-Test/Idle after a release next to a tck edge, reading no shift register.
   * - lvs
     - The GDS merge got the partition's LEF by a relative path, which the DEF reader takes from the DEF's
       folder and skips without an error when it isn't there, so each mirrored copy was placed from its GDS
       cell alone, an outline away.
     - LEF paths are made absolute and required (commit ``27de3b9``). The LEF also states ORIGIN 0 0 (commit
       ``5c7d7b1``), which was first taken for the cause and, tried alone afterwards, is not.
   * - slack, recovery
     - The resets' input delays counted from the registers' mean arrival, which kept 2.5 ns of clock latency
       in a path that ``-ignore_clock_latency`` should bound alone.
     - They count from the clock's source (commit ``e45b544``).
   * - slack, setup
     - Sign-off's extraction read the estimator path 0.33 ns worse than the flow's.
     - Setup is repaired on the extracted wires with 0.4 ns in hand (commit ``3944d25``).
   * - ir
     - One pair of TopMetal2 rows fed the horizontal arm's cells up to 1.4 mm from the vertical arm.
     - Six pairs fill the arm (commit ``b90667b``).
   * - equiv, rtl (macros)
     - Each partition's scan_in comes from its chain's lockup latch in the netlist and from the top's port
       in the RTL.
     - The partitions' scan_in pins are held at 0 with scan_en, since only scan reads them.
   * - rtl (registers)
     - Synthesis joins registers of the derotator's last stages and of the broadcast that hold equal values
       from reset on, which the register-by-register comparison cannot pair.
     - Listed under ``[[retimed]]``. The equivalence checker proves the top's routed netlist equal to the
       RTL as a whole.

On the rebuilt top (run 19), sign-off's slack (90 of 90), ir, crossings, equiv and rtl checks pass.
Run 18's DRC was stopped unfinished once these fixes were made, and run 19 checks the fixed top whole.
