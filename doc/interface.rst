Mankato-FRP interface
=====================

This is what an integrator and a testbench see at the ports of ``frp_top`` and ``frp_partition``. Timing
budgets and the reasons behind the numbers are in the plan (Mankato-FRP plan, sections "Clocking" and
"Timing budgets"). It describes revision 4, the current one. How the earlier revisions differ is listed
under "Revisions" at the end.

Top-level ports
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 8 12 58

   * - Port
     - Dir
     - Clock
     - Function
   * - ``core_clk``
     - in
     - 
     - Core clock, 155 MHz (6.45 ns).
   * - ``core_rst_n``
     - in
     - async
     - Core reset, active low. Minimum length 60 ns.
   * - ``reg_clk``
     - in
     - 
     - Register port clock, 50 MHz (20 ns).
   * - ``reg_rst_n``
     - in
     - async
     - Register port reset, active low. Minimum length 40 ns.
   * - ``tck``
     - in
     - 
     - Test clock, 20 MHz (50 ns). Also the scan shift clock.
   * - ``trst_n``
     - in
     - async
     - TAP reset, active low. Minimum length 150 ns.
   * - ``tms``, ``tdi``
     - in
     - tck rise
     - IEEE 1149.1 mode select and data in.
   * - ``tdo``, ``tdo_en``
     - out
     - tck fall
     - IEEE 1149.1 data out and its output enable.
   * - ``sample_valid``
     - in
     - core
     - A sample pair is offered.
   * - ``sample_ready``
     - out
     - core
     - The block takes the pair at this edge. Registered.
   * - ``sample_sop``
     - in
     - core
     - Start of pulse: the pair is range gate 0.
   * - ``sample_left[31:0]``
     - in
     - core
     - Left-circular sample {I[15:0], Q[15:0]}, two's complement.
   * - ``sample_right[31:0]``
     - in
     - core
     - Right-circular sample {I[15:0], Q[15:0]}, two's complement.
   * - ``result_valid``
     - out
     - core
     - A result word is offered. Registered.
   * - ``result_ready``
     - in
     - core
     - The packet framer takes the word at this edge.
   * - ``result_data[63:0]``
     - out
     - core
     - Accumulator {imag[31:0], real[31:0]}, two's complement. Registered.
   * - ``result_last``
     - out
     - core
     - Marks the last word of a dump. Registered.
   * - ``reg_req``
     - in
     - reg
     - Access request (four-phase, see below).
   * - ``reg_write``
     - in
     - reg
     - 1 for a write, 0 for a read. Stable while ``reg_req`` is high.
   * - ``reg_addr[15:0]``
     - in
     - reg
     - Word address. Stable while ``reg_req`` is high.
   * - ``reg_wdata[31:0]``
     - in
     - reg
     - Write data. Stable while ``reg_req`` is high.
   * - ``reg_ack``
     - out
     - reg
     - Access done. Registered.
   * - ``reg_rdata[31:0]``
     - out
     - reg
     - Read data, valid while ``reg_ack`` is high after a read, zero otherwise. Registered.
   * - ``reg_irq``
     - out
     - reg
     - Interrupt, high while any enabled interrupt status bit is set. Registered.
   * - ``test_mode``
     - in
     - static
     - 1 in the scan modes (shift and capture).
   * - ``scan_en``
     - in
     - static
     - 1 to shift, 0 to capture. Changes only while ``tck`` is stopped low.
   * - ``scan_in[31:0]``
     - in
     - tck
     - Scan chain inputs.
   * - ``scan_out[31:0]``
     - out
     - tck
     - Scan chain outputs.

Sample input
------------

A pair is transferred at a rising edge of ``core_clk`` at which ``sample_valid`` and ``sample_ready`` are both
high. ``sample_sop`` marks range gate 0 of a pulse, and the pairs that follow are gates 1 to 63. The block
takes one pair every 8 cycles (24 / ``LANES``) when ``sample_valid`` stays high, so the sustained rate is
19.4 million pairs per second. ``sample_ready`` can be high or low in any cycle, and a pair is held offered
until it is taken.

