Partition at depth 6
====================

The first synthesis counted 19,541 cells a partition at ``BOXCAR_DEPTH`` 8,
against a plan of about 15,000. The history is most of the partition
(``lane_history`` is 155,000 of 264,000 um2), so the depth sets its size.
A quick Yosys count (flattened, tt library) gave 14,690 cells at depth 6,
16,944 at 8 and 19,169 at 10. Depth 6 is the one nearest 15,000 and lies
within the accepted range, so the build parameter is 6 and the ``BUILD``
register reads 6.

.. list-table::
   :header-rows: 1

   * - depth
     - flow synthesis cells
     - area um2 (before scan)
     - placed WNS (ns)
     - placed TNS (ns)
   * - 8
     - 19,541
     - 263,904
     - -0.16
     - -5.45
   * - 6
     - 17,253
     - 216,785
     - -0.07
     - -3.30

At depth 6 the outline script gives the partition 632.96 x 845.92 um at 48%;
detailed placement ends at 55.3% with 26,855 instances. The partition stays
about 15% over the planned cell count with the flow's hierarchical -noabc
synthesis, which keeps Yosys's carry trees and maps less tightly than ABC.

The testbench's ten runs pass at depth 6 on seeds 1 to 7.
