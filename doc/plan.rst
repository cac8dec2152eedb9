Mankato-FRP plan
================

Mankato-FRP forms the four polarization lag products of an incoherent-scatter radar receiver and tracks the
Faraday rotation across altitude. Left- and right-circular samples arrive one pair per range gate, 64 gates
per pulse. The top level ``frp_top`` derotates the right sample by the gate's current angle estimate and
broadcasts each pair to four copies of one hardened lag partition, ``frp_partition``, which accumulate
LL*, RR*, LR* and RL* for 64 gates and 24 lags. At the end of an integration the top dumps all 6,144
accumulators to the packet framer, and the estimator updates the angle table from the LR* lag-0 products.

The block is built in IHP SG13G2 and runs on a 155 MHz core clock, with a 50 MHz register port and a
20 MHz TAP. It holds 24 single-port SRAM macros and is planned at about 134,000 cells. The ports,
registers and their behaviour are specified in the Mankato-FRP interface document. This plan gives the
arithmetic, the clocking, the floorplan and the budgets that the implementation is held to.

Sizes
-----

The only size parameter is ``LANES``, the number of lag lanes in a partition (1 to 3), set in ``frp_pkg``.
A partition takes one pair every 24 / ``LANES`` cycles, and each lane owns 24 / ``LANES`` lags and
6 / ``LANES`` macros.

.. list-table::
   :header-rows: 1

   * - Item
     - Plan at ``LANES`` = 3
   * - Pair interval (one frame)
     - 8 cycles, 19.4 million pairs per second (the receiver needs 5)
   * - Cells per partition
     - about 28,000
   * - Cells at the top
     - about 22,000
   * - Macros
     - 6 per partition, 24 in all
   * - Dump
     - 6,144 words in at most 6,200 cycles

The cell counts measured at the first synthesis of each level, and the ``LANES`` setting chosen from them,
are recorded in the run table (runs/ of this repository).

Arithmetic
----------

The reference model (``model/frp_model.py``) is bit-exact with the RTL and is the authority on every
rounding below. Angles are 16-bit codes. A phase code ``a`` stands for ``a`` × 2π / 65536, so it wraps
at one turn. The table entry of a gate is the derotation phase, which is twice the gate's Faraday angle.

Derotation
~~~~~~~~~~

The right sample is turned forward, R' = R · e^(+j·2θ). The measured LR* phase is then the true phase less
2θ, and the estimator adds 2θ back, so the loop has unit gain (finding 1 of the design review).

The rotation is a CORDIC. The top two bits of the code select a quarter turn, applied exactly by swapping
and negating I and Q. The remaining angle, under 90°, is removed in 14 micro-rotations on 24-bit values
with four guard bits, and the CORDIC gain is taken out by one multiplication by 39,797 / 65,536 with
rounding half up. The pipeline does two micro-rotations a cycle. A rotation keeps the magnitude but can move
a component past 16 bits, since 32767 + j32767 turned by 45° has an I of 46,341. R' is therefore carried
as 17-bit I and Q, and L is sign-extended to match (finding 5).

The angle is held in whole codes inside the CORDIC, so the turn is within 4 codes (0.02°) of the
table's angle and the magnitude within 2 LSB. At full scale that is up to 18 LSB on a component, far below
what the estimator or the lag products can resolve, so no finer angle path is built.

Lag products and accumulation
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each lane forms x[g] · conj(y[g − k]) with 17 × 17 multipliers. A part of the product is at most 2^31 in
magnitude, because \|x\| · \|y\| ≤ 2^31, so it fits 33 bits. It is rounded half up to 24 bits by dropping
9 bits, which leaves at most 2^22, so no saturation is needed (finding 14). The sum is a 32-bit complex
accumulator, and 256 pulses of full-scale products stay within 2^30. The window of y samples is cleared
on gate 0, so a lag that reaches back before the pulse reads zero.

The first product of each (gate, lag) in an integration is written instead of added. A 64-bit mask at the
top records which gates the integration has written, and the dump sends zero for a gate that it never
reached. A framing error can therefore never leave an old accumulator in a dump (finding 12).

Estimator
~~~~~~~~~

The estimator takes the phase ψ and magnitude of each gate's LR* lag-0 word with an iterative CORDIC
(16 micro-steps, well inside the 24 cycles that the dump spends on each gate). It adds the gate's current
table code back, giving φ. A gate whose magnitude is below ``THRESHOLD`` is weak.

