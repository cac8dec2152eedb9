Revision 4, power recovery: release 1.4
=======================================

Release 1.3 showed where the power goes: at the receiver's 5 MS/s a partition spent most of its power while no
pair was in flight, because the lane phase kept cycling and the multipliers' operands changed every cycle, and
every register loaded with an enable held through a feedback multiplexer on a free-running clock. Revision 4
stops the lanes between frames, clock-gates the registers that load now and then at both levels, and makes no
reads in an integration's first pulse. It changes nothing at the ports, and the testbench is the one released
in 1.3. Both levels are laid out afresh on 1.3's floorplan scripts.

The whole ``make signoff`` from an empty build folder at commit ``e90ba6b`` (runs 84 and 85, 50 minutes)
gives SIGNOFF PASS for ``frp_partition`` (30 checks) and ``frp_top`` (31 checks), both with the record
compared, and every project script passes on the final files. Every power target is met on the block's count
(partition 84.05 mW at full rate and 26.08 mW at 5 MS/s, top 349.29 and 115.18 mW), and sign-off's own power
meets its goals (73.99 and 309.08 mW). Every global route of both route stages ends with 0 overflow, and
``make antenna-strict`` finds 0 violations on the same top GDS. The release runs on that build (runs 86 and
87) give SIGNOFF PASS for both, and CI passes on a clean clone with an empty HOME in 19.8 minutes.

The first whole run at ``e32391b`` (runs 77 and 78) had left two misses, both mended in this record's last
section: the partition's first global route kept 2 tracks of overflow, and the project's equivalence of the
routed top ended undecided in CI. The top's record had also been written from a failed run, not by
``--record``.

What changed
------------

- Identity. IDCODE 0x4F4A0001 and ID 0x46520300 in the TAP and register block, and every bench run of both
  design files gives ``+idcode_version=4 +id_revision=0300``. The locked bench with revision 3's values fails
  on the new RTL (``tb/run_verilator.sh "+test=tap +idcode_version=3 +id_revision=0200"``: ``IDCODE after
  trst_n reads 4f4a0001, expected 3f4a0001``; the registers run: ``ID (0000) reads 46520300, expected
  46520200``).
- Lanes (commit ``691e658``). The lag phase holds at the frame's last lag between frames, and the operand,
  partial-product, product and sum registers are clock-gated by the sequencer's registered valid flags.
- Registers loaded with an enable (``83edca2`` in the partition, the six commits of the top's units, and
  ``07b7a82`` for the dump's output register and the x operand). Every gate is ``gated_register``, the kit's
  test-enabled cell behind the clock-gate wrapper, one gate for at most eight flops, opened by ``scan_en``.
- First-pulse reads (``a88a462``). The lanes request no read for a pair whose first flag is set.
- Multiplier (``b7867e3``). The high partial products keep 24 bits; the dropped top bit lands above the
  rounded result, and its flop had no partner in the equivalence check.
- Clock trees. Both tree stages find the six macro gates by instance and keep them alone on the macro branch.
  Every other gate is a leaf of the register branch with at most eight loads, so none is listed for the tree
  builder. A gated net whose flops see more than 0.18 ns of slew gets one buffer at their centre, sized on
  global routes. At the top a gate whose flops spread over more than 200 µm is copied for each group of them.
  The stages state the skew between gated and free leaves and set the macro advance on the 264 registers
  that drive the macros' address, enable and data pins.
- Partition layout. The lane channels' ``scan_en`` pins hang on a buffer of their own at each channel's
  mouth, the lane-crossing region starts 15 µm from the macro column, and the design is routed again in full
  after the repairs on global routes. The BIST data tree is repaired in two calls (below), and global
  routing keeps 0.55 of Metal2's tracks in reserve instead of 0.6 (last section).
- Checks. ``make partition-abstract-check`` holds the partition's LEF to a record of 1.1's partition abstract
  and fails with ``in_valid`` moved by one track; the partition's gate against 1.1's layer digests left make
  and CI. The block power count, its targets and sign-off's ``power_mw`` goals (``power_mw`` at most 86 and
  365 mW).

