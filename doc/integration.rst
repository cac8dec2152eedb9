Mankato-FRP integration notes
=============================

``frp_top`` goes into the chip as one hard block of 3071.04 × 2362.50 µm (Mankato-FRP plan, section
"Frozen outline"), and the ``SIZE`` line of each build's LEF gives the outline that the build was made at.
The block holds its four lag partitions and all 24 SRAM macros, so the chip places one macro and sees only
the ports of Mankato-FRP interface, section "Top-level ports".

Hand-off views
--------------

``make handoff`` builds every view of both levels from that level's final database and then reads each
file back. The check confirms that the GDS holds the level's structure, that the LEF has its macro and
supply pins, and that each SPEF carries its corner's capacitance unit. It also confirms that each SDC holds
its mode's values on ``test_mode`` and ``scan_en``, and that each scan definition lists every chain in full.
Its report is ``build/reports/handoff.txt``, and it fails on a missing, empty or wrong file. The files lie
under ``build/``:

.. list-table::
   :header-rows: 1
   :widths: 14 40 20 26

   * - View
     - File
     - Built by
     - Note
   * - Layout
     - ``frp_top/handoff/frp_top.gds``
     - ``make frp_top-handoff``
     - Partitions, macros and kit cells merged in, with filler cells and metal and Activ fill
   * - Abstract
     - ``frp_top/handoff/frp_top.lef``
     - ``make frp_top-handoff``
     - Pins with their antenna areas, supply taps, and an obstruction on every layer over the outline
   * - Netlist
     - ``frp_top/handoff/frp_top.v``
     - ``make frp_top-handoff``
     - Partitions as instances of ``frp_partition``
   * - Timing
     - ``frp_top/handoff/frp_top_{slow,typ,fast}.lib``
     - ``make frp_top-handoff``
     - One model a corner, each written in a session of its own from that corner's SPEF
   * - Parasitics
     - ``frp_top/handoff/frp_top_{slow,typ,fast}.spef``
     - ``make frp_top-handoff``
     - The top's own wires, for timing the block flat
   * - Constraints
     - ``frp_top/handoff/frp_top_{func,shift,capture,mbist}.sdc``
     - ``make frp_top-handoff``
     - One file a mode, with the port budgets counted from the built clock tree
   * - Scan
     - ``frp_top/handoff/scan_definitions_frp_top.txt``
     - ``make scan-handoff``
     - All 32 chains through the partitions
   * - Partition layout
     - ``frp_partition/handoff/frp_partition.gds``
     - ``make frp_partition-handoff``
     - Already merged into the top's GDS
   * - Partition abstract
     - ``frp_partition/handoff/frp_partition.lef``
     - ``make frp_partition-handoff``
     - Metal1 to Metal5 closed, TopMetal1 supply straps as pins
   * - Partition netlist
     - ``frp_partition/handoff/frp_partition.v``
     - ``make frp_partition-handoff``
     - Fills the four partition instances of the top's netlist
   * - Partition timing
     - ``frp_partition/handoff/frp_partition_{slow,typ,fast}.lib``
     - ``make frp_partition-handoff``
     - The views that the top was built against
   * - Partition parasitics
     - ``frp_partition/handoff/frp_partition_{slow,typ,fast}.spef``
     - ``make frp_partition-handoff``
     - One copy serves all four instances
   * - Partition constraints
     - ``frp_partition/handoff/frp_partition_{func,shift,capture,mbist}.sdc``
     - ``make frp_partition-handoff``
     - One file a mode
   * - Partition scan
     - ``frp_partition/handoff/scan_definitions_frp_partition.txt``
     - ``make scan-handoff``
     - The partition's eight chains alone

The chip needs only the ``frp_top`` views to place, route and time the block against its ports. The
partition's views are for timing or simulating the block flat, with the partition's netlist and SPEF read
once for each of its four instances.

A scan definition gives, for each chain, its ports, its length in flops and in shift cycles, its clock
roots and its lockup latches by name. An order section follows with every flop by shift position from
``scan_in``, with its clock root and capture edge. A lockup latch stands between two positions and holds
none of its own.

Parasitics and corners
~~~~~~~~~~~~~~~~~~~~~~

The kit has one extraction rule file, so each level is extracted once, at the end of its route stage. The
typical SPEF is that extraction as written. The slow and fast SPEFs are the same file with the capacitance
unit set to 1.12 and 0.88 pF, the factors by which sign-off takes this kit's maximum and minimum
capacitance, and resistance is the same in all three. These views rest on that one extraction:

