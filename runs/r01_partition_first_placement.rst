Partition, first placement (depth 8)
====================================

The first run took ``pixel_stripe`` at ``BOXCAR_DEPTH`` 8 through global
placement, resizing and detailed placement on a core of 694.60 x 897.60 um,
with corners slow and fast, scan flops and the real clock. Setup failed by
2.19 ns at the slow corner.

.. code-block:: text

   detailed place report_tns
   tns max -1307.14
   detailed place report_wns
   wns max -2.19
   Startpoint: cfg_thr_step[1] (input port clocked by core_clk)
   Endpoint: u_rate/g_lane[5].g_pixel[6].stored_threshold[0]$_DFF_P_

The worst paths were the rate loop's threshold update (3.5 ns of input
budget, then add or subtract, clamp and select, 21 cells) and the running sum
(slot select of pointer and fill flag, 14-bit add and subtract, 28 cells).
The stock flow repairs setup only after the clock tree, so placement ended
with the netlist as synthesized. We added ``repair_timing -setup`` ahead of
legalization (``flow/common/place_repair.tcl``). The RTL was not changed.

.. list-table::
   :header-rows: 1

   * - run
     - WNS (ns)
     - TNS (ns)
     - failing endpoints
   * - without setup repair at placement
     - -2.19
     - -1307
     - not counted
   * - with setup repair before legalization
     - -0.16
     - -5.45
     - 106

Not checked in this run: hold (no tree yet), routing, scan chains.
