Partition global-route overflow
===============================

Run 12 left 3,351 tracks of overflow on 1,739 gcell edges at global route. Four experiments on copies of
the flow at commit ``308e1d2`` looked for the cause and a fix, judged at global route.

Cause
-----

The overflow is not crowding at the gap mouths but wires going round the macros. In the baseline, 263
nets whose pins all lie west of x = 600 µm are routed east past x = 760 µm: they leave one pocket (a gap
between lane pairs, or a lane's channel) through its mouth, go round the macro's east end, and come back
into the next pocket. For example, net ``_00394_`` has every pin near x = 410 µm, in gap 1 and channel 1,
and its route reaches x = 842 µm. The router can barely cross a macro vertically, because Metal2 and
Metal3 are closed over it and Metal4 is 66% covered by the macro's own supply pins and obstructions
(82% in the middle), so vertical capacity over a macro is about 8 tracks a gcell against 19 to 22
horizontal in a pocket. The logic that makes these nets is the lane-crossing logic that placement puts
in the middle of the column: the dump multiplexer (``u_dump``, which reads all six macros) and the lane
sequencer (``u_sequencer``, which drives all three lanes). At x = 740 µm gap 1 carries about 35 wires a
row and channel 1 about 31, against a capacity of about 20.

Experiments
-----------

.. list-table::
   :header-rows: 1

   * - Change and reason
     - Overflow (tracks, edges)
     - Placed func setup
   * - Baseline (run 12)
     - 3,351, 1,739
     - +0.347 ns
   * - Soft blockages over the east 216 µm of both gaps, to clear the mouths of cells
     - 3,840, 2,644
     - −0.815 ns
   * - Routability-driven placement that sees the router's layer adjustments
     - 2,892, 1,631
     - +0.359 ns
   * - Metal3 adjustment lowered inside the macro column only (placement unchanged)
     - 1,515, 862 (best of five variants; 1,043 with none on Metal3)
     - +0.347 ns
   * - Soft blockages over the whole of both gaps, to move the lane-crossing logic out
     - 3,128, 1,958
     - +0.381 ns

Blocking the gaps only pushed the same logic into channel 1, whose wires went round the macros the same
way. Lowering the adjustment in the column only counts the capacity differently and leaves the demand as
it is, so it is not taken as the fix, although detailed routing with it also ended clean (0 violations,
routed setup +0.373 ns, fast hold +0.057 ns). Even with no adjustment at all in the column about 1,000
tracks remain, so the pockets cannot hold the demand.

Next
----

Keep the lane-crossing logic out of the column: a placement region for ``u_dump``, ``u_sequencer`` and
``u_bist`` just east of the column, together with soft blockages over the gaps. The overflow stays open
until that has been tried.
