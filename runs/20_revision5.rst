Revision 5, crossings against resets: release 1.5
=================================================

The testbench as locked for this revision ends its MBIST run with three cases that release 1.4 failed. A run
that a core reset cut while ``tck`` was stopped reported done with the previous run's result, a core reset
with ``tck`` stopped after ``trst_n`` invented a done, and a start whose Update-DR came during a core reset
never reported done. Revision 5 mends the crossings between the three clocks at their cause and changes
nothing else. The partition's RTL is untouched and its layout is 1.4's. The top is laid out afresh.

The whole ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at commit ``ceb8b22`` (runs 90
and 91, 62 minutes) gives SIGNOFF PASS for ``frp_partition`` (29 checks) and ``frp_top`` (30 checks), with
the record written, and every project script passes on the final files but the power baseline (last
section). The partition's rebuilt GDS has 1.4's layer digests. The release runs at ``b4905d9`` on the same
build (runs 92 and 93) compare the record and give SIGNOFF PASS for both (30 and 31 checks). The crossing bench passes all fifteen
runs, of which eleven fail on the 1.4 RTL.

Cause
-----

Each toggle receiver saw the other side's reset through two flops of its own clock. With ``tck`` stopped for
the whole of a core reset, the TAP's done receiver never saw it, never realigned, and took the done toggle
that the reset had cleared as a new done when ``tck`` ran again. The TAP then loaded the engine's held result,
which has no reset. Its tag was that of the last reported run, and after ``trst_n`` restarts the tags at 0
that tag can match the newest start. On the core side the start receiver copied the toggle into its seen
value while the core was in reset, so a start sent then was absorbed without a trace.

The locked bench on the 1.4 RTL (``tb/run_verilator.sh "+test=mbist +idcode_version=4 +id_revision=0300"``,
commit ``087630f``)::

   [598238.20 ns] ERROR MBIST status 1000000 after a core reset with tck stopped cut the run
   [685138.20 ns] ERROR MBIST status 1000000 after trst_n and a core reset with tck stopped, with no start
   [748888.20 ns] ERROR MBIST done not set after 40 scans
   BENCH FAIL mbist: 3 of 16245 checks failed

What changed
------------

- Receivers (``225ef79``). The other side's reset clears the first of three flops at once
  (``sync_cell_clear``), so a receiver sees a reset that came and went while its clock was stopped. The
  toggle synchronizer is four flops, so the reset blocks the receiver a cycle before the toggle that it
  clears can arrive. The MBIST result carries a valid flag, synchronized to ``tck``, and the TAP loads a done
  only with it set and the last start's tag. The TAP holds a start while its done receiver is blocked.
- Identity (``0e8bfb2``). IDCODE 0x5F4A0001 and ID 0x46520400, and ``+idcode_version=5 +id_revision=0400`` in
  every bench run of both design files.
- Ready handshake (``4485822``), after the review below. The request and start receivers report ready
  through seven flops that either side's reset clears at once, the sender synchronizes the level and keeps its
  acknowledge or done receiver blocked until it is set, and the engine's view of a TAP reset clears the
  result's valid flag.
- Sign-off's crossing list (``13558c9``, ``ceb8b22``). The synchronized resets reach the other domains'
  receivers under the reset scheme, and the valid flag and the ready levels are two-flop synchronizers.
- Scan stitching of the top (``ceb8b22``). A synchronizer's flop named ``first`` counts as its stage −1, so
  the chain keeps it with its stages.
- Tests. ``make crossing-bench`` (``370cc3f``): fifteen runs of the top's RTL with stoppable clocks, in CI
  and in ``make signoff``. The capture bench's flop list follows the new synchronizers.
- Documents. The interface states once what a start during a core reset does, that a core reset reports
  nothing with ``tck`` running or stopped, the reset minimums in periods, and when an acknowledge that meets
  a core reset counts as cut. The plan's section on resets and crossings, its revision 5 section, the review
  table (rows 46 to 48) and the identity everywhere follow.

Review of the first change
--------------------------

The first change (``225ef79``) passed the locked bench. A review of it on the whole top with stoppable clocks
found two serious faults and one minor one (review rows 46 to 48). A sender still relied on its own settle
time being longer than the receiver's realignment. With ``core_clk`` stopped across a register-port reset,
the next access was absorbed when the clock came back and ``reg_ack`` never rose. The same happened at a
core period of 60 ns or more, and to an MBIST start after ``trst_n`` with ``core_clk`` stopped. With
``core_clk`` stopped as a run on a macro with a stuck cell ended, ``trst_n`` and a start on another macro with
the same tag read ``1000001``, the old run's fail bit. The ready handshake mends both. An acknowledge that
the core sends up to about three ``reg_clk`` cycles before its reset still arrives after the reset has been
seen, so that access counts as cut and runs again on the cleared registers. Nothing in the logic changes
for it, since the reset has cleared everything that the first execution changed, and the interface states
the window.

.. list-table:: ``make crossing-bench``, runs failing of fifteen
   :header-rows: 1

   * - RTL
     - Failing runs
   * - release 1.4 (``087630f``)
     - 11, three of them at the 3 ms watchdog
   * - first change (``0e8bfb2``)
     - 6 (register-port reset with ``core_clk`` stopped or at 100 ns, both MBIST runs across ``trst_n``)
   * - revision 5 (``4485822`` and later)
     - 0; a read that meets a core reset is cut at 34 of 41 offsets and returns the reset value