- The SPEFs of both levels at all three corners.
- The Liberty models of both levels, since each corner's model is written from that corner's SPEF.
- The port budgets in the SDCs, which count from the registers' mean clock arrival on the slow SPEF.

A chip flow that extracts the block again with corner rule files of its own will see other wire values than
these views do. The block's own metal fill is in the SPEFs, but not in sign-off's extraction (see below).

Partitions inside the block
---------------------------

The four copies of ``frp_partition`` are placed in the quadrants, each with its pins at the centre of the
cross and its macros at the die's east or west edge:

.. list-table::
   :header-rows: 1

   * - Instance
     - Products
     - Quadrant
     - Orientation (DEF)
     - Macros of the MBIST register
   * - ``u_part_ll``
     - LL*
     - north-west
     - R0 (N)
     - 0 to 5
   * - ``u_part_rr``
     - RR*
     - north-east
     - MY (FN)
     - 6 to 11
   * - ``u_part_lr``
     - LR*
     - south-west
     - MX (FS)
     - 12 to 17
   * - ``u_part_rl``
     - RL*
     - south-east
     - R180 (S)
     - 18 to 23

The chip does not place them, but a flat timing or LVS run must put each instance's netlist and SPEF under
that instance's name. A mirrored copy keeps its own netlist, so the partition's one set of views serves
all four.

Placement and supply
--------------------

The block may be placed in any orientation that keeps its supply taps on the chip's north and south core
ring. It routes on every layer up to TopMetal2 and leaves no track free for the chip's wires over it.
Signal pins sit on the die edge at the ends of the arms. The sample input is in the middle of the west edge
(Metal3 and Metal5) and the result port in the middle of the east edge (Metal3 and Metal5). The register
port, clocks, resets, TAP and scan pins run along the south edge (Metal2 and Metal4), with ``core_clk`` on
the centre line. The LEF gives each signal pin its antenna areas, so the chip's router can judge the wire
that it adds to a pin.

VDD and VSS each have six taps on TopMetal2, three on the north edge and three on the south, at a sixth, a
half and five sixths of the width. Each tap is 40 µm along the edge and 8 µm deep. On the south edge the VDD
tap lies along the die edge with its VSS tap inside it, and on the north edge the order is reversed. The
chip's core ring must feed all twelve. The macros' VDDARRAY is tied to VDD inside the block.

The block's IR-drop budget is measured from its taps. It is 1.0% for the top and 0.6% inside a partition at
the workload's own power (1.25% and 0.75% at 1.25 times that power), which together use the whole 2% per
rail that the specification allows. The drop in the chip's ring and straps up to the taps therefore comes on
top, and the chip must budget for it itself. As a guide for the ring, the plan's estimate of 0.45 W at the
typical corner (Mankato-FRP plan, section "Power") is about 375 mA a rail at 1.2 V. Shared evenly, that is
about 63 mA a tap, and 78 mA at 1.25 times the power.

Metal fill and density
~~~~~~~~~~~~~~~~~~~~~~

