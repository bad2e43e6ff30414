Run r48: buffers at the far partition outputs, antennas across partition pins
=============================================================================

What was run
------------

- The machine was new and the build folder empty. ``make pixel_stripe-views``
  built the partition from its RTL (detailed route 69 minutes); then
  ``make signoff`` in the main checkout on commit ``85f3a4d`` built the top
  from synthesis, with the partition-output buffers of commit ``d69962c``
  (``flow/trig_top/pin_buffers.py`` and ``global_place_post.tcl``). The
  session ended during the top's second ECO round; the first round's
  database (``6_1_eco_1.odb``) had been written.
- In the next session, on the same build folder: the second ECO round run by
  hand from the first round's database with the recipe's own arguments
  (``ECO_ANTENNA_ROUNDS=6``, 8 threads), ``make trig_top-finish``, both
  levels' sign-off and the scripts of ``make signoff``. The top's sign-off
  failed ``grid`` and ``ir`` on the new buffers (below).
- Commit ``cb6c0b9`` adds the supply-tie step after the ECO rounds. It was
  run by hand on the second round's database as the recipe of
  ``6_1_fill.odb`` runs it, then ``make trig_top-finish``, the top's
  sign-off, the scripts of ``make signoff`` again and the top's sign-off
  with ``--record``. The partition's sign-off was not run again, since its
  layout did not change.
- Trial exp52, in a clone of ``cb6c0b9`` with a copy of this build folder:
  the recipe of ``6_1_fill.odb`` itself (both ECO rounds and the tie step)
  from r48's ``5_route.odb``, to compare its result with the hand-run
  rounds: the same databases byte for byte (below).

Partition
---------

``SIGNOFF PASS pixel_stripe``, 29 passed: setup +0.0005 ns at ss, hold
+0.150 ns at ff, power 18.75 mW, the figures of runs r33 and r35. The
partition was not compared byte for byte with an earlier build, since none
was kept on this machine.

Buffers at the far partition outputs
------------------------------------

``pin_buffers.py`` read the partition's placement and listed the two outputs
whose driver stands 100 um or more from the pin: ``scan_out[2]`` (427 um)
and ``scan_out[3]`` (503 um). Global placement put a ``buf_8``, marked
dont_touch, at each of those pins of each instance, just outside the
partition's north edge (y 840.48 um), eight in all, on the nets
``net465``, ``net466``, ``net469``, ``net470``, ``net472``, ``net473``,
``net476`` and ``net477``.

Supply ties
-----------

The first sign-off of the top (before ``cb6c0b9``):

.. code-block:: text

   FAIL  grid   32 supply pins are on no net of their kind (global_connect ties
                cells that were added late): pin_buffer_u_stripe3_scan_out_3_/VGND, ...
   ERROR ir     the current of pin_buffer_u_stripe3_scan_out_3_, ... and 5 more
                cannot be counted, since their supply pins are on no supply net

Every ``global_connect`` of the flow skips a dont_touch instance
(ODB-0383). The tie step lifted the mark for one ``global_connect``:

.. code-block:: text

   Supply ties: 8 dont_touch instances connected, no supply pin on no net

A copy of the step with the lift taken out, on the same database, stopped
with ``[ERROR FLW-9112] 32 supply pins are on no net after global_connect``.

Top sign-off
------------

After the tie step: ``SIGNOFF FAIL trig_top``, 29 passed; failed: record
(the recorded figures were r47's: setup 1.8943 ns, excepted endpoints
704); open: goals (die area). The sign-off run with ``--record`` wrote
this run's figures to ``runs/signoff.csv`` and gave ``SIGNOFF OPEN
trig_top``: 29 passed; open: goals (the die area, 4,352,573 um2 against
3,790,000).

.. code-block:: text

   setup      func ss +1.2713 ns (u_matcher0/match_index[4] to u_control/trig_class[0]),
              tt +4.252, ff +4.963; shift ss +6.521
   hold       func ff +0.136 ns, tt +0.194, ss +0.397
   antenna    0 nets; routing 0 violations, 0 opens, 0 shorts; DRC and LVS pass
   electrical 0 slew, capacitance and fanout pins at every corner
   port skew  core_clk 0.170 ns at ss, clock slew 122.59 ps at tt
   grid, ir   pass; IR drop 0.965% on VDD, 0.895% on VSS
   power      129.18 mW