The recursion runs upward in altitude on 24-bit unwrapped codes. Gate 0, when strong, is seeded with its own
phase, so θ[0] = φ[0] / 2. A weak gate 0 keeps its angle. Each later strong gate unwraps its phase against
the last strong gate (or against gate 0's angle if there was none) and then moves the angle by
2^−shift of the difference, θ[g] = θ[g−1] + α (φ[g] / 2 − θ[g−1]). A weak gate keeps the angle of the gate
below. At ``shift`` = 0 a constant rotation is removed after one integration. Below that gain, gate 0
still starts from its own phase, so no gate carries a residual that never decays.

Clocking
--------

.. list-table::
   :header-rows: 1

   * - Clock
     - Port
     - Period
     - Setup uncertainty
     - Domain
   * - core
     - ``core_clk`` (partition ``clk``)
     - 6.45 ns
     - 0.194 ns
     - datapath, sequencer, estimator, registers, MBIST engine
   * - register
     - ``reg_clk``
     - 20 ns
     - 0.6 ns
     - register port front end
   * - TAP
     - ``tck``
     - 50 ns
     - 1.5 ns
     - TAP controller, scan shift

Hold uncertainty is 50 ps everywhere. Timing is signed off at the slow corner (1.08 V, 125 °C) with 5% OCV
derates, and hold also at the fast corner.

Clock controllers
~~~~~~~~~~~~~~~~~

The core and register roots each have a clock controller. In shift, the root is ``tck`` through a
multiplexer that ``scan_en`` selects directly, with no synchronizer. The tester stops ``tck`` low around
every change of ``scan_en`` (150 ns each side), so every domain on a chain sees every shift pulse and no
other. In capture, the controller synchronizes the fall of ``scan_en`` into its own clock and passes exactly
two functional pulses through a clock gate, then holds the root low. The controller's few flops generate the
test clocks and are the one listed exception to full scan.

Macro clock advance
~~~~~~~~~~~~~~~~~~~

The SRAM's slow-corner clock-to-DOUT is 5.2 ns of the 6.45 ns period, and its DIN hold is 1.03 ns at
real slews. The macros are therefore clocked ahead of the lane registers. The advance covers DIN hold
(1.03 ns) plus 50 ps of uncertainty and the OCV on the two clock branches, less the register's early
clock-to-Q (0.34 ns), which gives about 0.9 ns. At that advance the DOUT path has 6.45 + 0.9 − 0.19 −
5.2 ns, about 1.9 ns, for the wire to the ``rdata`` flops, and the address and enable paths keep over 3 ns.
At the fast corner DOUT takes 1.85 ns and still holds the ``rdata`` flops. A 0.5 ns advance would leave
all 240 address and data inputs of a partition needing a delay cell, about half the hold-buffer budget
(finding 10). The figure is confirmed from the first routed timing.

Clock gating
~~~~~~~~~~~~

Registers that load only now and then sit behind clock gates written in the RTL (``gated_register``), each
the kit's test-enabled cell behind the clock-gate wrapper and opened by ``scan_en`` in shift. A gate opens at
most eight flops, because the kit's fanout limit of 8 binds clock nets too, and a gate that drives its flops
directly needs no tree of its own. Each gate's enable is a register of the same clock, or logic of a few
levels from registers, so it settles well before the gate's latch closes.

The clock-tree stages find the six macro gates by instance name and keep them alone on the macro branch. Every
other gate hangs on the register branch as a leaf, so the sum registers that drive the macros' data pins
launch on the registers' edge, a gate's delay after the free registers. The tree stage states the skew between
gated and free leaves, and the macro clock advance is set on the registers that drive the macros' address,
enable and data pins, not on the mean of all registers.

Timing budgets
~~~~~~~~~~~~~~

The downconverter drives the sample pins from its last adder and uses 4.2 ns of the period, so 2.25 ns
remain for the input buffer and the pin register's setup. Nothing stands before those flops. The result
port leaves 3.55 ns and the register port 12 ns. ``tdo`` launches on the falling edge of ``tck``, so its
path has 2.5 ns, of which 1.5 ns is uncertainty, leaving 1.0 ns for the clock, the flop at the pin and the
port buffer (finding 15).

Every partition port is registered on both sides of the boundary, so a boundary path runs from a top flop
at the centre of the die to a partition pin flop within about 400 µm. The top's share and the partition's
share of that cycle are derived in the Mankato-FRP timing budgets document.

Resets and crossings
--------------------

Each domain's reset is asserted asynchronously and released through two flops in its own clock. In test
mode each reset is taken straight from its port. The partition receives the core reset from the top's
synchronizer and releases it through its own. The core reset's synchronizer and its test-mode multiplexer
are placed at the die's centre, among the partitions' ``rst_n`` pins, so that the reset tree starts where
its loads are and only the ``core_rst_n`` port's own wire runs up the south arm. Left to the placer they
sat by the port, and the tree missed the partitions' 2.05 ns test-mode budget (run 36).

The register port and the MBIST start and done cross between domains as toggles, with the address, data,
mask and result held stable and qualified by the synchronized toggle. A reset clears only its own side's
toggle flops. The receiving half synchronizes the toggle through four flops and keeps the last value it
acted on. While either side is in reset, and for four cycles after, the receiver copies the synchronized
toggle into that value instead of acting on it. The receiver sees the other side's reset through three
flops of its own clock, and that reset clears the first of them asynchronously. A reset that comes and goes
while the receiver's clock is stopped (a tester stops ``tck``) is therefore still seen when the clock runs
again. The two flops behind the first take its fall as they take the release, so the clear reaches no other
logic unsynchronized. Because the reset blocks the receiver within three edges and the cleared toggle takes
four, the realignment always starts first.

The request and start receivers also tell their sender when they are ready. The ready level comes from seven
flops that either side's reset clears at once and that fill on the receiver's clock, so it rises only after
the realignment is over, however long that clock was stopped. The sender takes it through two flops and keeps
its own acknowledge or done receiver blocked until it is set. The register front end and the TAP send only
while that receiver is unblocked, so nothing is sent into a realignment, and the same hold absorbs an
acknowledge or done that the other side sent before it saw the sender's reset. A reset on one side can
therefore never invent an access on the other, and it repeats only a cut one (below).

The register front end sees the core's reset within three ``reg_clk`` cycles. From then until the core has
left reset it keeps ``reg_ack`` low, and it issues a cut access again once the core is out, so the core
executes it exactly once on its cleared registers (finding 2). An acknowledge takes four flops and the
reset at most three, so an acknowledge that the core sent up to about three ``reg_clk`` cycles before its
reset, or any while ``reg_clk`` is stopped, is absorbed, and that access counts as cut. If the core had
already executed it, it executes it again. The reset has cleared everything that the first execution
changed, and only a read shows it, whose data then comes from the cleared registers. The TAP does the same
with MBIST starts. It holds a start while it sees the core in reset or settling, or the engine's start
receiver not yet ready, and sends it once the core is out. A start that it sent before it saw the reset (an Update-DR up to
three ``tck`` cycles after ``core_rst_n`` falls) is cut like a running run and reports no done. The MBIST
result carries a valid flag that the core reset clears, and that the engine clears when it sees a TAP
reset. The TAP takes the flag through two flops and loads a
done only with the flag set and the tag of its last start, so a result from before a core reset is never
reported, even after ``trst_n`` has restarted the tags. The TAP reset reaches the MBIST engine's receiver
in the same way, so it stops a run even with ``tck`` stopped. The engine then drops the BIST enables with a
guard cycle and clears the fail flags, and reports no done for that run.

.. list-table::
   :header-rows: 1

   * - Reset
     - Minimum length
     - What sets it
   * - ``core_rst_n``
     - 60 ns
     - over one ``tck`` period, the longest of the clocks that see it, so the receivers on ``tck`` and
       ``reg_clk`` find their first flop clear at a clock edge
   * - ``reg_rst_n``
     - 40 ns
     - two ``reg_clk`` periods, far over the one core period that the core's receiver needs
   * - ``trst_n``
     - 150 ns
     - three ``tck`` periods, and many core periods for the MBIST engine

Cycle budgets
-------------

.. list-table::
   :header-rows: 1

   * - Path
     - Budget
     - Plan
   * - Pair interval
     - 8.0 cycles
     - one pair per frame of 8 cycles, from a free-running frame counter
   * - Dump
     - 6,200 cycles
     - 6,144 words at one a cycle plus the read latency, with reads issued against FIFO credits
   * - Estimator
     - 24 cycles a gate
     - 16 CORDIC steps plus the update, under 24
   * - MBIST, all macros
     - 50,000 cycles
     - March C− is 10 operations a word, 2,560 cycles for 256 words, plus guards and the TAP crossing

Memories
--------

Each partition holds six ``RM_IHPSG13_1P_256x64_c2_bm_bist`` macros (784.48 × 118.78 µm, 0.093 mm²) behind
the ``sram_256x64`` wrapper. A word is one complex accumulator, and the address is the gate and the lag's
rank among the four lags of its macro. The byte masks are tied high and A_DLY is tied to 1. A_CLK and
A_BIST_CLK share the macro's gated clock.

A lane's two macros alternate: in every cycle one reads and the other writes. The read of a lag is captured
at E0, its data reaches ``rdata`` at E1, the sum at E2 and the write at E3. Three cycles is odd, so the write
always lands on the other macro's read cycle. At three lanes lag parity chooses the macro. At two and one
lanes the lags form chains of step 3, and each chain alternates between two macros, four lags to a macro.
Pairs start only on frame boundaries, so the alternation holds across gaps in the input (finding 6). An
assertion in every simulation checks that no macro gets two accesses in a cycle.

MBIST uses each macro's own BIST port, so the functional pins carry no multiplexer.

Floorplan
---------

The die is a 1.3:1 rectangle. A cross-shaped top region, with a horizontal arm about 170 µm wide and a
vertical arm about 200 µm wide, divides it into four quadrants, and each quadrant holds one partition. The
west arm holds the input registers and the derotator, the centre the broadcast registers and the result
sequencer, the east arm the output FIFO and result port, the north arm the angle table and estimator, and
the south arm the register port, TAP, MBIST engine and scan pins.

.. list-table::
   :header-rows: 1

   * - Item
     - Estimate
   * - Partition cells
     - 0.42 mm² (2,600 scan flops at 63.5 µm², 25,000 other cells at 10 µm²)
   * - Partition macros
     - 0.56 mm²
   * - Partition core at 62% utilization
     - 1.57 mm², about 1.45 × 1.10 mm
   * - Die
     - about 3.07 × 2.37 mm (1.30:1), 7.3 mm²
   * - Top region
     - about 0.90 mm², for about 22,000 cells

Utilization is the standard cells and macros over the partition core, on the routed partition without
fill. The outline is fixed at RTL freeze from the frozen contents at 62%, as derived below. The
requirements' 6.6 mm² rests on macros of 0.08 mm², and the kit's macros are 0.093 mm², which is why the die
comes out at about 7.3 mm².

Frozen outline
~~~~~~~~~~~~~~

The RTL was frozen once both levels had been routed, and the outline is fixed from what was frozen. The
frozen contents are the six macros (559,083 µm²) and the standard cells of the routed partition without fill
(403,644 µm², run 15 in the run table). At 62% they fill 1,552,786 µm² of core. The outline adds one row and
eight sites (3.84 µm) on each side of the core, so that the core sits on the track grid.

The height has to be chosen first, because it sets the die. The die's height is two partitions and the
horizontal arm of 45 rows, and its width is 1.3 times that height, so the vertical arm gets whatever width
the two partitions leave. A taller partition gives a larger die, and the specification's die area of
7,320,000 µm² allows at most 289 rows of core. A shorter one gives a narrower vertical arm, and the south
arm must still hold the register port, TAP and scan pins in one row on its south edge. That row is centred
on ``core_clk``. To its west are the register port's 84 pins at 0.96 µm with four 4 µm gaps (96.64 µm),
and to its east 75 pins with five gaps (92.0 µm), so the arm must be at least 2 × 96.64 = 193.28 µm wide.
At 287 rows it would be about 184 µm. We therefore take 288 rows, the fewest that keep the pin row. At 289
rows the arm would be 223 µm, and the die would grow to 7.30 mm². The top's floorplan stage stops when the
vertical arm cannot hold the south pin row.

At 288 rows (1088.64 µm) the core needs 1,552,786 / 1088.64 = 1426.35 µm of width. The widest whole number
of sites that still reaches 62% is 2,971 (1426.08 µm), where the frozen contents fill 62.01%. With its
margins the outline is 1433.76 × 1096.20 µm (1,571,688 µm²), inside the specification's 1,571,900 µm².
The outline is 290 rows high, so the die is 2 × 290 + 45 = 625 rows (2362.50 µm) high. At 1.3:1 it would
be 3071.25 µm wide, and the nearest whole number of sites is 6,398 (3071.04 µm). The two partitions take
2 × 1433.76 µm of that, which leaves 203.52 µm (424 sites) for the vertical arm.

.. list-table::
   :header-rows: 1

   * - Item
     - At RTL freeze (run 15)
     - 62% outline
   * - Partition core
     - 1428.48 × 1099.98 µm (2,976 sites of 0.48 µm by 291 rows of 3.78 µm), 1,571,299 µm²
     - 1426.08 × 1088.64 µm (2,971 sites by 288 rows), 1,552,488 µm²
   * - Partition outline
     - 1436.16 × 1107.54 µm, 1,590,626 µm²
     - 1433.76 × 1096.20 µm, 1,571,688 µm²
   * - Routed utilization without fill
     - 61.3%
     - 62.48% (run 43)
   * - Lane channels
     - 80 µm
     - 122.65 µm
   * - Global-route overflow
     - 39 tracks on 39 gcell edges, all in the channels' mouths
     - none (runs 35 and 43)
   * - Die
     - 3100.80 × 2385.18 µm (1.300:1), 7.40 mm²
     - 3071.04 × 2362.50 µm (1.300:1), 7,255,332 µm² (7.26 mm²)
   * - Arms of the cross
     - 170.10 µm horizontal (45 rows), 228.48 µm vertical (476 sites)
     - 170.10 µm horizontal (45 rows), 203.52 µm vertical (424 sites)

The core of the freeze was 0.7 points under 62%. The 62% outline has to come from the partition's height, or
from both of its dimensions, because the die's height is two partitions and the arm, and its width follows
from the height at 1.3:1. Narrowing the core alone leaves the die as it is. Run 16 tried that at 291 rows
with 2,941 sites (1411.68 µm). It only widened the vertical arm, and global-route overflow rose from 39 to
386 tracks, because the 17 µm came out of the logic region beside the macro column. The new core gives up
only 2.4 µm of width, and its 11.34 µm of lost height comes out of the column's spare height.

Inside a partition the six macros form a column along the outer edge, as three lane pairs. In each pair
macro A (R0) has its pins facing down and macro B (MX) sits below it with its pins facing up. The lane's
``rdata``, sum and write registers sit in the channel between them, next to the DOUT pins. The pairs stand
back to back, one pair's A against the next pair's B, so only sides without pins face each other. Only the
two 2 µm halos (4.0 µm) lie between pairs, and no row fits there. The column's spare height goes to the
three channels equally, (1088.64 − 6 × 118.78 − 2 × 4.0) / 3 = 122.65 µm each at 288 rows. A channel must
keep at least 80 µm for its lane's registers and nets.

The multipliers and the window sit on the inner side. The logic that joins the lanes (the dump
multiplexer, the sequencer and the MBIST compare) is held in a placement region along the column's inner
end, 10 µm clear of the macros. The nets that leave the channels for that region turn upright at the
macros' ends, and with the region against the column they ran short of tracks there. The partition's 199
signal pins are on the edge that faces the horizontal arm, near the inner corner. The four copies are
placed NW R0, NE MY, SW MX and SE R180, so each has its pins at the centre of the cross and its macros at
the die's east or west edge.

The top's pins follow the data flow. The 67 sample pins are on the west edge of the west arm, the 67 result
pins on the east edge of the east arm, and the register port, TAP and scan pins (about 160) on the south
edge of the south arm, on Metal2 and Metal4 at 0.96 µm.

Partitions route on Metal1 to Metal5, with TopMetal1 for their grid. The top may use every layer, with
TopMetal1 and TopMetal2 carrying power.

Spare cells
~~~~~~~~~~~

Both levels carry clusters of spare gates for metal-only changes. A cluster holds 15 cells in two touching
rows, about 17.8 × 7.6 µm and 127 µm² in all. Every input is tied to a tie cell of its own cluster, and every
output is left open.

.. list-table::
   :header-rows: 1

   * - Cells
     - Each
     - Inputs
   * - ``sg13g2_nand2_1``
     - 2
     - high
   * - ``sg13g2_a21oi_1`` (AND-OR-invert)
     - 1
     - high
   * - ``sg13g2_nor2_1``, ``sg13g2_inv_1``, ``sg13g2_buf_1``
     - 2
     - low
   * - ``sg13g2_o21ai_1`` (OR-AND-invert), ``sg13g2_mux2_1``, ``sg13g2_xor2_1``
     - 1
     - low
   * - ``sg13g2_tiehi``
     - 1
     -
   * - ``sg13g2_tielo``
     - 2
     -

The kit's Liberty limits every output, a tie cell's included, to a fanout of 8. The tie-high cell drives the
seven high inputs, and the 16 low inputs share two tie-low cells, one in each row.

The clusters are placed after global placement and before the placement repair. The standard-cell area is
taken from the rows, cut into rectangles wherever the rows' ends change, and each rectangle is divided into
cells of about 150 µm with a cluster at each cell's centre. A rectangle under a quarter of such a cell gets
none. A cluster goes into the pair of rows nearest its point where it covers the fewest placed cells, and
detailed placement moves those cells aside.

.. list-table::
   :header-rows: 1

   * - Level
     - Grid
     - Clusters
     - Spare cells
     - Area
     - Farthest cell
   * - Partition
     - 5 in each lane channel, 4 × 7 beside the column
     - 43
     - 645
     - 5,461 µm², 0.35% of the core
     - 114 µm
   * - Top
     - 16 along the vertical arm, 10 in each half of the horizontal arm
     - 36
     - 540
     - 4,572 µm²
     - 124 µm

The farthest cell is the largest distance from a standard cell to the nearest cluster centre on the routed
layout. A spare is named ``spare_<cluster>_<function>_<n>`` (``spare_12_nand2_1``), and a tie cell's net takes
its name with ``_net`` added. Spares are FIRM and dont_touch, so detailed placement treats them as fixed and
no repair sizes or removes them. The database itself refuses to move, resize or reconnect such a cell. The
route stage's removal of unloaded buffers and the buffers at the channel mouths pass over untouchable cells
and nets. There are no spare flops, because the test rule would put them on the tree and in the chains.

Placement writes every spare's master, place, orientation and input nets to ``spares.txt`` in the level's
reports, and placement, clock tree and routing each end by comparing the database with it. A missing, moved,
resized, freed or rewired spare fails the stage. ``make spare-check-<level>`` compares the placed and the
routed DEF with the same record, checks each cluster's contents, and prints the farthest cell.

Metal fill
~~~~~~~~~~

Both levels are filled, each within its own outline, because neither has the seal ring inside which the kit's
fill scripts work. A partition fills Metal1 to Metal5 over its core. The top fills Metal1 to Metal5 in its
cross, where the partitions' abstracts leave those layers free, and TopMetal1 and TopMetal2 over the whole
die, partitions included, after its own routing. Density is judged at the top only, on the merged GDS,
since the kit's rules take each layer over the whole die and a partition alone has no TopMetal2.

Metal fill is drawn into the database at the end of each route stage by the router's fill command, with the
project's rule file (flow/fill_rules.json). Its figures are the kit's fill rules: shapes 1 to 5 µm wide
(MFil.a1, MFil.a2), 0.6 µm apart (the stricter of the kit's two values for MFil.b), 0.42 µm from other metal
(MFil.c), and 5 × 10 µm shapes 3.05 µm apart and 3.0 µm from metal on TopMetal1 and TopMetal2. Shapes run
from 4 × 5 µm down to 1 × 1 µm, largest first, so that the gaps of 1.5 to 4 µm between wires are filled
too. Keep-outs are drawn as a temporary net before the fill and taken away after: 2.0 µm from clock wires on
their own layer, none over or under them, and 3.0 µm from port pins. ``make fill-clearance-LEVEL`` holds the
DEF to these distances.

Activ fill is added to each level's GDS alone, in its top cell, off every cell outline (standard cells,
filler cells, macros and, at the top, the partitions), with the kit's spacings (AFil.b to AFil.e). The kit's
3.4 µm squares fit in none of the gaps, which are 2.4 to 3.8 µm wide, so the fill uses 2 µm squares. No
GatPoly fill fits, and GatPoly is at 23.5% of the die without it.

Sign-off's extraction does not see fill, so its slack is that of the layout without fill. ``make
fill-bound-LEVEL`` bounds the fill's effect: it extracts the DEF once as it is and once with every fill
shape as a grounded wire, which couples more than floating fill, and times every mode at both corners.

Power
-----

There is one supply, VDD (the macros' VDDARRAY is tied to it), and VSS. At the typical corner sustained
correlation is estimated at 0.45 W: 270 mW for 24 macros accessed every cycle and about 180 mW of logic.
Scan shift at 20 MHz is estimated under 70 mW, so correlation sets the grid. A dump touches one macro at a
time, so power and IR drop are taken over the steady correlation window of the workload, which the
testbench prints as ``steady_start_ns`` and ``steady_end_ns`` (finding 8).

The specification allows 2% per rail at 1.25 times the heavier load, which is 1.6% at the workload's own
power. It is shared as 0.6% inside a partition and 1.0% at the top.

Each partition has Metal1 followpins, Metal5 straps that cross the macros' Metal4 supply stripes, and
full-height TopMetal1 straps. Its supply pins are only the ends of those straps along its outer edge, so the
current's run down the straps counts in the partition's own share. Supply enters the top at six taps per
rail on TopMetal2, three each on the north and south edges. The top joins each edge's taps with TopMetal2
rows over the partitions' pin ends, and carries its own region's supply on TopMetal1 and TopMetal2 in the
cross (finding 7). Each edge has a VDD and a VSS row of 8 µm, from 1 µm inside the die's edge. They stand
5 µm apart, because the kit's rule TM2.bR asks for that much space beside a TopMetal2 line wider than 5 µm
over a parallel run of more than 50 µm, and the top's route stage keeps other wires as far from them. Six
pairs of TopMetal2 rows, 4.8 µm wide at a 28 µm pitch, carry the horizontal arm's current out to the east and
west. The top's signal wires on TopMetal2 run between them, so these rows stay under the rule's width.

Those rows bring the horizontal arm's current to the vertical arm, whose full-height TopMetal1 straps take it
to the edge rows. The horizontal arm's TopMetal1 straps are 10 µm wide at a 40 µm pitch, counted from the
die's east and west edges. The vertical arm has its own: three straps a net, each 24 µm wide, centred on the
arm and 9.76 µm from each partition. Counted from the die's edge instead, as at first, the number of straps
that fall inside the arm depends on where its edges land on the pitch, and the 62% outline lost one of each
net there, which raised the top's drop by about half of its rise from 0.84% to 0.95%.

Power baseline
~~~~~~~~~~~~~~

The receiver needs 5 MS/s, a quarter of the block's rate, so in use the block is idle most of the time. We
measure the power at both rates so that a later job can set its targets. Sign-off's power is taken at the
typical corner (1.20 V, 25 °C) in the functional mode, on its own extraction, with the activity of the
full-rate workload over its steady window. ``scripts/power_split.py`` splits it by kind, by group and by unit,
placing every instance by its RTL or flow name, or a numbered cell by the named cells that its output reaches.
It fails on an instance that it cannot place and on units that do not add up to sign-off's ``power_mw``.

For 5 MS/s the workload run takes ``+pair_rate_msps=5``, which offers pair k no earlier than k/5 µs after the
feed starts and holds the data ports between pairs. ``make power-baseline`` runs it on the RTL and on the
final netlists, and from the netlist run it takes that run's activity over the steady window it prints (as
SAIF), and computes the power with OpenROAD at sign-off's corner, mode, layout and parasitics, with the same
split. The same script on the full-rate run comes within 0.43% of sign-off's power at each level (``make
power-correlation``). Each partition at the top counts with the partition's own figure from the same run.

