First whole sign-off of the partition
=====================================

The routed partition of run 12 (flow of commit ``0bd1ba8``, its GDS streamed by ``make
frp_partition-gds``) went through the whole sign-off, ``signoff run signoff/frp_partition.toml``, in 19.5
minutes. 25 checks passed, among them slack in every mode and corner (setup +0.147 ns, hold +0.035 ns),
electrical, clocks, crossings, equivalence with the synthesized netlist and with the RTL, LVS, antennas,
the grid and static IR drop, placement, routing, coverage and mutants. The verdict lines are in
``runs/signoff/frp_partition_first_run.txt``.

.. code-block:: text

   FAIL  structure    5 of 6 items passed
         fail drivers: 8 nets with drivers that can fight not listed under [[allow]] what = "drivers": scan_out[0], ...
   FAIL  gatesim      20 of 22 items passed
         fail synth/test=reset_all,...: fails from ones: %Error: input_stage.sv:147: Assertion failed in
         frp_tb.dut.u_datapath.u_input.no_overflow
   FAIL  drc          3 of 4 items passed
         fail rule/NW.b1: 2 of '5.1.NW.b1 : Min. PWell width between NWell regions (different net) is 1.8 um'
         at (396.40, 983.97) in frp_partition, (396.37, 906.01) in frp_partition
   ERROR record       runs/signoff.csv has no row for frp_partition
   SIGNOFF FAIL frp_partition (not signed off): 25 passed; failed: gatesim, structure, drc, record

Causes and fixes:

- structure: the scan stitch removed a scan output's RTL tie only when the tie drove the port directly.
  Synthesis had buffered each tie, so a buffer and a net named after the port stayed behind, and the
  netlist written from the layout showed each scan output with two drivers. The stitch now removes the
  dead chain back to the tie (commit ``dfbef74``).
- gatesim: from an all-ones start, ``+test=reset_all`` let the design clock for up to 60 cycles with its
  resets released, and the RTL's own invariant checks fired in that unreachable state. The run now holds
  the resets from power-up and still starts from a random state (commit ``963740a``).
- drc: two NW.b1 markers in lane 2's channel between its macros, where rows of different orientation meet
  beside the macro halo. Not yet fixed; listed in signoff/pending.
- record: the first run had no row in runs/signoff.csv. A second whole run with ``--record`` follows the
  two fixes.

Figures of this run: 23,519 synthesized cells, 410,970 µm² of cells in a 1,571,300 µm² core, 1.73 m of
signal wire, 89.5 mW over the steady correlation window of the workload (15,593 to 27,512 ns). Static IR
drop passed at the partition's 0.6% share, with the supply fed at its 71 TopMetal1 pin shapes on the north
edge.

Second whole run
----------------

After both fixes the partition was routed again and signed off with ``--record`` (flow of commit
``fdd9689``, 20 minutes). 26 checks passed, gatesim and structure among them, and the run wrote
``runs/signoff.csv``, which the sign-off command generates and which is committed as written. The verdict
lines are in ``runs/signoff/frp_partition_second_run.txt``.

.. code-block:: text

   FAIL  electrical   29 of 37 items passed
         fail capacitance/func/slow_1p08V_125C: 2 pins over; worst load_slew8854/X 335.7 fF (at most 300),
         load_slew8878/X 319.3 fF (at most 300)
   SIGNOFF FAIL frp_partition (not signed off): 26 passed; failed: electrical; open: drc

The placement moved a little once the dead tie buffers were gone, and two repair buffers now drive more
than the kit's 300 fF at the slow corner. This and the two NW.b1 markers stand in signoff/pending.
