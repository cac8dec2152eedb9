Revision 4, power recovery: release 1.4
=======================================

Release 1.3 showed where the power goes: at the receiver's 5 MS/s a partition spent most of its power while no
pair was in flight, because the lane phase kept cycling and the multipliers' operands changed every cycle, and
every register loaded with an enable held through a feedback multiplexer on a free-running clock. Revision 4
stops the lanes between frames, clock-gates the registers that load now and then at both levels, and makes no
reads in an integration's first pulse. It changes nothing at the ports, and the testbench is the one released
in 1.3. Both levels are laid out afresh on 1.3's floorplan scripts.

The whole ``make signoff`` from an empty build folder at commit ``e32391b`` (runs 77 and 78, 66 minutes) gave
SIGNOFF PASS for ``frp_partition`` (30 checks, record compared). ``frp_top`` passed 30 of its 31 checks and
failed the record alone, because runs/signoff.csv still held the top's 1.3 figures when it started. Every power
target is met on the block's count (partition 84.15 mW at full rate and 26.12 mW at 5 MS/s, top 349.92 and
115.54 mW), and sign-off's own power meets its new goals (74.10 and 309.71 mW). Every project script passed on
the final files except the partition's route overflow check: the route stage's first global route had 2
tracks over on Metal2 before its repairs, while the full global route after them had none and detailed
routing left 0 violations. That miss stands in signoff/pending. The top's record was then written from that
run's figures (commit ``27fb38b``), and the release runs on the same build (runs 79 and 80) give SIGNOFF PASS for both (30 and 31 checks, the record compared).
``make antenna-strict`` found 0 violations on the new top GDS. Release 1.4 is therefore not signed off as a
whole: 1.3 stays the signed-off release until a whole ``make signoff`` passes with no miss.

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
  after the repairs on global routes. The BIST data tree is repaired in two calls (below).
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
  µm (49 gates, 101 copies in the final build).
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

1.3 is runs 69 to 72 (commit ``ccbcdbe``); 1.4 is runs 77 to 80 (commit ``e32391b``, the release runs at
``27fb38b``, whose sources and scripts are the same apart from the pending list). Timing is sign-off's.

