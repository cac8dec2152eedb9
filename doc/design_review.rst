Mankato-FRP design review
=========================

The plan was reviewed against the requirements before the RTL was written, and again when the crossing,
framing, estimator and test-clock rules were settled. Rows 24 to 27 come from the review of the outline that
was fixed from the frozen contents at 62%, and rows 28 to 32 from the review of the base-layer changes of
release 1.1 (spare cells, identity tie cells and metal fill), read against the released layout, the flow
scripts and the kit's fill and density decks. Rows 33 to 36 come from the review of revision 2, the metal-only
change of release 1.2, read against the released RTL, plan and flow. Row 37 was found after that, in the
coupling of the revision's sign-off parasitics against 1.1's. The targets that rows 34 to 37 name belong to
revision 2 and are kept only in its release commit. Rows 38 to 42 come from the review of revision 3, the
all-layer base of release 1.3, read against the project as released in 1.2 and sign-off's rules on levels,
function and the locked testbench. Rows 43 to 45 come from the review of revision 4, the power recovery of
release 1.4, read against the project as released in 1.3 (the lane, sequencer, window, multiplier, dump,
BIST-compare and top RTL, the clock-tree stages, the power scripts and the locked testbench). Rows 46 to 48
come from the review of revision 5's first crossing change (each receiver sees the other side's reset at
once, a valid flag on the MBIST result and the TAP's start hold), read against the RTL with cases simulated
on the top with stoppable clocks. Each row gives the failing case, its severity, what the design does about
it, and the testbench run or flow run that covers it. A run named here is a ``+test=`` run of the top-level
testbench or a stage of the flow, and the run table in runs/ says which of them have been run and with what
result.