Setup at ss fell from +1.894 ns (run r47) to +1.271 ns on a new layout
built from synthesis; the worst path now runs through a hold buffer
(``hold5595``, ``dlygate4sd3_1``, 1.09 ns) on ``u_matcher0``'s
``match_index``. It was not traced further.

Scripts
-------

.. code-block:: text

   fourstate        FOURSTATE PASS: 24 triggers, 506 readout words
   scan shift       pass at both levels (top: 21 chains)
   budgets          0 failing of 708 ports (func) and 704 (shift) at both corners;
                    worst func at ss u_stripe0/scan_out[0] 5.551 ns against 6.0
   flat timing      func ss +0.055 ns setup, +0.388 hold; func ff +4.965, +0.136;
                    shift ss +6.521, shift ff +11.363: pass
   clock report     top core_clk skew 0.344 ns at ss, 0.115 at ff: pass
                    SRAM clk1 worst gap 0.150 ns: pass
                    partition arrivals at ss: u_stripe0 -0.397 ns, u_stripe2 -0.363
                    against 0.25: FAIL (u_stripe1 -0.173, u_stripe3 -0.241)
                    top clock pins over 0.24 ns: 430 at ss (worst 0.896 ns at
                    clkbuf_leaf_8_core_clk_regs/A), 144 at ff (worst 0.432): FAIL
                    partition skew 0.610 ns at ss, 0.220 at ff: FAIL (as r35)
   utilization      top start density 21.0% against 44%: FAIL (as before);
                    partition 49.7% against 48%: pass
   antenna-cross    715 nets across partition pins, 0 islands over the limit;
                    worst hit[35] met2 at 95% of its limit (an island inside the
                    partition)
   self-test        with pin_buffer_u_stripe0_scan_out_3_ taken out: net473 met3
                    556 against 400, over: the check fails as it must

The partitions' arrivals had passed in runs r40 to r47 (r47: -0.123 to
+0.007 ns). The tree stage aimed each partition pin at its global route
(``u_stripe0/core_clk``: 2.522 ns wanted, -0.025 ns off); the ECO rounds'
clock balance then moved the top's registers later (second round: 5.225 to
5.887 ns before, 5.510 to 5.855 after, by the round's extraction) and, by
its rule, left every cell with a partition pin below it alone. So the top's
mean rose to 5.696 ns while the partition pins stayed, and ``u_stripe0``'s
registers stand 0.397 ns early. That the balance's rise of the top's mean
is the whole cause was read from these figures; no trial has tested it.

Clock-pin slew at tt (a one-off STA session on sign-off's typical
extraction, counting pins as the clock report does): 264 of 7005 clock
pins over 0.24 ns in each mode, worst 0.593 ns at
``clkbuf_leaf_8_core_clk_regs/A``.

Antennas across partition pins
------------------------------

``scripts/antenna_cross.py`` (commit ``b30023a``) on the first round's
database, with each pin buffer taken out in memory in turn, failed every
such net; three of them are the nets named in the measurement of the merged
layout of commit ``c30d8f6``:

.. code-block:: text

   buffer taken out             net     this check (met4)     merged layout of c30d8f6
   u_stripe3 scan_out[3]        net470  5021 against 2778     5196 against 2778
   u_stripe3 scan_out[2]        net469  4236 against 2778     4411 against 2778
   u_stripe2 scan_out[3]        net466  3225 against 2778     3238 against 2778

The check leaves out wire ends, via enclosures and patches, which is where
it stands below the layout's figures. With the buffers in, no island is
over. The kit's own antenna rule deck was not run on the merged GDS.

Trial exp52
-----------

The committed recipe of ``6_1_fill.odb`` (``make`` of that file) from r48's
routed top, in a clone of ``cb6c0b9`` with a copy of r48's build folder, at
8 threads. Both rounds and the tie step gave r48's databases byte for byte:

.. code-block:: text

   6_1_eco_1.odb   9cef245bba5f284a00bb4857f8b633a2da8930a5   as r48
   6_1_eco_2.odb   eaffee7fa794295ea6194dc6bf32022177fab49a   as r48
   6_1_fill.odb    6b69ccd77bed4573b33c7e98e080d0f19a8cf819   as r48

So r48's final layout is the one that ``make`` builds from the committed
files on r48's routed top. The stages before the ECO rounds were built by
``make signoff`` itself.