The block is handed off filled. Each partition fills Metal1 to Metal5 over its own core, and its GDS carries
Activ fill in its top cell, in the few places off every cell outline (mostly the ring between core and
outline). The top fills Metal1 to Metal5 in its cross, TopMetal1 and TopMetal2 over the whole die, the
partitions included, and Activ off every cell outline in its own cell. Metal fill is in each level's
database and DEF (the FILLS section), so the hand-off DEF, the GDS and the flow's own SPEFs all have it.
Fill keeps 2.0 µm from clock wires on their own layer and lies neither over nor under them, and 3.0 µm from
port pins. No GatPoly fill fits anywhere, and GatPoly is at 23.5% of the die without it. The kit's density
rules pass on the merged top GDS (runs/16_base_layers.rst gives each layer's figure).

What the chip still adds:

- Fill and density checks around the block, in the chip's own area, and over the seal ring and pads. The
  block's outline is filled up to 0.5 µm from its edge on Activ and to its edge on the metals, so the chip's
  fill must keep the kit's spacing to the block's outline.
- Nothing inside the outline. The LEF closes Metal1 to Metal5 and leaves TopMetal1 open only between the
  partitions' straps, and the top's TopMetal1 and TopMetal2 are already filled, so no chip fill goes over the
  block.
- Timing after fill. Sign-off's extraction does not see metal fill, so the signed-off slack is without it.
  Its effect is bounded by timing every mode with the fill taken as grounded metal (``make fill-bound-LEVEL``),
  and the bound is stated beside the slack in the run record. The hand-off SPEFs come from the flow's
  extraction, which does see the fill.

Clocks and resets
-----------------

Each clock enters on the south edge and goes straight to its own root in the block:

.. list-table::
   :header-rows: 1

   * - Port
     - Frequency
     - Root inside the block
   * - ``core_clk``
     - 155 MHz (6.45 ns)
     - core clock controller, which passes ``tck`` in scan shift
   * - ``reg_clk``
     - 50 MHz (20 ns)
     - register clock controller, which passes ``tck`` in scan shift
   * - ``tck``
     - 20 MHz (50 ns)
     - TAP, and every root in scan shift

The three clocks are asynchronous to one another, and the block needs no phase relation between them. Each may
also run slower than listed, as long as ``core_clk`` stays at least as fast as the other two. The reset
minimums then follow the clock periods (Mankato-FRP interface, section "Resets"). The timing models include
the block's clock trees in each port's timing, so the chip times its side against them as they are. The port
budgets are in Mankato-FRP timing budgets, section "Top-level ports". Note that the sample input leaves the
block only 2.25 ns of the core period, so the downconverter must drive ``sample_*`` from its last register
within 4.2 ns, wiring included.

Each reset is asserted asynchronously and released inside the block through a synchronizer, and the chip
must hold it low for at least its minimum length (Mankato-FRP interface, section "Resets"):

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum low time at the rated clocks
   * - ``core_rst_n``
     - 60 ns
   * - ``reg_rst_n``
     - 40 ns
   * - ``trst_n``
     - 150 ns

In test mode the resets are taken straight from their ports, so the chip's tester controls them directly.

Test
----

The block's test ports are brought out to the chip's tester or to the chip's own test logic:

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Use
   * - ``test_mode``
     - in
     - 1 in scan shift and capture, static
   * - ``scan_en``
     - in
     - 1 to shift, 0 to capture, changed only while ``tck`` is stopped low
   * - ``scan_in[31:0]``
     - in
     - chain inputs, changed at 45% of the ``tck`` period
   * - ``scan_out[31:0]``
     - out
     - chain outputs, strobed just before the next rising edge of ``tck``
   * - ``tck``, ``tms``, ``tdi``, ``trst_n``
     - in
     - IEEE 1149.1 TAP, and ``tck`` as the shift clock
   * - ``tdo``, ``tdo_en``
     - out
     - TAP data out and its enable, both changing on the falling edge of ``tck``

Scan shifts at up to 20 MHz with ``test_mode`` and ``scan_en`` high and ``tck`` as the shift clock on every
root. The 32 chains hold 453 or 454 flops and shift in 452 to 454 cycles, since a falling-edge flop behind a
rising one takes its bit in the same cycle. The chip's test program takes each chain's order and cycle count
from the scan definition of the build. The tester keeps ``tck`` stopped low for 150 ns before and after each
change of ``scan_en``. At-speed capture lowers ``scan_en`` with ``test_mode`` high, and each root controller
then passes exactly two functional pulses (Mankato-FRP plan, section "Clock controllers"). The ten flops of
the two clock controllers are not on a chain.

Joining the chip's TAP chain
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The block's TAP is daisy-chained into the chip's chain. It shares ``tck``, ``tms`` and ``trst_n`` with the
chip's other TAPs, takes ``tdi`` from the device before it, and drives ``tdo`` into the one after it or into
the chip's ``tdo`` pad. The chip's chain description needs these values (Mankato-FRP interface, section
"TAP"):

.. list-table::
   :header-rows: 1

   * - Item
     - Value
   * - Instruction register
     - 4 bits, Capture-IR loads 0b0101
   * - After Test-Logic-Reset
     - IDCODE selected
   * - IDCODE
     - instruction 0b0001, reads 0x5F4A0001 (version 5, part 0xF4A0, manufacturer field 0)
   * - MBIST
     - instruction 0b1000, 26-bit data register
   * - BYPASS
     - instruction 0b1111, and every unlisted code, 1 bit capturing 0

``tdo`` and ``tdo_en`` are registered on the falling edge of ``tck``, so the next device in the chain takes
``tdo`` on the following rising edge. That leaves the chip 22.5 ns of the 50 ns period for the path from the
block's pin to the next ``tdi``. ``tdo_en`` is high only in Shift-IR and Shift-DR. Where ``tdo`` goes to a
pad, ``tdo_en`` drives the pad's output enable, and where it goes to another TAP the chip can leave
``tdo_en`` unused. The manufacturer field of IDCODE is 0 until the chip assigns one. Each of its bits is a
tie cell with one of the other value beside it, so the chip can set the code by a change of Metal1, Metal2
and their vias alone, with ``IDCODE`` in ``frp_pkg`` set to match.

MBIST of all 24 macros runs through the MBIST instruction and takes about 2,700 core cycles. The macro
numbering in the MBIST data register follows the table of partitions above.

Revision 2 change note
----------------------

Release 1.2 is the 1.1 partition with revision 2 of the top, a metal-only change on 1.1's base layers. Its
views were made under ``build/frp_top_rev2/handoff/`` by ``make frp_top_rev2-handoff`` at its release commit
(``96039a8``), with the same files and names as the top's, and the partition's views are 1.1's. The change, as the chip receives it:

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Revision 2
   * - Function
     - ``DUMP_COUNT`` (0x0009) clears on an answered read. IDCODE 0x2F4A0001 (version 2), ID 0x46520101.
   * - Masks changed
     - Metal1, Via1, Metal2, Via2, Metal3, Via3, Metal4, with their fill. Every base layer, Metal5, Via4,
       TopVia1, TopMetal1, TopVia2 and TopMetal2 are unchanged, fill included, so the supply grid is as in
       1.1.
   * - Spares used
     - 35 of the top's 540: cluster 10 (9), 11 (10), 12 (9), 13 (5) and 14 (2), all in the vertical arm
       south of the arms' junction. The change's record (``build/frp_top_rev2/change.txt``) lists each gate,
       its function and every pin moved.
   * - Identity bits changed
     - IDCODE bits 28 and 29 swap their tie cells. ID bit 0 takes its 1 from the tie-high cell of spare
       cluster 12. Its own tie cell keeps a net with no load, and no partner cell is used.
   * - Nets routed again
     - 72, with 9,243 µm of wire: the 16 count bits' incrementer outputs and the nets of the new gates, the
       four decode and dump nets that gained a load, the three identity nets and the tie nets of the
       clusters used. Every other wire is as in 1.1, clock wires included, and the new wire keeps the clock
       tree's non-default spacing from them.
   * - Timing of the changed paths
     - The count register's D inputs, func mode, on the flow's extraction of each final layout (``make
       revision2-changed-paths``, runs 60 and 61 at ``67149fc``): setup slack at the slow corner +2.435 ns
       in 1.1 and +0.269 ns in revision 2, hold at the fast corner +0.240 and +0.319 ns. In sign-off's
       timing the worst of them, ``u_registers.command_addr[0]`` through ``rev2_dump_count_clear_n`` to count
       bit 5, is +0.335 ns and the block's worst setup path (1.1's worst was +0.351 ns). With the metal fill
       taken as grounded it keeps +0.190 ns. The block's hold figures are 1.1's.

