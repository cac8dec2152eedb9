First synthesis and the choice of LANES
=======================================

Both levels were synthesized at full size from the first pass of the RTL, at the slow corner
(1.08 V, 125 °C) with every register kept under its RTL name, with ``make frp_partition-synth`` and
``make frp_top-synth`` (the top with the partition as a black box).

.. list-table::
   :header-rows: 1

   * - Level
     - Cells
     - Logic cells without buffers
     - Registers
     - Cell area
     - Plan
   * - ``frp_partition``, ``LANES`` = 3
     - 23,525 (6 macros)
     - 22,945
     - 2,624
     - 329,291 µm²
     - about 28,000
   * - ``frp_top``
     - 25,588 (4 partitions)
     - 23,861
     - 3,998
     - 397,495 µm²
     - about 22,000

``LANES`` = 3 is the setting nearest the plan's 28,000 cells a partition, since each lane removed takes
a third of the multipliers and the cells fall further from the estimate. The whole block comes to
25,588 + 4 × 23,525 = 119,688 cells before scan and repair, against the plan's 134,000. The partition's
count stays under the plan because the two-stage multiplier built by synthesis is smaller than the
estimate's 25,000 other cells assumed. The top is 16% over its estimate, mostly in registers: the angle
table (1,024 flops), the derotator pipeline and the output FIFO.

Synthesis estimated the partition's 6.45 ns clock met with 0.09 ns to spare. The worst synthesis path
was the macro's clock-to-DOUT (5.2 ns slow) into the ``rdata`` registers, which the clock advance of the
plan widens at clock tree synthesis.

The counts above are from the RTL at commit ``f33d486`` (partition) and ``9b32a9e`` (top).