Each change measured alone
--------------------------

Each change's saving was measured on a placed partition with the project's power script (``make
place-power``), before the next was judged. Clocks are ideal at placement, so the clock tree's share is left
out and measured once the tree is built (below). The figures are the block's count: the macros at the
Liberty's energy per read and write, times the accesses counted on their enable pins.

.. list-table:: Partition at placement, mW (workload, typical corner)
   :header-rows: 1

   * - Build (commit)
     - Full rate
     - 5 MS/s
     - Saving
     - 1.3's estimate, whole block
   * - Release 1.3 (``39e1a2e``'s build)
     - 94.89
     - 52.51
     - 
     - 
   * - Lanes stop (``691e658``)
     - 95.04
     - 33.67
     - −0.15 / 18.84
     - 0.4 / 45 and 0 / 20
   * - Registers with an enable (``83edca2``)
     - 88.17
     - 25.77
     - 6.87 / 7.90
     - 32 / 33, 5 / 9 and 1.8 / 1.9
   * - First-pulse reads (``a88a462``)
     - 84.39
     - 24.85
     - 3.78 / 0.92
     - 23 / 6, corrected to 16 / 4

The top's own logic at placement, with the partitions' placed netlists, fell from 33.67 to 10.60 mW at full
rate and from 31.95 to 8.06 mW at 5 MS/s (the dev build of ``2fcdd8b`` against release 1.3's), the saving of
its registers with an enable. After the tree, the clock trees draw 5.63 mW in a partition and 5.75 mW at the
top at full rate (1.3: 6.95 and 8.69), and 4.14 and 5.61 mW at 5 MS/s. A last change (``07b7a82``) gates the
dump's output register and loads the x operand with lag 0 only, because the partition's full-rate count was
0.3 mW over its target on the dev build; sign-off's partition power fell from 76.21 to 74.10 mW with it.

Findings on the way
-------------------

- Top placement stopped on the core reset's release flops: they were sorted by handle, not name, so the
  first stage came last with revision 4's netlist (``dab0155``).
- The top's clock tree stage stopped with 0.197 ns of slew at gated registers: a gate's eight flops in the
  derotator, the broadcast and the MBIST select sat up to 850 µm apart. Buffers for parts of them left the slew
  on the gate's own wire (0.193 ns). The stage now copies such a gate for each group of its flops within 200
  µm (44 gates, 85 copies in the final build).
- The first whole run stopped at the scan definitions: the stages of the MBIST crossings, moved into one
  part after the halving, made one top segment 131 flops long and the chains spread 2.45%. Synchronizers now
  enter the halving as whole items (chains 453 to 455 flops, 0.44%).
- The top's crossing check found 101 unlisted crossings: the qualified entry named the MBIST start mask and
  done registers by their 1.3 names.
- The second whole run failed the partition's slack at −1.132 ns in mbist and capture: the clock tree
  stage's repair of the BIST data tree reached +0.597 ns and was then withdrawn whole by the router's own
  final check. Repaired first to zero and then to its margin, it ends at +0.627 ns.
- The partition's equivalence was undecided on 12 flops that synthesis dropped, the top bits of the high
  partial products, which land above the rounded result. The RTL keeps 24 bits of each.

Before and after
----------------

1.3 is runs 69 to 72 (commit ``ccbcdbe``); 1.4 is runs 84 to 87 (commit ``e90ba6b``, the release runs on the
same build). Timing is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Block power, full rate / 5 MS/s / 2 MS/s, top (targets 365 and 130 mW)
     - 413.57 / 244.82 / 209.35 mW
     - 349.29 / 115.18 / 65.28 mW
   * - Block power, a partition (targets 86 and 29 mW)
     - 94.71 / 52.80 / 44.05 mW
     - 84.05 / 26.08 / 13.73 mW
   * - Sign-off's power at full rate (goals 365 and 86 mW), and on the block's count
     - top 394.59, partition 89.97 mW
     - top 309.08 (351.28 counted), partition 73.99 (84.54 counted) mW
   * - Project script against sign-off, full rate
     - −0.39% top, −0.43% partition
     - −0.67% top, −0.70% partition
   * - Idle floor and energy per pair (straight line through the three rates)
     - top 185.97 mW and 11.75 nJ, partition 38.22 mW and 2.92 nJ
     - top 33.06 mW and 16.32 nJ, partition 5.76 mW and 4.04 nJ
   * - Partition split at full rate (script): internal / switching; clock / sequential / combinational / macros
     - 74.14 / 15.44; 7.00 / 21.52 / 13.61 / 47.46 mW
     - 59.28 / 14.19; 7.49 / 15.58 / 12.72 / 37.68 mW
   * - Partition units at 5 MS/s: multipliers, accumulators, window, clock tree
     - 17.81, 5.92, 6.49, 6.95 mW
     - 5.10, 2.22, 1.15, 4.12 mW
   * - Top's own logic at full rate / 5 MS/s (block count)
     - 34.73 / 33.63 mW
     - 13.10 / 10.84 mW
   * - Macro reads in the full-rate window, a partition (counted on the enable pins)
     - 5,544 (equal to the bench's figure)
     - 4,503 (the bench still computes 5,544)
   * - Top setup, func / shift / capture / mbist (slow)
     - +0.233 / +0.860 / +0.233 / +0.233 ns
     - +0.161 / +0.699 / +0.161 / +0.161 ns
   * - Top hold, func / shift / capture / mbist (fast)
     - +0.079 / +0.079 / +0.067 / +0.079 ns
     - +0.077 / +0.080 / +0.056 / +0.077 ns
   * - Partition setup / hold, every mode
     - +0.447 / +0.047 ns (1.1's layout)
     - +0.438 / +0.048 ns
   * - Flat across the hierarchy, setup / hold
     - +0.233 / +0.070 ns
     - +0.159 / +0.048 ns
   * - Fill's bound on setup, top / partition
     - +0.150 / +0.341 ns
     - +0.060 / +0.368 ns (hold bounded at +0.047 ns in the partition)
   * - Gated against free leaves, routed, slow / fast (mean)
     - no gated registers
     - partition −0.027 / −0.012 ns; top −0.045 / −0.024 ns at the tree stage
   * - Macro clock advance on the 264 macro-driving registers, routed, slow
     - 0.944 to 1.028 ns (mean of all registers)
     - 0.903 to 1.158 ns, mean 1.031 ns
   * - Setup / hold at the macros' 450 functional pins, routed partition, slow; fast (func, sign-off's extraction)
     - not stated
     - +1.252 / +0.272 ns; +4.363 / +0.110 ns (``make metrics-clocks`` in run 84's ``make signoff``)
   * - Clock gates, partition / top
     - 6 (macros) / 2 (clock controllers)
     - 310 and the 6 macro gates / 450 and the 2 controller gates (535 gated nets at the top after the copies)
   * - IR at the workload, sign-off's power, project script at 1.25 times: top / partition
     - 0.978% / 0.361%
     - 0.703% / 0.309% (VDD)
   * - Cells, synthesis: partition / top
     - 23,519 / 24,500
     - 22,607 / 21,416
   * - Density, global (merged top GDS, scripts/density_report.py)
     - Metal1 41.90%, Metal2 35.85%, Metal3 36.81%, Metal4 46.00%, Metal5 55.44%, TopMetal1 51.77%, TopMetal2 46.07%, Activ 35.46%, GatPoly 23.40%
     - Metal1 41.73%, Metal2 35.88%, Metal3 36.74%, Metal4 44.12%, Metal5 52.30%, TopMetal1 51.60%, TopMetal2 46.10%, Activ 35.37%, GatPoly 23.46%; sign-off ``drc`` passes
   * - Partition utilization (routed, without fill)
     - 63.16%
     - 63.13%
   * - Hold cells, share of the die's cell area
     - 0.45%
     - 0.51% (partition 0.39%, top 0.94%)
   * - Scan chains / scan wiring
     - 452 to 455 flops / 1.36%
     - 453 to 455 flops / 1.41%
   * - Global-route overflow
     - 0
     - 0 in every global route at both levels (the partition's first route had 2 tracks in run 77)
   * - Router violations, stricter antenna deck
     - 0, 0
     - 0, 0
   * - Top mutants, all / control; partition
     - 28 of 30, 19 of 20; 30 of 30, 20 of 20
     - 28 of 30, 19 of 20 (survivors 24, 25, 102); 27 of 30 and 20 of 20 (survivors 6, 9, 14)
   * - CI, clean clone with an empty HOME
     - 21.1 min, passed (``ccbcdbe``)
     - 19.8 min, passed (``2565b42``); at ``39ae9c6`` it had failed at the top's equivalence (undecided)
   * - Bench runs' time in sign-off (40 s advised)
     - 9.3 s
     - 59 s at the top, 53 s in the partition (74 s and 89 s in runs 77 and 78)

The worst setup paths. At the top, sign-off's worst path is now ``u_datapath.u_estimator.u_word.q[64]`` to
``u_datapath.u_estimator.gate_angle[7]`` at +0.161 ns, 72 ps under 1.3's worst. Its launch register sits
behind the word register's clock gate, whose output drives 86 fF of wire to the gated net's buffer (0.55 ns of
slew), so its clock arrives 0.43 ns after that of the free capture register; the logic between
keeps a 1-drive NOR4 on 59 fF (1.47 ns), which the routed repair's 0.1 ns margin does not reach. Grounded fill
takes 0.100 ns more from it. The path was the same in run 78 (+0.184 ns, through ``q[65]`` and
``gate_angle[12]``). In the partition the worst path is the y operand into the partial products at +0.438 ns
(1.3: +0.447 ns, 1.1's layout); both registers are gated, and the operand now holds between frames instead of
loading every cycle, so the path is the multiplier's first stage with the gated nets' buffers on both ends.

Closing the candidate
---------------------

Partition overflow. The route stage's first global route, on the clock-tree database before the repairs on
global routes, ended with two vertical Metal2 edges a track over their adjusted capacity: (784.8, 482.4) to
(792.0, 489.6) µm, half over the end of a lane's macro, and (813.6, 475.2) to (820.8, 482.4) µm at the west edge
of the lane-crossing region. Both lie at the corner where a lane channel opens onto the logic east of the
column. The nets on them are the ones that revision 4 added or moved there: the enables of the mouth buffers,
the dump's read data from all three channels into the dump multiplexer, which placement puts at that mouth,
and the dump address. Adjacent gcells had free tracks, and the router stopped after 12 of its 50 rounds
with the same 2 tracks left. Routing the long nets only on Metal3 to Metal5 moved the overflow to other edges
(2 and 4 tracks), and a lower reserve in the strip beside the column alone left one edge over inside it. The
reserve of 0.6 on Metal2 was set to keep detailed routing fast, and detailed routing of this partition takes
8 s, so the route stage now keeps 0.55 of Metal2 (``9a81bf7``). With 0.55, and with 0.5, the first route on the
same database ends with 0; the full route stage then gives 0 in every global route, 0 router violations and
a setup of +0.451 ns on the flow's extraction (run 81). The pending row went.

Top equivalence. The project's check of the routed top against its RTL had ended undecided in every mode:
replace mode used up 300 and 900 s, and with the reset named, the clock gates taken as enables or the
registers paired it reported no relation between the registers or registers without a partner. The
diagnosis named the clock-tree stage's copies of wide clock gates (85 in this build) as registers without a
partner, and the derotator's output registers, which sit behind them, as the undecided points. The check now
folds each copy onto its original before the proof, and only where the copy's enable, test enable and clock
reach the original's nets through buffers and inverters with the same parity; any other copy stops the check
(its tests cover a copy on another enable, on an inverted test enable and without its original). Folded, the
routed top is proved equal to its RTL in replace mode in 4 s, in the whole run and in CI (``a18385e``).
A copy's latch can power up unlike its original's only until the clock's first low phase.

Record. Runs 82 and 83 wrote runs/signoff.csv with ``--record`` on the dev build of ``9a81bf7`` (committed in
``e90ba6b``), and the whole ``make signoff`` at ``e90ba6b`` compared both levels against it.

Runs
----

- Runs 73 and 74 (``2fcdd8b``, the dev build): the partition's sign-off with ``--record``, SIGNOFF PASS (29
  checks, +0.293 / +0.057 ns, 76.21 mW), and the top's timing in sign-off (+0.202 / +0.078 ns); the top's whole
  run found the crossing names and was stopped once the final runs began.
- Run 75 (``07b7a82``): the first whole ``make signoff`` from an empty build folder, stopped at the scan
  definitions (2.45% spread).
- Run 76 (``3152d49``): the second, whose partition failed its mbist and capture slack (−1.132 ns); stopped.
- Runs 77 and 78 (``e32391b``): the first whole ``make signoff`` from an empty build folder, as in the
  previous section.
- Runs 79 and 80 (``27fb38b``): the release runs on the build of runs 77 and 78.
- Run 81 (``9a81bf7``): the partition's route stage with the Metal2 reserve at 0.55, on the dev build.
- Runs 82 and 83 (``9a81bf7``): sign-off of both levels with ``--record`` on the dev build, SIGNOFF PASS (29
  and 30 checks).
- Runs 84 and 85 (``e90ba6b``): the whole ``make signoff`` from an empty build folder, 50 minutes, SIGNOFF
  PASS for both levels with the record compared and every project script passing.
- Runs 86 and 87: the release runs on the build of runs 84 and 85.
- ``make antenna-strict`` ran on the dev build's top GDS, which is byte for byte the GDS of run 85 (same
  SHA-256): 0 violations in 13.7 minutes.
- CI on a clean clone with an empty HOME: 25 targets passed in 19.8 minutes at ``2565b42`` and in 21.4 minutes
  at ``e1daa5c``.

Excerpts of the release runs are in runs/signoff/ (``frp_partition_release_1_4.txt`` and
``frp_top_release_1_4.txt``).

Not run or not checked
----------------------

- The bench's runs take 59 s at the top and 53 s in a partition in runs 84 and 85 (74 s and 89 s in runs 77
  and 78), over the 40 s that sign-off advises, because the simulator handles each of some 1,700 gated clocks
  apart. Gatesim and mutants still end within their limits.
- New mutant survivors, each a change that only moves power or a value that no port shows: partition 6 (the
  frame stays active after its last lag, which rewrites the last lag's sum with the same value), 14 (a
  first-pulse pair reads again) and top 102 (the MBIST run's fail register loads after the drain window, when
  its value is already final). The bench is locked, so none has a better test.
- The partition's equivalence runs in settled mode, with the registers free: register by register it ended
  undecided in CI at ``a9cca54`` on the sequencer's frame flag against a netlist register that no name pairs.
  The top's runs in replace mode with the gate copies folded, so a faulty top netlist ends there as no
  answer rather than as not equal, and the folding rests on the structural match of the copies' inputs, not
  on the proof.
- The overflow check printed a full route's closing line of edges over a second time, as if it came from an
  incremental route, so one overflow counted twice (verdict the same). It was mended after the release runs
  (tools only, ``make route-checks-LEVEL`` passing again on the release build).
- Sign-off's antenna check (version 1.6d) ran again in runs 84 to 87 and still judges the top's database with
  each partition as its abstract, so the 'tool:' row stays and ``make antenna-strict`` stands in for it.
- Six of the twelve bench runs need the identity plusargs but would pass with any values.
- Crosstalk is not analysed. ``DUMP_COUNT``'s wrap at 65,535 dumps is not simulated.