``sample_ready`` stays low while the core is in reset, while the correlator is disabled, while MBIST runs and
while the input buffer is full. It also stays low from the end of an integration's last pulse until its dump
and the angle update have ended, except for a flagged pair that ends the last pulse early and at most one pair
behind it (see "Early start of pulse"). No pair after gate 63 of an integration's last pulse is taken before
the dump has ended. The input resumes once the dump's last word has left and the angle update has ended.

Integration and framing
~~~~~~~~~~~~~~~~~~~~~~~

An integration is ``INTEGRATION.length + 1`` pulses (1 to 256). The length is taken when the pair that starts
the first pulse leaves the input buffer, so a write during an integration applies to the next one. For a
flagged pair that waited over a dump, a write during that dump applies. After the correlator is enabled, pairs
are taken and discarded until the first pair with ``sample_sop``, which starts the first pulse. A pulse ends
after its gate 63, or early, when a pair with ``sample_sop`` arrives before gate 63.

Framing errors are counted in ``FRAME_ERRORS`` and set ``IRQ_STATUS.framing``:

- Early start of pulse. The pulse ends at the gate before the flagged pair, and counts as a pulse of the
  integration. The flagged pair starts the next pulse as gate 0. If the pulse that ended was the last of the
  integration, the flagged pair is the first pair of the next integration. It, and at most one pair behind it,
  can already have been taken, because the block cannot see the flag before it takes the pair. They then wait
  in the input buffer until the dump and the angle update have ended, and are derotated with the new table.
- Late start of pulse. After gate 63, pairs without ``sample_sop`` are taken and discarded until a pair
  with ``sample_sop`` arrives. The first discarded pair counts one error.

The first product of each (gate, lag) in an integration is written to its accumulator instead of added,
so an integration never starts from old contents. A gate that no pulse of the integration reached is
dumped as zero.

Result port and dump
--------------------

When the last pulse of an integration ends, the input stalls, the lanes drain, and the dump sends all
6,144 accumulators: partitions LL, RR, LR and RL in that order, within each gates 0 to 63, within each
gate lags 0 to 23. A word moves at a rising edge at which ``result_valid`` and ``result_ready`` are both
high. ``result_data`` and ``result_last`` hold while ``result_valid`` is high and ``result_ready`` is low,
and no word is lost or repeated however the framer stalls. ``result_last`` is high with the 6,144th word
(RL, gate 63, lag 23). With ``result_ready`` held high, the dump takes at most 6,200 cycles from its first
word to its last. The input resumes only after the last word has left and the angle update has ended.

Estimator
~~~~~~~~~

With ``CONTROL.estimate`` set, each dump also updates the angle table from the LR lag-0 word of every gate, in
gate order. The arithmetic is the reference model's (Mankato-FRP plan, section "Arithmetic"). The update ends
before the dump's last word. ``CONTROL.estimate``, the shift and the threshold are taken at the start of each
dump. The update takes the LR words as the dump reads them, so a framer stall also holds it and any ``ANGLE``
access waiting for it.

Register port
-------------

An access is a four-phase handshake on ``reg_clk``. The host raises ``reg_req`` with ``reg_write``,
``reg_addr`` and ``reg_wdata`` stable. The block executes the access in the core and raises ``reg_ack``, with
``reg_rdata`` valid for a read. The host then lowers ``reg_req``, and the block lowers ``reg_ack`` before it
takes the next request. An access takes about 10 ``reg_clk`` cycles, since it crosses to the core and back.
Unmapped addresses read as zero, and writes to them and to read-only registers are ignored. Bits outside the
listed fields read as zero, and writes to them are ignored. Every access is acknowledged.

