Runs
====

Every run that decided something, in order. Timing is at the slow corner (1.08 V, 125 °C) with 5% OCV
and 3% setup uncertainty. Through run 10 the levels were only placed, so clocks were ideal and wires were
estimated from placement, and hold at the partition was taken before the planned 0.9 ns macro clock
advance. From run 11 the clock trees are built and their clocks propagated, and routed runs are timed on
extracted wires (sign-off's own extraction in the sign-off rows). No level was routed before run 12, so
overflow and DRC were not measured before it ("none yet"). Overflow is that of the router's first global
route, in tracks over the adjusted capacity. From run 47 the project's overflow check reads every global
route of the stage, and it shows that the top's rows before it missed overflow: runs 44 and 46 list 0, but a
rebuild of their sources (run 47) has 8 edges over on Metal3.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Area
     - Record
   * - 1
     - ``f33d486``
     - partition
     - synthesis
     - +0.09 (estimate)
     - 0
     - 
     - none yet
     - none yet
     - 329,291 µm² cells, 23,525 cells
     - 01_first_synthesis
   * - 2
     - ``9b32a9e``
     - top
     - synthesis
     - 
     - 
     - 
     - none yet
     - none yet
     - 397,495 µm² cells, 25,588 cells
     - 01_first_synthesis
   * - 3
     - ``3bdf5f0``
     - partition
     - placement, no setup repair
     - −0.63
     - not recorded
     - −0.67
     - none yet
     - none yet
     - 61%
     - 02_partition_placement
   * - 4
     - ``3bdf5f0``
     - partition
     - placement
     - +0.347
     - 0
     - −0.673
     - none yet
     - none yet
     - 61.6%
     - 02_partition_placement
   * - 5
     - ``aa6de23``
     - top
     - placement, supply pins at strap ends
     - +0.522
     - 0
     - +0.228
     - none yet
     - none yet
     - 48.3% of the cross
     - 03_top_placement
   * - 6
     - ``9c290e3``
     - partition
     - placement, every mode
     - −0.958 (shift, capture)
     - −294.4
     - −0.673
     - none yet
     - none yet
     - 61.6%
     - 04_mode_timing
   * - 7
     - ``301febf``
     - partition
     - placement, every mode
     - +0.240 (shift, capture)
     - 0
     - −0.673
     - none yet
     - none yet
     - 61.6%
     - 04_mode_timing
   * - 8
     - ``264cb23``
     - top
     - placement, every mode
     - +0.054 (func)
     - 0
     - +0.230
     - none yet
     - none yet
     - 47.9% of the cross
     - 05_estimator_path
   * - 9
     - ``d4958af``
     - partition
     - placement, every mode
     - +0.240 (shift, capture), +0.347 (func, mbist)
     - 0
     - −0.673
     - none yet
     - none yet
     - 61.6%, 23,525 cells
     - 02_partition_placement
   * - 10
     - ``d4958af``
     - top
     - placement, every mode
     - +0.335 (func), +0.336 (shift)
     - 0
     - +0.237
     - none yet
     - none yet
     - 47.9% of the cross, 25,599 cells
     - 05_estimator_path

   * - 11
     - ``08bdbfb``
     - partition
     - clock tree
     - +0.281
     - 0
     - +0.163 slow, +0.031 fast
     - 
     - 
     - 0.84% hold cells
     - 06_partition_cts_route
   * - 12
     - ``08bdbfb``
     - partition
     - detailed route
     - +0.147 (sign-off, slack check)
     - 0
     - +0.035 fast (sign-off)
     - 3,351 tracks at global route
     - 0
     - 62%
     - 06_partition_cts_route

   * - 13
     - ``0bd1ba8``
     - partition
     - whole sign-off
     - +0.147
     - 0
     - +0.035 fast
     - 3,351 tracks at global route
     - 0 router, 2 NW.b1 in the deck
     - 410,970 µm² cells
     - 08_partition_first_signoff

   * - 14
     - ``fdd9689``
     - partition
     - whole sign-off, recorded
     - +0.147 or better
     - 0
     - met, both corners
     - not reread
     - 0 router, 2 NW.b1 in the deck
     - 2 capacitance misses
     - 08_partition_first_signoff

   * - 15
     - ``5dc362b``
     - partition
     - detailed route, clean build
     - +0.375 (flow), +0.132 (sign-off)
     - 0
     - +0.072 fast (flow), +0.063 (sign-off)
     - 39 tracks at global route
     - 0
     - 61.3%, 27,759 cells
     - 09_partition_closure
   * - 16
     - ``5dc362b`` with a 62% outline
     - partition
     - detailed route, trial
     - +0.357
     - 0
     - +0.044 fast
     - 386 tracks at global route
     - 0
     - 62.0%
     - 09_partition_closure
   * - 17
     - ``aaf8263``
     - partition
     - whole sign-off, recorded
     - +0.132
     - 0
     - +0.063 fast
     - 39 tracks at global route
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 28 checks
     - 09_partition_closure

   * - 18
     - ``ac25e9f``
     - top
     - detailed route, first whole sign-off
     - +0.348 (flow), −0.008 (sign-off, func)
     - −0.008 (sign-off)
     - +0.050 fast (flow)
     - 0
     - 0 router
     - 30,725 cells without fill, hold cells 0.27%; sign-off failed crossings, lvs, slack, ir, equiv, rtl
     - 10_top_route_signoff
   * - 19
     - ``db2d247``
     - top
     - detailed route, whole sign-off, recorded
     - +0.322 (flow), +0.158 (flat)
     - 0
     - +0.052 fast (flow), +0.006 (flat)
     - 0
     - 0 router
     - 30,472 cells without fill; sign-off passed 26 checks, lvs and drc unfinished after 80 min
     - 10_top_route_signoff, 11_project_scripts
   * - 20
     - ``a5ccb03``
     - partition
     - whole sign-off (``make signoff``), recorded, GDS streamed again after ``27de3b9``
     - +0.132
     - 0
     - +0.063 fast
     - 39 tracks at global route
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 28 checks
     - 12_top_signoff_closure
   * - 21
     - ``a5ccb03``
     - top
     - whole sign-off (``make signoff``), recorded, layout of ``db2d247``
     - +0.011 (sign-off)
     - 0
     - +0.038 (sign-off)
     - 0
     - 0 router, 6 TM2.bR in the decks
     - 29 checks passed, drc failed; IR 0.73% with the partitions' power
     - 12_top_signoff_closure
   * - 22
     - ``b708cc4``
     - top
     - detailed route, arm rows 4.8 µm
     - +0.325 (flow, nominal)
     - 0
     - +0.045 fast (flow)
     - 0
     - 0 router
     - flow only
     - 12_top_signoff_closure
   * - 23
     - ``51d8e5e``
     - top
     - detailed route, repair on scaled parasitics
     - +0.217 (flow, scaled)
     - 0
     - +0.045 fast (flow, scaled)
     - 0
     - 0 router
     - 30,632 cells without fill; sign-off slack, electrical and routing passed, its drc stopped
     - 12_top_signoff_closure
   * - 24
     - ``a7f3b98``
     - partition
     - whole sign-off (``make signoff``), recorded
     - +0.132
     - 0
     - +0.063 fast
     - 39 tracks at global route
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 28 checks; 5 mutant survivors, each explained
     - 12_top_signoff_closure
   * - 25
     - ``a7f3b98``
     - top
     - whole sign-off (``make signoff``), recorded, layout of run 23
     - +0.367 (sign-off), +0.155 (flat)
     - 0
     - +0.067 (sign-off), +0.062 (flat)
     - 0
     - 0 router, 0 in the decks
     - 29 checks passed, gatesim failed from random start seed 3; IR 0.81%
     - 12_top_signoff_closure
   * - 26
     - ``9c9a079``
     - partition
     - whole sign-off (``make signoff``), unloaded buffer removed after routing
     - +0.132
     - 0
     - +0.063 fast
     - 39 tracks at global route
     - 1 Min_Area (routing), 1 M1.d (decks)
     - 26 checks passed, routing and drc failed on the stub; the top's run stopped after gatesim passed
     - 12_top_signoff_closure
   * - 27
     - ``c129b66``
     - partition
     - whole sign-off (``make signoff``), recorded
     - +0.132
     - 0
     - +0.063 fast
     - 39 tracks at global route
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 28 checks
     - 12_top_signoff_closure
   * - 28
     - ``c129b66``
     - top
     - whole sign-off (``make signoff``), recorded
     - +0.135 (sign-off), +0.134 (flat)
     - 0
     - +0.067 (sign-off), +0.068 (flat)
     - 0
     - 0 router, 0 in the decks
     - 28 checks passed, crossings and electrical failed; 30,416 cells without fill; IR 0.81%; every
       project script passes
     - 12_top_signoff_closure
   * - 29
     - ``5ce2b9d``
     - top
     - whole sign-off, top alone with run 27's partition, chain order and ``trst_n`` buffer fixed
     - +0.411
     - 0
     - +0.077 fast
     - 0
     - 0 router, 0 in the decks
     - 28 checks passed; crossings and electrical failed only on their pending rows, where nothing failed
       any more; 30,275 cells without fill
     - 13_top_signed_off
   * - 30
     - ``5743ce8``
     - partition
     - whole sign-off (``make signoff`` from an empty build folder), recorded
     - +0.132
     - 0
     - +0.063 fast
     - 39 tracks at global route
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 28 checks; the same files as run 27, byte for byte
     - 13_top_signed_off
   * - 31
     - ``5743ce8``
     - top
     - whole sign-off (``make signoff`` from an empty build folder), recorded
     - +0.411 (sign-off), +0.155 (flat)
     - 0
     - +0.077 (sign-off), +0.050 (flat, shift)
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks; IR 0.84%; every project script passes
     - 13_top_signed_off
   * - 32
     - ``88070ca`` and the 62% outline
     - partition
     - detailed route, 288 rows of 2,971 sites, lane pairs back to back, lane-crossing region 2 µm from
       the column
     - +0.421
     - 0
     - +0.053 fast
     - 1 track (2 after repair), beside the column's east end
     - 0 router
     - 62% of the core
     - 14_outline_closure
   * - 33
     - run 32 with Metal2 at 0.6
     - partition
     - detailed route, trial of a lower Metal2 adjustment, not kept
     - +0.397
     - 0
     - +0.056 fast
     - 1 track, on the gcell beside the column's east end
     - 0 router
     - 
     - 14_outline_closure
   * - 34
     - run 33 with the gcell grid on the column's end
     - partition
     - detailed route, trial, not kept: the first global route came out the same as run 33's
     - +0.393
     - 0
     - +0.055 fast
     - 1 track
     - 0 router
     - 
     - 14_outline_closure
   * - 35
     - ``2ae48f2``
     - partition
     - detailed route, lane-crossing region 10 µm from the column
     - +0.549
     - 0
     - +0.075 fast
     - 0
     - 0 router
     - 407,324 µm² cells without fill, 62.25% of the core
     - 14_outline_closure
   * - 36
     - ``2ae48f2``
     - top
     - detailed route on run 35's partition, die 3071.04 × 2362.50 µm
     - −0.248 (func), −0.370 (shift, ``core_rst_n`` to ``u_part_lr/rst_n``)
     - −0.403
     - +0.035 fast
     - 0
     - 0 router
     - 
     - 14_outline_closure
   * - 37
     - ``315c3f4``
     - top
     - detailed route, core reset root at the die's centre
     - +0.263
     - 0
     - +0.047 fast (capture)
     - 0
     - 0 router
     - 32,205 cells without fill, 521,647 µm², hold cells 0.38%
     - 14_outline_closure
   * - 38
     - ``315c3f4``
     - partition
     - sign-off without the bench, coverage and mutant checks, layout of run 35
     - −0.187 (capture and mbist, BIST data to ``A_BIST_DIN``)
     - −0.749
     - +0.072 fast
     - 0
     - 0 router, 0 in the decks
     - 24 checks passed, slack failed, goals failed only on their pending row; IR and LVS pass
     - 14_outline_closure
   * - 39
     - ``315c3f4``
     - top
     - sign-off without the bench, coverage and mutant checks, layout of run 37
     - +0.263 or better (slack passed, 90 of 90 items)
     - 0
     - passed
     - 0
     - 0 router, 0 in the decks
     - every layout check passed (drc 36 minutes); levels failed on run 38
     - 14_outline_closure
   * - 40
     - ``315c3f4`` with an mbist round in the route stage
     - partition
     - detailed route, trial, not kept: the repair saw func's case analysis and no violation
     - +0.549 (func), +0.103 (mbist)
     - 0
     - +0.057 fast
     - 0
     - 0 router
     - 
     - 14_outline_closure
   * - 41
     - ``fe8ba59``
     - partition
     - detailed route, mbist repair round in the clock tree stage
     - +0.555 (every mode); sign-off slack check +0.519
     - 0
     - +0.052 fast; sign-off +0.044
     - 0
     - 0 router
     - 
     - 14_outline_closure
   * - 42
     - ``fe8ba59``
     - top
     - detailed route on run 41's partition
     - +0.300
     - 0
     - +0.048 fast (capture)
     - 0
     - 0 router
     - 
     - 14_outline_closure
   * - 43
     - ``0651190``
     - partition
     - whole sign-off (``make signoff`` from an empty build folder), recorded
     - +0.519
     - 0
     - +0.044 fast
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 29 checks; 410,849 µm² cells, 62.48% of the core; IR 0.28%; every project script passes
     - 14_outline_closure
   * - 44
     - ``0651190``
     - top
     - whole sign-off (``make signoff`` from an empty build folder), recorded
     - +0.383 (sign-off), +0.379 (flat)
     - 0
     - +0.058 (sign-off, capture fast), +0.051 (flat)
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks; 30,422 cells without fill; IR 0.95%; every project script passes; strict
       antenna deck 0 violations
     - 14_outline_closure, 15_release
   * - 45
     - ``0651190``
     - partition
     - release run (``signoff run --release``) on the build of run 43
     - +0.519
     - 0
     - +0.044 fast
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks (record compared)
     - 15_release
   * - 46
     - ``0651190``
     - top
     - release run (``signoff run --release``) on the build of run 44
     - +0.383
     - 0
     - +0.058 fast (capture)
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 31 checks (record compared)
     - 15_release
   * - 47
     - ``47f5fcf``
     - top
     - detailed route, the 1.0 sources rebuilt on a new machine, as a baseline
     - +0.300
     - 0
     - +0.048 fast (capture)
     - 8 edges on Metal3 (runs 44 and 46 list 0)
     - 0 router
     - 30,422 cells without fill; IR 1.188% at 1.25 times; density unfilled, Metal2 17.6%, TopMetal2 4.9%
     - 16_base_layers
   * - 48
     - ``65e6c28``
     - both
     - detailed route with spare clusters and identity tie cells
     - +0.526 partition, +0.269 top
     - 0
     - +0.039 fast (top, capture)
     - 1 track (partition), 9 edges (top)
     - 0 router
     - partition pins of the top's clock tree spread 0.992 to 1.089 ns
     - 16_base_layers
   * - 49
     - ``2ee4e4d`` and the top's row and tree fixes
     - top
     - detailed route with the mode rounds and port-net rule
     - -1.082 (shift, capture)
     - -3.992
     - +0.049 fast
     - 0, then 1 edge after the post-route repair
     - 0 router
     - partitions' rst_n pins at the end of the top's reset tree
     - 16_base_layers
   * - 50
     - ``54156b1`` and ``89c23a5``
     - top
     - detailed route with the partitions' own reset buffer and the vertical arm's own TopMetal1 straps
     - +0.302
     - 0
     - +0.050 fast (capture)
     - 0
     - 0 router
     - IR at 1.25 times 0.950%
     - 16_base_layers
   * - 51
     - ``c12a235``
     - both
     - detailed route with fill fitted around its keep-outs
     - +0.440 partition, +0.301 top
     - 0
     - +0.054 fast (top, capture)
     - 0 first routes; 1 edge after the top's post-route repair
     - 0 router
     - Metal2 35.80%, Metal3 36.84% of the die
     - 16_base_layers
   * - 52
     - ``ec1ad4c``
     - top
     - detailed route, post-route setup repair by sizing alone
     - +0.247
     - 0
     - +0.061 fast (capture)
     - 0 in every global route
     - 0 router
     - 30,163 cells without fill
     - 16_base_layers
   * - 53
     - ``ec1ad4c``
     - partition
     - whole sign-off (``make signoff`` from an empty build folder), recorded
     - +0.447
     - 0
     - +0.047 fast
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 29 checks; 421,540 µm² cells, 63.16% of the core; IR 0.29%; every project script passes
     - 16_base_layers
   * - 54
     - ``ec1ad4c``
     - top
     - whole sign-off (``make signoff`` from an empty build folder), recorded; then sign-off alone at ``a1cef8b``, after the density row left signoff/pending
     - +0.351 (sign-off), +0.312 (flat)
     - 0
     - +0.061 (sign-off, capture fast), +0.063 (flat)
     - 0
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF FAIL on the stale pending row alone, then SIGNOFF PASS, 31 checks (record compared); IR 0.77%; every project script passes
     - 16_base_layers
   * - 55
     - ``ec1ad4c``
     - partition
     - release run (``signoff run --release``) on the build of run 53
     - +0.447
     - 0
     - +0.047 fast
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks (record compared)
     - 16_base_layers
   * - 56
     - ``ec1ad4c``
     - top
     - release run (``signoff run --release``) on the build of run 54, at ``8877258``
     - +0.351
     - 0
     - +0.061 fast (capture)
     - 0
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF PASS, 31 checks (record compared); strict antenna deck 0 violations
     - 16_base_layers
   * - 57
     - ``d75f5a7``
     - both
     - whole ``make signoff`` of revision 2
     - none yet
     - none yet
     - none yet
     - none yet
     - none yet
     - stopped before sign-off: the revision's hand-off targets were not built (fixed at ``3fdea8e``)
     - 17_revision2
   * - 58
     - ``3fdea8e``
     - both
     - whole ``make signoff`` of revision 2
     - none yet
     - none yet
     - none yet
     - none yet
     - none yet
     - stopped at the revision's hand-off check, ahead of the partition's scan definitions (fixed at ``e6a0de1``)
     - 17_revision2
   * - 59
     - ``7b5de2a``
     - both (partition, revision 2 top)
     - whole sign-off (``make signoff`` from an empty build folder)
     - +0.447 partition, +0.340 top (sign-off), +0.301 (flat)
     - 0
     - +0.047 partition, +0.062 top (capture fast)
     - 0 in the change's global route
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 29 and 31 checks (record not compared); ``mbist-netlist`` and ``mbist-fault`` FAIL (bench read revision 1's IDCODE); new wire nearer than the clock rule's spacing in 56 places
     - 17_revision2
   * - 60
     - ``67149fc``
     - partition
     - whole sign-off (``make signoff`` from an empty build folder), record compared
     - +0.447
     - 0
     - +0.047 fast
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks; layout unchanged from 1.1 (layer digests match)
     - 17_revision2
   * - 61
     - ``67149fc``
     - revision 2 top
     - whole sign-off (``make signoff`` from an empty build folder), record compared
     - +0.335 (sign-off, new path), +0.312 (flat)
     - 0
     - +0.061 (sign-off, capture fast), +0.064 (flat)
     - 0 in the change's global route
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF PASS, 32 checks; cells added, removed, resized, moved 0; every project script passes; strict antenna deck 0 violations
     - 17_revision2
   * - 62
     - ``67149fc``
     - partition
     - release run (``signoff run --release``) on the build of run 60
     - +0.447
     - 0
     - +0.047 fast
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks (record compared)
     - 17_revision2
   * - 63
     - ``67149fc``
     - revision 2 top
     - release run (``signoff run --release``) on the build of run 61
     - +0.335
     - 0
     - +0.061 fast (capture)
     - 0
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF PASS, 32 checks (record compared, frozen 12 of 12, goals 8 of 8)
     - 17_revision2
   * - 64
     - ``480b091``
     - revision 3 top
     - route, hand-off
     - flow +0.226
     - 0
     - +0.056 (flow, capture fast)
     - 0
     - 0 router
     - hand-off's chain trace: a scan flop on no chain (``u_reg_ack_crossing`` settle stage 3)
     - 18_revision3
   * - 65
     - ``add3f6d``
     - both
     - trial ``make signoff`` on the dev build
     - +0.376 (top)
     - 0
     - +0.063
     - 0
     - 0 router
     - partition SIGNOFF PASS (30); top FAIL: crossings (a synchronizer's middle stage fed a lockup latch), and gatesim, power, ir after the bench changed during the run
     - 18_revision3
   * - 66
     - ``7f112d6``
     - revision 3 top
     - whole sign-off with ``--record``; netlist simulations, 5 MS/s runs, power baseline, layout checks
     - +0.424
     - 0
     - +0.066
     - 12 gcell edges after the routed repair
     - 0 router, 0 in the decks
     - SIGNOFF PASS (30); route checks FAIL on the incremental global route's overflow
     - 18_revision3
   * - 67
     - ``7f112d6``
     - revision 3 top
     - route stage variants from one clocked database: 100 passes, margin 0.2 ns, 0.1 ns, 0
     - flow +0.165, +0.189, +0.089, +0.089
     - 0
     - +0.056 (flow)
     - 12, 1, 0, 0 gcell edges
     - 0 router
     - the repair's margin decided at the incremental global route
     - 18_revision3
   * - 68
     - ``d0bfed6``
     - revision 3 top
     - route at the 0.1 ns margin; sign-off's timing, size, placement, routing, power and constraint checks with ``--record``
     - +0.233
     - 0
     - +0.067
     - 0
     - 0 router
     - SIGNOFF PARTIAL (8 checks, all passed); record written (``ccbcdbe``)
     - 18_revision3
   * - 69
     - ``ccbcdbe``
     - partition
     - whole sign-off (``make signoff`` from an empty build folder), record compared
     - +0.447
     - 0
     - +0.047 fast
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks; GDS matches 1.1's layer digests
     - 18_revision3
   * - 70
     - ``ccbcdbe``
     - revision 3 top
     - whole sign-off (``make signoff`` from an empty build folder), record compared
     - +0.233 (sign-off and flat)
     - 0
     - +0.067 (sign-off, capture fast), +0.070 (flat)
     - 0
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF PASS, 31 checks; every project script passes, 5 MS/s runs on RTL and netlists pass; strict antenna deck 0 violations
     - 18_revision3
   * - 71
     - ``ccbcdbe``
     - partition
     - release run (``signoff run --release``) on the build of run 69
     - +0.447
     - 0
     - +0.047 fast
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks (record compared)
     - 18_revision3
   * - 72
     - ``ccbcdbe``
     - revision 3 top
     - release run (``signoff run --release``) on the build of run 70
     - +0.233
     - 0
     - +0.067 fast (capture)
     - 0
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF PASS, 31 checks (record compared)
     - 18_revision3
   * - 73
     - ``2fcdd8b``
     - partition
     - dev build; sign-off with ``--record``
     - +0.293
     - 0
     - +0.057 fast
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 29 checks; 76.21 mW
     - 19_revision4
   * - 74
     - ``2fcdd8b``
     - revision 4 top
     - dev build; sign-off timing, then a whole run stopped once the final runs began
     - +0.202
     - 0
     - +0.078 fast
     - 0
     - 0 router
     - crossings failed on the MBIST crossing registers' new names
     - 19_revision4
   * - 75
     - ``07b7a82``
     - both
     - whole ``make signoff`` from an empty build folder
     - 
     - 
     - 
     - 
     - 
     - stopped at the scan definitions: chains spread 2.45%
     - 19_revision4
   * - 76
     - ``3152d49``
     - both
     - whole ``make signoff`` from an empty build folder
     - −1.132 (partition, mbist and capture)
     - −25.04
     - +0.058 fast
     - 0
     - 0 router, 0 in the decks
     - partition failed slack (the BIST data tree's repair withdrawn) and record; stopped
     - 19_revision4
   * - 77
     - ``e32391b``
     - partition
     - whole sign-off (``make signoff`` from an empty build folder), record compared
     - +0.370
     - 0
     - +0.048 fast
     - 2 tracks in the first global route, 0 before detailed routing
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks; 74.10 mW; overflow check failed (pending)
     - 19_revision4
   * - 78
     - ``e32391b``
     - revision 4 top
     - whole sign-off (``make signoff`` from an empty build folder), record compared
     - +0.184 (sign-off and flat)
     - 0
     - +0.059 (sign-off, capture fast), +0.048 (flat)
     - 0
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF FAIL: 30 of 31 checks passed, record failed against 1.3's figures; every other project script passes, power targets met; strict antenna deck 0 violations
     - 19_revision4
   * - 79
     - ``27fb38b``
     - partition
     - release run (``signoff run --release``) on the build of run 77
     - +0.370
     - 0
     - +0.048 fast
     - as run 77
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks (record compared)
     - 19_revision4
   * - 80
     - ``27fb38b``
     - revision 4 top
     - release run (``signoff run --release``) on the build of run 78
     - +0.184
     - 0
     - +0.059 fast (capture)
     - 0
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF PASS, 31 checks (record compared)
     - 19_revision4
   * - 81
     - ``9a81bf7``
     - partition
     - route stage on the dev build (Metal2 reserve 0.55 instead of 0.6)
     - +0.451 (flow's extraction)
     - 0
     - +0.092 fast
     - 0 in every global route of the stage
     - 0 router
     - flow gate 33 items passed
     - 19_revision4
   * - 82
     - ``9a81bf7``
     - partition
     - sign-off with ``--record`` on the dev build of run 81
     - +0.438
     - 0
     - +0.048 fast
     - as run 81
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 29 checks; 73.99 mW; record written
     - 19_revision4
   * - 83
     - ``9a81bf7``
     - revision 4 top
     - sign-off with ``--record`` on the dev build of run 81
     - +0.161
     - 0
     - +0.056 fast (capture)
     - 0
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF PASS, 30 checks; 309.08 mW; record written
     - 19_revision4
   * - 84
     - ``e90ba6b``
     - partition
     - whole sign-off (``make signoff`` from an empty build folder), record compared
     - +0.438
     - 0
     - +0.048 fast
     - 0 in every global route
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks; 73.99 mW; every project script passes
     - 19_revision4
   * - 85
     - ``e90ba6b``
     - revision 4 top
     - whole sign-off (``make signoff`` from an empty build folder), record compared
     - +0.161 (sign-off), +0.159 (flat)
     - 0
     - +0.056 (sign-off, capture fast), +0.048 (flat)
     - 0
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF PASS, 31 checks; every project script passes, power targets met; strict antenna deck 0 violations on the same GDS
     - 19_revision4
   * - 86
     - ``e90ba6b``
     - partition
     - release run (``signoff run --release``) on the build of run 84
     - +0.438
     - 0
     - +0.048 fast
     - as run 84
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks (record compared)
     - 19_revision4
   * - 87
     - ``e90ba6b``
     - revision 4 top
     - release run (``signoff run --release``) on the build of run 85
     - +0.161
     - 0
     - +0.056 fast (capture)
     - 0
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF PASS, 31 checks (record compared)
     - 19_revision4
   * - 88
     - ``0e8bfb2``
     - both levels
     - dev sign-off of the first crossing change (``make signoff`` on a new build)
     - partition +0.438, top not kept
     - 0
     - partition +0.048 fast, top not kept
     - 0
     - 0 router, 0 in the decks
     - SIGNOFF FAIL at both: netlist pending rows that the lock does not allow and that had nothing left
       under them, the steady window moved against the record, the top's crossings read before their
       entries, and the top's levels check on the failed partition; every other check passed
     - 20_revision5
   * - 89
     - ``27e9fa3``
     - both levels
     - dev sign-off with ``--record`` after the ready handshake
     - partition +0.438, top +0.295
     - 0
     - partition +0.048, top +0.056 fast
     - 0
     - 0 router, 0 in the decks
     - partition SIGNOFF PASS, 29 checks; top SIGNOFF FAIL on crossings (a synchronizer's first flop ended a
       scan segment, the ready levels unlisted)
     - 20_revision5
   * - 90
     - ``ceb8b22``
     - partition
     - whole sign-off (``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder), record written
     - +0.438
     - 0
     - +0.048 fast
     - 0 in every global route
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 29 checks; 73.99 mW; GDS with 1.4's layer digests
     - 20_revision5
   * - 91
     - ``ceb8b22``
     - revision 5 top
     - whole sign-off (``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder), record written
     - +0.205 (sign-off), +0.187 (flat)
     - 0
     - +0.052 (sign-off, capture fast), +0.038 (flat)
     - 0
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF PASS, 30 checks; every project script passes but the power baseline, which passed on the same
       build at ``b4905d9``; crossing bench 15 of 15
     - 20_revision5
   * - 92
     - ``b4905d9``
     - partition
     - release run (``signoff run --release``) on the build of run 90
     - +0.438
     - 0
     - +0.048 fast
     - as run 90
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 30 checks (record compared)
     - 20_revision5
   * - 93
     - ``b4905d9``
     - revision 5 top
     - release run (``signoff run --release``) on the build of run 91
     - +0.205
     - 0
     - +0.052 fast (capture)
     - 0
     - 0 router, 0 in the decks, density rules pass
     - SIGNOFF PASS, 31 checks (record compared)
     - 20_revision5
   * - 94
     - ``b2e8ff1``
     - partition
     - whole sign-off (``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder), record written
     - +0.438
     - 0
     - +0.048 fast
     - 0 in every global route
     - 0 router, 0 in the decks
     - SIGNOFF PASS, 28 checks (lock not applicable in the clone); the same 22 figures as run 90
     - 21_edge_rows
   * - 95
     - ``b2e8ff1``
     - revision 5 top, edge rows 5 µm apart
     - whole sign-off (``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder), record written
     - +0.205 (sign-off), +0.187 (flat)
     - 0
     - +0.052 (sign-off, capture fast), +0.038 (flat)
     - 0
     - 0 router, 0 in the decks, density rules pass, 0 wide-line spacing markers (2 on release 1.5)
     - SIGNOFF PASS, 29 checks (lock not applicable in the clone); the same 22 figures as run 91; every project
       script passes; strict antenna deck 0 violations
     - 21_edge_rows

Pictures: ``top_route.png`` is the routed top level of run 91 (commit ``ceb8b22``), drawn without metal fill, and
``partition_place.png`` the placed partition of runs 43 and 44 (commit ``0651190``), drawn by flow/image.tcl at 700 and 600 pixels. In the top's picture the
partitions are drawn covered by their TopMetal1 strap pins. ``partition_congestion_before.png`` and
``partition_congestion_after.png`` are the partition's global-route congestion at the frozen outline (run
30's clocked database) and at the 62% outline (runs 41 and 43), drawn by ``make frp_partition-congestion``
(record 14_outline_closure). ``17_revision2_change.png`` is revision 2's change on the build of run 61: the
spare cells' area with the 72 rerouted nets highlighted (``make revision2-image`` at release 1.2's commit ``96039a8``).