.. list-table:: Workload power in mW (typical corner; run 70)
   :header-rows: 1

   * - Split
     - Partition, full rate
     - Partition, 5 MS/s
     - Top, full rate
     - Top, 5 MS/s
   * - Internal
     - 74.14
     - 30.50
     - 26.90
     - 26.35
   * - Switching
     - 15.44
     - 13.80
     - 7.82
     - 7.27
   * - Leakage
     - 0.007
     - 0.007
     - 0.006
     - 0.006
   * - Partitions (four, each at its own figure)
     - 
     - 
     - 358.33
     - 177.24
   * - Clock
     - 7.00
     - 6.98
     - 8.70
     - 8.70
   * - Sequential
     - 21.52
     - 20.30
     - 24.99
     - 24.48
   * - Combinational
     - 13.61
     - 11.96
     - 1.03
     - 0.44
   * - Macros (the SRAMs; at the top, the partitions)
     - 47.46
     - 5.08
     - 358.33
     - 177.24
   * - Total
     - 89.58 (sign-off 89.97)
     - 44.31
     - 393.05 (sign-off 394.59)
     - 210.86

The partition's units at full rate and at 5 MS/s are the multipliers (18.17 and 17.81 mW), the SRAM macros
and the registers at their pins (47.80 and 5.38), the accumulators (7.50 and 5.92), the window (7.28 and
6.49), the clock tree (6.95 and 6.95), the pin registers (0.69 and 0.63), the dump read (0.52 and 0.51), the
sequencer (0.33 and 0.31), the MBIST compare (0.23 and 0.20) and the hold buffers (0.10 and 0.09). At the top
they are the clock tree (8.69 and 8.69 mW), the angle table (6.87 and 6.87), the derotator (5.71 and 4.97), the
result sequencer (5.09 and 5.09), the estimator (2.65 and 2.65), the input stage (1.26 and 1.15), the register
block (1.19 and 1.19), the MBIST engine (1.11 and 1.11), the integration control (0.71 and 0.68), the
broadcast (0.64 and 0.45), the clock crossings, lockup latches, register port, TAP, clock controllers and
resets (0.77 together at either rate) and the hold buffers (0.02 and 0.01).