.. list-table::
   :header-rows: 1
   :widths: 10 18 8 10 54

   * - Address
     - Register
     - Access
     - Reset
     - Fields
   * - 0x0000
     - ``ID``
     - RO
     - 0x46520400
     - Block identity. The second byte counts all-layer revisions and the low byte metal revisions, so a
       metal change of revision 5 would read 0x46520401.
   * - 0x0001
     - ``CONTROL``
     - RW
     - 0
     - [0] ``enable``: the correlator takes pairs. [1] ``estimate``: dumps update the angle table.
   * - 0x0002
     - ``STATUS``
     - RO
     - 0x1
     - [0] ``idle``: the correlator holds no pair and no dump runs. [1] ``dumping``: a dump or angle update
       runs. [2] ``mbist_busy``. [15:8] ``pulses``: pulses ended in the current integration, held through its
       dump.
   * - 0x0003
     - ``INTEGRATION``
     - RW
     - 0
     - [7:0] ``length``: pulses per integration less one.
   * - 0x0004
     - ``ESTIMATOR``
     - RW
     - 0
     - [3:0] ``shift``: the recursion's gain is 2^-shift.
   * - 0x0005
     - ``THRESHOLD``
     - RW
     - 0
     - [31:0] Magnitude below which a gate keeps the angle of the gate below.
   * - 0x0006
     - ``FRAME_ERRORS``
     - RO, write clears
     - 0
     - [15:0] Framing errors, saturating at 0xFFFF. Any write clears it.
   * - 0x0007
     - ``IRQ_STATUS``
     - RW1C
     - 0
     - [0] ``framing``: a framing error was counted. [1] ``dump_done``: a dump's last word left.
   * - 0x0008
     - ``IRQ_ENABLE``
     - RW
     - 0
     - [1:0] Enables for ``IRQ_STATUS``.
   * - 0x0009
     - ``DUMP_COUNT``
     - RO, read clears
     - 0
     - [15:0] Dumps completed since the last answered read of this register, wrapping at 16 bits (see
       below).
   * - 0x0040 + g
     - ``ANGLE[g]``
     - RW
     - 0
     - [15:0] Derotation phase code of gate g (0 to 63). The right sample is turned by
       ``ANGLE[g]`` × 2π / 65536, which is twice the gate's Faraday angle.

Clearing the counters
~~~~~~~~~~~~~~~~~~~~~

A read of ``DUMP_COUNT`` returns the count and clears it in the core cycle in which it executes, so the
interrupt routine gets the number of dumps since its last visit, and a value above one shows a missed
interrupt. A dump is counted at the core clock edge after the one on which its last word leaves
(``result_valid``, ``result_ready`` and ``result_last`` high together). A read that executes in the cycle
between those two edges returns the count without that dump and leaves the count at 1. Writes to
``DUMP_COUNT`` are ignored.

A read that a register-port reset cuts leaves the count unchanged, so the next answered read still returns
it. The core sees ``reg_rst_n`` through a synchronizer, a few core cycles after it falls. A read that the
core executes from then on is executed without an answer (see "Resets") and does not clear. A read that the
core had already answered clears the count, even if the reset then drops ``reg_ack`` before the host has
seen it.

``FRAME_ERRORS`` is cleared by a write instead. A read returns the count and leaves it, and any write
clears it. An error in the cycle of the clearing write leaves the count at 1. A clearing write executes
about 30 core cycles after the routine's read, so an error counted in between is lost with the clear.
Software that must not lose errors reads without clearing and keeps the difference between reads, which
holds until the count saturates.

Enabling and disabling
~~~~~~~~~~~~~~~~~~~~~~

Setting ``CONTROL.enable`` starts the correlator as described above. Clearing it stops the input at once: an
integration in progress is abandoned without a dump, pairs still waiting in the input buffer are dropped,
pairs already in the derotator finish their accumulation, and ``STATUS.idle`` then rises. The dropped pairs
would otherwise reach the partitions under the next integration's written mask. A dump that is running when
``enable`` is cleared finishes. An integration is in progress until its dump starts (``STATUS.dumping``
rises), so clearing ``enable`` before then abandons it without a dump, even after its last pulse. A write of 1
while ``enable`` is set changes nothing. ``reg_irq`` is registered in the ``reg_clk`` domain and follows
``IRQ_STATUS`` within four ``reg_clk`` cycles, so it rises within eight ``reg_clk`` cycles of a framing error
or of a dump's last word.

