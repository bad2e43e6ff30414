Trials: the ECO round's lost patches, the round on the partition again, and the SRAM's abstract at its pin rows
===============================================================================================================

Scratch runs beside the clean-checkout run r25, six threads, in the scratch
clone that holds run r21's build (the partition's layout of run r12, slot
budget 10.0 ns) and on run r23's routed top. Each part says what was run and
what it showed.

Why the ECO round lost the router's patches
-------------------------------------------

Run r24 found that the ECO round (``flow/common/eco.tcl``) wrote none of the
router's 4,373 patch rectangles, so that KLayout's DRC then found 903 met3
areas under the minimum, and did not find the step that caused it. Three
scratch sessions on the partition settle it:

.. code-block:: text

   database                                                     patch rectangles
   the round's database just before its detailed route         4,195 (the nets that the repairs
     (trial v4's settings, written by a copy of eco.tcl)         changed have no wires)
   the same, detailed route in a plain session (64 passes;     4,405; violations 4,552 after the
     no Liberty, no SDC, nothing else)                           first pass, 0 after the sixth,
                                                                 as in the round
   that result after extract_parasitics (max rules) and        0
     write_db in a plain session

The router keeps and makes its patches in the round as anywhere else;
``extract_parasitics``, which the round ran after each detailed route to
time the new wires, re-encodes the wires of the database that it reads and
drops the patches, and the round then wrote that database. The round now
writes a copy, extracts it in a session of its own (``flow/common/extract.tcl``)
and reads the SPEF back; its own database is never extracted.

The round on the partition again
--------------------------------

Trial v1 of run r24 (global routes made again first, setup repair with
``-skip_buffering -skip_gate_cloning -skip_buffer_removal``, no setup
margin, three antenna rounds) with the changed ``eco.tcl``, on run r21's
``6_final.odb`` with sign-off's extraction of it; then the flow's report and
GDS steps, and sign-off's layout, timing and decks groups (``signoff run
--only layout,timing`` and ``--only decks`` with a copy of the partition's
configuration that reads the variant's files):

.. code-block:: text

   step                 slow setup   fast hold   slew  cap   router  antenna nets
   start                -0.334       +0.107      4     1     -       0
   repairs (estimate)   +0.001       +0.150      0     0     -       -
   detailed route       -0.152       +0.140      2     0     0       2     (518 s)
   antenna round 1      -0.153       +0.140      2     0     0       0     (355 s)
   patch rectangles in the written database: 4,371

   sign-off             setup/func/ss -0.156 ns, u_pointer/visit_slot[0] to
                        u_rate/g_lane[5].g_pixel[2].stored_threshold[11]; 84 of 13,354
                        endpoints miss, by 4.081 ns in all (r12: -0.334 ns, 139, 13.49);
                        hold +0.141 ns at ff
                        slew 2 pins at ss (g_lane[4].u_history/_586_/Y, 1.63 ns against 1.5)
                        port skew 0.481 ns against 0.3, as r12
                        routing, antenna, parasitics, placement, grid, power, IR, drc, lvs pass

So with the extraction moved, the round's layout passes the router's check,
KLayout's DRC and LVS, and the partition's worst setup is 0.18 ns better than
the routed flow's. The repair's own figure before routing (+0.001 ns) is
0.15 ns too good, because the nets it changes have only estimated
parasitics until the next extraction.

A second round on that result, with sign-off's extraction of it, a setup
margin of 0.15 ns (for the 0.15 ns by which the first round's estimate was
too good) and a slew margin of 20%:

.. code-block:: text

   step                 slow setup   fast hold   slew  cap   router  antenna nets
   start                -0.156       +0.141      2     0     -       -
   repairs (estimate)   +0.125       +0.150      0     0     -       -     (116 cells changed)
   detailed route       -0.216       +0.142      0     0     0       6     (622 s)
   antenna round 1      -0.216       +0.142      0     0     0       1     (394 s)
   antenna round 2      -0.216       +0.142      0     0     0       0     (330 s)

One round with the first round's settings on run r25's partition (slot
budget 11.0 ns), with sign-off's extraction of it, the same day:

.. code-block:: text

   step                 slow setup   fast hold   slew  cap   router  antenna nets
   start                -0.547       +0.078      16    1     -       -
   repairs (estimate)   +0.003       +0.081      0     0     -       -     (240 cells changed)
   detailed route       -0.502       +0.082      2     1     0       1     (577 s)
   antenna round 1      -0.496       +0.082      2     1     0       0     (337 s)

The second round ends 0.06 ns worse than it began: the router, starting from
global routes made again for every net, moves the worst paths by more than
the repair gains. Of six rounds (three in run r24, three here), the same
settings on r12's layout gained 0.18 ns twice (r24's v1 and the first round
here), r24's v2 0.03 ns, r24's v4 nothing, the round on r25's partition
0.05 ns, and the second round here lost 0.06 ns; so the round is not part of
the partition's flow. The flow's report and GDS steps and sign-off were run
on the first round alone. The partition's
setup misses are set by the slot path itself (below, and the README).

The round on the routed top
---------------------------

The changed ``eco.tcl`` on run r23's routed top (``6_final.odb`` with
sign-off's extraction of it), with the SRAM's band at 0.3 um set in the
session, the stored global routes, a slew and capacitance margin of 50% and
two antenna rounds, six threads:

