Revision 2 by a metal-only change: release 1.2
===============================================

Release 1.1 (commit ``0722b89``) is taken as taped out. Revision 2 of the top changes ``DUMP_COUNT`` to clear
on an answered read and moves the identity to version 2 (IDCODE 0x2F4A0001, ID 0x46520101), with Metal1 to
Metal4 and Via1 to Via3 alone, on the spare clusters and identity ties that 1.1 put in. The partition does not
change. Release 1.2 is the 1.1 partition with the revision 2 top.

The whole ``make signoff`` from an empty build folder at commit ``67149fc`` (runs 60 and 61) gave SIGNOFF PASS
for ``frp_partition`` (30 checks) and ``frp_top_rev2`` (32 checks, the record compared), and every project
script passed on revision 2's final files ("signoff: every part passed", 58.5 minutes). The release runs on
the same build (runs 62 and 63) give SIGNOFF PASS for both (30 and 32 checks, the record compared; 10.2 and
28.2 minutes). ``make antenna-strict`` on revision 2's GDS of that build found 0 violations (22.7 minutes at
four threads), and CI passed on a clean clone at ``67149fc`` with an empty HOME in 23.5 minutes. An earlier
whole run at ``7b5de2a`` (run 59) passed both sign-offs but failed two netlist simulations, and its layout
broke the clock tree's spacing rule; both misses are below.

How the change is made
----------------------

The released RTL, testbench and flow stay as they are, and make still builds 1.1. The RTL and testbench
changes are patches in eco/ that make applies to a copy (``make revision2-src``). ``make revision2-base``
compares each layer of both levels' rebuilt GDS with the 1.1 release digests in eco/ and stops on any
difference. The change (``make frp_top_rev2-route``) edits the routed, filled 1.1 top: its script maps the
read clear onto 35 spare gates, as read from a comparison of the patched synthesis with the frozen netlist,
swaps the tie cells of IDCODE bits 28 and 29, takes ID bit 0 from a spare tie-high, routes the 72 nets whose
pins changed with every other wire held, puts the fill back where the new wires took it out, and extracts and
times every mode. Its record (``build/frp_top_rev2/change.txt``) lists every cell, tie net, moved pin and
changed bit; the spare and identity checks read it and still fail on any other difference. The plan's section
"Revision 2: a metal-only change" gives the steps, and the integration guide's "Revision 2 change note" what
the chip receives.

Misses found on the way
-----------------------

The MBIST netlist simulations. In the whole ``make signoff`` at ``7b5de2a`` (run 59), ``mbist-netlist`` and
``mbist-fault`` failed on revision 2's final netlist: their bench read the released bench package, which
expects revision 1's IDCODE (0x1F4A0001), and the TAP returned 0x2F4A0001. The MBIST results themselves
were as expected (24 of 24 macros, and macro 13 alone with the planted stuck cell). Revision 2's runs now
read the patched package (``8de0bdf``), and both pass.