Accesses that meet other activity
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - ``ANGLE`` write while pairs flow
     - The write takes effect when the core executes it. A pair that entered the derotator earlier keeps the
       old angle, and every later pair of that gate uses the new one.
   * - ``ANGLE`` read or write during a dump with ``CONTROL.estimate`` set
     - The access is held, without ``reg_ack``, until the angle update has ended, and then executes. A write
       therefore always wins over the estimator's value for that gate. The hold already starts when the
       integration's last pulse ends. With ``estimate`` clear the access executes at once.
   * - ``INTEGRATION`` write during an integration
     - Applies from the next integration.
   * - ``ESTIMATOR`` or ``THRESHOLD`` write during a dump
     - Applies from the next dump.
   * - ``CONTROL.enable`` write while MBIST runs
     - Ignored (acknowledged, ``enable`` keeps its value). ``estimate`` is written as usual.
   * - MBIST start while the correlator is enabled or not idle
     - Refused: the run reports done at once with ``refused`` set and no fail bit.
   * - Framer stall during a dump
     - The dump waits. No word is dropped or repeated, and the order is unchanged.
   * - Two framing errors in one pulse
     - Counted once for a late start of pulse; an early one ends the pulse, so it cannot repeat.

TAP
---

The TAP is an IEEE 1149.1 controller on ``tck`` with a 4-bit instruction register, daisy-chained into the
chip's TAP. ``tdo`` and ``tdo_en`` change on the falling edge of ``tck``. ``tdo_en`` is high in Shift-IR and
Shift-DR only. Capture-IR loads 0b0101. Test-Logic-Reset selects IDCODE.

.. list-table::
   :header-rows: 1
   :widths: 15 12 15 58

   * - Instruction
     - Code
     - Register
     - Use
   * - IDCODE
     - 0b0001
     - 32 bits
     - Reads 0x5F4A0001 (version 5 in bits 31:28, part 0xF4A0, manufacturer field 0 until the chip
       assigns one).
   * - MBIST
     - 0b1000
     - 26 bits
     - Starts and reads the memory test.
   * - BYPASS
     - 0b1111
     - 1 bit
     - Captures 0.
   * - any other
     - 
     - 1 bit
     - As BYPASS.

The IDCODE version (bits 31:28) and manufacturer field (bits 11:1) and the low 16 bits of the ``ID``
register are each drawn as a tie cell with a tie cell of the other value beside it, so a new revision or
manufacturer code is a change of the lower metal alone.

MBIST data register
~~~~~~~~~~~~~~~~~~~

Bits shift in and out least significant bit first. Capture-DR loads ``{refused, done, fail[23:0]}`` (bit 25
down to bit 0). Update-DR takes bit 24 as ``start`` and bits 23:0 as the macro mask, and ignores bit 25.
Macro ``i`` is partition ``i / 6`` (0 LL, 1 RR, 2 LR, 3 RL) and its macro ``i % 6``, where lane ``j``
owns macros ``2j`` and ``2j + 1`` at three lanes. An update with ``start`` set begins a run on the masked
macros: ``done``, ``refused`` and all fail bits clear, and when the run has ended ``done`` sets, with
``fail[i]`` set for each masked macro that read back a wrong value. An update without ``start`` changes
nothing. A start that arrives while an earlier run is going or still ending waits until the engine is
idle, the earlier run then reports nothing, and ``done`` always belongs to the run that the last start
began. A refused start reports done within 1 µs.

A core reset leaves the MBIST register's ``done`` and fail bits as the TAP last received them, and reports
nothing, whether ``tck`` runs or is stopped. The TAP sees the core in reset within three ``tck`` cycles of
``core_rst_n`` falling and, at the rated clocks, until ten ``tck`` cycles after it rises. A start whose Update-DR comes in that time
clears the register as usual, waits in the TAP, and is sent once the core is out, so it runs (or is refused)
and ends in done. A start whose Update-DR comes before the TAP has seen the reset is cut by it like a running
run, and reports nothing.

