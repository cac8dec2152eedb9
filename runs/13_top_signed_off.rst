Top sign-off: a synchronizer in the chain order and the TAP reset port
======================================================================

Run 28 left the top with two sign-off failures, both new with its layout (runs/12_top_signoff_closure.rst).
Run 29 carries the fixes for both, and runs 30 and 31 are the ``make signoff`` from an empty build folder
that the README reports.

Chain order at the TAP reset synchronizer
-----------------------------------------

The crossing check wants a synchronizer's first stage to feed its second stage and nothing else. In run 28
the chain order put ``u_tap_reset.u_release.stage[0]`` last in chain 1's TCK run, so its output also went
to the lockup latch ``scan_lockup_1_0``. The top's place stage now passes each chain segment through
``synchronizer_stages_together`` after ordering by location: wherever a first stage falls, the stages after
it follow at once. Both stages sit on one clock root, so no lockup latch is needed between them. Chain 1 of
the scan definitions now starts::

    scan_in[1]  0  u_tap_reset.u_release.stage[0]
                1  u_tap_reset.u_release.stage[1]
                2  scan_lockup_1_0

The first version matched the stage index anywhere in a name, so the derotator's pipeline registers
(``u_datapath.u_derotator.stage[6][57]``) were taken for the stages of one synchronizer. The derotator's
registers start at ``stage[1]``, so nothing was lost and the chains kept their 4,019 top flops, but a
``stage[0][...]`` register would have dropped the rest of its pipeline from the chain. The
pattern is now anchored at the end of the name. A short list of names with and without a second index was
run through the procedure in tclsh, with the old and new pattern, and only the new one kept every name.

A buffer on trst_n
------------------

The top's post-route hold repair had moved ``u_tap.tdo`` and ``u_tap.tdo_en`` onto ``trst_n`` itself,
where sign-off wants a buffer or pad between a port and logic. After the hold repair, the route stage now
gives every input port whose net reaches a flop a buffer of its own (``sg13g2_buf_2``), inside the
incremental routing. In run 29 one port needed it::

    trst_n: a buffer between the port and its flops

Run 29
------

Run 29 (commit ``5ce2b9d``) ran the top's whole sign-off on the new layout, with the partition of run 27,
whose files had not changed. Every check passed except that crossings and electrical now failed on the
pending rows themselves, since the command fails a row under which nothing fails::

    FAIL  crossings    14 of 15 items passed, 391 s
            fail pending/reset/core_rst_n: nothing fails under the pending row frp_top:crossings:reset/core_rst_n: remove the row
    FAIL  electrical   37 of 38 items passed, 412 s
            fail pending/port_buffers: nothing fails under the pending row frp_top:electrical:port_buffers: remove the row

Both rows were removed (commit ``1af5fd7``). The new chain order moved the placement, and the top's timing
moved with it:

.. list-table::
   :header-rows: 1

   * - Top
     - Run 28 (``c129b66``)
     - Run 29 (``5ce2b9d``)
   * - Sign-off setup slack
     - +0.135 ns
     - +0.411 ns
   * - Sign-off hold slack
     - +0.067 ns
     - +0.077 ns
   * - Cells without fill (flow)
     - 30,416
     - 30,275
   * - Post-route hold cells (flow)
     - not recorded
     - 2,491 µm², 0.49% of the top's cell area
   * - Power at the workload (sign-off)
     - 391.27 mW
     - 392.36 mW
   * - crossings, electrical
     - fail
     - nothing under their pending rows

One remover of dead cells
-------------------------

The partition's route stage had its own procedure for the unloaded buffer that repair leaves (the one
described in runs/12_top_signoff_closure.rst), which repeated part of ``remove_dead_drivers``. That
procedure now lives in flow/common.tcl and, on a routed block, takes up the wire of the net where its walk
stops, and the route stage's procedure only finds the buffers and calls it (commit ``3ba255c``). Both levels
were rebuilt from floorplan in a separate build folder: the route databases, GDS, DEF, hand-off views and
scan definitions came out byte for byte as before.

A clean rebuild and the last sign-off
-------------------------------------

``make frp_partition-handoff frp_top-handoff scan-handoff`` from an empty build folder at commit
``5743ce8`` took 7.3 minutes at four threads, and every database, GDS, netlist, hand-off view and the scan
definitions were byte for byte those that runs 27 and 29 had judged. ``make signoff SIGNOFF_FLAGS="-j 8
--record"`` then ran on that folder.

It gave SIGNOFF PASS at both levels, and every project script passed on the final files, in 55.8 minutes::

    SIGNOFF PASS frp_partition: 28 passed; not applicable: frozen, rebuilt, levels, goals, faults, record
    SIGNOFF PASS frp_top: 30 passed; not applicable: frozen, rebuilt, faults, record
    signoff: every part passed

Sign-off's figures repeat those of runs 27 and 29 to the last digit. The project's scripts on the same
files:

.. list-table::
   :header-rows: 1

   * - Script
     - Run 28 (``c129b66``)
     - Run 31 (``5743ce8``)
   * - Flat timing, sign-off's extraction of both levels
     - +0.134 ns setup, +0.068 ns hold
     - +0.155 ns setup (slow), +0.050 ns hold (shift, fast), 0 unannotated drivers
   * - Hold cells, share of cell area
     - 0.55% (top 0.78%)
     - 0.59% (top 0.94%, partition 0.48%)
   * - Scan wiring, share of routed signal wire
     - 1.32%
     - 1.34% (top 3.89%)
   * - Chains
     - 453 to 454 flops
     - 453 to 454 flops, 32 chains shifted with no mismatch
   * - MBIST on the netlist
     - 2,674 core cycles
     - 2,674 core cycles
   * - IR at 1.25 times correlation (top, worst rail)
     - 1.015%
     - 1.052% (VSS), limit 1.25%; partition 0.373%
   * - Sign-off IR at the workload (top, worst rail)
     - 0.81%
     - 0.84% (VSS), 0.80% (VDD); partition 0.30%

The top's hold-cell share rose with the new placement, and its drop by 0.04 points, both well inside
their limits. The shift case at the fast corner now holds the flat hold figure, at input pins as in run
21, and meets it with 50 ps.

What was not checked
--------------------

Density is left out by sign-off ("density was not checked"). The flow does not look for the two kinds of
fault above itself: it now avoids them by construction, and sign-off is what finds them.
