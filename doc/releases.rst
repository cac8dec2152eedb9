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
