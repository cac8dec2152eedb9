Project scripts on the final files
==================================

Run 19's hand-off files (commit ``db2d247``): both levels' routed netlists, the partition's per-corner
parasitics from its sign-off run 17 and the top's own extraction. Each script was first seen to fail on a
bad input (a netlist copy with a pin tied, a stuck SRAM cell, a DEF with a chain cut or a wire added, a
missing SPEF, a power table of 30 times the load), as the commit that added it records.

.. list-table::
   :header-rows: 1

   * - Script
     - Figure
     - Verdict
   * - ``make scan-shift``
     - 32 chains of 453 to 454 flops (126 or 125 at the top, one or two lockup latches, 328 in a partition);
       a 0011 flush and a pattern of each chain's own, 0 mismatches and 0 unknowns
     - PASS
   * - ``make mbist-netlist``
     - IDCODE 1F4A0001; all 24 macros, done with no fail bit after 2,674 core cycles (done was not yet set at
       2,434, the poll before)
     - PASS
   * - ``make xcheck``
     - resets at their minimum lengths from an unknown start, together and alone: 0 unknowns in 5,398
       samples of the six control outputs; after 455 shift cycles every ``scan_out`` is known
     - PASS
   * - ``make flat-timing``
     - worst setup +0.158 ns (func, capture and mbist, slow), worst hold +0.006 ns (capture, fast); worst
       across a partition's pins +0.521 ns setup and +0.330 ns hold; 0 unconstrained endpoints; 4
       unannotated drivers
     - FAIL on the 4 drivers, listed in signoff/pending
   * - ``make metrics-hold``
     - 229 hold cells in a partition (0.48%), 351 at the top (0.69%), 0.53% of the die's cell area
     - PASS
   * - ``make metrics-scan-chains``
     - spread 0.22%
     - PASS
   * - ``make metrics-scan-wiring``
     - 120,376 µm of 8,938,520 µm of routed signal wire, 1.35% (top alone 3.92%, partition 0.52%)
     - PASS
   * - ``make metrics-utilization``
     - 61.3%
     - PASS against the floorplan check's band; 62% listed in signoff/pending
   * - ``make metrics-clocks``
     - partition registers 1.906 to 2.025 ns slow (skew 0.118 ns), 0.823 to 0.869 ns fast (0.047 ns); macro
       clock advance 0.954 to 0.966 ns slow, 0.386 to 0.401 ns fast
     - PASS
   * - ``make metrics-ir``
     - at 1.25 times each case's power: correlation 89.1 mW a partition, 0.373% inside it, and 391.4 mW
       in all, 0.913% at the top (VSS); scan shift 31.1 mW and 160.2 mW, 0.229% and 0.779%. Correlation is
       the heavier load, and the levels together take 1.29% of the 2%
     - PASS

Flat timing first failed on this top by 0.298 ns in shift and capture: ``core_rst_n`` took 3.48 ns to
``u_part_lr/rst_n``, where the partition's own tree of 4.4 ns leaves the top 2.05 ns of the 6.45 ns bound.
The partitions' views are written in the functional mode and don't carry that run, so only the flat
session saw it. The top's shift and capture constraints now bound it (commit ``db2d247``).

The four unannotated drivers are one buffer in each partition (``rebuffer1082``) whose output repair left
without a load, so its net has no parasitics. Taking unloaded cells out after repair needs a new partition layout and its sign-off, which did not fit
this session, so the buffer stays and the row stays in signoff/pending.
