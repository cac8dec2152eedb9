Revision 3, the all-layer base: release 1.3
===========================================

Release 1.2 carried revision 2 as patches on a copy of the revision 1 sources, on a layout whose new path ran
over five spare clusters. Revision 3 puts revision 2's function into the sources themselves, moves the
identity to IDCODE 0x3F4A0001 and ID 0x46520200, lays the top out afresh on 1.1's floorplan and measures the
power at the full rate and at the receiver's 5 MS/s. The partition is 1.1's. Release 1.3 is the 1.1 partition
with the revision 3 top.

The whole ``make signoff`` from an empty build folder at commit ``ccbcdbe`` (runs 69 and 70) gave SIGNOFF PASS
for ``frp_partition`` (30 checks) and ``frp_top`` (31 checks, the record compared), with the partition's GDS
matching 1.1's layer digests, and every project script passed on the final files, the workload at 5 MS/s on
the RTL and on the final netlists among them ("signoff: every part passed", 62.5 minutes). The top's DEF of
that build is byte for byte the one of the dev build's run 68. ``make antenna-strict`` on its top GDS found
0 violations (22.6 minutes at four threads, alongside the sign-off), and CI passed on a clean clone at
``ccbcdbe`` with an empty HOME in 21.1 minutes, also alongside it. The release runs on the same build (runs 71
and 72) give SIGNOFF PASS for both levels (30 and 31 checks, the record compared; 11.0 and 28.7 minutes).

What changed
------------

- Sources. eco/'s two patches are applied to rtl/ and tb/ as they were, so ``DUMP_COUNT`` reads and clears as
  in revision 2, and the ``dump_count`` bench run joins the other eleven in both design files. The identity
  values live in the register block and TAP controller, and the package's unused identity constants are gone.
  The partition's synthesized netlist is byte for byte 1.1's.
- Bench. The package keeps the fixed identity fields, and every run takes ``+idcode_version=3
  +id_revision=0200`` from the design files. ``tb/run_verilator.sh "+test=tap"`` without them fails (``no
  +idcode_version given``, ``BENCH FAIL tap``), and with revision 2's values it fails on this RTL (``IDCODE
  after trst_n reads 3f4a0001, expected 2f4a0001``). The netlist MBIST runs take the values from make; on
  release 1.2's netlists they pass with 2/0101 and fail with 3/0200. Coverage and mutants hold at both levels
  (top 99.1% of lines and 97.1% of branches, mutants 28 of 30 and 19 of 20; partition 100% and 100%, 30 of 30
  and 20 of 20).
- Partition. The partition rows of 1.1's layer digests stay in main (doc/releases/release_1_1_layers.txt),
  and ``make frp_partition-release-layers`` compares the rebuilt partition GDS with them before the top's
  floorplan reads its views. It matches on every build of this record, and on a copy with one cell moved by
  0.48 µm it fails on 10 of 41 lines.