.. code-block:: text

   step                 slow setup   slow hold   fast hold   slew  cap   router  antenna nets
   start                -0.822       +0.410      +0.090      293   24    15      17
   repair_design        -0.403       -0.827      -0.370      56    1     -       -
   repair_setup         -0.093       -0.827      -0.370      56    1     -       -
   repair_hold          -0.093       +0.556      +0.150      56    1     -       -
   legalization: 1,546 cells new, resized or moved; wires removed from 3,333 nets
   incremental global route    stopped after 33 minutes with GRT-0232 (congestion too high)

Before routing, the repairs take the top's slew pins from 293 to 56 and
its capacitance pins from 24 to 1 by the estimate, and setup from -0.82 to
-0.09 ns. The incremental global route, which allows no overflow, then
stops, as the flow's own did in run r25 when more buffers stood in the SRAM
pair channels; no layout was written. The same round again with
``-allow_congestion`` on the incremental route (stopped after it) ended the
route in 126 s, with congestion left for detailed routing (GRT-0115); the
round's script now passes that flag. Detailed routing of the round on the
top was not run.

What sets the partition's setup misses
--------------------------------------

Read from sign-off's timing of the partition with the slot budget at 11.0 ns
(run r24, the layout on main before run r25), func at ss: 180 of the 181
failing endpoints start at six registers, the registered slot
(``u_input/slot[0..2]``, worst -0.416 ns, 111 endpoints) and its copy
``u_pointer/visit_slot[0..2]`` (worst -0.148 ns, 69 endpoints); the last one
starts at ``u_config/rate_interval[2]`` (-0.002 ns). The worst path is 12.1 ns
of logic and wire from the slot register's clock pin: the slot decode, a
buffer tree of fan-out 10, the history row's read multiplexer (an a221oi_2
driving 46 fF, 1.16 ns; an or4_1, 1.43 ns) and the running sum's adder and
compare. Its launch register sits on the free-running branch of the tree,
behind six delay buffers (4.36 ns), and the capture register on a gated
branch (3.59 ns), so 0.77 ns of the cycle goes to the tree.

In run r25's partition (same budget, the clean run) the worst path starts
at the registered ``dig_valid`` (-0.547 ns, 49 endpoints), then ``slot[1]``
(-0.405, 92), ``visit_slot[1]`` (-0.274, 79), ``visit_slot[0]`` (-0.198, 30),
``slot[2]`` (-0.129, 19), and 10 endpoints from the ``cfg_index[1]`` pin
(-0.076); the input registers' paths from the pins have 0.006 to 0.21 ns to
spare there.

Moving the six registers' clock earlier does not serve: the slot registers'
own inputs, from the ``dig_slot`` pins on the 11.0 ns budget, have 0.044 ns
to spare at ss. ``visit_slot``'s inputs have 9.2 ns, so its three registers
could be clocked up to 0.15 ns earlier for its 69 endpoints, which leaves
the 111 of the slot registers. By the plan's latency budget the worst case
is 10 cycles from the pins to ``trig_valid`` against the limit of 11, so one
register stage between the slot register and the running sum (the history
read registered, the running sum a cycle later) fits the limit; that is an
RTL change with its model, bench and review, not made in this run.

The SRAM's obstructions beside its pins
---------------------------------------

All 207 met4 spacing violations and the 5 met4 shorts that the router left
on run r23's top stand at the SRAMs' pin edges. The spacing ones lie between
a wire on a pin and the SRAM's obstruction: for example at x 1795.00 to
1795.34 um, where ``u_buffer0``'s obstruction ends and a wire on its
``dout1[10]`` pin begins, 0.34 um apart. The kit's LEF covers the macro's
met4 with obstruction rectangles that abut one another (a band 1.04 um deep
in each pin row, between the pins, against one of 481 x 413 um behind it),
and the router takes them as one shape many microns wide, which the met4
spacing table holds at 0.4 um. The macro's GDS has no met4 within 0.4 um of
any of the 118 band rectangles, and the metal within 0.6 um of them (109
polygons, the pins and their feeds) is at most 1.74 um wide.

The shorts are one per SRAM, at ``dout0[3]``, which no net uses: the wire to
the next pin up, ``din0[11]`` (0.3 um away), comes along met3 one track
below, drops to met4 at x 1377.70 um and runs up the SRAM's edge through
``dout0[3]`` into ``din0[11]``. A short met4 step from the left at the
pin's own height would end 0.34 um from the band rectangles beside the pin,
which the router holds to 0.4 um; that this is why it took the other way is
read from the geometry, not traced in the router.

``drt::check_drc`` on r23's routed top, once as it is and once with a
design-rule width of 0.3 um set on the 118 band rectangles of the SRAM
master (the same wires):

.. code-block:: text

                             kit's abstract    band at 0.3 um
   met4 spacing              207               0
   met4 short (dout0[3])     5                 5
   li1 NS Metal              10                10     (not in sign-off's routing count)

The top's run-time copy of the SRAM LEF (``flow/trig_top/sram_lef.py``)
now puts the band rectangles in a met4 group of their own with
``DESIGNRULEWIDTH 0.3``, after checking the GDS as above; it stops if any
met4 of the GDS within 0.4 um of them is 3 um wide or more, which its
self-test (a 3.2 x 3.54 um box added beside a pin row) sees. OpenROAD reads
the group (118 obstructions with a design-rule width). KLayout's DRC of the
merged GDS remains the check of the real metal. Run r25 is the first route
on it.
