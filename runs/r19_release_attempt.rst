First release attempt: make signoff from a clean checkout
=========================================================

``make signoff`` from a fresh clone of commit ``ef8055a``, with an empty
``build/``, meant as the run that release 1.0 comes from (a release is the
commit on which one such run gives the README's figures). It stopped after
80 minutes, at the top's floorplan, and no figure of it is a release
figure. The fault is in the build's order, and commit
``5e993d2`` fixes it.

What happened
-------------

``make signoff`` starts with ``pixel_stripe-views``. From a clean checkout
the top's outline (``build/trig_top/outline.mk``) did not exist yet, so the
partition's floorplan took its own size from the synthesized area at the
full row height, as ``flow/pixel_stripe/outline.tcl`` does before an
outline exists:

.. code-block:: text

   Cell area with scan flops 262130 um2, core 650.44 x 840.00 um
   Die 0 0 661.48 850.88, core 5.52 5.44 655.96 845.44

The partition went through to GDS and its views at that size. The top's
synthesis and its outline followed, and the outline chose the partition
size of the ``cuts`` attempt, 656.88 x 831.64 um, as in runs r11 to r17. The
top's row then found the wider partition in the row:

.. code-block:: text

   [ERROR FLW-9105] The row leaves 57.08 um for the centre, less than 64.00: the partition (661.48 um wide) does not fit the outline.

In the working checkout the outline had been written before the partition
was last built, so the stage-by-stage runs never met this order. The
partition's detailed routing in the attempt also differs from run r12's
(24,657 violations after the first pass against 24,037), because its die
differs.

Fix
---

``pixel_stripe-outline``, which every partition stage from the floorplan on
goes through, now needs the outline first (``flow/pixel_stripe/Makefile.inc``).
The outline needs only both levels' synthesized netlists and the SRAM's
views, so there is no loop. A fresh clone of the fixed tree ran
``make pixel_stripe-floorplan`` in this order: partition synthesis, top
synthesis, outline, partition floorplan, which took the outline's size:

.. code-block:: text

   Die 0 0 656.88 831.64, core 5.52 5.44 651.36 826.20
   PARTITION_WIDTH = 656.88   PARTITION_HEIGHT = 831.64   PARTITION_HIT_LOW = 694.92

The same clone (commit ``ef8055a`` with this fix) then ran
``make pixel_stripe-views``: its detailed routing passed through the same
counts as run r12's, pass by pass (24,037, 14,291, 13,391, ... 0, then
2,507 and 230 in the antenna rounds, down to 0), and its ``6_final.v``,
its ``6_final.def`` (the header lines aside), its abstract and its three
Liberty views are byte for byte those of run r12 (the diffusion table
differs in its header line only). A clean build at this order therefore
gives the partition of run r12, whose sign-off figures are those of run
r18.

What was not run
----------------

The clean run on the fixed tree was taken through the partition's views
only. A whole ``make signoff`` takes about four hours on this machine (the
attempt's partition to GDS and views took about 75 minutes; the top's
placement, tree, routing and GDS took about two hours in run r17, and the
sign-off runs and the project's scripts after them most of another hour), so
it did not fit the session after the attempt stopped. No release has been
made; ``make handoff`` has not been run from a clean checkout.
