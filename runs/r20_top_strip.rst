Top: the sample ports' path, the SRAM pin edges, and the ECO stage again
=========================================================================

Scratch sessions on the routed top of run r17 and new runs of the top from
its floorplan, on the r12 partition views. Each part says what was run and
what it showed.

The sample ports' setup miss
----------------------------

The top's worst path in run r17 (-0.901 ns at ss) runs from the
``dig_valid`` pin at the south centre to ``u_stripe3``. Its buffers, read
from ``6_final.odb`` with their places (x, y in um) and the stage that
made or moved them:

.. code-block:: text

   dig_valid pin (2330, 0)
   input388   buf_8   (1868, 3)    global placement put it at 2319; the centre column has no rows,
                                   so legalization (3_5) moved it 450 um west, into the pair channel
   place4410  buf_12  (2802, 6)    in the east pair channel's foot
   wire6990   buf_16  (3399, 914)  made by the repair after global routing (absent from 4_cts.odb),
                                   over the strip under u_stripe2, and legalized 900 um north
   place4409  buf_4   (3582, 6)    net from wire6990: 2,196 um with 22 antenna diodes on it
   u_stripe3/dig_valid (4038, 9)

``dig_slot[0]`` has the same shape (its repair buffer stands at
(3275, 928)). Of the 4.9 ns from the pin to ``u_stripe3``, most is the
detour to the die's north edge and back.

Rows for the sample ports' input buffers
----------------------------------------

Four floorplans were tried, each from the floorplan on:

1. The strip's rows under the SRAMs and in every column as well. The
   legalizer's improvement pass then found 85 cells off their sites and 70
   overlaps in the east pair channel and the placement check stopped the
   flow (DPL-0033): the strip's lower row ran through the channel in one
   piece. Cut at the channel's edges, placement passed, and dig_valid's
   buffers stood in the strip at (2324, 6), (3337, 3), (1632, 3) and
   (794, 3) after the tree; but global routing ended with 198 overflows
   where r17 had none (met2 at 30.4% against 24.1%), nearly all in the
   strip at the pair channels' feet and under the east SRAMs, where the
   strip carries the routes to the SRAMs' south pins. Stopped.
2. Rows in the centre column's two strip rows only (150 um of row): global
   placement filled 109 um of them with read-port registers and repair
   buffers, and the tree's legalization found no place for two input
   buffers and a slew buffer (DPL-0036).
3. The same rows taken out during global placement and restored before
   legalization, as the pair channels' rows are: the tree's legalization
   then found no place for two read-port registers of ``u_buffer1`` that
   the legalizer had put there (DPL-0036).
