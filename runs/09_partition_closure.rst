Partition routing closure and frozen outline
=============================================

Runs 15 and 16. Run 15 is the partition of commit ``5dc362b``, built clean from synthesis to its hand-off
views in 1 min 36 s at 4 threads. Run 16 is the same flow on an outline sized from run 15's routed cells
at 62%, tried before the outline was frozen.

Overflow
--------

The fix named at the end of the overflow record was tried first: a placement region that holds the
lane-crossing logic (``u_dump``, ``u_sequencer``, ``u_bist`` and the like) in a 70 µm strip east of the
macro column, with soft blockages over the gaps between lane pairs. That took the overflow from 3,370 to
648 tracks. Two things had to be learned on the way. The placer keeps every cell that is not a member
out of any region, so a region for a lane's registers alone pushed that lane's logic out of the channel
(41,300 tracks); and the legalizer put every later buffer into the gaps (34,891). Each lane's region
therefore holds its logic too, and all regions go once global placement is done (89 tracks).

What was left came from nets that cross the macros upright: synthesis shares one address inverter
across the three lanes (16 nets), and repair buffers and scan hops between a lane's flops and flops
outside its channel add more. The scan chains now take each channel's flops in one pass (635 tracks), and
a buffer just outside a channel's mouth serves any net that reaches the channel from elsewhere (39
tracks). The last 39 tracks sit in the channel mouths, where about 170 nets leave each 80 µm channel
against 200 to 210 tracks, and every edge still has free tracks. Lowering the Metal3 adjustment in the
channels (1,818), keeping cells out of the last 40 µm before each mouth (116) and timing-only placement
(435) were all worse. Wider channels (96 µm: 15 tracks, 110 µm: 7) would change the plan's 80 µm
channel and were not taken. The 39 tracks stay in signoff/pending; detailed routing ends clean.

Other misses of the last whole run
----------------------------------

Capacitance. Sign-off's extraction reads the slow corner's capacitance 12% above the flow's, up to 18% on
some nets, so repair on global routes left two buffers over 300 fF. Slew and load are now repaired once
more on the extracted wires with 20% in hand.

NW.b1. The macro's N-well reaches 0.225 µm past its pin edge. In lane 2 alone the row grid puts a row's
N-well side 2.2 µm from both macros, which leaves 1.565 to 1.605 µm of P-well against the rule's 1.8 µm,
so any cell or filler there made a marker. Rows whose N-well side faces a macro closer than 2.415 µm are
now blocked over the macro's width and that far past its ends (a first fix over the width alone moved
the markers to the macro's east corner).

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 12 flow, rerun
     - Run 15
   * - Global-route overflow
     - 3,370 tracks on 1,308 edges
     - 39 tracks on 39 edges
   * - Setup at global route, slow
     - −1.213 ns
     - +0.457 ns
   * - Routed setup / hold, slow (flow's extraction)
     - +0.354 / +0.180 ns
     - +0.375 / +0.206 ns
   * - Routed setup / hold, fast
     - +1.570 / +0.067 ns
     - +1.586 / +0.072 ns
   * - Router DRC, antennas
     - 0, 0
     - 0, 0
   * - Cells without fill
     - 27,842
     - 27,759
   * - Sign-off slack (setup / hold)
     - +0.147 / +0.035 ns
     - +0.132 / +0.063 ns (78 of 78 items)
   * - Sign-off electrical, DRC
     - 2 capacitance misses, 2 NW.b1
     - pass, pass (3 of 3 decks, 19 min)

Sign-off's worst setup, +0.132 ns in capture and mbist at the slow corner, runs from ``bist_ren_pin`` to
lane 2's ``A_BIST_REN``; the mouth buffers lengthen the BIST and address nets.

Outline at 62%
--------------

Run 15's routed partition fills 61.3% of its core (403,644 µm² of cells without fill and 559,083 µm² of
macros over 1,571,299 µm²). Run 16 sized the core from those cells at 62%: 2,941 sites (1411.68 µm)
instead of 2,977 (1428.96 µm), with the same 291 rows. The die does not change, because its height comes
from the partitions' rows and the horizontal arm, and the vertical arm takes what 1.3:1 leaves.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 15, 1428.96 µm
     - Run 16, 1411.68 µm
   * - Routed utilization
     - 61.3%
     - 62.0%
   * - Global-route overflow
     - 39 tracks
     - 386 tracks on 310 edges
   * - Routed setup / hold, slow
     - +0.375 / +0.206 ns
     - +0.357 / +0.196 ns
   * - Routed hold, fast
     - +0.072 ns
     - +0.044 ns
   * - Router DRC
     - 0
     - 0

The narrower core puts the logic region's 17 µm loss into congestion tenfold, so the outline is frozen
at run 15's core, 1428.96 × 1099.98 µm, and the 0.7 points short of 62% stand in signoff/pending.