Nothing at the block's ports changes, so the chip's constraints, floorplan and supply connections stay as
for 1.1. The scan chains, their order and the MBIST path are unchanged, and the scan definitions of revision
2 are traced again from its netlist (``scan_definitions_frp_top.txt`` in its hand-off folder).

Revision 3 note
---------------

Release 1.3 is the 1.1 partition with revision 3 of the top, laid out afresh on every layer. The chip sees the
same block: the outline, the partitions' places, every port's position, layer and shape, and the pin order
along each edge are 1.1's, which ``make abstract-check`` shows against the record of 1.1's top abstract
(doc/releases/release_1_1_top_abstract.txt), and the supply taps and their grid are drawn by the same
scripts. The top's GDS, netlist, parasitics, timing views and scan definitions are new and replace 1.2's as
a whole, and the partition's views are 1.1's (its GDS matches 1.1's layer digests).

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Revision 3
   * - Function
     - As revision 2: ``DUMP_COUNT`` (0x0009) clears on an answered read. IDCODE 0x3F4A0001 (version 3), ID
       0x46520200.
   * - Masks
     - Every layer of the top is new. The partition's layers are 1.1's.
   * - Spares and identity partners
     - The top has its 36 spare clusters (540 cells) again, placed anew. Each identity partner drives a net
       of its own with no load, and no other net's Metal1 or Metal2 covers its output pin, so a metal change
       that flips an identity bit reconnects nets alone. Such a change of revision 3 reads ID 0x46520201.
   * - Scan
     - 32 chains through the same ports and partition chains, traced again from the new netlist
       (``scan_definitions_frp_top.txt``). Their order inside the top is new.

Revision 4 note
---------------

Release 1.4 is revision 4 of both levels, laid out afresh and signed off (runs/19_revision4.rst). It replaces
1.3 as the release to integrate. It recovers power and changes nothing that the chip
sees: the function, every port's cycle behaviour, the outline, the partitions' places, every port's position,
layer and shape, and the pin order along each edge are 1.3's. ``make abstract-check`` shows the top's LEF
against the record of 1.1's top abstract and the partition's LEF against the record of 1.1's partition
abstract (doc/releases/release_1_1_partition_abstract.txt). The GDS, netlists, parasitics, timing views and
scan definitions of both levels are new and replace 1.3's as a whole.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Revision 4
   * - Function
     - As revision 3. IDCODE 0x4F4A0001 (version 4), ID 0x46520300.
   * - Masks
     - Every layer of both levels is new.
   * - Clocks
     - Registers that load now and then sit behind clock gates written in the RTL, 310 in each partition
       and 450 at the top (the kit's test-enabled cell, opened by ``scan_en`` in shift), besides the macros'
       six gates in each partition. The top's tree stage copies a gate whose flops lie far apart, so the top's
       netlist holds 535 gated clock nets. The capture protocol, MBIST and the dump keep their cycle counts.
   * - Power
     - On the block's count (the macros at the Liberty's energies times the accesses counted on their enable
       pins), 349.29 mW at full rate and 115.18 mW at 5 MS/s for the block, 84.05 and 26.08 mW a partition,
       at the typical corner over the workload's steady window (1.3: 413.57 and 244.82 mW). The partition's
       views carry the new timing; their pins and shapes are 1.1's.
   * - Spares and identity partners
     - As in 1.3, placed anew at both levels. A metal change of revision 4 reads ID 0x46520301.
   * - Scan
     - 32 chains through the same ports, traced again from the new netlists. Every flop stays a scan flop.

Revision 5 note
---------------

Release 1.5 is the 1.4 partition with a revision 5 top (runs/20_revision5.rst). It replaces 1.4 as the release
to integrate. Revision 5 mends what a reset of one clock domain does to the register and MBIST crossings and
changes nothing else that the chip sees: the outline, the partitions' places, every port's position, layer
and shape, and the pin order along each edge are 1.4's, and ``make abstract-check`` shows the top's LEF
against the record of 1.1's top abstract. The partition's GDS has 1.4's layer digests. The top's GDS, netlist,
parasitics, timing views and scan definitions are new and replace 1.4's as a whole.

.. list-table::
   :header-rows: 1
   :widths: 28 72

   * - Item
     - Revision 5
   * - Function
     - As revision 4, except after a reset of one domain (Mankato-FRP interface, sections "MBIST data
       register" and "Resets"). A core reset reports no MBIST done, with ``tck`` running or stopped. A start
       whose Update-DR comes while the core is in reset runs once the core is out. A register access or MBIST
       start sent after a reset waits until the other side has seen that reset, even if its clock was stopped.
       IDCODE 0x5F4A0001 (version 5), ID 0x46520400.
   * - Masks
     - Every layer of the top is new. The partition's are 1.4's.
   * - Clocks and resets
     - As revision 4. The minimum reset lengths are unchanged. A reset that comes and goes while another
       domain's clock is stopped is now seen by that domain when its clock runs again.
   * - Power
     - On the block's count, 349.05 mW at full rate and 114.91 mW at 5 MS/s for the block, the partition's 84.05
       and 26.08 mW unchanged, at the typical corner over the workload's steady window (1.4: 349.29 and
       115.18 mW). The partition's views are 1.4's.
   * - Spares and identity partners
     - As in 1.4, placed anew at the top. A metal change of revision 5 reads ID 0x46520401.
   * - Scan
     - 32 chains through the same ports, traced again from the new top netlist, which holds 30 more flops
       than 1.4's. Every flop stays a scan flop.
