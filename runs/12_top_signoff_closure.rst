Top sign-off: TopMetal2 spacing, scaled parasitics and a random start
=====================================================================

Runs 20 to 28 take both levels through ``make signoff`` four times. The first (runs 20 and 21, commit
``a5ccb03``) holds the first whole top sign-off that ran to its verdict. Each later one carries the fixes
for what the one before found, and the last (runs 27 and 28, commit ``c129b66``) is the one that the README
reports.

Partition run before the top
----------------------------

The top's whole sign-off of run 19 had ended its lvs in an error that the record of that run missed::

    ERROR lvs          10 of 11 items passed, 865 s
            error inside/frp_partition: nothing shows that this macro is clean: give its SPICE as netlist,
            or give its gds and sign that off first

The partition's passing run 17 had judged a GDS streamed before the LEF paths were made absolute, and the
stream of commit ``27de3b9`` changed the file. The top takes a partition as clean only from a passing run
on the same GDS, so the partition was signed off again first (run 20, SIGNOFF PASS, 28 checks, the same
figures as run 17). The same rule gave the partitions no power in run 19's top IR: with no matching run,
sign-off counts a partition with what its Liberty states, which is nothing. In run 21 each partition
counted with its own run's 89.08 mW, 391.4 mW in all, and the top's static drop was 0.72% on VDD and
0.73% on VSS against 1.0%. The 'tool:' row that blamed the command for the 0 W was wrong and is gone.

TopMetal2 spacing
-----------------

Run 21 passed 29 checks and failed drc on six markers of the kit's rule TM2.bR::

    FAIL  drc          3 of 4 items passed, 2001 s
            fail rule/TM2.bR: 6 of '5.25. TM2.bR : Min. space of TopMetal2 lines if, at least one line is
            wider than 2.5 um and the parallel run is more than 50.0 um is 5.0 um' at (1427.78, 1196.30) ...

Each marker is a signal wire on TopMetal2 running 2.59 µm below one of the horizontal arm's 8 µm supply
rows, for 57 to 182 µm. The rule asks for 5 µm beside a line of 5 µm or wider, and the router knows only
the LEF's 2 µm. The arm's rows are now 4.8 µm wide at the same 28 µm pitch (commit ``b708cc4``), so the
rule no longer applies. The rows at the north and
south edges stay at 8 µm, and no signal wire on TopMetal2 comes within 15 µm of them. Run 25's drc passed, and the top's
drop rose to 0.78% on VDD and 0.81% on VSS.

Setup and hold as sign-off extracts them
----------------------------------------

Run 21's setup slack in sign-off was +0.011 ns, on the estimator's ``gate[0]`` to ``gate_angle[15]``,
where the flow had read +0.32 ns. The path runs through a ``nand4_1`` that drives 64 fF with a 1.17 ns
slew and a ``nor4_1`` with 1.07 ns, and sign-off takes the kit's capacitance 1.12 times at the slow corner
and 0.88 times at the fast one, against the flow's nominal extraction. Flat timing, rerun by hand on
run 21's files with sign-off's top extraction in place of the flow's, found fast-corner hold misses of up
to 0.027 ns at input pins in shift and capture (``scan_in[28]`` to ``u_datapath.u_angles.angle[5][13]``,
``sample_left[6]``, ``result_ready``). ``make signoff`` had given flat timing the flow's top extraction,
so it read +0.006 ns there.

The top's route stage now repairs late timing on a copy of its extraction scaled by 1.12 and early timing
on one scaled by 0.88 (commit ``51d8e5e``), and ``make signoff`` gives flat timing sign-off's extraction of
both levels.

.. list-table::
   :header-rows: 1

   * - Top
     - Run 21 (``db2d247`` layout)
     - Run 25 (``a7f3b98``)
   * - Flow, after repair
     - +0.322 ns setup, +0.052 ns hold (nominal)
     - +0.217 ns setup, +0.045 ns hold (scaled)
   * - Sign-off slack
     - +0.011 ns setup, +0.038 ns hold
     - +0.367 ns setup, +0.067 ns hold
   * - Flat timing, sign-off's extraction
     - +0.010 ns setup, −0.027 ns hold
     - +0.155 ns setup, +0.062 ns hold
   * - Hold cells at the top
     - 351 (0.69%)
     - 537 (1.09%), 0.62% of the die's cell area
   * - drc
     - 6 TM2.bR markers
     - pass

Random start at the top
-----------------------

Run 25 then failed only gatesim, in every run from its random start seed 3::

    FAIL  gatesim      11 of 22 items passed, 917 s
            fail final/test=workload: fails from seed3: %Error: lag_lane.sv:159: Assertion failed in
            frp_tb.dut.u_u_part_ll.g_lane[0].u_lane.g_macro[1].single_access

