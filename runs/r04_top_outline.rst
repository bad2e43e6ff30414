Top outline and the row
=======================

The outline script sizes the die from the synthesized areas of the depth-6
partition (216,785 um2, 256,780 um2 with scan flops) and of the top's own cells
(170,559 um2, 199,687 um2 with scan flops). The area rule asks for 3.750 mm2
(4330.0 x 866.0 um at 5:1). The row rule, with every member of the row,
asks for 4497.9 x 899.6 um, so the row binds and the top starts at 29.6% of
its free area against the 44% target.

We reworked the row three times, each attempt keeping the previous one's
changes. All four were sized by the script; ``north_pins`` was also placed,
on a stand-in of the partition at its size.

.. list-table::
   :header-rows: 1

   * - attempt
     - change
     - die (um)
     - top start density
   * - plan
     - bays of 30 um, channels of 30 um, gaps 20, pairs 40, centre 40
     - 4502.48 x 900.32
     - 29.6%
   * - north_pins
     - west and east pins in the north region, no bays
     - 4474.88 x 894.88
     - 31.8%
   * - abutted
     - partition pairs abutted (needs the hit pins on the partition's north
       edge)
     - 4434.40 x 886.72
     - 32.9%
   * - narrow
     - centre 30 um and gaps 15 um
     - 4420.60 x 884.00
     - 34.3%

The row binds in every attempt because the partitions stand at full height
and the four rotated SRAMs take 1,666 um of the width whatever the
partition size. ``north_pins`` placed with 65,161 global-route overflow
against 77,226 for the plan and then stopped in detailed placement on two
``u_control`` flops (DPL-0036), and ``narrow`` shrinks the gaps, which are
among the most congested places. The flow keeps the plan's row, and the
shortfall stands in ``signoff/pending`` with these figures.
