Placed timing in every mode
===========================

The placement stage times only the func mode. A separate stage (``make frp_partition-modes
frp_top-modes``) now times both placed levels in all four modes at the slow corner, each mode in a
session of its own, with 5% OCV and 3% setup uncertainty.

The first run showed the partition failing in shift and capture:

.. code-block:: text

   Startpoint: rst_n (input port)
   Endpoint: g_lane[0].u_lane.write_request[0]$_DFF_PN0_
     3.83   data arrival time
     3.20   max_delay
    -0.33   library recovery time
    -0.96   slack (VIOLATED)

In test mode ``rst_n`` reaches all 2,600 flops straight from the pin through the reset buffer tree,
while in func the same bound covers only the synchronizer. The 3.2 ns bound, half a core period, was
set for the func case. The top bounds ``core_rst_n`` to one core period to every flop of the die and
needs about 2 ns to reach the partition's pin, so the test modes now allow the partition 4.4 ns.

.. list-table::
   :header-rows: 1

   * - Level, mode
     - Setup before
     - Setup after
   * - ``frp_partition`` shift, capture
     - −0.958 ns (TNS −294.4)
     - +0.240 ns
   * - ``frp_partition`` func, mbist
     - +0.347 ns
     - +0.347 ns
   * - ``frp_top``, every mode
     - +0.486 ns or better
     - unchanged

Hold at the partition (−0.67 ns in func, −0.25 ns in mbist) is the macro input hold that the clock
advance is planned to cover, and was not repaired at placement.
