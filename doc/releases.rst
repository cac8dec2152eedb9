Releases
========

Each release is named by its commit, since a clone carries no tags. The whole sign-off runs are the
``make signoff`` runs from an empty build folder in the run table (runs/README.rst), and the release runs are
``signoff run --release`` on the same build.

.. list-table::
   :header-rows: 1

   * - Release
     - Commit
     - Whole sign-off runs
     - Release runs
     - What changed
   * - 1.0
     - ``f9d3983``
     - 43 (partition) and 44 (top), at ``0651190``
     - 45 and 46
     - First release: both levels signed off at the 62% partition outline, with hand-off views, the
       simulations of the final netlists and the stricter antenna check. ``f9d3983`` differs from
       ``0651190`` only in records, documents, signoff/pending and the width of the routed picture.
   * - 1.1
     - ``0722b89``
     - 53 (partition) and 54 (top), at ``ec1ad4c``; the top's sign-off again on the same build at
       ``a1cef8b``, once the density row had left signoff/pending
     - 55 and 56
     - Base layers for metal-only changes: spare-gate clusters at both levels, the identity bits as tie
       cells with partners, and metal and Activ fill with the kit's density rules passing at the top. The
       flow's listed weaknesses fixed at their cause (mode rounds, global-route overflow, port nets, the top's
       IR drop, one bench script). ``0722b89`` differs from ``ec1ad4c`` only in records, documents,
       signoff/pending and the routed picture.
   * - 1.2
     - ``96039a8``
     - 60 (partition) and 61 (revision 2 top), at ``67149fc``
     - 62 and 63
     - Revision 2 of the top by a metal-only change on the 1.1 base layers: ``DUMP_COUNT`` clears on an
       answered read, and the identity moves to version 2 (IDCODE 0x2F4A0001, ID 0x46520101). Metal1 to
       Metal4 and Via1 to Via3 change; the partition and every other layer are 1.1's. Signed off as
       ``frp_top_rev2`` with a ``[frozen]`` table and no cell added, removed, resized or moved
       (runs/17_revision2.rst). It differs from ``67149fc`` only in records, documents, the
       change's picture and the name by which the equivalence target finds its job. Later commits change
       records, documents and the DEF loading of the clock-rule spacing check.
   * - 1.3
     - ``39e1a2e``
     - 69 (partition) and 70 (revision 3 top), at ``ccbcdbe``
     - 71 and 72
     - Revision 3, the all-layer base: revision 2's function in the sources, the identity at version 3
       (IDCODE 0x3F4A0001, ID 0x46520200), the top laid out afresh on 1.1's floorplan with 1.1's abstract,
       identity partners ready for a metal change, and the power measured at full rate and at 5 MS/s. The
       partition is 1.1's, held to its layer digests (runs/18_revision3.rst). ``39e1a2e`` differs from
       ``ccbcdbe`` only in records, documents and the pending row's reason.
   * - 1.4
     - ``4cf04ef``
     - 84 (partition) and 85 (revision 4 top), at ``e90ba6b``
     - 86 and 87
     - Revision 4, power recovery at both levels with the testbench of 1.3: the lanes stop between frames,
       registers that load now and then are clock-gated, and an integration's first pulse makes no reads.
       Identity at version 4 (IDCODE 0x4F4A0001, ID 0x46520300), both levels laid out afresh with 1.1's
       abstracts, a new partition layout (runs/19_revision4.rst). ``4cf04ef`` differs from ``e90ba6b``
       only in records, documents, the routed picture and signoff/pending's reason text. Runs 77 to
       80 at ``e32391b`` were the candidate's, with two misses since mended.
   * - 1.5
     - ``af597ca``
     - 90 (partition) and 91 (revision 5 top), at ``ceb8b22``, with ``--record``; the power baseline again on
       the same build at ``b4905d9``
     - 92 and 93, at ``b4905d9``
     - Revision 5 of the top: the register and MBIST crossings see the other side's reset even with their own
       clock stopped, each sender waits until the receiver has realigned, the MBIST result carries a valid
       flag, and the TAP holds a start during a core reset. Identity at version 5 (IDCODE 0x5F4A0001, ID
       0x46520400). The partition is 1.4's layout (its GDS has 1.4's digests), the top is laid out afresh
       (runs/20_revision5.rst). It differs from ``b4905d9`` only in records, documents, the routed
       picture and signoff/pending's reason text. Known issue: the top breaks the kit's rule TM2.bR
       twice (``frp_top:drc:rule/TM2.bR``), each edge's VDD and VSS rows on TopMetal2 standing 2 µm apart,
       which sign-off's ``drc`` does not show. Main mends it from ``f3cf0fc`` with the same taps and
       abstract, signed off in runs 94 and 95 and not released (runs/21_edge_rows.rst).

Layer digests
-------------

A release is identified by its GDS as well as by its commit. For each release the folder doc/releases/ keeps
one digest per layer and level of its GDS, and one of its cell tree, written by ``scripts/layer_digest.py``
from a build of the release commit. Each file's first line names the build and the command that wrote it.

.. list-table::
   :header-rows: 1

   * - Release
     - Digests
     - Written from
   * - 1.1
     - release_1_1_layers.txt
     - a build of ``0722b89``
   * - 1.2
     - release_1_2_layers.txt
     - a build of ``96039a8`` from an empty build folder, which also matches the GDS of the release runs
       (build of ``67149fc``)
   * - 1.3
     - release_1_3_layers.txt
     - the build of ``ccbcdbe`` from an empty build folder (runs 69 to 72); the release commit changes no
       stage's input
   * - 1.4
     - release_1_4_layers.txt
     - the build of ``e90ba6b`` from an empty build folder (runs 84 to 87); the release commit changes no
       stage's input
   * - 1.5
     - release_1_5_layers.txt
     - the build of ``ceb8b22`` from an empty build folder (runs 90 to 93); the later commits change no
       layout stage's input, and the partition's rows equal 1.4's

Once the testbench is locked, sign-off's lock check fails on the testbench of any older commit, so an old
release can no longer be signed off again from its own commit. A rebuild of an old release is then judged by
its digests alone (``python3 scripts/layer_digest.py compare doc/releases/release_1_2_layers.txt
build/frp_partition/final.gds build/frp_top_rev2/final.gds`` in a build of ``96039a8``, for example), and its
verdict stays that of its recorded release runs.

Releases 1.1 to 1.3 share release 1.1's partition. Release 1.4 lays the partition out afresh, so ``make`` no
longer holds the rebuilt partition to the partition rows of release_1_1_layers.txt; instead ``make
partition-abstract-check`` holds its LEF to a record of 1.1's partition abstract before the top's floorplan
reads its views.
