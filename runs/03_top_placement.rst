Top-level placement
===================

The top was placed on the cross-shaped floorplan with the partition's abstract views written from the
placed partition (``make frp_partition-abstract frp_top-place``). The die is 3100.80 × 2385.18 µm,
1.300:1, with a 170.1 µm horizontal arm and a 228.5 µm vertical arm, the width that makes the die
1.3:1 around partitions of 1436 × 1108 µm.

The first placement met setup with +0.522 ns (the worst path ``u_tap.tdo_en`` to the ``tdo_en`` port;
core_clk +0.563 ns in the derotator) and the top region filled 48.3% of its rows. The floorplan check
then found the supply fed from more than its taps: pdngen leaves a pin on every TopMetal2 strap end at
the die's east and west edges, so each rail had five shapes on the north and south edges instead of
three, and sign-off's IR analysis would have fed the grid from all of them.

.. code-block:: text

   FAIL taps VDD north: 5 (target 3)
   FAIL taps VDD south: 5 (target 3)

The pdn stage now removes those pins before it draws the six 40 µm taps a rail. The rerun passes the
check, with the four partitions in N, FN, FS and S, 67 sample pins west, 67 result pins east and 160
pins south, and 32 chains of 452 to 453 flops (about 124 top flops, a lockup latch and a partition
chain of 328).

The worst paths into and out of the partitions have over 3 ns to spare (``u_mbist.bist_en`` to
``u_part_rl/bist_en`` +3.26 ns, ``u_part_ll/rd_data[14]`` out +3.37 ns), so the boundary budgets are
not what limits the top. These rest on views of the unrouted partition with ideal clocks.
