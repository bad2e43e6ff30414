Partition, clock tree and global route (depth 6)
================================================

We took the placed depth-6 partition through the stock clock tree step, with
the SDC read again after the tree, and then into global routing. Global
routing had no overflow, but setup at the slow corner fell from -0.07 ns at
placement to -0.69 ns after the tree and -1.24 ns at the start of the global
route's repair, so we stopped the run during that repair.

.. code-block:: text

   worst slack max -0.69
   worst slack min 0.15
   Total  346253  198727  57.39%  0 / 0 / 0
   [INFO GRT-0018] Total wirelength: 1926059 um
   20* | ... | -1.241 | -31.8 | -1044.8 | 1586 | u_rate/g_lane[2].g_pixel[0].stored_threshold[3]$_DFF_P_/D

The tree builder balances the 408 gated branches (history rows, slot gates
of sums, thresholds and counters) against the free registers by inserting a
chain of six ``clkbuf_16`` delay buffers ahead of the free registers' tree.
The launch side of every path from a free register (input stage, slot
pointer, hit counter) into a gated one (thresholds, sums) then arrives about
2 ns late, and those are exactly the partition's longest paths. The report
shows a setup skew of 2.59 ns.

.. list-table::
   :header-rows: 1

   * - stage
     - WNS (ns)
     - TNS (ns)
     - overflow
   * - 3_place
     - -0.07
     - -3.30
     -
   * - 4_cts
     - -0.69
     - not read
     -
   * - 5_1_grt, first repair pass
     - -1.24
     - -1045
     - 0

A second session on the same placed database compared the stock tree with
one built with ``-no_insertion_delay``, which stops the builder from
balancing the gated branches' insertion delay, both read before any timing
repair, in a scratch session outside the flow:

.. list-table::
   :header-rows: 1

   * - tree
     - setup skew (ns)
     - WNS before repair (ns)
     - TNS before repair (ns)
     - hold WNS (ns)
   * - stock
     - 2.60
     - -3.87
     - -2577
     - -0.68
   * - ``-no_insertion_delay``
     - 2.12
     - -3.33
     - -889
     - -0.74

The skew stays above 2 ns either way, with about 4 ns of latency at the
slow corner on the longest branches, so the setting alone does not fix the
tree.

Not yet done: a tree that taps the gated branches early instead of delaying
the free registers (our own trunk, or the clock gates placed as sinks with
their insertion delay), and a second stage in the threshold update, which the
8-cycle revisit allows. Neither was run in this session.
