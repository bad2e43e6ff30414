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

.. code-block:: text

   detailed_route   slow setup -1.056 hold 0.531  fast setup 2.412 hold 0.139  slew  119  cap  134  router 8147  antenna 306

The repairs work on the estimate: slew misses fell from 1,403 to 90,
capacitance misses from 175 to 125 and setup from -0.483 to -0.337 ns. The
round's detailed routing did not converge. Routed again only where nets had
changed, it stood at 12,207 violations after 7 passes when it was stopped.
With every signal wire removed (``TOP_ECO_ROUTE_ALL = 1``) it ended its 12
passes at 8,147 (46,926 at the first), and after extraction setup was worse
than at the start (-1.056 ns). The first antenna round then inserted 1,109
diodes, and the run was stopped in the next detailed route, so the stage
never wrote a layout. Routing the unchanged r10 database from the same guides
tracked the flow's own route (32,902 and 20,004 violations after the first
two passes, against 33,135 and 20,186), so the edits cause the stall.

The cause is where the repair puts its cells: 296 of its 480 new cells went
into the SRAM columns, which had no rows on that outline, and legalization
moved 463 cells into the band, 287 of them by over 100 um. 7,886 of the
8,147 violations are at the band's bottom edge above the two columns, mostly
met1 shorts, and the ``dout1`` wires stay long. Each detailed route of the
round is a full reroute of about two hours on four threads. The stage is not
part of ``make signoff``.
