TopMetal2 edge rows and rule TM2.bR
===================================

Release 1.5's top breaks the kit's rule TM2.bR in two places, which sign-off's ``drc`` passed in runs 91 and
93. Each of the die's north and south edges carries a VDD and a VSS row on TopMetal2, 8 µm wide and 2 µm
apart over the whole 3071.04 µm width. The rule asks for 5 µm beside a TopMetal2 line wider than 5 µm over a
parallel run of more than 50 µm. The rows have stood so since the first top floorplan, and run 21's record
(12_top_signoff_closure) kept them at 8 µm because no signal wire came near them.

Why sign-off did not show it
----------------------------

The kit's deck checks TM2.bR, and the wide-line rules M1.e, M1.f and M2.e to M5.f in the same way, as a
separation from the whole layer to its wide part. KLayout (0.30.8 here) reports such a pair only where the
other line is narrow, so two wide lines that are too close never show. A probe with the deck's own operations
on three shapes, two 8 µm rows 2 µm apart and a 2 µm wire 2 µm above the second row, found the wire and not
the rows. The kit's deck run flat on its TopMetal2 table, outside sign-off, also passed release 1.5's GDS
(587 s). The markers of run 21 were all signal wires beside a wide row, which the deck does see.

``make wide-spacing`` (``scripts/wide_spacing.py``, commit ``d6447b0``) closes the gap. It takes the wide
part of each metal layer of the merged top GDS as the deck does, with the kit's values, widths and runs read
from the kit's rule files, and checks the space between its polygons. ``make signoff`` runs it. On a rebuild
of ``044e923``, whose GDS has release 1.5's layer digests, it finds the two markers::

    TM2.bR  134/0  2 of 5.0 um beside a line wider than 5.0 um over a run of more than 50.0 um (4 wide polygons)
            at (1535.52, 10.00): 2.00 um over 3071.04 um
            at (1535.52, 2352.50): 2.00 um over 3071.04 um
    98 s
    FAIL: 2 markers

The other ten rules have no marker there. The script's tests fail in four of six when it is written as the
deck's separation.

Fix
---

- The two rows of an edge stand 5 µm apart (``5dad336``). The outer row keeps 1 to 9 µm from the edge, and
  the inner row moves to 14 to 22 µm.
- The taps stay where release 1.1's abstract has them (``f3cf0fc``), 8 µm deep and 2 µm from the outer taps,
  so the chip sees the same block. Each inner tap is drawn as a 40 µm stripe of its net that reaches 3 µm out
  of its row towards the edge. A run of 40 µm is under the rule's 50 µm. With the first commit alone the taps
  had moved 3 µm with the row, off the abstract's record (the DEF's pins showed it). A tap drawn only as a
  pin, without the stripe, left six violations in detailed routing, one at each such tap, since the router
  takes a supply pin without metal under it as not drawn.
- The router knows only TopMetal2's 2 µm, so the route stage puts a 3 µm obstruction along the outer side of
  each wide row during routing and removes it after.

On the rebuilt top the pins and placed cells equal those of ``044e923``'s build, the route stage reports the
same slack in every mode, and detailed routing ends with no violation. The kit's TopMetal2 table run flat
passes the new GDS as well (955 s).

Sign-off
--------

The whole ``make signoff SIGNOFF_FLAGS=--record`` from an empty build folder at ``b2e8ff1`` (runs 94 and 95,
79 minutes beside a CI rehearsal and the strict antenna deck) gives SIGNOFF PASS for ``frp_partition`` (28
checks) and ``frp_top`` (29 checks), and every project script passes, ``make wide-spacing`` with 0 markers on
all eleven rules. In the clone the lock check has nothing to compare with, so it is not applicable there, and
``signoff lock`` passes in the checkout. The 22 figures that each level writes to runs/signoff.csv are those
of runs 90 and 91 to the last digit. Excerpts are in runs/signoff/frp_partition_edge_rows.txt and
frp_top_edge_rows.txt::

    PASS  drc          3 of 3 items passed, 1742 s
    SIGNOFF PASS frp_top: 29 passed; not applicable: lock, frozen, rebuilt, faults, record

Against release 1.5's layer digests the partition's GDS is unchanged and the top differs in TopMetal1,
TopVia2, TopMetal2 (six shapes more, the inner taps' stripes) and TopMetal2 fill. The routed DEF's signal
nets equal those of the rebuild of ``044e923``, and every timing figure is unchanged.

.. list-table::
   :header-rows: 1

   * - Figure
     - Release 1.5 (runs 90, 91)
     - ``b2e8ff1`` (runs 94, 95)
   * - TM2.bR markers (``make wide-spacing``)
     - 2
     - 0
   * - Top setup / hold, sign-off
     - +0.205 / +0.052 ns
     - +0.205 / +0.052 ns
   * - Flat setup / hold
     - +0.187 / +0.038 ns
     - +0.187 / +0.038 ns
   * - Top setup / hold with grounded fill
     - +0.112 / +0.060 ns
     - +0.112 / +0.060 ns
   * - IR at 1.25 × correlation, top / partition
     - 0.703% / 0.309%
     - 0.703% / 0.309%
   * - IR in scan shift at the top, VDD / VSS
     - 0.588% (the higher rail)
     - 0.583% / 0.571%
   * - TopMetal2 density at the top
     - 46.69%
     - 46.66%
   * - Sign-off ``power_mw``, top / partition
     - 308.82 / 73.99 mW
     - 308.82 / 73.99 mW
   * - Strict antenna deck on the top's GDS
     - 0 violations
     - 0 violations

The kit's TopMetal2 table was run flat on the rebuild with the taps kept, whose top GDS is
byte-identical to that of runs 94 and 95. Not run: the release runs (``signoff run --release``), since no
release was made.
