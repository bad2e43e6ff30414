Reworked top routed to GDS
==========================

The top of run r16 again, from its floorplan, with the three changes that
run r16's reports called for (``pdn_post.tcl``, ``config.mk``): the south
strip's via stacks under the partitions' south-edge pins removed (42
stacks, 210 shapes), the repair after global routing at a ratio margin of
30, and two antenna rounds after detailed routing. Everything up to global
routing is the same as in run r16, and so are its figures there (0
overflow, +0.070 ns setup and +0.150 ns hold by the flow's estimate).

Global routing's antenna repair
-------------------------------

.. code-block:: text

   [INFO GRT-0012] Found 498 antenna violations.
   [INFO GRT-0012] Found 215 antenna violations.        (after three jumper rounds)
   [INFO GRT-0012] Found 652 antenna violations.        (the same routes at margin 30)
   [INFO GRT-0015] Inserted 2161 diodes.                 (then 875 and 464)
   [INFO ANT-0002] Found 12 net violations.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29288.     (pass 1)
   [INFO DRT-0199]   Number of violations = 294.       (pass 64, 32.8 min)
   [INFO GRT-0012] Found 150 antenna violations.        (r16: 188)
   [INFO GRT-0015] Inserted 441 diodes.
   [INFO DRT-0199]   Number of violations = 11665.     (first pass after the diodes)

The first route's 294 violations all stand at the SRAMs' pin edges (156 on
the write-port edges, 140 on the read-port edges, as in run r16); the 29 in
the south strip are gone.