The RTL bench failed the same way from Verilator's random starts with seeds 2, 3, 6, 9 and 17, at the first
clock edge (3 ns). The bench released the resets for the first 0.5 ns and then asserted them, to give every
asynchronous reset a falling edge. When the top's core reset synchronizer starts low, that edge ends
there, and a partition's own synchronizer that starts high keeps its random value until the first clock
edge clears it, which is also the edge at which the assertion samples it. In silicon the reset is a level
and clears it at once. The bench now holds ``test_mode`` for the first nanosecond, in which every reset is
taken straight from its port, so the edge reaches every flop (commit ``9c9a079``). All five seeds pass, as
do the eleven listed runs in Verilator and the team simulator from X and from a random start.

The unloaded buffer
-------------------

The partition's ``rebuffer1082``, added by the placement's setup repair, lost every load to later repairs,
and flat timing counted its empty net in each copy as four unannotated drivers. Three ways of taking it
out were tried:

.. list-table::
   :header-rows: 1

   * - Where it goes
     - Result
   * - After placement's repair and after each later repair
     - The placement that followed changed, and the partition's overflow rose from 39 to 113 tracks, so
       this was not kept.
   * - After detailed routing (commit ``1b90847``, run 26)
     - The views and the top's DEF stayed byte for byte, but the wire to the buffer's input stayed as a
       Metal1 stub below the minimum area: sign-off failed routing (``rules/Min_Area/Metal1`` on
       ``_02536_``) and drc (``M1.d`` at 1271.52, 330.96).
   * - After the post-route repair, inside its incremental routing, with its input net's wire taken up
       (commit ``c129b66``, run 27)
     - The net is routed again. The partition's flow timing (+0.375 ns setup, +0.206 ns hold slow,
       +0.072 ns fast), overflow (39 tracks) and 0 router violations are as before, and its views move
       in the fifth decimal. Sign-off passes.

Mutant survivors
----------------

The SRAM model of the bench now checks the macro clock against the core clock, no access during a core
reset, one access a cycle, one macro a cycle during a dump, and March C- order and backgrounds on the BIST
port (commits ``9337f46`` and ``9bd011d``). That killed top survivors 1 and 20 and partition survivors 8,
13, 107 and 108, each also applied by hand to a copy of the RTL and seen to fail. The survivors left were
worked through and no port or macro pin shows them: top 22 and partition 10 (reset multiplexers that only
differ in test mode or by two cycles in reset), top 25 (the receiver realigns its seen copy of the inverted
toggle), top 90 (STATUS.idle one core cycle late, which no port can time), top 108 (lags issued in another
order within a frame, all indexed by lag), top 111 (the engine reaches IDLE within two edges of a reset),
partition 91, 104 and 105 (enables high with no read or write, which changes power alone). Partition 95
(operands loaded every cycle) would show only at the partition's own pins, which the top holds between
pairs.

Last run
--------

Runs 27 and 28 (commit ``c129b66``): the partition signs off (SIGNOFF PASS, 28 checks), and every project
script passes on the final files, flat timing included (+0.134 ns setup, +0.068 ns hold, 0 unannotated
drivers). The top passed 28 checks (slack +0.135 ns setup and +0.067 ns hold, drc, lvs, gatesim, ir at
0.79% and 0.81%) and failed two, both new with this layout, whose placement moved when the partition's
views changed in the fifth decimal::

    FAIL  crossings    13 of 14 items passed
            fail reset/core_rst_n: trst_n to u_tap_reset.u_release.stage[0]: stage 1 of 2 ... must feed one
            flip-flop of its own clock and nothing else, and feeds scan_lockup_1_0, u_tap_reset.u_release.stage[1]
    FAIL  electrical   36 of 37 items passed
            fail port_buffers: 1 ports meet logic with no buffer or pad between: trst_n

The chain order put the TAP reset synchronizer's first stage last in chain 1's TCK run, ahead of the
lockup latch, and the post-route repair hung ``u_tap.tdo`` and ``u_tap.tdo_en`` straight on ``trst_n``.
Neither was checked by the flow. Fixes are written on branch ``top-fix-attempt`` (the chain order keeps a
synchronizer's stages together, and any input port that meets a flop gets a buffer after the repair) but
were not run through the flow and sign-off before this landed, so both misses stand in signoff/pending.

What was not checked
--------------------

Run 23's drc was stopped, since run 25 judged the same GDS. Density is left out by sign-off ("density was
not checked"). The top's rows at the north and south edges were not narrowed, and only the DEF shows that
no wire runs beside them.
