Partition placement
===================

The partition was taken through floorplan, macro placement, pins, scan swap, power grid and placement
with ``make frp_partition-place`` (8 threads), with the func-mode constraints and ideal clocks, wires
estimated from placement.

The first placement missed setup by 0.63 ns. The worst paths ran from the dump multiplexer's
``a22oi_1`` gates over long wires, with slews of 1.8 ns, into the ``rd_data`` pin registers at the
south-east corner. The placement stage had only repaired slew and capacitance, so it now also runs
setup repair before detailed placement.

.. list-table::
   :header-rows: 1

   * - Run
     - WNS
     - TNS
     - Hold (ideal clocks)
     - Utilization
   * - without setup repair
     - −0.63 ns
     - not recorded
     - −0.67 ns
     - 61%
   * - with setup repair
     - +0.347 ns
     - 0
     - −0.67 ns
     - 61.6%

The worst setup paths are now the macros' DOUT into ``read_data`` (the macro's clock-to-output is
5.41 ns here), which the 0.9 ns clock advance will widen. The hold misses are all at the macros' data
and address inputs, as the plan expects before that advance exists, and are left to the clock tree.

In the picture (``runs/partition_place.png``) the macro column stands on the west edge, each lane's
registers line both macro edges of its 80 µm channel, and the logic fills the east side with the pins at
the south-east corner. The north-east corner and the two 74 µm gaps between pairs are nearly empty,
which leaves room for the tree and hold buffers.

The floorplan check (``make check-floorplan-frp_partition``) passes every item: 60.3% of the core, six
macros in a column flush with the west edge in R0 and MX, 80 µm channels, no cell within 2 µm of a
macro, 199 pins on the south edge's east half on Metal2 to Metal5, supply pins only at the north ends
of the TopMetal1 straps, and eight scan chains of 328 flops each.