The macros' own figure is low. From the Liberty each read takes 49.63 pJ and each write 63.44 pJ, and the
workload makes one read and one write per partition and lag for each accepted pair, so a partition's macros
draw 52.59 mW at full rate and 13.57 mW at 5 MS/s, against the timer's 47.46 and 5.08 mW. The timer weighs the
gated clock's toggles by the enable's probability a second time, which costs most where the enable is rarely
high. The macros' clocks are gated by their enables, so an idle macro draws only its leakage, 0.2 µW.
Corrected for this, the block draws about 413 mW at full rate and 245 mW at 5 MS/s.

Most of the power at 5 MS/s is spent while no pair is in flight. The candidates for recovery, with their
measured base and a first-order estimate of the saving for the whole block, were listed in release 1.3 as
below. Revision 4 builds the first five, the derotator's gating and the read skip (see "Power recovery").

.. list-table:: Recovery candidates (estimates, whole block)
   :header-rows: 1

   * - Candidate
     - Measured base
     - Saving, full rate / 5 MS/s
   * - Clock gating of registers loaded with an enable: 858 a partition (850 in the window, loaded once a
       pair) and 2,904 at the top (angle table 1,024, result sequencer 697, estimator 374, MBIST 162, TAP 93,
       none loaded in the steady window)
     - partition 5.04 / 4.57 mW, top 18.25 / 18.13 mW
     - 32 / 33 mW
   * - Operand isolation of the multipliers: the lane phase keeps cycling while no pair is valid, so the y
       operand changes every cycle
     - multipliers, accumulators and operand registers 27.0 / 25.1 mW a partition
     - 0.4 / 45 mW
   * - Clock gating of the lane pipeline's 1,072 flops a partition, which have no enable, while no frame is
       active
     - 7.2 mW a partition (clock part)
     - 0 / 20 mW
   * - Read-data registers (384 a partition) loaded every cycle, though DOUT holds between reads
     - 2.89 / 2.46 mW a partition
     - 5 / 9 mW
   * - Broadcast bus and the partitions' pin registers while no pair is sent (the bus already holds its
       value between pairs)
     - top 0.64 / 0.45 mW, 0.45 / 0.41 mW a partition
     - 1.8 / 1.9 mW
   * - Sizing down cells with slack (1,317 combinational cells of 2× drive or more with over 1 ns of setup
       slack)
     - 1.13 / 0.90 mW a partition, 0.07 / 0.03 mW at the top
     - 1.6 / 1.3 mW
   * - The clock tree's buffers above gated leaves
     - 6.95 mW a partition and 8.69 mW at the top
     - 12 / 26 mW
   * - Derotator pipeline (850 flops) gated by a valid flag
     - 5.71 / 4.97 mW
     - 4 / 4 mW
   * - Dump read, MBIST compare and their pin registers while idle
     - 0.92 mW a partition
     - 3.4 / 3.4 mW
   * - Reads in an integration's first pulse, which are read and then discarded (40 of the steady window's
       231 pairs, 17% of its reads, fewer in longer integrations)
     - part of the macros' access power
     - 16 / 4 mW by the Liberty's energies (about 4 mW a partition at full rate)

