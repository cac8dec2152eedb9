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
