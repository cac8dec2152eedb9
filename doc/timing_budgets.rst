Mankato-FRP timing budgets
==========================

Both levels are timed in four modes (func, shift, capture and mbist) at the slow corner with 5% on-chip
variation on cells and nets, early and late, and for hold at the fast corner too. Setup uncertainty is 3% of
each period and hold uncertainty is 50 ps. This document gives the budgets that the constraints of
``frp_top`` and ``frp_partition`` hold each port to, and the bounds on every asynchronous path. Every port
budget counts from the mean clock arrival at the registers, so a layout's clock latency moves the budget
with it.

Clocks by mode
--------------

.. list-table::
   :header-rows: 1

   * - Mode
     - test_mode, scan_en
     - ``core_clk``
     - ``reg_clk``
     - ``tck``
     - Partition ``clk``
   * - func, mbist
     - 0, 0
     - 6.45 ns at the port
     - 20 ns at the port
     - 50 ns
     - 6.45 ns
   * - capture
     - 1, 0
     - 6.45 ns through the capture gate
     - 20 ns through the capture gate
     - 50 ns
     - 6.45 ns
   * - shift
     - 1, 1
     - TCK, 50 ns at the root
     - TCK, 50 ns at the root
     - 50 ns
     - 50 ns

In shift each clock controller's root multiplexer passes TCK, so the core and register roots carry clocks
generated from ``tck`` under their functional names. The functional clocks still run at their ports in shift
(as ``core_port_clk`` and ``reg_port_clk``), because each controller's own flops wait on them for the fall of
``scan_en``. Nothing else is clocked by them in that mode.

``test_mode`` and ``scan_en`` are held by case analysis in every mode, at the values in the table, because
the tester changes them only with TCK stopped. In the partition, mbist differs from func only at the
memories. In func every macro's BIST port is held idle (``A_BIST_EN`` and ``A_BIST_MEN`` low), so only the
functional port is timed. In mbist the BIST port is enabled and the functional port is held idle
(``A_MEN`` low), because the lanes are stalled while MBIST runs. Capture and shift time both ports.

Top-level ports
---------------

Every input is driven by ``sg13g2_buf_4`` and every output carries 20 fF. The budgets below are the time
used outside the block, for both input and output delays.

.. list-table::
   :header-rows: 1

   * - Interface
     - Clock
     - Outside
     - Modes
   * - Sample input (``sample_*``)
     - ``core_clk``
     - 4.2 ns
     - all
   * - Result port (``result_*``)
     - ``core_clk``
     - 2.9 ns
     - all
   * - Register port (``reg_*``)
     - ``reg_clk``
     - 8.0 ns
     - all
   * - TAP (``tms``, ``tdi``, ``tdo``, ``tdo_en``)
     - ``tck``
     - 22.5 ns (45%)
     - all
   * - Scan (``scan_in``, ``scan_out``)
     - ``core_clk`` from TCK
     - 22.5 ns (45%)
     - shift

In shift the functional ports carry nothing, but they keep their functional budgets against the TCK-derived
roots, which they meet with a wide margin. ``tdo`` and ``tdo_en`` launch on the falling edge of TCK, so their
22.5 ns counts to the next rising edge and leaves them 2.5 ns, of which 1.5 ns is uncertainty. Outside shift
the scan ports have no budget. ``scan_in`` reaches only scan data pins that ``scan_en`` deselects, so both
scan ports are bounded like asynchronous ports (below).

Partition boundary
------------------

Every partition port except ``clk``, ``rst_n``, ``scan_en`` and ``test_mode`` is registered at its pin, and
so is the top's end of it. A boundary path therefore runs from one flop to another in one core cycle. The top
drives the operands, dump reads and MBIST controls from registers at the centre of the die and collects
``rd_data`` and ``bist_fail`` there. The partitions' pins sit at the inner corners, within about 400 µm of
those registers in the plan's floorplan, but the pins span 220 µm of each edge and the top's placer is free
inside the cross, so we allow about 1.5 mm of wire and keep the margin. We estimate each side's need at the slow corner from the kit's Liberty
and the router's wire figures (0.17 fF and 2.1 Ω per µm), with a ``sg13g2_buf_4`` repeater every 500 µm.