.. list-table::
   :header-rows: 1
   :widths: 4 36 8 30 22

   * - #
     - Failing case
     - Severity
     - Fix or reason for none
     - Covered by
   * - 1
     - Derotating by −2θ while the estimator adds 2θ back gives the loop a gain of 2. A constant phase of
       0.4 rad at α = 1 would give 0.2, 0.6 and 1.4 rad over three integrations.
     - serious
     - R' = R · e^(+j2θ), so the measured LR* phase is ψ − 2θ and the estimator restores ψ.
     - ``+test=rotation`` (residual phase to zero within three integrations)
   * - 2
     - A reset on one side of the register crossing repeats or invents an access, and a held MBIST start
       restarts MBIST after a core reset.
     - serious
     - Toggles that only their own side's reset clears, a receiver that realigns while either side is in
       reset, ``reg_ack`` held low once the register side has seen a core reset, and a cut access issued
       again afterwards.
     - ``+test=resets`` (each reset alone at its minimum length in every cycle of a register and MBIST
       transfer, and an access in the first cycle after it)
   * - 3
     - A plain clock multiplexer in capture gives a runt pulse and then a free-running clock.
     - serious
     - A clock controller at each functional root passes exactly two pulses after the synchronized fall
       of ``scan_en``.
     - ``make check-clocks`` (root pulses in func, shift and capture), and sign-off timing in the capture
       mode
   * - 4
     - Registering ``scan_en``, ``test_mode`` and ``rst_n`` at the partition pins breaks every chain and
       loses a reset with the clock stopped.
     - serious
     - These four inputs are buffered, not registered. The partition asserts ``rst_n`` asynchronously.
     - ``make scan-shift`` (every chain on the final netlists), ``+test=resets``
   * - 5
     - A derotated full-scale sample overflows 16 bits (46,341 for 32767 + j32767 at 45°).
     - serious
     - R' is 17-bit I and Q with 17 × 17 multipliers.
     - ``+test=fullscale`` against the model
   * - 6
     - A pair one cycle late breaks the macros' read and write alternation and loses an access.
     - serious
     - Pairs enter the partitions only on frame boundaries, and an assertion checks every macro in every
       cycle.
     - ``+test=stalls``, and the assertion in every run
   * - 7
     - A top grid on TopMetal2 alone cannot carry the supply down over the partitions within the top's
       share.
     - serious
     - Partition supply pins at the ends of their TopMetal1 straps on the outer edge, joined by TopMetal2
       rows along the north and south edges.
     - sign-off ``ir`` at both levels (first full pass)
   * - 8
     - Power averaged over a workload that includes a dump understates sustained correlation by about 43%.
     - serious
     - The workload prints the steady correlation window, and power and IR drop are taken over it.
     - ``+test=workload`` figures, sign-off ``power`` and ``ir``
   * - 9
     - A cell limit at twice the estimate, with the size check's 1.5 times on top, lets a partition outgrow
       its outline.
     - serious
     - The specification's cell figures are two thirds of twice the estimate.
     - sign-off ``size`` at each level
   * - 10
     - A 0.5 ns macro clock advance leaves all 240 SRAM address and data inputs of a partition short of
       hold.
     - minor
     - An advance of about 0.9 ns, confirmed at the first routed timing.
     - routed hold at both corners, and the hold-buffer area script
   * - 11
     - ``pair_cycles`` measured over a whole integration includes the dump stall.
     - minor
     - Measured from the first to the last accepted pair of one integration.
     - ``+test=workload``
   * - 12
     - An early start of pulse leaves later gates unwritten, and the next pulse adds into old data.
     - minor
     - The written mask chooses write or add, and framing errors are counted and raise ``reg_irq``.
     - ``+test=framing``
   * - 13
     - Nothing stops samples or an enable write while MBIST runs, and a lane access with BIST_EN high is
       lost.
     - minor
     - A busy flag holds ``sample_ready`` low and blocks the sequencer and enable writes.
     - ``+test=mbist``
   * - 14
     - Saturation after rounding can never act, and its dead logic would leave mutants that no test
       catches.
     - minor
     - No saturation. The bound is stated in the plan.
     - mutants in CI
   * - 15
     - The ``tdo`` path's 2.5 ns includes 1.5 ns of uncertainty.
     - minor
     - A 1.0 ns budget with the flop at the pin.
     - sign-off timing of ``tdo`` in every mode
   * - 16
     - Switching the roots to ``tck`` through synchronizers makes the domains on one chain miss different
       numbers of shift pulses, and a synchronized release lets extra pulses through with ``scan_en`` low.
     - serious
     - ``scan_en`` selects ``tck`` directly, and ``tck`` is stopped low for 150 ns around each change of
       ``scan_en``.
     - ``make scan-capture`` (all 32 chains loaded, captured and unloaded on the final netlists, two pulses
       at each functional root and none around the changes of ``scan_en``)
   * - 17
     - Short pulses (60 gates) either leave gates 60 to 63 with old contents in the dump or, if they do not
       count, stop the integration from ending.
     - serious
     - An early start of pulse ends and counts the pulse. If that was the last pulse, the flagged pair waits
       for the next integration. Gates that the integration never wrote dump as zero.
     - ``+test=framing``
   * - 18
     - An asynchronous clear of a crossing's receiving flops by the other domain's reset can create a
       request or a false acknowledge.
     - serious
     - Each toggle is cleared only by its own side's reset. The other side's reset arrives through a
       two-flop synchronizer, and the receiver realigns instead of clearing.
     - ``+test=resets``
   * - 19
     - The altitude recursion has no defined start at gate 0, so gate 0 keeps a residual at α below 1.
     - serious
     - θ[0] = φ[0] / 2, a weak gate 0 keeps its angle, and later gates unwrap against the last strong gate.
     - ``+test=rotation`` at shift 0 and shift 2
   * - 20
     - After a TAP reset during MBIST the old run's done matches a new start and passes a macro that was
       never tested.
     - serious
     - The TAP reset stops the engine safely without done, a new start waits for the engine to be idle, and
       done belongs to the run that the last start began.
     - ``+test=resets`` (TAP reset during a run, then a new start on another mask)
   * - 21
     - A core reset that starts within about two ``reg_clk`` cycles of the core's acknowledge cannot be
       seen by the register side before ``reg_ack`` rises, so ``reg_ack`` can rise while the core is in
       reset, for an access that was executed before it. The first wording forbade that outright.
     - minor
     - The specification now holds ``reg_ack`` low from the moment the register side has seen the reset,
       within three ``reg_clk`` cycles, and lets an acknowledge sent before the reset complete.
     - ``+test=resets``
   * - 22
     - Toggle flops without reset stay unknown in a four-state simulation, so the register port and MBIST
       never answer there, although silicon would.
     - minor
     - Each side's reset clears its own toggles. The receiver's three-flop view of that reset beats the
       four-flop view of the cleared toggle, so it realigns first.
     - four-state simulation after reset, and ``+test=resets``
   * - 23
     - With a two-pair input buffer, pairs after the last pulse's gate 63 were taken before the dump,
       against the interface.
     - minor
     - The input stage limits ``sample_ready`` to the pairs that the last pulse still needs.
     - ``+test=workload``
   * - 24
     - The first bound on the partition's die area (1,571,500 µm²) took the margin between core and outline
       as 3.6 µm, where the floorplan keeps eight sites (3.84 µm) and one row on each side. The 62% core at
       287, 288 or 289 rows then has an outline 12 to 327 µm² over the bound.
     - serious
     - The bound is 1,571,900 µm². The outline of every core of whole rows and sites at 62% meets it, and
       that of every core below 62% misses it. The frozen core is 2,976 sites wide, not 2,977.
     - sign-off ``goals`` at the partition
   * - 25
     - At 287 rows and the frozen width the vertical arm is about 189 µm, and the south pin row needs about
       193 µm, so ``reg_ack`` and ``reg_irq`` fall off the arm.
     - serious
     - 288 rows of 2,971 sites, which leave an arm of 203.52 µm. The top's floorplan stage stops when the
       arm cannot hold the south pin row.
     - ``make frp_top-floorplan``, and ``make check-floorplan-frp_top``
   * - 26
     - The floorplan check took the core's top from the highest macro plus a row. When a macro ends flush
       with the core's edge it read the core a row too tall, so a tight utilization band would fail a
       correct outline.
     - serious
     - The check holds the core's area to the frozen contents at 62%, at most that and within a row or a
       site of it, with the core taken from the rows. Placed utilization is only reported.
     - ``make check-floorplan-frp_partition``, which fails on the frozen outline (1,571,299 µm²), and the
       script's tests
   * - 27
     - The README was to carry two layout pictures, where the requirements ask for one small one.
     - minor
     - One picture of the routed top in the README. The partition's picture and the congestion maps go in
       the run record.
     - the README
   * - 28
     - The kit's fill scripts fill only the inside of a seal ring, and neither level has one, so both GDS
       files would come out unfilled and density would fail (TopMetal2 at about 4% of the die against 25%).
       The kit's Activ fill also keeps no distance from cell outlines.
     - serious
     - The project draws its own fill, bounded by each level's outline, with the kit's shape sizes and
       keep-outs, Activ and GatPoly off every cell outline.
     - sign-off ``drc`` with the density rules on the merged top GDS
   * - 29
     - Density cannot pass at each level alone: a partition has no TopMetal2, so it fails that layer's global
       density at 0%. TopMetal2 fill in the cross alone reaches at most about 10.6% of the die.
     - serious
     - A partition fills Activ, GatPoly and Metal1 to Metal5. The top fills its cross on those layers and
       TopMetal1 and TopMetal2 over the whole die after its routing. Density is judged at the top only.
     - sign-off at both levels, with the density rules at the top
   * - 30
     - The partition's route stage removes every buffer and inverter without a load, so the spare buffers
       and inverters would vanish there, or the stage would stop on an output with no net.
     - serious
     - Spares are FIRM and dont_touch, the removal skips dont_touch cells, and every stage from placement on
       ends by comparing the spares with the record that placement wrote.
     - the stages' spare check, and ``make spare-check-frp_partition`` and ``spare-check-frp_top``, both
       seen to fail on a removed, moved or resized spare
   * - 31
     - Fill drawn in the GDS alone is not in sign-off's extraction, so no slack would be signed off with it.
       Metal fill comes within about 0.4 µm of drawn wires, the clock wires over the macros included, against
       hold slack of +0.044 to +0.058 ns.
     - serious
     - Metal fill goes into the database, which sign-off's extraction reads, and keeps a set distance from
       clock nets. What the extraction does not see is bounded and stated beside the slack.
     - sign-off timing on the filled database, and the fill bound in the run record
   * - 32
     - Spare flops would join the clock tree and the chains, a dont_touch flop stops the tree builder, and
       the partition's equivalence pairs registers one to one, so a spare flop would have no partner.
     - serious
     - No spare flops. A fix that needs a new register is a base-layer change.
     - equivalence in continuous integration
   * - 33
     - A count cleared by a separate write loses dumps. The routine reads 0, a dump ends 10 core cycles
       later, and the clearing write executes about 31 cycles after the read, so the visit that the dump
       raises reads 0. With one-pulse integrations about one visit in 200 loses a dump.
     - serious
     - ``DUMP_COUNT`` clears on the read itself, a dump counted in the same cycle leaves 1, and a read that
       a register-port reset cuts does not clear (interface document, "Clearing the counters").
     - the revision 2 testbench run ``+test=dump_count`` (a read in the cycle the dump is counted, found by a
       sweep of five offsets, reads cut by a reset, reads back to back), which fails on revision 1
   * - 34
     - Nothing shows that the rebuilt 1.1 layout is the one taped out. A rebuild at another thread count or
       tool version can place one cell differently, and ``frozen`` would then compare the change with that
       rebuild and pass. Activ fill lives only in the GDS, where ``frozen`` does not look.
     - serious
     - eco/ keeps a digest of each layer of both levels' 1.1 release GDS, from a build of the release
       commit, and make stops before the change unless a rebuild matches it.
     - ``make revision2-base``, seen to fail on a top GDS with one Metal2 wire moved by 1 nm, and the
       script's tests
   * - 35
     - The identity constants are in the package that the partition's RTL imports. A patch to it makes the
       top's partition RTL differ from that of the partition's passing run, and ``levels`` needs the same
       GDS and RTL, so revision 2 could not pass.
     - serious
     - The patch leaves the package alone and puts the revision's values into the top's own files.
     - sign-off ``levels`` of ``frp_top_rev2``
   * - 36
     - Spare and identity tie nets are dont_touch too, so freeing only the cells still refuses every
       reconnection.
     - minor
     - The change frees exactly the cells and tie nets it uses and lists them, with every moved pin, for the
       spare and identity checks.
     - ``make spare-check-frp_top_rev2`` and ``identity-check-frp_top_rev2``, which fail on the revision's
       layout without the record
   * - 37
     - The change's router holds the clock wires as special wires, which carry no non-default rule, so new
       wire may run at the layer's own spacing beside a clock wire. On the first revision 2 layout 56 places
       on Metal2 to Metal4 came nearer than the clock rule's spacing (down to 0.22 µm against 0.56), the
       TAP clock net ``tck_tap5836`` took 21 fF of coupling from a rerouted count net, and the ``tdo``
       output path lost 11 ps.
     - minor
     - Each clock wire above Metal1 is also an obstruction in the change's routing session, grown by the
       rule's spacing less the layer's.
     - ``make ndr-clearance-frp_top_rev2``, which fails on that first layout and passes on the revision's
   * - 38
     - The partition's synthesis reads every RTL file except the top's, the register block and the TAP
       controller included, and its layout stages read flow scripts that the top shares, so revision 3 builds
       it again. With 1.1's digests gone from main, a partition that came out different would be signed off
       as a fresh layout while the release still called it 1.1's.
     - serious
     - The partition rows of 1.1's layer digests stay in main. make compares the rebuilt partition GDS with
       them before the top's floorplan reads the partition's views, and stops on any difference. No script
       that the partition's stages read changes for the top.
     - ``make frp_partition-release-layers`` (in continuous integration and ``make signoff`` of release
       1.3), seen to fail on a copy of the GDS with one cell moved by 0.48 µm, and the digest script's tests.
       From revision 4 the partition is a new layout, and ``make partition-abstract-check`` holds its
       abstract to 1.1's instead
   * - 39
     - The identity values were constants in the bench package, and the next job locks the bench. Power
       recovery changes all layers and moves the identity again, and five of the twelve bench runs read it,
       so the bench, the netlist simulations, coverage and mutants would fail, and the locked bench could not
       be mended.
     - serious
     - The bench keeps the fixed identity fields as constants and takes the two revision fields from
       plusargs that design.json gives every run. The netlist simulations take them from make.
     - ``+test=tap`` without the plusargs, which fails, and with revision 2's values, which fails on
       revision 3
   * - 40
     - The partner tie cells could not serve a metal change. A partner without a net counts as an added cell
       once it gains one, and on 1.2's layout the partner of ID bit 0 lay under another net's Metal2 on its
       only track, so revision 2 used no partner. The first metal change of revision 3 flips exactly that bit.
     - serious
     - Each partner drives a net of its own with no load, and the top's route holds obstructions on Metal1
       and Metal2 over every partner's output pin until detailed routing ends.
     - ``make identity-check``, which fails on a partner without its own net, with a load or under another
       net's Metal1 or Metal2, and fails on 1.2's layout
   * - 41
     - Power at the receiver's 5 MS/s has no source of activity. Sign-off takes power from the full-rate
       workload alone, its bench already holds twelve runs, and the power script read either sign-off's
       instance table or a flat toggle rate. The low-rate figure would be a guess, and a low-rate bench mode
       might never run before the lock.
     - serious
     - The workload run takes a pair rate, paced by absolute time. ``make signoff`` runs it at 5 MS/s on the
       RTL and on the final netlists and fails unless both pass. The power script takes that netlist run's
       activity at sign-off's corner, mode and parasitics.
     - ``make signoff``, and the power script on the full-rate workload, which must come within 2% of
       sign-off's power
   * - 42
     - Once the bench is locked, sign-off's lock check fails on the bench of any older commit, so releases
       1.1 and 1.2 cannot be signed off again from their own commits.
     - minor
     - The release list keeps the layer digests of every release's GDS, each written from a build of its
       release commit. A rebuild of an old release is judged by them, and its verdict stays that of its
       recorded release runs.
     - the release list's digests and ``scripts/layer_digest.py compare``
   * - 43
     - The clock-tree stages could not take the new gates. They took every test-enabled gate cell for a macro
       gate and stopped unless they found six, so about 300 gates written in the RTL would stop the
       partition's flow. Widened instead, every gate would join the macro branch that runs 0.9 ns early, and
       the sum registers would launch the macros' data on the macros' own edge. On the register branch, a
       gated net that the tree builder is not given gets no tree, and the advance, set on the mean register
       arrival, would fall one gate delay short for the registers that drive the macros.
     - serious
     - The tree stages find the six macro gates by instance and keep them alone on the macro branch. Every
       other gate opens at most eight flops (the kit's fanout limit) and sits on the register branch. The
       skew between gated and free leaves is stated, and the advance is set on the registers that drive the
       macros' address, enable and data pins.
     - the clock-tree stages of both levels on the revision 4 netlists (their summaries give the gated
       against free skew and the advance on the macro-driving registers), the advance from the routed
       partition, and ``make metrics-clocks``
   * - 44
     - The read skip's saving would be measured wrongly both ways. The bench computes its access figures from
       the pairs taken, so they show no saving, and the timer weighs a gated macro clock by the enable's
       probability twice, so its macro figure would fall about 17% for an 8% cut in accesses. The steady
       window holds 40 first-pulse pairs of 231, so the true saving is about 4 mW a partition at full rate,
       not 23 mW for the block.
     - serious
     - The block's power counts the macros at the Liberty's energy per read and write times the accesses
       counted from the netlist run's activity on each macro's enable pins, and the targets are set on that
       figure. Sign-off's own power is held to the same full-rate bounds. The candidates' table is
       corrected.
     - the access count against the bench's figures on 1.3's netlists (equal) and on revision 4's (fewer
       reads), and ``make power-baseline``
   * - 45
     - The partition's design file carries its own copy of the identity plusargs, so moving design.json alone
       would fail the partition's identity runs.
     - minor
     - Both design files give revision 4's values.
     - the partition's bench in sign-off
   * - 46
     - A sender still relied on its own settle time being longer than the receiver's realignment. With
       ``core_clk`` stopped, a register-port reset followed by an access: when the clock came back, the core
       realigned to the reset and absorbed the new request, and ``reg_ack`` never rose. The same happened at a
       core period of 60 ns or more, and to an MBIST start after ``trst_n`` with ``core_clk`` stopped.
     - serious
     - The request and start receivers report ready through seven flops that either side's reset clears at
       once. The sender takes the level through two flops and keeps its acknowledge or done receiver, and
       with it its own sending, blocked until it is set.
     - ``make crossing-bench`` (runs ``register_reset_core_stopped``, ``register_reset_slow_core`` and
       ``mbist_tap_reset_core_stopped_mid``)
   * - 47
     - A stale MBIST result for a newer start. A run on a macro with a stuck cell, ``core_clk`` stopped as the
       run ends, ``trst_n`` (the tags restart), a start on another macro with the same tag, and the clock
       back: the old run reported first and the TAP read ``1000001`` for the new start. The valid flag, which
       only the core reset cleared, did not help.
     - serious
     - The TAP's done receiver stays blocked until the engine's start receiver is ready, so a done sent before
       the engine saw the TAP reset is absorbed, and the engine's view of a TAP reset also clears the valid
       flag.
     - ``make crossing-bench`` (run ``mbist_tap_reset_core_stopped_end``)
   * - 48
     - An acknowledge that the core sent shortly before its reset takes four flops and the reset at most
       three, so the register port sees the reset first, sends the access again, and the core executes it a
       second time on its cleared registers (34 of 41 offsets within about 55 ns, every one with ``reg_clk``
       stopped). A read then returns the cleared value.
     - minor
     - None in the logic. The reset clears everything that the first execution changed, so the access counts
       as cut, and the interface states when an acknowledge arrives too late. A shorter toggle synchronizer
       would halve the window but lose the cycle of margin between the reset and the toggle that it clears.
     - ``make crossing-bench`` (runs ``acknowledge_against_core_reset`` and
       ``acknowledge_register_clock_stopped``, which check the stated outcome)

The review of revision 3 also noted that the macros' clocks are already gated by their enables, so an idle
macro costs only its leakage, and gating the macros further would save nothing.

The review of revision 4 also noted that holding the phase at lag 0 would trip the frame-boundary assertion
at the first pair after every gap, so the phase holds at the last lag, and that savings measured at placement
leave out the clock tree, which is measured once the tree is built.