The clock rule's spacing. The change's router holds every other net as special wires, and a special wire
carries no non-default rule. The 1.1 clock tree is routed with one (``CTS_NDR_0``: 0.52 to 0.56 µm of space
on Metal1 to Metal4, about twice the layers' own), and in run 59's layout new wire ran at the layers' own
spacing beside clock wires in 56 places on Metal2 to Metal4, down to 0.22 µm. Sign-off's parasitics showed
it: the TAP clock net ``tck_tap5836`` took 21 fF of coupling from a rerouted count bit, against none in 1.1,
and the ``tdo`` output path lost 11 ps (+0.351 to +0.340 ns). Each clock wire above Metal1 is now also an
obstruction in the routing session, grown by the rule's spacing less the layer's (``67149fc``), and
scripts/ndr_clearance.py (``make ndr-clearance-frp_top_rev2``) checks every rerouted net against the rule on
Metal1 to Metal4: it fails on run 59's layout and passes on 1.1's and on the revision's. The router reports
the held wires that meet the obstructions as well (8,683 in this layout); none of them involves a rerouted
net, and they are set aside by a rule that keeps every other finding.

What changed
------------

.. image:: 17_revision2_change.png
   :alt: The vertical arm south of the junction, cell outlines with the 72 rerouted nets highlighted

The picture (``17_revision2_change.png``, ``make revision2-image`` on the build of run 61) shows the area of
the spare cells used, 100.6 × 677.2 µm of the vertical arm south of the arms' junction, with the 72 rerouted
nets in green over the cell outlines; the held wires, fill and layer shapes are left out. North is up.

- Spares used: 35 of the top's 540, in clusters 10 (9), 11 (10), 12 (9), 13 (5) and 14 (2). The spare check
  reads them from the record and finds 0 faults among the 540.
- Identity: IDCODE bits 28 and 29 swap their tie cells, and ID bit 0 takes its 1 from spare cluster 12's
  tie-high; the identity check reads all 31 bits as revision 2's, each partner 1.92 µm away.
- Masks changed, from the layer digests of revision 2's GDS against 1.1's: Metal1, Via1, Metal2, Via2,
  Metal3, Via3 and Metal4 (with the metal fill of Metal1 to Metal4), and the GDS's cell tree, since new vias
  are new placements of via cells. Every base layer, Metal5, Via4, TopVia1, TopMetal1, TopVia2 and TopMetal2
  match 1.1's, fill included, and sign-off's ``frozen`` check finds 0 changes in the base layers, clock tree,
  ports, pins, pin order, outline and each of those six layers.
- Equivalence: revision 2's routed netlist equals the patched RTL (``make equivalence-frp_top_rev2``, 5 to
  8 s), and sign-off's ``equiv`` proves it equal to the patched RTL's synthesis.

Before and after
----------------