.. list-table::
   :header-rows: 1

   * - Figure
     - 1.3
     - 1.4
   * - Block power, full rate / 5 MS/s / 2 MS/s, top (targets 365 and 130 mW)
     - 413.57 / 244.82 / 209.35 mW
     - 349.92 / 115.54 / 65.58 mW
   * - Block power, a partition (targets 86 and 29 mW)
     - 94.71 / 52.80 / 44.05 mW
     - 84.15 / 26.12 / 13.76 mW
   * - Sign-off's power at full rate (goals 365 and 86 mW), and on the block's count
     - top 394.59, partition 89.97 mW
     - top 309.71 (351.92 counted), partition 74.10 (84.65 counted) mW
   * - Project script against sign-off, full rate
     - −0.39% top, −0.43% partition
     - within 2% at both levels (partition −0.70%)
   * - Idle floor and energy per pair (straight line through the three rates)
     - top 185.97 mW and 11.75 nJ, partition 38.22 mW and 2.92 nJ
     - top 33.33 mW and 16.34 nJ, partition 5.77 mW and 4.05 nJ
   * - Partition split at full rate (script): internal / switching; clock / sequential / combinational / macros
     - 74.14 / 15.44; 7.00 / 21.52 / 13.61 / 47.46 mW
     - 59.28 / 14.29; 7.50 / 15.58 / 12.80 / 37.68 mW
   * - Partition units at 5 MS/s: multipliers, accumulators, window, clock tree
     - 17.81, 5.92, 6.49, 6.95 mW
     - 5.12, 2.22, 1.15, 4.14 mW
   * - Top's own logic at full rate / 5 MS/s (block count)
     - 34.73 / 33.63 mW
     - 13.33 / 11.06 mW
   * - Macro reads in the full-rate window, a partition (counted on the enable pins)
     - 5,544 (equal to the bench's figure)
     - 4,503 (the bench still computes 5,544)
   * - Top setup, func / shift / capture / mbist (slow)
     - +0.233 / +0.860 / +0.233 / +0.233 ns
     - +0.184 / +0.683 / +0.184 / +0.184 ns
   * - Top hold, func / shift / capture / mbist (fast)
     - +0.079 / +0.079 / +0.067 / +0.079 ns
     - +0.069 / +0.069 / +0.059 / +0.069 ns
   * - Partition setup / hold, every mode
     - +0.447 / +0.047 ns (1.1's layout)
     - +0.370 / +0.048 ns
   * - Flat across the hierarchy, setup / hold
     - +0.233 / +0.070 ns
     - +0.184 / +0.048 ns
   * - Fill's bound on setup, top / partition
     - +0.150 / +0.341 ns
     - +0.082 / +0.285 ns (hold bounded at +0.043 ns in the partition)
   * - Gated against free leaves, routed, slow / fast (mean)
     - no gated registers
     - partition −0.028 / −0.012 ns; top −0.020 / −0.003 ns at the tree stage
   * - Macro clock advance on the 264 macro-driving registers, routed, slow
     - 0.944 to 1.028 ns (mean of all registers)
     - 0.948 to 1.140 ns, mean 1.030 ns
   * - Setup / hold at the macros' 450 functional pins, routed partition, slow; fast (func, sign-off's extraction)
     - not stated
     - +1.128 / +0.274 ns; +4.334 / +0.118 ns (``make metrics-clocks`` on run 77's build, rerun once the
       script stated them)
   * - Clock gates, partition / top
     - 6 (macros) / 2 (clock controllers)
     - 310 and the 6 macro gates / 450 and the 2 controller gates (551 gated nets after the copies)
   * - IR at the workload, sign-off's power, project script at 1.25 times: top / partition
     - 0.978% / 0.361%
     - 0.704% / 0.308% (VDD)
   * - Cells, synthesis: partition / top
     - 23,519 / 24,500
     - 22,607 / 21,416
   * - Density, global (merged top GDS, scripts/density_report.py)
     - Metal1 41.90%, Metal2 35.85%, Metal3 36.81%, Metal4 46.00%, Metal5 55.44%, TopMetal1 51.77%, TopMetal2 46.07%, Activ 35.46%, GatPoly 23.40%
     - Metal1 41.88%, Metal2 36.03%, Metal3 37.00%, Metal4 44.47%, Metal5 52.90%, TopMetal1 51.70%, TopMetal2 45.93%, Activ 35.37%, GatPoly 23.46%; sign-off ``drc`` passes
   * - Partition utilization (routed, without fill)
     - 63.16%
     - 63.11%
   * - Hold cells, share of the die's cell area
     - 0.45%
     - 0.45% (partition 0.33%, top 0.87%)
   * - Scan chains / scan wiring
     - 452 to 455 flops / 1.36%
     - 453 to 455 flops / 1.38%
   * - Global-route overflow
     - 0
     - 0 at the top; partition 2 tracks in its first global route, 0 in the one before detailed routing
   * - Router violations, stricter antenna deck
     - 0, 0
     - 0, 0
   * - Top mutants, all / control; partition
     - 28 of 30, 19 of 20; 30 of 30, 20 of 20
     - 28 of 30, 19 of 20 (survivors 24, 25, 102); 27 of 30 and 20 of 20 (survivors 6, 9, 14)
   * - CI, clean clone with an empty HOME
     - 21.1 min, passed (``ccbcdbe``)
     - 23.5 min at ``39ae9c6``, failed at the top's equivalence (undecided, budget used up); at ``a9cca54``
       it had failed at the partition's, before its settled mode
   * - Bench runs' time in sign-off (40 s advised)
     - 9.3 s
     - 70 s at the top, 89 s in the partition

The worst setup paths. At the top, sign-off's worst path is now ``u_datapath.u_estimator.u_word.q[65]`` to
``u_datapath.u_estimator.gate_angle[12]`` at +0.184 ns, 49 ps under 1.3's worst. Its launch register sits
behind the word register's clock gate, whose output drives 82 fF of wire to the gated net's buffer (0.52 ns of
slew), so it launches about 0.6 ns after the leaf buffer while its capture register is free; the logic between
keeps a 1-drive NAND on 123 fF, which the routed repair's 0.1 ns margin does not reach. Grounded fill takes
0.102 ns more from it. In the partition the worst path is the y operand into the partial products at +0.370 ns
(1.3: +0.447 ns, 1.1's layout); both registers are gated, and the operand now holds between frames instead of
loading every cycle, so the path is the multiplier's first stage with the gated nets' buffers on both ends.

Runs
----

- Runs 73 and 74 (``2fcdd8b``, the dev build): the partition's sign-off with ``--record``, SIGNOFF PASS (29
  checks, +0.293 / +0.057 ns, 76.21 mW), and the top's timing in sign-off (+0.202 / +0.078 ns); the top's whole
  run found the crossing names and was stopped once the final runs began.
- Run 75 (``07b7a82``): the first whole ``make signoff`` from an empty build folder, stopped at the scan
  definitions (2.45% spread).
- Run 76 (``3152d49``): the second, whose partition failed its mbist and capture slack (−1.132 ns); stopped.
- Runs 77 and 78 (``e32391b``): the whole ``make signoff`` from an empty build folder, as above.
- Runs 79 and 80 (``27fb38b``): the release runs on the build of runs 77 and 78.

Excerpts of the release runs are in runs/signoff/ (``frp_partition_release_1_4.txt`` and
``frp_top_release_1_4.txt``).

Not run or not checked
----------------------

- The partition's first global route keeps 2 tracks of overflow on Metal2 (signoff/pending): two vertical
  edges at (785, 482) and (814, 475) µm in the logic region, each one track over its adjusted capacity with
  free tracks left, among them a channel mouth's ``scan_en`` buffer net and the dump address. No fix was
  tried.
- The top's whole ``make signoff`` failed its record check; no second whole run followed once the record held
  1.4's figures.
- The bench's runs take 70 s at the top and 89 s in a partition, over the 40 s that sign-off advises, because
  the simulator handles each of some 1,700 gated clocks apart. Gatesim and mutants still end within their
  limits.
- New mutant survivors, each a change that only moves power or a value that no port shows: partition 6 (the
  frame stays active after its last lag, which rewrites the last lag's sum with the same value), 14 (a
  first-pulse pair reads again) and top 102 (the MBIST run's fail register loads after the drain window, when
  its value is already final). The bench is locked, so none has a better test.
- The project's equivalence check of the partition ended undecided in CI at ``a9cca54`` (register by
  register, on the sequencer's frame flag against a netlist register that no name pairs). It now runs in
  settled mode, which proves the routed netlist equal with the registers free (``39ae9c6``); sign-off's own
  equivalence check passed in every run.
- CI is not green: the project's equivalence of the routed top ends undecided, in replace mode out of its
  300 s budget and in settled mode (600 s) with no relation found between the registers (signoff/pending);
  the netlist simulations after it in CI did not run there, and passed in the whole ``make signoff``.
- Six of the twelve bench runs need the identity plusargs but would pass with any values.
- Crosstalk is not analysed. ``DUMP_COUNT``'s wrap at 65,535 dumps is not simulated.
- The sign-off record of the partition in ``43ee141`` copies figures from the sign-off run of the build of
  ``3152d49``, whose partition differs only by the BIST data tree's repair, and the top's in ``27fb38b`` from
  run 78; neither was written by ``--record`` itself.
