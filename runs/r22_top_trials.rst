Trials: the partition's sample-control pins, and met4 tracks at the SRAM pin edges
===================================================================================

Scratch runs beside the release run (r21), none of them in the flow. Each
part says what was run and what it showed. The flow files that they changed
stayed in a scratch clone; the scripts quoted here were not committed.

Sample-control pins on the partition's north edge
-------------------------------------------------

Run r20 found that ``dig_valid`` and ``dig_slot``, which reach all four
partitions from one pin set at the south centre, can only run along the
9.67 um strip under the SRAMs while the partitions take them on their south
edges. This trial moved them, in the partition's pin script, to its north
edge at 93% to 97% of its width (the corner towards the centre, beside the
configuration and scan pins), so that the top could bring them up the
centre column and along the band, and kept r20's rows at the centre
column's foot for their input buffers. The partition was built again from
its floorplan (six threads), the top from its synthesis (four threads).

.. code-block:: text

   partition, flow's estimate at 6_finish   WNS -0.56 ns, TNS -80.19 ns
                                            (r12, and the release rebuild of r21: -0.20, -1.43)
   worst path                               u_input/slot[2] (the registered dig_slot, at the
                                            north-east corner) through the slot decode and a
                                            history read mux to g_lane[2].u_boxcar
   top, repair after global routing         DPL-0036 on u_buffer3/wire6782: the stock step
                                            legalizes with the default reach (500 sites, 100 rows);
                                            with the flow's reach (2000 um, 400 rows) it passed
   top, global route                        738 overflow (met1 305, met2 310, met3 94, met4 29;
                                            r17: 0); 557 of the 568 congestion markers lie
                                            at x 3300 to 3600 um, y 0 to 300 um, the gap beside
                                            S3 and the west end of u_stripe2

The partition is 0.36 ns worse by the flow's estimate, because the
registered slot now stands in the corner while its fan-out covers all 64
pixels, and the top overflows where r17 had none. The cause of the overflow
at ``u_stripe2``'s west end was not traced; the incremental route after the
repair was stopped after 25 minutes, so the top's setup on these pins was not
measured. Not in the flow. What is left of the idea: the pins at the middle
of the north edge, nearer the slot logic, or the slot registered once more
inside the partition (an RTL change).

met4 tracks at the SRAM pin edges
---------------------------------

Each run below took r17's ``5_1_grt.odb``, changed the met4 tracks in a
scratch session and routed ten passes on four threads; r17's own route had
348 violations after ten passes (pass 9) and 289 after eleven (pass 10). The
router's pin access reported ``#macroValidViaAp = 0`` in every run, as in
r17: it found a via access point on no macro pin, so it reaches the SRAMs'
met4 pins in met4.

Read from the routed wires of one edge (``u_buffer1``'s west edge, the
read port's 35 pins) in the first run:

- a via3 straight onto the pin, on the regular track 0.46 um inside the
  edge, leaves a met3 short against the macro's met3 obstruction (the via's
  met3 pad reaches 0.65 um, the obstruction starts at 0.62);
- a met4 wire run from a via3 outside the edge into the pin, against the
  layer's direction, to an access point 0.15 to 0.46 um inside, ends 0.32 um
  or less from the macro's met4 obstruction, where the router asks for more
  (met4's spacing table gives 0.4 um beside metal wider than 3 um);
- a met4 wire that meets the pin at its very edge (the half-track on the
  edge, r17) overlaps it by 0.15 um only, the NS Metal markers of r17.

.. code-block:: text

   trial                                                     pass 10   by kind (all at SRAM edges)
   r17, flow route                                           289
   one more met4 track 0.15 um inside each pin edge          289       met4 spacing 200, met4 short 35,
                                                                       met3 spacing 32, met3 short 22; NS Metal 0
   regular met4 tracks cleared within 1.2 um of each edge,   291       met4 spacing 206, met4 short 18,
     and the track 0.15 um inside                                      met3 spacing 53, met3 short 10 (4 elsewhere)
   the same, and met4 obstructions over the slivers          569 at pass 9, stopped
     between the pins (as in run r16)
   regular tracks cleared, and one track 0.13 um inside      75        met4 spacing 64; 11 elsewhere (met1 and met2
                                                                       in the pair channel west of S1); no met3 marker

Passes 0 to 10 of the last one: 29,187, 17,627, 17,077, 4,181, 1,115, 382,
240, 158, 129, 120, 75 (r17: 29,288, 17,664, 16,974, 4,386, 1,421, 763,
507, 381, 366, 348, 289).

A track 0.15 um inside the edge removes the NS Metal markers, but by the
via's geometry a via3 there would put its met3 pad (0.38 um wide across the
edge in the router's default via) 0.28 um from the met3 obstruction, and wires run into the pin
to it end 0.32 um from the met4 obstruction, so the count stays where it
was. At 0.13 um the via3 onto the pin keeps 0.30 um from the met3
obstruction: no met3 marker is left, and the 64 at the edges are met4 wires
run into the pins to that point (ending 0.28 um inside, 0.34 um from the
met4 obstruction). This one is now in the flow
(``flow/trig_top/detail_route_pre.tcl``, before detailed routing only, so
global routing keeps the kit's tracks).

The same route continued from its eleven passes in a scratch session went
down to 30 and, after 36 more passes, stood at 82 when it was stopped; it never went below 30.

The flow's own route stage with the hook (commit ``aec75b1``), on the
release run's global routes (``5_1_grt.odb`` of run r21, which is r17's),
eight threads:

.. code-block:: text

   passes 0 to 16     29,187 ... 75, 64, 64, 62, 62, 62, 62 (passes 0 to 10 as on four threads)
   passes 17 to 59    132, 168, 164, 186, 182, 198, 218, 216 ... 214 at the end
                      (r17 with the kit's tracks: 294 at the end)
   by kind, at the end   met4 spacing 208, met4 short 6, all at the SRAM pin edges;
                         no NS Metal and no met3 marker (r17: 160 spacing, 110 NS Metal, 24 short)
   antenna round 1    159 antenna violations, 465 diodes inserted, routed again: 427 at its end
                      (r17: 150, 441 diodes, 588)
   antenna round 2    36 antenna violations, 91 diodes inserted (r17: 24, 63); its route was
                      stopped at its first pass (4,437) to end the session

The router's later passes raise the count from 62 to 214 (why was not read),
so the flow's route ends 80 below r17's, and the first antenna round after
routing adds 213 violations, against 294 in r17 (where they were not
classified here). The layout was not finished or signed off in this
session, so KLayout's DRC and LVS have not been run with the new tracks.
