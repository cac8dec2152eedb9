Estimator table read
====================

After the input-stall and reset fixes of commit ``a2b804b`` the top was placed again, and its func
setup slack fell from +0.36 to +0.054 ns. The path ran from the estimator's ``gate`` register through
the 64-entry angle-table read and the 16-bit phase sum into ``phase_raw``:

.. code-block:: text

   Startpoint: u_datapath.u_estimator.gate[1]$_DFFE_PP0P_
   Endpoint:   u_datapath.u_estimator.phase_raw[15]$_DFFE_PP0P_
     5.84   data arrival time
     5.90   data required time
     0.05   slack (MET)

The read's address is the gate in process, which the estimator holds for the whole 18-cycle CORDIC run,
and the sum happens only when the CORDIC finishes. The read now has a register of its own
(``gate_angle``), so the sum starts from a flop. This is not a multicycle path: the value is registered a
cycle after the gate changes and used 18 cycles later, so no timing exception is needed.

.. list-table::
   :header-rows: 1

   * - Mode
     - Before (``264cb23``)
     - After (``d4958af``)
   * - func, capture, mbist
     - +0.054 ns
     - +0.335 ns
   * - shift
     - +0.385 ns
     - +0.336 ns

All eleven bench runs still pass in Verilator after the change. The top's count moved from 25,592 to
25,599 cells.
