Reworked top through the flow
=============================

The top was built on the cuts outline of run r11 with the partition views of
run r12 (routed, one corner a session), detailed routing without an
iteration cap and with the flow's antenna repair after it. Five faults
stopped the first attempts, each at a different stage, and each was fixed
where it arose before the next attempt:

.. list-table::
   :header-rows: 1
   :widths: 22 40 38

   * - stage
     - fault
     - fix
   * - global route, after the antenna repair (rehearsal with early views)
     - ``GRT-0232``: after 2,869 diodes the reroute overflowed in the cells
       at the SRAMs' top edge, which stood 5.3 um into a 6.9 um cell, so
       its vertical capacity over the SRAMs' upper pins was 0 or 1
     - each SRAM is lifted until its top edge lies 0.8 to 1.5 um above a
       cell edge (the SRAMs stand at 15.11 um), and the top's own antenna
       repair after global routing keeps a margin of 10, not 30
   * - global placement before the scan stitch
     - ``GPL-0307`` with the capture registers fenced into the 75 um pair
       channels, then ``GPL-0305`` with hard blockages over them
     - the channels' rows are taken out after the grid step and restored
       before legalization, and the capture, read-port and read-pair cells
       are placed beside their pins by query (``capture.tcl``)
   * - global route, first attempt without a fence
     - 500 and 643 other cells that global placement had put in the channel
       rows, lifted to the channels' tops, overflowed there (4,483 after 20
       iterations)
     - the same row removal keeps global placement out of the channels
   * - clock tree repair
     - ``DPL-0036``: a hold buffer at an SRAM pin in a column without rows
       stood 600 um from the nearest row, beyond the legalizer's reach
     - the legalizer after the repair may move a cell 400 rows
   * - global route
     - 280 overflows after 50 iterations, then 253 with met2 to met4 at an
       adjustment of 0.05. 158 of the 170 congested cells have a capacity of
       0 and a usage of 1, at the sample pins on ``u_stripe2``'s south edge
       beside the gap and at the top of the channel between ``u_stripe2``
       and ``u_stripe3``
     - global routing is allowed to end with that overflow, and detailed
       routing reaches the pins at the partitions' edges

.. code-block:: text

   Channel 0: 64 capture and 20 read-port registers, 39 mux cells placed; 45 other cells lifted
   4_1_cts repair   final | ... |    0.005 |   0.0 |   0.0 |    0 | u_port/state[1]$_DFFE_PN0P_/SCE
   Total           781069        244363           31.29%             6 /  5 / 253
   [ERROR GRT-0232] Routing congestion too high.   (incremental route after repair_design, 27.6 min)

Allowed to end with its overflow, global routing went on to the resizer's
repair (46 cells resized, 54 buffers in 55 nets), and the incremental route
after it stopped with ``GRT-0232`` after 27.6 minutes on eight threads. The
run ends there: the reworked top has no routed layout in this work.

The overflow that stops it is almost all in global-routing cells of capacity
0 next to partition pins. The partitions stand at 8.84 um, so their south
edge and its sample pins lie 1.94 um into the second row of 6.9 um cells,
whose horizontal and vertical capacity the partition takes, and the channel
between ``u_stripe2`` and ``u_stripe3`` starts 3.86 um into a cell where
the channel between ``u_stripe0`` and ``u_stripe1``, which routes, starts
4.44 um in. The last attempt of this work started the routing grid at
the partitions' south edge (``-grid_origin``, 1.94 um up), lifted the SRAMs
to the same grid and gave met2 and met4 all their tracks:

.. code-block:: text

   Total           778045        244762           31.46%             3 /  2 / 74   (origin moved, met2-4 at 0.05)
   Total           819838        240610           29.35%             0 /  0 /  0   (met2 and met4 at 0)
   [INFO RSZ-0098] No setup violations found
   [INFO RSZ-0032] Inserted 229 hold buffers.
   [INFO GRT-0012] Found 676 antenna violations.
   [INFO GRT-0302] Inserted 359 jumpers for 312 nets.
   [INFO GRT-0012] Found 391 antenna violations.
   [INFO GRT-0015] Inserted 2161 diodes.
   [ERROR GRT-0232] Routing congestion too high.

Global routing then ends with no overflow, and its repair finds no setup
violation with global-route parasitics at the slow corner and inserts 229
hold buffers. The flow's antenna repair after it finds 676 violations, and
the reroute around its 2,161 diodes and 359 jumpers stops with
``GRT-0232``. The top's long nets in the band and the strip, and the short
ones into the SRAMs' and partitions' inputs with their small antenna gate
areas, need far more diodes than on the band outline of run r10 (27 nets
after the repair there). Neither the cause of that difference nor a
repair that does not crowd the strip was found in this work.

.. list-table::
   :header-rows: 1

   * - figure
     - r10 (band outline)
     - r13 (cuts outline)
   * - die
     - 5114.28 x 1022.72 um
     - 4665.32 x 932.96 um
   * - setup after the clock tree (flow, ss)
     - +0.03 ns
     - +0.005 ns
   * - clock tree delay buffers
     - 0
     - 0
   * - global-route overflow
     - 0
     - 253 at first; 0 with the grid at the partitions' edge, then
       ``GRT-0232`` after the antenna repair
   * - stage reached
     - 6_final, full sign-off
     - 5_1_grt

Not run: detailed routing, the ECO stage, the top's sign-off and the
project's scripts on the final layouts.
