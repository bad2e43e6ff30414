Top, first placement
====================

The top was placed on the plan's row with the depth-6 partition views
(written from the partition's placed database, so their clocks are ideal):
four partitions, four SRAMs, 15,435 synthesized cells of its own and scan
flops swapped in. Floorplan and placement took 9 min 59 s on 4 threads.

.. code-block:: text

   detailed place report_tns
   tns max -8.16
   detailed place report_wns
   wns max -0.46
   Total  527839  405399  76.80%  18 / 12 / 77226
   [INFO GRT-0018] Total wirelength: 3605022 um

Setup at the slow corner is within the 0.67 ns allowed at this stage, and
every failing endpoint is a scan-enable pin: ``scan_en`` enters at the east
edge and reaches about 4,650 top flops across 4.5 mm with the shift budget
of 20 ns taken in func too. Hold at the fast corner was +0.122 ns before the
tree.

Global routing of this placement does not close: 77,226 overflow, met1 at
94% and met2 at 84%. Nets across the cuts of the strip above the SRAMs
(202 um tall, about 238 usable met3 tracks) were counted:

.. list-table::
   :header-rows: 1

   * - cut
     - nets in the strip
     - nets beside the SRAMs
   * - west mouth
     - 266
     - 104
   * - S0 / pair
     - 496
     - 70
   * - S1 / centre
     - 561
     - 112
   * - centre / S2
     - 601
     - 119
   * - east mouth
     - 312
     - 102

The partitions block met1 to met4 over their whole area, so every top net
runs in the strip, the north region, the south strip and the channels. The
cut counts exceed the strip's tracks about twice, and the placer packed the
four matchers in the middle of the strip instead of above their own SRAMs.
The outline rules size the die by area and row width, and neither accounts
for the strip's tracks. This needs a change of the floorplan (a taller strip
or north region, or the matchers fenced above their SRAMs), which is an
architecture change and needs its own review before routing.

Not run: clock tree, routing, IR drop.
