Top antenna repair at global routing, and the reworked top routed
=================================================================

Run r13 left the reworked top at global routing: the flow's antenna repair
after it found 676 nets over the rule, inserted 2,161 diodes and 359
jumpers, and the incremental route around them, which allows no overflow,
stopped with ``GRT-0232``. This run found what the 676 nets were, fixed the
causes that the reports showed, and took the top on through detailed
routing.

What the nets were
------------------

Global routing of the r13 tree without any repair, then ``check_antennas``
on the global routes (a scratch session on ``4_cts.odb`` with the flow's
layer adjustments and grid origin), gave 638 nets over the rule. Every
violation is of the side-area ratio:

.. list-table::
   :header-rows: 1

   * - layer
     - pins over
     - what the report shows
   * - met3
     - 365
     - 176 held to the bare-gate ratio of 400 (the gate's piece is cut off
       from its driver when met3 is etched), the rest long met3 runs over
       the ratio with the driver's diffusion (2,600 to 4,000)
   * - met1
     - 242
     - pieces of 100 um and more on met1 at the gate, held to 400
   * - met2
     - 96
     - as met1
   * - met4
     - 54
     - as met3

By driver: 199 nets from ``buf_4`` and 121 from ``buf_2`` (the placement
repair's buffers on nets of 500 to 1,000 um), 78 from the partitions'
outputs and 29 from the top's input ports. A partition's output and a port
count as having no diffusion at all, because OpenROAD's abstract gives the
partition's outputs no ``ANTENNADIFFAREA`` and a port has no driver at the
top. 280 of the nets have a half-perimeter of 500 to 1,000 um and 52 of
more.

Three trials on the same tree, each in a scratch session:

.. code-block:: text

   no repair                                   638 nets over
   jumpers only, 3 rounds                      638 -> 388 (320 jumpers, no cell)
   then diodes, margin 10, congestion allowed  388 -> 10 after five rounds and 4,187 diodes
   repair_design -max_wire_length 500 first    664 long wires, 816 buffers: 638 -> 487 over

The long-wire buffers removed most of the long-met3 violations with the
driver's diffusion counted, and left the bare-gate ones, which jumpers
remove without a cell.

Fixes
-----

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - cause
     - fix
   * - partition outputs without diffusion
     - ``flow/common/antenna_diff.py`` reads the partition's routed database
       and gives each output the diffusion area of its driver inside, where
       the partition's own wiring from the driver to the pin uses no layer
       above the pin's, so that the driver is joined when the pin's layer
       is etched (67 of 68 outputs; ``scan_out[3]`` climbs to met4 inside
       and keeps none). ``antenna_lef.py`` writes it into the abstract.
   * - ports driving long wires
     - each input port's buffer is moved to its pin before legalization
       (57 buffers), so the long wire is driven by the buffer
   * - long nets
     - nets over 500 um whose pins all lie above the SRAMs' top edge are
       buffered before legalization (``repair_design -max_wire_length
       500``, 486 nets, 563 buffers)
   * - incremental route after diodes allows no overflow
     - the flow's own round is off (``MAX_REPAIR_ANTENNAS_ITER_GRT`` empty);
       the hook repairs by jumpers for three rounds, then by diodes for
       three rounds at a margin of 10 with ``-allow_congestion``

Two earlier versions of the long-wire fix failed at global routing and
were changed at their cause:

.. code-block:: text

   every net buffered                 DPL-0036 on 9 buffers in the SRAM columns (no rows)
   same, legalizer reach 400 rows     229 overflow, all in the south strip at x 3300-3450 um:
                                      buffers of channel and SRAM nets legalized up to 550 um
                                      away under the SRAMs
   SRAM nets held                     142 overflow, same place (channel nets)
   only nets above the SRAMs          0 overflow

Global routing and its repair
-----------------------------

.. code-block:: text

   Total           819946        240455           29.33%             0 /  0 /  0
   [INFO RSZ-0094] Found 111 endpoints with setup violations.
   [INFO RSZ-0032] Inserted 175 hold buffers.
   [INFO GRT-0012] Found 498 antenna violations.
   [INFO GRT-0302] Inserted 357 jumpers for 299 nets.
   [INFO GRT-0012] Found 215 antenna violations.        (after three jumper rounds)
   [INFO GRT-0015] Inserted 1229 diodes.                 (then 495 and 249)
   [INFO ANT-0002] Found 7 net violations.
   globalroute__timing__setup__ws 0.0704281
   globalroute__timing__hold__ws 0.150067

The global route step took 3 min 48 s on eight threads.

Detailed routing
----------------

Detailed routing (64 iterations, eight threads, 30.8 min) fell from 28,933
violations in the first pass to 323 and levelled there from the 11th pass:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 28933.     (pass 1)
   [INFO DRT-0199]   Number of violations = 832.       (pass 6)
   [INFO DRT-0199]   Number of violations = 367.       (pass 11)
   [INFO DRT-0199]   Number of violations = 323.       (pass 64)

.. list-table::
   :header-rows: 1

   * - where
     - violations
     - what
   * - SRAMs' read-port edge (``dout1``, ``addr1``)
     - 138
     - met4 spacing and shorts between the pin's wire and the macro's
       met4 obstruction: the router runs met4, in its preferred vertical
       direction, along the 0.62 um sliver between the obstruction and the
       macro's edge that the pins stand in
   * - SRAMs' write-port edge (``din0``, ``addr0``, ``wmask0``)
     - 156
     - met4 ``NS Metal`` at the outer end of the pin: the rotated pins are
       horizontal met4 stubs 0.38 um tall, 0.30 um from their neighbours,
       and are reached the wrong way on met4
   * - south strip, y = 8.0 to 8.3 um
     - 29
     - met2 shorts and spacing between a sample pin's wire and the met2 pad
       of a met4 strap's via stack at the strip's upper rail

The check after routing found 188 antenna nets where the global routes'
estimate had left 7. The flow's first round after routing inserted 487
diodes, legalized their neighbours and routed again from 15,092 violations;
after 30 passes that route stood at about 700 and no longer fell, so the run
was stopped there. No routed database was written.

What follows
------------

* The south strip's via stacks under the partitions' south-edge pins are
  removed after the grid is built (``pdn_post.tcl``): 42 stacks.
* The repair after global routing aims at 70% of each limit (margin 30),
  which with the jumpers first and congestion allowed no longer stops the
  route, and detailed routing gets two antenna rounds (run r17).
* The SRAMs' pin edges: a non-default rule giving met4 the pins' 0.38 um
  width on the 356 SRAM nets (scratch session, ten passes from this run's
  global route) left 295 violations at the SRAM edges after ten passes,
  against 282 after fifteen without it: no gain, so it is not in the flow.
* The same ten passes with met4 obstructions over the 1.06 um sliver of
  each SRAM's pin edges between its pins (436 obstructions) left 230 at the
  SRAM edges, now all on met3: the router then drops into the pin by via3,
  and the via's met3 lands 0.19 um from the SRAM's met3 obstruction, which
  runs 0.62 to 0.76 um inside the edge.
* With met3 obstructions over the whole 1.06 um sliver as well, so that no
  via could land inside the edge, the same ten passes left 696 at the SRAM
  edges (456 met3 shorts): worse, and not in the flow.

The non-default rule and the obstructions were judged at ten passes against
the plain route's count at its fifteenth pass, in scratch sessions from this
run's ``5_1_grt.odb`` (``detailed_route -droute_end_iter 10``, six threads).
