Mankato-FRP integration notes
=============================

``frp_top`` goes into the chip as one hard block of 3100.80 × 2385.18 µm. It holds its four lag
partitions and all 24 SRAM macros, so the chip places one macro and sees only the ports of
Mankato-FRP interface, section "Top-level ports". Both levels pass the whole sign-off (runs 30 and 31 of
runs/README.rst). The two plan figures that are still open, partition utilization and the partition's
global-route overflow, are inside the block and change nothing at its boundary.

Hand-off views
--------------

``make frp_top-handoff scan-handoff`` writes these under ``build/`` from a clean checkout. The partition's
own views (``make frp_partition-handoff``) are only needed to time or simulate the block flat.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Note
   * - Layout
     - ``frp_top/handoff/frp_top.gds``
     - Partitions, macros and kit cells merged in, filled
   * - Abstract
     - ``frp_top/handoff/frp_top.lef``
     - Pins, supply taps, and an obstruction on every layer over the whole outline
   * - Netlist
     - ``frp_top/handoff/frp_top.v``
     - Partitions as instances of ``frp_partition``, whose netlist is ``frp_partition/handoff/frp_partition.v``
   * - Timing
     - ``frp_top/handoff/frp_top_{slow,typ,fast}.lib``
     - One timing model a corner, each written in a run of its own
   * - Parasitics
     - ``frp_top/handoff/frp_top_{slow,typ,fast}.spef``
     - For timing the block flat with the partition's own SPEF
   * - Constraints
     - ``frp_top/handoff/frp_top_{func,shift,capture,mbist}.sdc``
     - One file a mode
   * - Scan
     - ``scan_handoff/scan_definitions_frp_top.txt``
     - Chain order, length, clocks and lockup latches of all 32 chains

Placement and supply
--------------------

The block may be placed in any orientation that keeps its supply taps on the chip's north and south core
ring. It routes on every layer up to TopMetal2 and leaves no track free for the chip's wires over it.
Signal pins sit on the die edge at the ends of the arms: the sample input in the middle of the west edge
(Metal3 and Metal5), the result port in the middle of the east edge (Metal3 and Metal5), and the register
port, clocks, resets, TAP and scan pins along the south edge (Metal2 and Metal4), with ``core_clk`` on the
centre line.

VDD and VSS each have six taps on TopMetal2, 40 µm long, three on the north edge and three on the south, at
a sixth, a half and five sixths of the width. The chip's core ring must feed all twelve. The macros'
VDDARRAY is tied to VDD inside the block. The block's IR-drop limit is shared between its levels: 1.0% for
the top and 0.6% inside a partition at the workload's own power, measured from the taps (1.25% and 0.75% at
1.25 times that power). The chip's own drop up to the
taps comes on top of it and is not part of this block's budget.

Clocks and resets
-----------------

``core_clk`` (155 MHz), ``reg_clk`` (50 MHz) and ``tck`` (20 MHz) are asynchronous to one another, and the
block needs no phase relation between them. The core and register clocks each enter a clock controller
at their root, which switches the root to ``tck`` in scan shift. The timing models include the block's
clock trees in each port's timing, so the chip times its side against them as they are.

Each reset is asserted asynchronously and released inside the block through a synchronizer. The chip must
hold ``core_rst_n`` low for at least 60 ns, ``reg_rst_n`` for 40 ns and ``trst_n`` for 150 ns (Mankato-FRP
interface, section "Resets"). The block's port budgets are in Mankato-FRP timing budgets, section
"Top-level ports". Note that the sample input leaves the block only 2.25 ns of the core period, so the
downconverter must drive ``sample_*`` from its last register within 4.2 ns, wiring included.

Test
----

The TAP is daisy-chained into the chip's TAP. ``tdo`` and ``tdo_en`` change on the falling edge of
``tck``, and ``tdo_en`` is high only in Shift-IR and Shift-DR, so the chip's chain can capture ``tdo`` on
the next rising edge. IDCODE reads 0x1F4A0001, with a manufacturer field of 0 that the chip replaces when
it assigns one. The instruction table and the MBIST data register are in Mankato-FRP interface, section
"TAP". MBIST of all 24 macros takes 2,674 core cycles on the final netlist.

Scan shifts at up to 20 MHz with ``test_mode`` and ``scan_en`` high and ``tck`` as the shift clock on
every root, and ``scan_in`` changing at 45% of the period. The 32 chains are 453 or 454 shift cycles long.
At-speed capture lowers ``scan_en`` with ``test_mode`` high, and each root controller then passes exactly
two functional pulses (Mankato-FRP plan, section "Clock controllers"). The ten flops of the two clock
controllers are not on a chain.