The run is March C− with solid backgrounds over all 256 words of every masked macro, in parallel. All 24
macros take about 2,700 core cycles, well inside the limit of 50,000.

While MBIST runs, ``STATUS.mbist_busy`` is set, ``sample_ready`` stays low, no dump starts, and writes to
``CONTROL.enable`` are ignored.

Resets
------

Each domain has its own active-low reset. It is asserted asynchronously and released through a
synchronizer in its own clock, except the TAP's state machine and instruction register, which IEEE 1149.1
has leave Test-Logic-Reset on the first ``tck`` edge after ``trst_n`` rises. No port accepts a transfer
while the logic behind it is in reset. A request offered in the first cycle after a reset's release (a pair,
``reg_req`` or ``tms``) is held until the block takes it, and is then handled normally.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Reset
     - Minimum
     - Effect when asserted alone
   * - ``core_rst_n``
     - 60 ns
     - Clears the core and all four partitions, the angle table and every register. ``sample_ready`` and
       ``result_valid`` fall at once. A dump in progress is cut short without ``result_last``. A running MBIST
       run stops without reporting done (see "MBIST data register" for a start during the reset). The
       register side sees the core reset within three ``reg_clk`` cycles. From then on ``reg_ack`` cannot rise until
       the core has left reset, and an access that the reset cut is executed exactly once after that, on the
       cleared registers. An access counts as cut unless its acknowledge reached the register side before
       the reset did, which an acknowledge sent up to three ``reg_clk`` cycles before ``core_rst_n`` falls,
       or any while ``reg_clk`` is stopped, does not. If the core had already executed such an access, it
       executes it again, and a read then returns the cleared register's value. The first execution leaves
       nothing behind, since the reset clears every register.
   * - ``reg_rst_n``
     - 40 ns
     - Clears the register port's front end: ``reg_ack``, ``reg_rdata`` and ``reg_irq`` fall. The core
       keeps its state. An access whose request had already crossed to the core completes there, without
       ``reg_ack``. A ``reg_req`` that is high when the reset ends starts a new access once the core has
       seen the reset, so with ``core_clk`` stopped it waits for that clock.
   * - ``trst_n``
     - 150 ns
     - Puts the TAP in Test-Logic-Reset with IDCODE selected and the MBIST register cleared. A running MBIST
       run is stopped safely (BIST enables dropped with a cycle's guard) and its fail flags are cleared,
       without done. This works with ``tck`` stopped.

Each other domain sees a reset at once, through a flop of its own that the reset clears, and takes it from
there on its own clock. A reset must therefore last over one period of each running clock that sees it, so
that this flop is still clear at an edge. The minimum lengths are one ``tck`` period and three ``reg_clk``
periods, whichever is longer, for ``core_rst_n``, two ``reg_clk`` periods for ``reg_rst_n`` and three ``tck``
periods for ``trst_n``, which the table gives at the rated clocks. A reset of any length is seen by a domain
whose clock is stopped, once that clock runs again. Each clock may also run slower, as long as ``core_clk``
stays at least as fast as ``reg_clk`` and ``tck``.

Across every clock crossing (register request and acknowledge, MBIST start and done) a request is a toggle.
A reset clears only its own side's toggles, and the receiving half realigns to the sender's toggle while
either side is in reset. After a reset of either side the sender sends nothing until the receiver has
reported, through a level that either reset clears at once, that its realignment is over, so nothing sent
after a reset is lost, even when the receiving clock was stopped. A reset on one side therefore never
invents an access on the other, and the only access that it repeats is a cut one.

Scan and test modes
-------------------

.. list-table::
   :header-rows: 1
   :widths: 14 12 12 62

   * - Mode
     - test_mode
     - scan_en
     - Clock roots
   * - func
     - 0
     - 0
     - ``core_clk`` and ``reg_clk`` as given; ``tck`` for the TAP.
   * - shift
     - 1
     - 1
     - ``tck`` on the core and register roots and the TAP.
   * - capture
     - 1
     - 0
     - Exactly two pulses of ``core_clk`` on the core root and two of ``reg_clk`` on the register root.
   * - mbist
     - 0
     - 0
     - As func, with the memories' BIST ports in use.

The tester changes ``scan_en`` only with ``tck`` stopped low, and keeps ``tck`` stopped for 150 ns after
each change (the capture pulses come on the fourth and fifth ``reg_clk`` edges after the fall). On the fall of ``scan_en`` each root's controller waits for its synchronizer and passes
exactly two functional pulses, then holds the root low until ``scan_en`` rises. In test mode the
asynchronous resets are taken straight from their ports. The scan chains run from ``scan_in[k]`` to
``scan_out[k]``, and their order is in the scan definition file written with each layout.

Partition ports
---------------

The partition's ports are internal to ``frp_top``. Every one is registered at the pin, except ``clk``,
``rst_n``, ``scan_en`` and ``test_mode``.

.. list-table::
   :header-rows: 1
   :widths: 25 8 67

   * - Port
     - Dir
     - Function
   * - ``clk``, ``rst_n``
     - in
     - Core clock root and the core reset from the top's synchronizer.
   * - ``in_valid``, ``in_gate[5:0]``, ``in_first``
     - in
     - A pair, its range gate, and 1 when the gate has not been written in this integration. Pairs come
       only on frame boundaries, 24 / ``LANES`` cycles apart, or in any cycle once the last frame has
       ended. ``in_gate``, ``in_first``, ``in_x`` and ``in_y`` are taken only with ``in_valid``.
   * - ``in_x[33:0]``, ``in_y[33:0]``
     - in
     - Operands {I[16:0], Q[16:0]}: LL (L, L), RR (R', R'), LR (L, R'), RL (R', L).
   * - ``rd_en``, ``rd_addr[10:0]``
     - in
     - Dump read of {gate[5:0], lag[4:0]}, only while the lanes are idle.
   * - ``rd_data[63:0]``
     - out
     - The word, four cycles after the read is sampled.
   * - ``bist_en``, ``bist_select[5:0]``
     - in
     - BIST port enable, and which macros it reaches.
   * - ``bist_men``, ``bist_wen``, ``bist_ren``, ``bist_addr[7:0]``, ``bist_data``
     - in
     - A BIST access. Write data and expected read data are 64 copies of ``bist_data``.
   * - ``bist_compare``, ``bist_clear``
     - in
     - Compare this read with its expected value; clear the fail flags.
   * - ``bist_fail[5:0]``
     - out
     - Sticky fail flag of each macro.
   * - ``test_mode``, ``scan_en``, ``scan_in[7:0]``, ``scan_out[7:0]``
     - in/out
     - Test controls and the partition's eight chains.

Outside scan shift, a macro's gated clock rises only in a cycle in which the macro is read or written, through
its functional pins or its BIST port, and neither port's memory enable is high without a read or a write. A
pair of an integration's first pulse (``in_first`` high) reads nothing, since its sums are the products alone,
so a first pulse writes each (gate, lag) once and reads none.

Revisions
---------

The IDCODE version counts every revision, and the ``ID`` register counts them as its row in the register
table says.

.. list-table::
   :header-rows: 1
   :widths: 10 18 14 14 44

   * - Revision
     - Layers changed
     - IDCODE
     - ``ID``
     - ``DUMP_COUNT``
   * - 1
     - all
     - 0x1F4A0001
     - 0x46520100
     - Counts dumps from the core reset, wrapping at 16 bits. Reads and writes leave it.
   * - 2
     - metal, from revision 1
     - 0x2F4A0001
     - 0x46520101
     - Read clears, as described under "Clearing the counters".
   * - 3
     - all
     - 0x3F4A0001
     - 0x46520200
     - Read clears, as in revision 2.
   * - 4
     - all
     - 0x4F4A0001
     - 0x46520300
     - Read clears, as in revision 2.
   * - 5
     - all of the top
     - 0x5F4A0001
     - 0x46520400
     - Read clears, as in revision 2.