The savings overlap, so they do not add up. The estimates take 6.7 µW of clock power for each idle flop and a
clock gate for every 16 flops, with load rates from the RTL.

Power recovery
~~~~~~~~~~~~~~

Revision 4 stops what runs while no pair is in flight, and changes nothing that the ports show. Three changes
make it, each a commit of its own.

The lanes stop between frames. The lag phase holds at the frame's last lag instead of cycling, so the window
taps that it selects and the multipliers' operands hold, and a pair is taken in any cycle while the lanes are
idle. The lane pipeline is clock-gated by the sequencer's valid flags, each a register one cycle ahead of the
registers it opens: the operand registers by the issue flag, the partial products by the operand flag, the
products by the partial-product flag and the sums by the retire flag.

Registers loaded with an enable are clock-gated in place of holding through a feedback multiplexer. In a
partition these are the window with the frame's x (loaded once a pair), each macro's read-data register (loaded
in the cycle after a functional, dump or BIST read, from a flag registered with the read, so the lane, the dump
and the BIST compare see the same words as before) and the pair's pin registers (loaded with ``in_valid``,
since the top holds the bus between pairs). At the top they are the angle table, the derotator pipeline (each
stage opened by its registered valid flag), the broadcast registers, the result sequencer, the estimator and
its CORDIC, the input buffer and framing registers, the MBIST engine and the TAP.

