Repair on the routed top, first trial
=====================================

A scripted ECO stage (``flow/common/eco.tcl``, ``make trig_top-eco``) reads
a routed database and sign-off's or its own extraction (the kit's maximum
and minimum RC rules), repairs slew, capacitance, setup and hold, legalizes
only the new and resized cells, removes the wires of every net whose pins
changed or moved, routes again and repairs antennas for up to three rounds.
It was tried on the routed top of run r10 (band outline, RTL before run r11)
on four threads, because the reworked top had no routed layout yet.

.. code-block:: text

   start            slow setup -0.483 hold 0.538  fast setup 2.752 hold 0.102  slew 1403  cap 175  router 284  antenna 199
   repair_design    slow setup -0.997 hold 0.538  fast setup 2.565 hold 0.102  slew   90  cap 125
   repair_setup     slow setup -0.337 hold 0.538  fast setup 2.760 hold 0.102  slew   90  cap 125
   repair_hold      slow setup -0.337 hold 0.538  fast setup 2.760 hold 0.150  slew   90  cap 125

The repairs work on the estimate: slew misses fell from 1,403 to 90,
capacitance misses from 175 to 125 and setup from -0.483 to -0.337 ns. The
round's detailed routing did not converge. Routed again only where nets had
changed, it stood at 12,207 violations when it was stopped, and with every
signal wire removed (``TOP_ECO_ROUTE_ALL = 1``) at 8,386 after 12 passes
(46,926 at the first), where it was stopped too. No figure after routing
exists, and the stage is not part of ``make signoff``.