4. Rows at the centre column's foot, six rows above the strip as well
   (eight rows, about 600 um of row), taken out during global placement
   and restored before legalization. This one went through:

   .. code-block:: text

      global route       0 overflow (wire length 2,082,247 um; r17 2,104,493)
      after its repair   setup +0.056 ns, hold +0.150 ns (the flow's estimate)
      antennas           27 nets after the jumper and diode rounds (r17: 12)
      detailed route     294 violations after 64 passes, all at the SRAM pin edges
                         (162 met4 spacing, 110 NS Metal, 22 met4 short; r17: 160, 110, 24)
      antenna round      178 antenna violations; 42 of its diodes found no place
                         (DPL-0036), so the stage stopped

   Routed again without the antenna rounds after routing
   (``SKIP_ANTENNA_REPAIR_POST_DRT=1``, the same 294 after 64 passes) and
   taken to GDS, the layout was timed by the sign-off command's timing
   group alone (``--only timing``):

   .. code-block:: text

      OPEN  slack   setup/func/ss_100C_1v60: -4.706 ns, dig_slot[0] to u_stripe3/dig_slot[0]; 4 of 10022 endpoints miss, by 10.86 ns in all
      figures: setup_slack_ns=-4.706 hold_slack_ns=0.024033 timed_endpoints=20526
      OPEN  electrical  slew at ss 500 pins (worst u_buffer3/u_ram/u_macro/addr1[6] 13.01 ns), capacitance 25 pins
      OPEN  clocks  port skew at ss 0.907 ns (r17 1.542); clock slew at tt 1628.6 ps on 11 pins

   The input buffers now stood at their pins (``dig_valid``'s at
   (2329, 3)), but global routing took the sample nets round the strip:
   ``dig_valid``'s first net, about 2,030 um between its pins, was routed
   over 5,299 um, and the 690 um from its repeater at (3351, 6) to
   ``u_stripe3`` over 4,033 um; ``dig_slot[0]``'s first net over 6,658 um.
   The strip under the SRAMs and the east partitions carries the routes to
   the SRAMs' south pins and the partitions' sample pins and has no room
   for them. Setup is worse than r17's by 3.8 ns, so none of the four
   floorplans is in the flow.

What the runs say about the sample ports
----------------------------------------

The four partitions take ``dig_valid`` and ``dig_slot`` on their south
edges, so the nets can only run along the 9.67 um strip under the SRAMs,
which the SRAMs' south pins already load. Rows there, or buffers at the
pins, do not give the nets a track. What is left to try: the partitions'
sample-control pins on an edge that faces the band (a change to the
partition's pins and its rebuild), or a strip tall enough for them (a
taller die).

SRAM pin edges: a met4 track outside each edge
----------------------------------------------

The violations at the SRAMs' pin edges (run r17) lie where the router runs
met4 along a track 0.24 um (east edges) or 0.46 um (west edges) inside the
edge, 0.23 um from the macro's met4 obstruction, which stops 0.62 um inside.
A scratch session moved each SRAM 0.35 um away from the die's centre in
r17's ``5_1_grt.odb``, so that a met4 track stands 0.11 um outside each pin
edge, and routed ten passes on four threads:

.. code-block:: text

   pass 10: 369 violations, every one at an SRAM pin edge
            185 met4 spacing, 54 met4 short, 102 met3 spacing, 28 met3 short

Against 348 after ten passes (284 at the end) in r17's own route and 230
with met4 obstructions over the slivers (run r16), this is worse: the router
still drops onto the pins off their centre, now by via3 whose met3 meets the
macro's met3 obstruction. Not in the flow.

The ECO stage on the routed top, second trial
---------------------------------------------

``make trig_top-eco`` on r17's ``6_final.odb`` with sign-off's SPEF, four
threads. Its first trial on this layout stopped in legalization (DPL-0036
on one hold buffer), since the stage used the legalizer's default reach;
it now takes the flow's ``DETAIL_PLACEMENT_ARGS``.

.. code-block:: text

   start              slow setup -0.948 hold 0.353  fast setup 3.577 hold 0.068  slew 292  cap 23  router 305  antenna 6
   repair_design      slow setup -0.948 hold -0.621 fast setup 3.577 hold -0.339 slew 128  cap  1
   repair_setup       slow setup -0.337 hold -0.621 fast setup 3.577 hold -0.339 slew 128  cap  1
   repair_hold        slow setup -0.337 hold 0.523  fast setup 3.577 hold 0.150  slew 128  cap  1
   legalization       138 cells new, resized or moved; wires removed from 179 nets

The setup repair resized 28 cells and could not buffer the sample ports'
nets (RSZ-0075, makeBufferedNet failed for input388, wire6990 and
wire4994): the worst path stays ``dig_valid`` to ``u_stripe3`` at -0.337 ns.

The incremental detailed route then started from 4,242 violations on its
first pass and stood at 323 after 38 passes (the layout had 305 before the
stage, by the same check), 2 to 3 minutes a pass on four threads. It was
stopped there to free the cores for the floorplan runs above, so the
stage's timing, slew and antennas after routing were not measured and it
wrote no layout.