.. list-table::
   :header-rows: 1

   * - Input path (top register to partition pin register)
     - ns
   * - Top register clock-to-output
     - 0.34
   * - Three 500 µm segments, each a repeater (0.31) and its wire (0.05)
     - 1.08
   * - Late derate, 5% of the above
     - 0.07
   * - Skew between the top's register and the partition's mean arrival
     - 0.30
   * - Outside the partition
     - 1.79
   * - Pin to pin register, then its setup (0.37)
     - 0.70
   * - Period less setup uncertainty (6.45 − 0.194)
     - 6.256

The two sides need 2.5 ns of the 6.256 ns. We give the top 4.0 ns and the partition the remaining 2.26 ns.
The top keeps the larger share of the spare time because its wire depends on where the broadcast registers
land and on the detours round the partitions' corners. The output path is the mirror image. The partition's
flop and output buffer need about 0.7 ns, and the top's wire, setup and skew about 1.8 ns, so outputs also
get 4.0 ns outside. The minimum delays are 0 both ways, so every partition holds with data that changes right
at its mean clock arrival. The top's faster real hold path only adds margin. Each partition input is driven
by ``sg13g2_buf_4`` and each output carries 90 fF, the first 500 µm segment of the top's wire and its
repeater.

.. list-table::
   :header-rows: 1

   * - Partition ports
     - Outside, max
     - Modes
   * - ``in_*``, ``rd_en``, ``rd_addr``, ``rd_data``, ``bist_*``
     - 4.0 ns
     - all
   * - ``scan_in``
     - 27.5 ns (55% of TCK)
     - shift
   * - ``scan_out``
     - 25.0 ns (50% of TCK)
     - shift
   * - ``scan_in``, ``scan_out``
     - 4.0 ns
     - func, capture, mbist

In shift ``scan_in`` comes from the top's lockup latch, which passes data at the falling edge of TCK (25 ns),
so we add 2.5 ns for the latch and the wire. ``scan_out`` leaves for the top's ``scan_out`` pins, whose own
budget is 22.5 ns, and we add 2.5 ns for the run to the south edge. Both leave the partition over 20 ns.

Asynchronous paths
------------------

No clock groups or plain false paths are used between clocks. Each asynchronous path has a maximum delay,
which ignores clock latency, and its hold check is dropped.

.. list-table::
   :header-rows: 1

   * - Path
     - Bound
     - Modes
   * - ``reg_clk`` to ``core_clk`` and back
     - 6.45 ns
     - func, capture, mbist
   * - ``tck`` to ``core_clk`` and back
     - 6.45 ns
     - func, capture, mbist
   * - ``core_rst_n``, ``reg_rst_n``, ``trst_n`` to any flop
     - 6.45 ns
     - all
   * - Top ``scan_in`` to any flop, any flop to ``scan_out``
     - 6.45 ns
     - func, capture, mbist
   * - Partition ``rst_n`` to any flop
     - 3.2 ns
     - func, mbist
   * - Partition ``rst_n`` to any flop
     - 4.4 ns
     - shift, capture
   * - Top ``core_rst_n`` to each partition's ``rst_n``
     - 2.05 ns
     - shift, capture

The crossings are toggle handshakes through four flops, and addresses, data, masks and results that are held
until the receiving side has seen the toggle sent after them. The other side's reset reaches a receiver
through three flops, the first of which it clears at once. The interrupt, the MBIST result's valid flag and
the receivers' ready levels pass two flops. One core period is the shortest period of the three clocks. Held
data that settles within it is stable at least three receiving cycles before the synchronized toggle selects
it, whichever side receives, and a toggle cannot pass its own data. The same bound keeps the release of each
reset to every synchronizer within one core cycle. In test mode the resets reach every flop straight from
their ports, and the tester moves them only with the clocks stopped. In the functional modes the partition's
``rst_n`` gets half of that period, leaving the top the other half for its run from its core reset
synchronizer to the partition's pin. In test mode ``rst_n`` reaches all of a partition's flops, not just its
synchronizer, so the partition takes 4.4 ns for that tree and the top's run from ``core_rst_n`` to the pin
gets the 2.05 ns left. The partitions' views are written in the functional mode and don't show the test-mode
run, so the top bounds it in its own shift and capture constraints, and flat timing checks the sum.

In shift all three roots carry TCK, so the register and MBIST crossings are ordinary paths of one clock and
are timed as such.