1.1 is runs 53 to 56 (commit ``ec1ad4c``, record 16_base_layers); 1.2 is runs 60 to 63 (commit
``67149fc``). Timing is sign-off's unless a row says otherwise; the changed paths are the flow's
(``make revision2-changed-paths``), on its own extraction of each final layout.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.1
     - 1.2
   * - Frozen figures (sign-off ``frozen`` and goals): cells added, removed, resized, moved
     - no frozen start
     - 0, 0, 0, 0; base layers, clock tree, ports, pins, pin order, outline and six layers unchanged
   * - Nets routed again (stage) and their wire
     - 37 of the 72 nets exist, with 836 µm
     - 72 nets, 9,243 µm; sign-off counts 73 nets rerouted. The top's wire grows from 2,176,854 to
       2,185,257 µm
   * - Masks changed
     - 
     - Metal1 to Metal4 and Via1 to Via3
   * - Top setup, func / shift / capture / mbist (slow)
     - +0.351 / +0.351 / +0.351 / +0.351 ns
     - +0.335 / +0.352 / +0.335 / +0.335 ns
   * - Top hold, func / shift / capture / mbist (fast)
     - +0.077 / +0.077 / +0.061 / +0.077 ns
     - +0.077 / +0.077 / +0.061 / +0.077 ns
   * - Partition setup and hold (unchanged layout)
     - +0.447 ns, +0.047 ns
     - +0.447 ns, +0.047 ns
   * - Flat across the hierarchy, setup / hold (every mode, sign-off's parasitics)
     - +0.312 / +0.063 ns (capture, fast)
     - +0.312 / +0.064 ns (capture, fast)
   * - Worst path through the new logic (sign-off, func, slow)
     - 
     - +0.335 ns, ``u_registers.command_addr[0]`` to ``dump_count[5]``/D through ``rev2_dump_count_clear_n``:
       the block's worst setup path
   * - Count register's D inputs (flow), setup slow / hold fast
     - +2.435 / +0.240 ns
     - +0.269 / +0.319 ns; worst hold through the new logic +0.331 ns (count bit 13)
   * - Fill's bound on the top's func setup (``make fill-bound-frp_top``)
     - +0.348 to +0.344 ns (−0.004)
     - +0.335 to +0.190 ns (−0.144), on the new path
   * - Density of the changed layers, global / lowest 800 µm window (merged top GDS)
     - Metal1 41.90 / 39.98%, Metal2 35.82 / 28.95%, Metal3 36.81 / 31.29%, Metal4 45.96 / 34.56%
     - Metal1 41.90 / 39.98%, Metal2 35.82 / 28.95%, Metal3 36.81 / 31.29%, Metal4 45.97 / 34.58%; sign-off
       ``drc`` with the density rules passes
   * - IR, top at the workload (sign-off) / at 1.25 times (project script)
     - 0.77% / 0.961%
     - 0.77% / 0.961%
   * - Power at the workload (sign-off, typical)
     - 394.85 mW
     - 394.86 mW
   * - Hold cells, share of the die's cell area
     - 0.44%
     - 0.44% (no cell added)
   * - Stricter antenna deck on the top GDS
     - 0 violations (15.6 min)
     - 0 violations (22.7 min)
   * - Top mutants, all / control (sign-off)
     - 93.3% / 90.0%
     - 93.3% / 95.0% (survivors 22, 25 and 109)
   * - CI, clean clone with an empty HOME
     - 14.8 min (``a1cef8b``)
     - 23.5 min (``67149fc``), with the change stage, its checks and equivalence

The new path. The read clear puts the read decode, a NAND and up to two buffers ahead of each count bit's
gate, over wires that run between clusters 10 and 14, so the count's D inputs fall from +2.435 to +0.269 ns
in the flow's timing and to +0.335 ns in sign-off's. They now set the block's worst setup path, 16 ps under
1.1's worst (the ``tdo`` output, +0.352 ns now). The fill bound's worst path is the same one: its long new
wires run beside fill put back by the 1.1 rules, and with every fill shape taken as grounded metal the path
keeps +0.190 ns. The worst hold figure at each mode and corner is 1.1's, and the new paths keep more than
+0.3 ns of hold.

Runs
----

- Run 57 (``d75f5a7``): the first whole ``make signoff`` of revision 2 stopped before sign-off: the
  revision's hand-off targets were defined after the sign-off target had read its prerequisites, so they
  were not built (``3fdea8e``).
- Run 58 (``3fdea8e``): it stopped at the revision's hand-off check, which ran before the partition's scan
  definitions were made (``e6a0de1``).
- Run 59 (``7b5de2a``): the whole ``make signoff`` from an empty build folder: SIGNOFF PASS for both levels
  (29 and 31 checks, the record not yet compared); ``mbist-netlist`` and ``mbist-fault`` failed.
- Runs 60 and 61 (``67149fc``): the whole ``make signoff`` from an empty build folder: every part passed.
- Runs 62 and 63: the release runs on the build of runs 60 and 61.

Sign-off's routing check notes that it held nets with a non-default rule to the LEF's spacing, not to the
rule's, so the clock rule's spacing rests on the project's check alone.

Excerpts of the sign-off reports are in runs/signoff/ (``frp_partition_release_1_2.txt`` and
``frp_top_rev2_release_1_2.txt``).

Not run or not checked
----------------------

- Sign-off counts 73 nets rerouted, where the stage routed 72. The start and final DEFs that sign-off's
  ``frozen`` check wrote differ, net by net, in exactly the 72 nets of the stage's list (compared on run 59's
  files); which further net sign-off counts was not found.
- Crosstalk is not analysed. Sign-off's and the flow's timing take coupling capacitance as grounded.
- The changed paths' slack is the flow's, on its own extraction; sign-off's figures are for the block as a
  whole.
- The clock rule is held on Metal1 by the check alone: the obstructions start at Metal2, since a grown pin
  stub would cover the pins of neighbouring cells.
- The count's wrap at 65,535 dumps is not simulated, on either revision.
- The fill's bound on the new path (−0.144 ns) is far above any 1.1 path's (−0.004 ns at the top). Sign-off
  does not see fill; floating fill couples less than the bound's grounded fill, so the bound is pessimistic,
  but the fill's real effect on the new path is not measured.
- tools/sim.sh runs revision 1's bench; revision 2's runs, ``+test=dump_count`` among them, run in
  sign-off's function group from designs/frp_top_rev2.json.
- Three duplications in the change's scripts are left as they are: the revision's route-check target repeats
  the levels' recipe, flow/top/revision2_final.tcl merges boxes beside flow/fill.tcl's own binning, and the
  fill removal in flow/top/revision2_route.tcl tests every fill shape against every guide.