Reads in an integration's first pulse are not made. Their data was discarded, because the write-back of that
pulse takes the product alone, so the lanes now request no read for a pair whose first flag is set.

.. list-table:: Clock gates of revision 4 (from the RTL; each opens at most eight flops)
   :header-rows: 1

   * - Registers
     - Flops
     - Gates
     - Enable
   * - Partition: pair pin registers
     - 75
     - 10
     - ``in_valid``
   * - Partition: window and the frame's x
     - 850
     - 107
     - the pair's valid flag at the pins
   * - Partition: operands (x and three y)
     - 136
     - 20
     - issue flag
   * - Partition: partial products, three lanes
     - 600
     - 75
     - operand flag
   * - Partition: products, three lanes
     - 144
     - 18
     - partial-product flag
   * - Partition: sums, three lanes
     - 192
     - 24
     - retire flag
   * - Partition: read data, six macros
     - 384
     - 48
     - read flag of each macro
   * - Top: angle table
     - 1,024
     - 128
     - the estimator's entry write
   * - Top: derotator and broadcast
     - 900
     - 120
     - each stage's valid flag, the pair sent
   * - Top: result sequencer
     - 681
     - 94
     - its loads
   * - Top: estimator and CORDIC
     - 371
     - 49
     - its loads
   * - Top: input buffer and framing
     - 210
     - 28
     - its loads
   * - Top: MBIST engine and TAP
     - 226
     - 31
     - its loads

Each change's saving was measured alone on a placed partition with the project's power script, before the
next was judged. The figures are the block's count, with the macros at the Liberty's energies and the accesses
counted on their enable pins, and they leave out the clock tree, which exists only after the tree stage. The
base is release 1.3's placed partition, and each row adds its change to the one above.