A harness of the register and MBIST crossings alone, outside the repository, ran 100 trials of each of four
reset scenarios at eight clock mixes (the core from rated down to five times slower than ``reg_clk``, ``tck``
from 1 to 50 MHz) and found no failure. On revision 4's RTL the same harness had lost register accesses
once the core ran more than twice as slow as ``reg_clk``. The interface still asks for ``core_clk`` at least
as fast as the other two, which covers two MBIST starts in quick succession at a very slow core.

Dev runs
--------

Run 88 (``0e8bfb2``) signed off the partition but for rows of signoff/pending that the lock does not allow
(``frp_partition:gatesim:run/test=mbist,*``) and that had nothing left under them, and for the record: the
bench's steady window starts 2,425 ns later (18,018 against 15,593 ns). We take that to be the register
accesses that program the case before the workload, each a cycle longer on each side through the longer
synchronizers (about 90 accesses at 26 ns). The window itself keeps its 231 pairs, its macro accesses and
its length to within 1 ns (11,920 against 11,919 ns). The top failed only its crossing list, which the run
had read before the entries were written. Run 89 (``27e9fa3``, with ``--record``) passed the partition.
The top failed its crossings twice over:

.. code-block:: text

   fail reset/u_core_reset*: ... u_mbist_done_crossing.u_sender_reset_sync.first: stage 1 of 2 ... must feed
     one flip-flop of its own clock and nothing else, and feeds scan_lockup_8_0, ...stage[0]
   fail unlisted/func: 2 crossings with no [[crossing]] entry: u_mbist_start_crossing.g_ready.u_ready.stage[6]
     (core_clk) to u_start_ready_sync.stage[0] (tck), u_reg_request_crossing.g_ready.u_ready.stage[6] ...

The top's scan stitching keeps a synchronizer's stages together by their names, and the new first flop had no
stage number, so it ended a segment beside a lockup latch. It now counts as stage −1 (``ceb8b22``).

Results
-------

Runs 90 and 91 are the whole ``make signoff`` at ``ceb8b22``. Power is the block's count from ``make
power-baseline`` on the same build (below); 1.4's figures are those of runs 84 and 85.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.4 (runs 84, 85)
     - 1.5 (runs 90, 91)
   * - Top setup, sign-off (func, capture, mbist / shift)
     - +0.161 / +0.699 ns
     - +0.205 / +0.386 ns
   * - Top hold, sign-off (capture, fast)
     - +0.056 ns
     - +0.052 ns
   * - Flat setup / hold
     - +0.159 / +0.048 ns
     - +0.187 / +0.038 ns
   * - Top setup / hold with grounded fill
     - +0.060 ns / not given
     - +0.112 / +0.060 ns
   * - Partition setup / hold (sign-off)
     - +0.438 / +0.048 ns
     - +0.438 / +0.048 ns (same layout)
   * - Top cells, synthesis / routed without fill
     - 21,416 / 27,263
     - 21,399 / 27,634
   * - Scan chain lengths
     - 453 to 455 flops
     - 454 to 456 flops (0.44%), 14,557 in all, 30 of them new in the crossings
   * - Scan wiring, hold cells
     - 1.41%, 0.51%
     - 1.38%, 0.50%
   * - IR at 1.25 × correlation, top / partition
     - 0.703% / 0.309%
     - 0.703% / 0.309%
   * - Block power at full rate, top / partition (target 365 / 86 mW)
     - 349.29 / 84.05 mW
     - 349.05 / 84.05 mW
   * - Block power at 5 MS/s (target 130 / 29 mW)
     - 115.18 / 26.08 mW
     - 114.91 / 26.08 mW
   * - Sign-off ``power_mw``, top / partition
     - 309.08 / 73.99 mW
     - 308.82 / 73.99 mW
   * - Idle floor and energy a pair, top
     - 33.06 mW, 16.32 nJ
     - 32.92 mW, 16.32 nJ
   * - MBIST, netlist / RTL bench
     - 2,674 / 2,767 core cycles
     - 2,674 / 2,783 core cycles
   * - Bench ``pair_cycles``
     - 7.953
     - 7.961

The top's worst setup path now runs from ``u_datapath.u_derotator.g_stage[3]`` to ``g_stage[4]`` at +0.205
ns. 1.4's worst path, from the estimator's word register behind a heavily loaded clock gate (+0.161 ns), has
at least that much slack in the new placement; we did not look into why. The
flat hold of +0.038 ns is below 1.4's +0.048 ns and still met. The netlist MBIST figure counts from the
start's Update-DR to the Capture-DR that first sees done and lands on the same polling step as before; the
RTL bench's figure grows by 16 core cycles through the longer synchronizers.

The power baseline stopped in run 91 on two faults of its own. The top's power split had no unit for the six
flops of the new two-flop synchronizers (valid flag and ready levels) and refused to sum, and the workload at
2 MS/s ran into the bench's 200 µs watchdog, since its setup now takes 2.5 µs longer (2.02 MS/s still
passes). ``b4905d9`` puts the synchronizers with the clock crossings and makes 2.5 MS/s the third rate. On the
same build the baseline then passes: the targets are met at full rate and 5 MS/s, the idle floor is 32.92
mW and 16.32 nJ a pair at the top (partition 5.79 mW and 4.04 nJ), the 2.5 MS/s point lies 0.37 mW from
the line, and the project's power is within 0.67% of sign-off's at the top and 0.70% in a partition.

``make antenna-strict`` on the new top GDS of run 91: 0 gate shapes in violation, with an Ant.b ratio up to 220
allowed as before.

Not run for this record: ``make place-power``, and the congestion maps, since the partition is unchanged and
the top's floorplan and grid are 1.4's.

Excerpts of the release runs are in runs/signoff/ (``frp_partition_release_1_5.txt`` and
``frp_top_release_1_5.txt``).
