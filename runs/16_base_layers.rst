Base layers for metal-only changes: release 1.1
===============================================

Release 1.0 had no spare gates, its identity codes were folded into logic, and it was handed off unfilled.
This release changes the base layers once to remove all three, fixes the flow's listed weaknesses at their
cause, and is signed off again by a whole ``make signoff`` from an empty build folder (runs 53 and 54, commit
``ec1ad4c``) with the kit's density rules on at the top, and by the release runs 55 and 56.

The partition's whole sign-off gave SIGNOFF PASS (29 checks). The top's failed on one item alone: the pending
row that listed the density rules had nothing left under it ("nothing fails under the pending row
frp_top:drc: remove the row"). With the row removed (commit ``a1cef8b``, which changes no built file), the
top's sign-off of the same build gave SIGNOFF PASS (31 checks, the record compared). Every project script
passed in the whole run. The release runs give SIGNOFF PASS for the partition (30 checks) and the top (31
checks).

What was added
--------------

Spare cells. Each level has clusters of 15 spare gates (two each of NAND2, NOR2, inverter and buffer, one
each of AND-OR-invert, OR-AND-invert, 2:1 multiplexer and XOR2, one tie-high and two tie-low cells) on a grid
of about 150 µm over its rows, lane channels included: 43 in a partition and 36 in the cross. The plan named
one tie-low cell a cluster. The kit's Liberty allows a fanout of 8 on every output, and the cluster has 16
low inputs, so each of its two rows has its own tie-low. The partition's route stage removes buffers and
inverters without a load, and a first run stopped there on the spares' open outputs. The removal now passes
over dont_touch cells, and every stage from placement on compares the spares with the record that placement
wrote. ``make spare-check-LEVEL`` holds the placed and routed DEF to the same record::

    43 clusters, 645 spare cells, 5461 um2, beside 28310 other standard cells
    largest distance to a cluster centre: 114.0 um
    645 recorded spares, 0 faults
    SPARES PASS

It was seen to fail on a removed, a moved and a resized spare (tests/scripts/test_spare_check.py), and the
stage check on a small block (tests/scripts/test_spare_faults.py).

Identity bits. The IDCODE's version and manufacturer bits and the ID register's low half come from 31 kept
tie cells, each with a partner of the other value 1.92 µm away. The values are unchanged, the testbench reads
both, and equivalence and sign-off's rtl check pass. Synthesis no longer folds these constants, and the top's
synthesized netlist came out 4.7% smaller (25,599 to 24,403 cells), because the mapping changed throughout.
A trial on a copy of the routed top moved version bit 1 to its partner with Metal1, Metal2 and Via1 alone, and
``make identity-check`` then read version 3. Of the 31 nets, 14 reach their load over Metal3 too, so a real
change must keep that wire and move only its end at the tie cell.

Metal and Activ fill. flow/fill.tcl draws metal fill into each level's database at the end of its route
stage, with the kit's fill rules in flow/fill_rules.json, and scripts/fill_gds.py adds Activ fill to each
GDS. Three attempts at the top's density:

.. list-table::
   :header-rows: 1

   * - Attempt
     - Metal2, global / lowest window
     - Metal3, global / lowest window
     - Cause of the shortfall
   * - The platform's fill rules (2 × 5 µm shapes, 1 µm from every wire)
     - about 21% to 28% on Metal2 to Metal5
     -
     - shapes too large and too far from wires for the gaps of a routed block
   * - The kit's rules, four shape sizes, keep-outs cut out after filling
     - 31.1% / 24.4%
     - 32.9% / 26.8%
     - every shape that touched a clock or pin keep-out was removed, and nothing filled the gap again
   * - Keep-outs drawn before filling, shapes from 4 × 5 down to 1 × 1 µm
     - 35.82% / 28.95%
     - 36.81% / 31.29%
     - met

The macros were not the cause: they carry 37.1% Metal2 and 40.5% Metal3 of their own. Outside them the
partition had only 28.8% and 29.8%. Each layer of the final top GDS (scripts/density_report.py, which
combines drawn and fill shapes as the kit's deck does, over the layout's extent of 7,260,336 µm²):

.. list-table::
   :header-rows: 1

   * - Layer
     - 1.0, unfilled
     - 1.1
     - Lowest 800 µm window
     - Kit's rule (global; window)
   * - Activ
     - 34.54%
     - 35.46%
     - 35.03%
     - 35 to 55%; 25 to 65%
   * - GatPoly
     - 23.46%
     - 23.39%
     -
     - at least 15%
   * - Metal1
     - 29.25%
     - 41.90%
     - 39.98%
     - 35 to 60%; 25 to 75%
   * - Metal2
     - 17.60%
     - 35.82%
     - 28.95%
     - 35 to 60%; 25 to 75%
   * - Metal3
     - 21.32%
     - 36.81%
     - 31.29%
     - 35 to 60%; 25 to 75%
   * - Metal4
     - 20.12%
     - 45.96%
     - 34.56%
     - 35 to 60%; 25 to 75%
   * - Metal5
     - 16.99%
     - 55.45%
     - 45.15% (highest 61.44%)
     - 35 to 60%; 25 to 75%
   * - TopMetal1
     - 50.39%
     - 51.68%
     -
     - 25 to 70%
   * - TopMetal2
     - 4.94%
     - 46.54%
     -
     - 25 to 70%

Activ passes by 0.46 points of the die, about 33,000 µm². The gaps off every cell outline are 2.4 to 3.8 µm
wide, where the kit's 3.4 µm Activ square does not fit with its spacings, so the fill uses 2 µm squares.

Sign-off's extraction does not see metal fill: OpenROAD's extraction of a filled DEF and of the same DEF
without fill gave the same SPEF. The flow's own extraction does see it, so the flow's reports, the
partition's timing views and the hand-off SPEFs include it. ``make fill-bound-LEVEL`` times every mode at
both corners with the fill left out and with every fill shape as a grounded wire, which couples more than
floating fill:

.. list-table::
   :header-rows: 1

   * - Level (run)
     - Worst setup, without fill
     - Bounded
     - Worst hold, without fill
     - Bounded
   * - Partition (53)
     - +0.447 ns (func, slow)
     - +0.341 ns (−0.106)
     - +0.031 ns (fast)
     - +0.036 ns
   * - Top (54)
     - +0.348 ns (func, slow)
     - +0.344 ns (−0.004)
     - +0.061 ns (capture, fast)
     - +0.065 ns

These are OpenROAD's own extraction and timing of the final DEFs, which read the partition's setup as
sign-off does (+0.447 ns) and its fast-corner hold 16 ps lower. The partition's bound includes the top's
TopMetal fill over all four copies. Grounded fill never made hold worse here, but it slows the data paths as
well as the clocks, so for hold this is an estimate rather than a bound. With grounded fill on the clock nets
alone, the partition's fast hold stayed at +0.039 ns in an earlier trial. The top's fill sits mostly in the
cross's spare room and on TopMetal1 and TopMetal2, away from its critical paths, hence its small change.

Flow weaknesses, fixed at their cause
-------------------------------------

Mode leftovers. One procedure (``read_mode`` in flow/common.tcl) clears all case analysis before a mode's
constraints are read and then compares what is in force with what that mode's constraints set alone,
recorded once per level. Every repair round at both levels goes through it. ``make mode-leftovers`` reads
shift over func without it and sees 12 macro pins too many, and with it every round as recorded. Contrary to
what the 1.0 record expected, this changed no layout: the top keeps its modes apart already, and the
partition's shift rounds did not act on the macro pins.

Global-route overflow. tools/route_overflow.py reads every congestion table of a route log, and every line
by which an incremental global route ends with edges over their adjusted capacity, and fails on any. It
found what the run table had missed: the 1.0 layout, rebuilt at ``47f5fcf`` (run 47), has 8 edges over
capacity on Metal3 in the top's first global route, although runs 44 and 46 list 0. The causes, each fixed:

- Rows beside the vertical arm's east edge ran one site past a gcell line, into the gcell column that the
  partitions' abstracts mostly close. Each pin there forced a wire into a column of two free tracks. The
  rows now stop at that line (flow/top/partitions.tcl).
- The setup repair on the extracted wires put 1,000 to 1,500 buffers into the routed junction of the arms,
  and its incremental route ended over capacity. That repair now sizes cells only (flow/top/route.tcl).
- With spare clusters in place, the partition's first global route had single edges one track over, at
  places that moved with every placement. Metal2 and Metal3 keep about one track more per gcell (0.6 and
  0.45 in place of 0.65 and 0.5).

Port nets. In run 28 the top's post-route hold repair moved ``u_tap.tdo`` and ``u_tap.tdo_en`` straight
onto ``trst_n``, and since then the route stage put a buffer back between the port and its flops. Every
repair round at both levels now marks the ports' own nets dont_touch instead, so no repair moves a load onto
a port's net or takes its buffer away, and the put-back is gone. Sign-off's port buffer check passes.

Top IR drop. The worst drop sits at the far east and west ends of the horizontal arm. Its current runs along
the arm's TopMetal2 rows to the vertical arm, then down that arm's full-height TopMetal1 straps to the edge
rows. Those straps were counted from the die's west edge at a 40 µm pitch, so how many fell inside the arm
depended on where its edges landed. At the 62% outline the arm lost one strap of each net (at x = 1645 and
1665 µm), which is about half the rise from 0.84% to 0.95%. Removing just those two straps from run 31's
layout raised its drop from 11.47 to 12.3 mV on VSS. The other half is placement: the horizontal arm's power
rose from 19.15 to 20.49 mW and its mean distance from the vertical arm from 789 to 842 µm. The vertical arm
now has its own straps, three of 24 µm a net, centred on it (flow/top/pdn.tcl).

.. list-table::
   :header-rows: 1

   * - Top IR drop, worst rail
     - Run 31 (``5743ce8``)
     - Run 44 (1.0)
     - Run 54 (1.1)
     - Limit
   * - At 1.25 times the workload (``make metrics-ir``)
     - 1.052%
     - 1.188%
     - 0.961% (VDD)
     - 1.25%
   * - At the workload (sign-off ``ir``)
     - 0.84%
     - 0.95%
     - 0.77%
     - 1.0%

The run 31 and run 44 figures were reproduced from rebuilds of their commits. The grid figures rest on
PDNSim, which models each wide TopMetal1 strap as two chains of nodes that join only near the horizontal arm,
so cells beside the south taps read about 9 mV where the edge row reads 2 mV. All three layouts share this,
so the comparison holds, but the drop of the metal itself is likely lower than reported.

Benches. tb/run_verilator.sh runs any bench of either level and takes its sources and runs from the level's
sign-off configuration; the copy under tests/partition is gone. Partition mutants 10 and 95 stay caught only
by the partition bench. Sign-off takes one bench top for each level (``signoff help function``), and an
extra bench does not count at a release. With the partition bench as the partition's own bench instead, a
release would count 25 of 30 and 15 of 20, below the bar of 26, since that bench does not reach the BIST-port
mutants that the top-level testbench catches. The top-level testbench cannot catch either mutant: the
broadcast holds the operands between pairs, so loading ``frame_x`` every cycle changes nothing, and no
request reaches a partition in the two edges by which its own synchronizer delays its reset.

Two misses that the changes brought
-----------------------------------

The partitions' test-mode reset. After the spare cells and the port-net rule came in, the top's run from
``core_rst_n`` to the partitions' ``rst_n`` pins, which test mode bounds to 2.05 ns, read -1.08 ns in shift
and capture. The partitions' pins hung at the end of the top flops' reset tree, through up to ten buffers
beyond the multiplexer at the die's centre. They now take their own buffer, placed beside the multiplexer
(flow/top/place.tcl), and the path meets its bound.

The partitions' clock pins. With the spares, the top's tree builder traded skew for slack on the four
partitions' branch: their clock pins spread over 0.992 to 1.089 ns at the slow corner, against 0.762 to
0.763 ns in 1.0. The builder now adds no skew on purpose (``-max_skew 0``), and the pins are at 0.769 to
0.770 ns.

Flat timing counted the spares' and the partner ties' open outputs as unannotated drivers (2,527) and
failed. A driver without a load now does not count.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.0 (runs 43 and 44)
     - 1.1 (runs 53 and 54)
   * - Spare clusters, spare cells, largest distance to a cluster (routed)
     - none
     - partition 43, 645, 114.0 µm; top 36, 540, 123.1 µm
   * - Identity bits from tie cells with a partner
     - none
     - 31 of 31, partners 1.92 µm away
   * - Metal fill, density at the top
     - none; Metal2 17.6%, TopMetal2 4.9% of the die
     - every layer within the kit's rules (table above); the density rules pass in sign-off's drc
   * - Partition utilization (cells and macros over the core, routed)
     - 62.48%
     - 63.16% (spares 0.35 points)
   * - Cells: partition synthesis, top synthesis, top routed without fill
     - 23,519; 25,599; 30,422
     - 23,519; 24,403; 30,163
   * - Partition sign-off setup, func / shift / capture / mbist
     - +0.519 / +1.491 / +0.519 / +0.519 ns
     - +0.447 / +1.595 / +0.447 / +0.447 ns
   * - Partition sign-off hold, every mode (fast)
     - +0.044 ns
     - +0.047 ns
   * - Top sign-off setup, func / shift / capture / mbist
     - +0.383 / +0.418 / +0.383 / +0.383 ns
     - +0.351 / +0.351 / +0.351 / +0.351 ns
   * - Top sign-off hold, func / shift / capture / mbist
     - +0.078 / +0.079 / +0.058 / +0.078 ns
     - +0.077 / +0.077 / +0.061 / +0.077 ns
   * - Flat across the hierarchy, setup / hold
     - +0.379 / +0.051 ns
     - +0.312 / +0.063 ns (capture, fast)
   * - IR at the workload, partition / top (sign-off)
     - 0.28% / 0.95%
     - 0.29% / 0.77%
   * - IR at 1.25 times, partition / top (project script)
     - 0.350% / 1.188%
     - 0.361% / 0.961%
   * - Hold cells, share of the die's cell area
     - 0.47%
     - 0.44%
   * - Chain lengths
     - 453 to 454 (0.22%)
     - 453 to 454 (0.22%)
   * - Scan wiring, share of routed signal wire
     - 1.29%
     - 1.25%
   * - Global-route overflow, partition / top
     - 0 / 8 edges (read again at 47f5fcf)
     - 0 / 0, every global route of both route stages
   * - CI, clean clone with an empty HOME
     - 20.8 min (47ac98b)
     - 14.8 min (``a1cef8b``)

The partition's setup fell by 72 ps with the spare clusters and the port-net rule: its worst path is now a
register-to-register path of the window into the multipliers. The top's fell by 32 ps, after its setup repair
on the extracted wires lost its buffering. Both keep more than twice the fill's bound in hand.

Antennas at the partitions' edges
---------------------------------

Sign-off's antenna check passes the top, but it still does not see a net that crosses a partition's edge,
so the pending row that says so stays. ``make antenna-strict`` on the top GDS of run 54 (15.6 minutes at four
threads) gives 0 violations of every rule, as on run 44's.

Not run or not checked
----------------------

- The kit's width and area rules for metal fill are not in its KLayout deck. The fill keeps to the kit's
  table (MFil.a1 to MFil.c), and to 0.6 µm between fill shapes, the stricter of the table's and the Magic
  deck's values. The Magic deck was not run.
- The fill's effect on timing is bounded, not signed off: sign-off's slack is without fill.
- The stricter antenna deck was not run again with its limit lowered to list the worst ratios, as it was
  for run 44 (worst Ant.b 199.5 there).
- A metal change of a spare or an identity bit was tried only on a copy of the top's routed database.
  Once a spare is used, the spare checks fail until the record is written again.