- Top. The normal flow runs from synthesis to sign-off on 1.1's floorplan scripts, and ``make
  abstract-check`` finds the hand-off LEF's outline, 296 pins, 306 pin shapes and their order on every edge
  equal to the record of 1.1's top abstract. Each identity partner drives a net of its own with no load, and
  the route holds obstructions over their output pins on Metal1 and Metal2 until detailed routing ends.
  ``make identity-check`` finds 31 partners with their own nets and 0 pins covered; on 1.2's layout it fails
  (31 partners without a net, 8 pins covered, ID bit 0's under Metal2 of ``_00794_``).
- Revision 2's change stage, patches, make include, sign-off configuration and pending row left main. Its
  general tools stay with their tests, renamed where they named revision 2 (flow/top/held_route.tcl,
  flow/top/change_final.tcl), and ``make read-clear-paths`` times the read-clear path with
  flow/top/changed_paths.tcl.

Misses found on the way
-----------------------

The top's scan chains. The new placement put the four stages of ``u_reg_ack_crossing``'s settle
synchronizer into two segments, and the rule that keeps a synchronizer's stages together in a chain then left
stage 3 on no chain, its scan input still on its own Q. The hand-off's chain trace found it (run 64). Once a
later stage was allowed to keep its own place (``add3f6d``), sign-off's crossings check found the next case:
``u_mbist_done_crossing.u_toggle_sync.stage[1]`` ended one segment and fed its lockup latch, with stage 2 in
another (run 65). Every stage of a synchronizer now goes into the part of its first stage before the
segments are ordered (``7f112d6``), and the placement stops on a scan flop on no chain or on a stage not
followed by the next. Both stops were seen to fail on a copy of the placed database with one chain link
broken.

The global route after the routed repair. The repair sized every path under 0.4 ns, upsizing 1,757 cells,
and the incremental global route after it left 12 gcell edges over capacity at the arms' junction, which the
route checks fail (run 66). Four variants of the route stage ran from the same clocked database (run 67). A
hundred rerouting passes left the same 12 edges, a 0.2 ns margin sized 816 cells and left 1, and a 0.1 ns
margin sized none and routed with no overflow. The repair now sizes only below 0.1 ns (``d0bfed6``).

The sign-off record. The new top's figures moved beyond 2% of 1.1's (wire, endpoints, slack), so the top's
rows of runs/signoff.csv were written by a whole sign-off with ``--record`` (run 66) and, after the repair
change, by a run of the timing, size, placement, routing, power and constraint checks with ``--record`` (run
68). The partition's rows gained the bench's new steady-window figures the same way.

Before and after
----------------

1.2 is runs 60 to 63 (commit ``67149fc``, record 17_revision2); 1.3 is runs 69 to 72 (commit ``ccbcdbe``). Timing is sign-off's
unless a row says otherwise.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.2
     - 1.3
   * - Top setup, func / shift / capture / mbist (slow)
     - +0.335 / +0.352 / +0.335 / +0.335 ns
     - +0.233 / +0.860 / +0.233 / +0.233 ns
   * - Top hold, func / shift / capture / mbist (fast)
     - +0.077 / +0.077 / +0.061 / +0.077 ns
     - +0.079 / +0.079 / +0.067 / +0.079 ns
   * - Partition setup and hold (1.1's layout)
     - +0.447 ns, +0.047 ns
     - +0.447 ns, +0.047 ns
   * - Flat across the hierarchy, setup / hold (every mode, sign-off's parasitics)
     - +0.312 / +0.064 ns
     - +0.233 / +0.070 ns (shift, fast)
   * - Read-clear path, the count register's D inputs (flow), setup slow / hold fast
     - +0.269 / +0.319 ns; +0.335 ns in sign-off, the block's worst setup path
     - +0.878 / +0.245 ns; not the worst path in sign-off
   * - Fill's bound on the top's func setup (``make fill-bound-frp_top``)
     - +0.335 to +0.190 ns (−0.144), on the read-clear path
     - +0.233 to +0.150 ns (−0.083), on the worst path; every path, the read-clear one included, keeps at least +0.150 ns
   * - Density, global / lowest 800 µm window (merged top GDS)
     - Metal1 41.90 / 39.98%, Metal2 35.82 / 28.95%, Metal3 36.81 / 31.29%, Metal4 45.97 / 34.58%, Metal5 55.45%, TopMetal1 51.68%, TopMetal2 46.54%, Activ 35.46%, GatPoly 23.39%
     - Metal1 41.90 / 39.98%, Metal2 35.85 / 29.26%, Metal3 36.81 / 31.32%, Metal4 46.00 / 34.89%, Metal5 55.44 / 44.96%, TopMetal1 51.77%, TopMetal2 46.07%, Activ 35.46 / 35.03%, GatPoly 23.40%; sign-off ``drc`` passes
   * - IR, top at the workload (sign-off) / at 1.25 times (project script)
     - 0.77% / 0.961%
     - 0.78% / 0.978%
   * - Global-route overflow (every global route of the route stages)
     - 0
     - 0 (12 gcell edges at the repair's old 0.4 ns margin, run 66)
   * - Cells, top (synthesis / routed without fill)
     - 24,490 (patched RTL) / 30,163
     - 24,500 / 30,005
   * - Top wire (sign-off)
     - 2,185,257 µm
     - 2,222,764 µm
   * - Hold cells, share of the die's cell area
     - 0.44%
     - 0.45% (top 0.69%, partition 0.38%)
   * - Scan chains / scan wiring
     - 453 to 454 flops / 1.24%
     - 452 to 455 flops / 1.36%
   * - Stricter antenna deck on the top GDS
     - 0 violations (22.7 min)
     - 0 violations (22.6 min)
   * - Power at the workload, sign-off (typical, full rate)
     - 394.86 mW
     - 394.59 mW
   * - Power split, top at full rate (project script): internal / switching / leakage / partitions
     - not measured
     - 26.90 / 7.82 / 0.006 / 358.33 mW; clock 8.70, sequential 24.99, combinational 1.03 mW
   * - Power at 5 MS/s, top / partition (project script)
     - not measured
     - 210.86 / 44.31 mW; split in the plan's power section
   * - Top mutants, all / control (sign-off)
     - 93.3% / 95.0% (survivors 22, 25, 109)
     - 93.3% / 95.0% (survivors 22, 25, 109)
   * - CI, clean clone with an empty HOME
     - 23.5 min (``67149fc``)
     - 21.1 min (``ccbcdbe``), run beside a whole sign-off

The worst setup path. Sign-off's worst setup path of the top is now
``u_datapath.u_input.read_pointer`` to ``u_datapath.u_derotator.entry_angle[0]``, the input stage's read
pointer into the derotator's angle lookup, at +0.233 ns, 102 ps under 1.2's worst. The cause is the routed
repair's margin: at 0.4 ns it sized this and 1,756 other cells up and gave +0.424 ns (run 66), but left the
junction's global route over capacity; at 0.1 ns it sizes none, and the path keeps what placement and the
clock tree gave it. The read-clear path, which set 1.2's worst, now lies in the register block with its own
placement and keeps +0.878 ns in the flow's timing. Every mode and both corners keep positive slack, flat
timing agrees, and the fill bound leaves +0.150 ns.

Runs
----

- Run 64 (``a15e934`` and ``480b091``): the first route of the revision 3 top; the hand-off's chain trace
  stopped on a scan flop on no chain.
- Run 65 (``add3f6d``): the trial ``make signoff`` on the dev build. The partition passed (30 checks); the top
  failed crossings, and gatesim, power and ir because the bench's plusargs landed while it ran.
- Run 66 (``7f112d6``): the top's whole sign-off with ``--record``: SIGNOFF PASS (30 checks), setup +0.424
  ns, hold +0.066 ns. Every netlist simulation, both 5 MS/s runs and the power baseline passed on it; the route
  checks failed on the incremental global route's overflow.
- Run 67: the four route variants of the repair's margin and passes, judged at the incremental global route.
- Run 68 (``d0bfed6``): the route at the new margin, and sign-off's timing, size, placement, routing, power
  and constraint checks with ``--record`` (setup +0.233 ns, hold +0.067 ns).
- Runs 69 and 70 (``ccbcdbe``): the whole ``make signoff`` from an empty build folder; every part passed.
- Runs 71 and 72: the release runs on the build of runs 69 and 70.

Excerpts of the sign-off reports are in runs/signoff/ (``frp_partition_release_1_3.txt`` and
``frp_top_release_1_3.txt``).

Not run or not checked
----------------------

- Six of the twelve bench runs (workload, both stalls runs, fullscale, framing, rotation) need the identity
  plusargs but would pass with any values.
- The power candidates' savings are first-order estimates, not measurements. The timer's macro power is
  low against the Liberty's access energies (above), and sign-off's is the same.
- The 5 MS/s workload holds the data ports between pairs; a source that toggled them while idle would cost
  the 64 pin registers more.
- Crosstalk is not analysed.
- ``DUMP_COUNT``'s wrap at 65,535 dumps is not simulated.
- The record of 1.1's top abstract was written from the 1.1 top in the build of ``67149fc`` (release 1.2's
  build), whose GDS matches 1.1's layer digests, not from a build at 1.1's own commit.