.. list-table:: Partition power at placement in mW (workload, typical corner, no clock tree)
   :header-rows: 1

   * - Build
     - Full rate
     - 5 MS/s
     - Saving
     - 1.3's estimate, whole block
   * - Release 1.3
     - 94.89
     - 52.51
     - 
     - 
   * - Lanes stop between frames
     - 95.04
     - 33.67
     - −0.15 / 18.84
     - 0.4 / 45 and 0 / 20 (operand isolation, lane gating)
   * - Registers loaded with an enable
     - 88.17
     - 25.77
     - 6.87 / 7.90
     - 32 / 33, 5 / 9 and 1.8 / 1.9 (both levels' enable registers, read data, bus and pins)
   * - First-pulse reads not made
     - 84.39
     - 24.85
     - 3.78 / 0.92
     - 23 / 6, corrected to 16 / 4

In the last row the partition makes 4,503 reads and 5,544 writes in the full-rate window, against 5,544 and
5,544 before, and 4,584 reads at 5 MS/s. Stopping the lanes saves nothing at full rate, where they are busy in
almost every cycle, and most of all at 5 MS/s. A partition's share of the register gating is larger than the
estimate's, since the window's feedback multiplexers and their wires go with it.

A last change loads the dump's output register only with a word and the zero after it, and the x operand with
a frame's lag 0 only, since the partition's full-rate count was 0.3 mW over its target on the first routed
build. The clock trees, measured once built, draw 5.62 mW in a partition and 5.57 mW at the top at full rate
(6.95 and 8.69 mW in 1.3), and 4.12 and 5.43 mW at 5 MS/s: their buffers above the gates still switch every
cycle.

.. list-table:: Block power of revision 4 in mW (typical corner, routed, run 85)
   :header-rows: 1

   * - Level
     - Full rate
     - 5 MS/s
     - 2 MS/s
     - Target (full, 5 MS/s)
     - Release 1.3
   * - Partition
     - 84.05
     - 26.08
     - 13.73
     - 86, 29
     - 94.71, 52.80, 44.05
   * - Top
     - 349.29
     - 115.18
     - 65.28
     - 365, 130
     - 413.57, 244.82, 209.35

A straight line through the three rates gives the top an idle floor of 33.06 mW and 16.32 nJ a pair, and a
partition 5.76 mW and 4.04 nJ (1.3: 185.97 mW and 11.75 nJ, 38.22 mW and 2.92 nJ). Sign-off's own power at
full rate is 309.08 mW at the top and 73.99 mW in a partition, under the goals of 365 and 86 mW.

Test
----

Every flop is a scan flop except the clock controllers' flops. There are 32 chains. Each runs from a top
segment through a lockup latch into one of a partition's eight chains, with a lockup latch wherever a chain
changes clock domain. About 10,400 partition flops and 1,500 top flops give chains of about 370 flops, 325
of them in the partition. Chains are ordered by location after placement, and a synchronizer's later stages
follow its first stage at once, so that stage never ends a chain or feeds a lockup latch. Clock gates use the kit's test-enabled cell, opened by ``scan_en``.

The TAP follows IEEE 1149.1 with IDCODE, BYPASS and MBIST instructions. One March C− engine at the top
drives the selected macros in parallel through the partitions' MBIST ports. Each partition compares the
read data with the expected background and keeps a sticky fail flag per macro. MBIST starts only while the
correlator is disabled and idle, and while it runs it holds the input, the sequencer and the enable
(finding 13).

Identity bits
~~~~~~~~~~~~~

Revision 5's IDCODE is 0x5F4A0001 and its ID register reads 0x46520400. The IDCODE's version sits in bits
31:28. The ID register's second byte counts all-layer revisions and its low byte metal revisions, so a metal
change of revision 5 would read 0x46520401. The two values are constants in the top's own files,
``IDCODE_VALUE`` in ``tap_controller`` and ``ID_VALUE`` in ``register_block``, and the package that the
partition shares holds none. The testbench keeps the fixed fields as constants (the part number, the
manufacturer field, bit 0 and the ID register's high half) and takes the two revision fields from the plusargs
``+idcode_version`` and ``+id_revision``, which design.json gives every bench run. A run without them fails.
The netlist simulations take the same fields from make (``IDCODE_VERSION``, ``ID_REVISION``), so a later
all-layer revision changes the run list and leaves the bench alone.

The IDCODE's version and manufacturer field (bits 11:1) and the ID register's low 16 bits each come from a kit
tie cell of their own (``identity_bit``), which synthesis and every repair keep. The part number, bit 0 and
the ID register's high half are plain logic. The top's placement puts a partner tie cell of the other value
beside each of the 31, in the next free sites of its row (1.92 µm centre to centre), and fixes both. Each
partner drives a net of its own with no load, ``identity_partner_<field>_<bit>_open``. A new revision, or the
manufacturer code that the chip assigns, then moves the bit's load onto the partner's net with Metal1, Metal2
and Via1 at the tie end of the wire. A net that also reaches its load over Metal3 keeps that part of its wire.

The partner's output pin must stay reachable on those layers. The top's route stage puts routing obstructions
on Metal1 and Metal2 over every partner's output pin before global routing and takes them away after detailed
routing, before the fill, which keeps its own distance from cell pins.

``make identity-check`` lists every bit with its tie cell, its partner and their distance, and reads each
bit's value from the cell that drives its load. It fails on a missing partner, a partner of the same value or
more than 5 µm away, a partner without a net of its own, a partner whose net has a load, a partner's output
pin under another net's Metal1 or Metal2, and a drawn value that differs from the constants in the top's RTL.
After a metal change it reads the change's record, and a bit that the record names may take its value from the
partner. The check fails on release 1.2's layout, where the partners had no nets.

Capture on the final netlists
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

``make scan-capture`` runs the tester's protocol on the final netlists. It loads all 32 chains, drops
``scan_en`` with ``tck`` stopped low, and unloads the chains while it loads the same pattern a second time.
In each capture the core and register roots, and the clock of every partition, must give exactly two pulses
of full width and none in the 150 ns on either side of a change of ``scan_en``. The two unloads must agree
bit for bit. The first load starts from an unknown state, so an unload that agrees and is known shows that
capture depends on the loaded pattern alone. The macros hold no scan state, so the testbench makes their
contents unknown as capture begins. Only the flops that take their read data (the lanes' ``read_data``,
``sum_real`` and ``sum_imag``, the dump's ``rd_data`` and the BIST fail flags) may then unload an unknown.

Some flops have a value that follows from the load alone, and the testbench finds them by name in the traced
chain order:

.. list-table::
   :header-rows: 1

   * - Flops
     - Value after the two pulses
   * - Every flop on ``tck`` (TAP, its reset synchronizer, MBIST done crossing)
     - as loaded, since capture does not clock ``tck``
   * - Control registers (``threshold``, ``integration_length``, ``estimator_shift``, ``irq_enable``,
       ``enable``, ``estimate``)
     - as loaded, because ``command_ready`` and ``command_valid`` are loaded as 0 and no command executes
   * - Frame counter ``frame_phase``
     - loaded as 6, it steps to 7 and wraps to 0
   * - Reset synchronizers, the crossings' synchronizers of the other side's reset (a flop ``first`` ahead of
       the stages) and settle stages, whose input is 1 in test mode
     - 1 in the first two flops, and every later flop takes the loaded flop two places ahead of it
   * - Synchronizer of the MBIST start toggle
     - the loaded toggle in stages 0 and 1, and stage *n* takes the loaded stage *n* − 2

A run with ``CAPTURE_FAULT=extra_pulse`` forces a third pulse onto the core root, and it must fail.

Revisions
---------

Revision 1 is releases 1.0 and 1.1. Release 1.1 changed the base layers once, to carry spare clusters, the
identity bits as tie cells with partners, and metal fill, and kept the function and identity of 1.0 (IDCODE
0x1F4A0001, ID 0x46520100).

Revision 2 is release 1.2 (commit ``96039a8``), a metal-only change of the 1.1 top. ``DUMP_COUNT`` clears on
an answered read, and the identity moved to IDCODE 0x2F4A0001 and ID 0x46520101. The released sources stayed
as they were, and the revision's RTL and bench changes were patches that make applied to a copy of them. The
build first held the rebuilt GDS of both levels to the layer digests of the 1.1 release. The change then
edited the netlist of the routed, filled 1.1 top onto 35 spare gates, routed only the nets whose pins had
changed with every other wire held, and put the fill back. Metal1 to Metal4 and Via1 to Via3 changed. Revision
2 was signed off as ``frp_top_rev2``, with no cell added, removed, resized or moved (record 17 in the run
table). Its patches, change stage and sign-off configuration now live only in its release commit.

Revision 3 (release 1.3)
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 2's new path is strung over five spare clusters, with 9 mm of new wire. It became the block's worst
setup path and lost 0.144 ns to grounded fill, and its sources existed only as a patch on revision 1's. A
later job that changes more than metal (power or area recovery, a speed grade, a derivative) has to start from
sources that are the product as it now is. Revision 3 is that base.

The sources carry revision 2's function. ``DUMP_COUNT`` returns the count and clears it in the same core
cycle, a dump whose last word leaves in that cycle leaves it at 1, and a read that a register-port reset cuts
does not clear it (interface document, "Clearing the counters"). Every bench case of revision 2 stays. The
identity moves to revision 3, as given under "Identity bits".

The top is laid out afresh by the normal flow, from synthesis on, on 1.1's floorplan. Its outline, the
partitions' places, the port positions and the pin order stay as in 1.1, so the chip sees the same abstract. A
script compares the new top's LEF with a record of 1.1's top abstract that the release list keeps. Every
target of the specification holds at both levels and flat. Where a margin comes out below 1.2's, the run
record gives the path and its cause. ``make read-clear-paths`` times the ``DUMP_COUNT`` register's data
inputs, which hold the read-clear path, and the record states that slack and its fill bound beside 1.2's. The
top keeps its spare clusters, and its identity partners are ready for a metal change.

The partition stays 1.1's. Its synthesized netlist is byte-identical with 1.1's, but the build still makes it
again from an empty folder, and its synthesis reads every RTL file except the top's. Before the top's
floorplan reads the partition's views, ``make frp_partition-release-layers`` compares the rebuilt partition
GDS with the partition rows of 1.1's layer digests, written by scripts/layer_digest.py, and stops on any
difference. The check ran in continuous integration and in ``make signoff`` of release 1.3, and a copy with
one cell moved by 0.48 µm fails it on 10 of its 41 lines. Revision 4 lays the partition out afresh and drops
the check from make (see "Revision 4"). No script that the partition's stages read changes for the top's
sake, and a fix that the top needs goes into the top's own scripts. If the digests ever differ, the partition
is a new layout, is signed off as one, and the release says so.

Sign-off keeps the configurations ``frp_partition`` and ``frp_top`` with the locked limits, and ``make
signoff`` builds and signs off both from an empty build folder. Release 1.3 is the 1.1 partition with the
revision 3 top. Once the testbench is locked, sign-off's lock check fails on the bench of every older commit,
so an old release cannot be signed off again from its own commit. The release list therefore keeps the layer
digests of every release's GDS, each written from a build of its release commit. A rebuild of an old release
is judged against them, and its verdict stays that of its recorded release runs.

A metal change of revision 3
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A later fix or identity change that touches the top's metal alone would start from release 1.3 as taped out
and use the tools that revision 2 left behind. We would take these steps.

#. Build the 1.3 release commit and compare both levels' GDS with 1.3's layer digests in the release list
   (``scripts/layer_digest.py compare``). Any difference stops the change, because the rebuilt layout would
   not be the one whose masks exist.
#. Edit the netlist of the routed, filled top database in a script written for the change. New logic goes
   onto spare gates, any repair onto spare buffers, and an identity bit moves its load onto its partner's
   net. Other nets' Metal2 may cover spare pins, as it did on 1.1's top, so only gates whose pins can still
   be reached are used. Spares, partners and their nets are dont_touch, which also refuses new connections,
   so the script frees exactly the cells and tie nets that it uses. It writes them, every moved pin, every
   changed bit and every net whose pins changed to a change record.
#. Strip the wiring of those nets from the DEF (``scripts/eco_def.py unroute``).
#. Route them in a session of their own (flow/top/held_route.tcl), in which every other routed net is held as
   special wires. Special wires lose the clock tree's non-default rule, so each clock wire above Metal1 is
   also an obstruction grown by the rule's extra spacing. New wire stays on Metal1 to Metal4, and fill on
   those layers is cleared along the new routes.
#. Splice the new wiring and fill into the layout (``scripts/eco_def.py splice``). flow/top/change_final.tcl
   then puts the fill back by the same rules, takes out fill within their spacing of a new wire, extracts the
   layout and times every mode at both corners.
#. Check the result. scripts/spare_check.py and scripts/identity_check.py read the change record and still
   fail on any other difference. The fill clearance check and the clock-rule clearance check
   (scripts/ndr_clearance.py) run on the final DEF. flow/top/changed_paths.tcl, which ``make
   read-clear-paths`` runs, times the ``DUMP_COUNT`` inputs and, with the record, every path through the
   change's nets, on the layout before and after the change.
#. Sign off with a configuration of the change's own, which takes the top's limits. Its ``[frozen]`` table
   starts from the 1.3 routed top database, keeps the base layers, clock tree, ports, pins, pin order and
   outline, and lists every layer that stays (Via4, Metal5 and all above), so that sign-off proves the mask
   list. Its goals hold cells added, removed, resized and moved at 0. Its bench runs give the new revision
   fields, and the ID register must read 0x46520201.

Revision 3's partners each drive a net of their own. Flipping a bit therefore only reconnects nets. The bit's
load moves onto the partner's net, and the old tie cell keeps its own net without a load, as revision 2 left
its released ties. Sign-off then counts no cell as added. A change of ID bit 0 alone, from 0x46520200 to
0x46520201, touches Metal1, Metal2 and Via1.

Revision 4 (release 1.4)
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 4 recovers power at both levels and keeps everything that the chip sees: the function, the ports,
the abstracts, the outline and every cycle count of pairs, dumps and MBIST. Its changes are listed under
"Power recovery". The identity moves to IDCODE 0x4F4A0001 and ID 0x46520300 in the top's own files, and every
bench run of both design files gives ``+idcode_version=4 +id_revision=0300``. The testbench is the one released
in 1.3, unchanged.

Both levels are laid out afresh by the normal flow on 1.3's floorplan scripts, with the same outlines,
partition places, ports, pin order and grid. The partition is a new layout, so the gate that held it to 1.1's
layer digests has left make, and ``make partition-abstract-check`` instead compares its hand-off LEF with a
record of 1.1's partition abstract (outline, pins, pin shapes and their order), as ``make abstract-check`` does
for the top. The top's floorplan waits for a passing comparison. Three changes to the partition's placement and
route keep its global routes free of overflow with the new gates: each lane channel's ``scan_en`` pins hang on a
buffer of their own at the channel's mouth, so the enable's tree no longer crosses the mouths dozens of times,
the lane-crossing region starts 15 µm from the macro column instead of 10 µm, and after the repairs on global
routes the whole design is routed again instead of incrementally.

Power is counted as the block draws it: the power of the workload's steady window, with the macros' group
replaced by the Liberty's energy per read (49.634 pJ) and per write (63.437 pJ) times the reads and writes
counted from the time high of each macro's ``A_REN`` and ``A_WEN`` in the netlist run. On release 1.3's
netlists the count equals the bench's 22,176 reads and 22,176 writes at every rate. ``make power-baseline``
fails above 365 mW at the top and 86 mW in a partition at full rate, and above 130 mW and 29 mW at 5 MS/s. It
also runs a third, low rate (2 MS/s in revision 4, 2.5 MS/s from revision 5, where 2 MS/s reaches the
bench's 200 µs watchdog), and fits the idle floor and the energy per pair through the three rates. Sign-off's own ``power_mw`` is held to the
full-rate bounds by goals in both sign-off configurations. ``make place-power`` gives the same figures on the
placed layout of any build. On that count release 1.3 drew 413.57 mW at full rate and 244.82 mW at 5 MS/s, a
partition 94.71 and 52.80 mW.

Revision 5 (release 1.5)
~~~~~~~~~~~~~~~~~~~~~~~~

Revision 5 changes what a reset of one clock domain does to the register and MBIST crossings, and nothing
else. Each receiver sees the other side's reset through a flop that the reset clears at once, so a reset is
seen even while the receiver's clock is stopped. The request and start receivers report when they are ready
after a reset of either side, and each sender waits for that. The MBIST result carries a valid flag that
either side's reset clears, and the TAP holds a start while it sees the core in reset (see "Resets and
crossings"). The faults that this mends, and those that a review of the first change found, are in run
record 20.

The identity moves to IDCODE 0x5F4A0001 and ID 0x46520400, and every bench run of both design files gives
``+idcode_version=5 +id_revision=0400``. The testbench is revision 4's with three cases added at the end of
its MBIST run: a run cut by a core reset with ``tck`` stopped, a core reset with ``tck`` stopped after
``trst_n``, and a start whose Update-DR comes during a core reset.

The change adds registers, and there are no spare flops, so it is an all-layer change of the top. The top is
laid out afresh by the normal flow on 1.4's scripts, with the same outline, partition places, ports, pin order
and grid. The partition's RTL is not touched, but its synthesis reads every RTL file except the top's, so the
build makes it again and both levels are signed off. The rebuilt partition GDS has 1.4's layer digests, so the
partition is 1.4's layout. The workload now takes 2.5 µs longer to set up, and the power baseline's third
rate moves from 2 to 2.5 MS/s to stay inside the bench's watchdog.
