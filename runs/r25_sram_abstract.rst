The SRAM abstract at its pin rows, through the whole flow
=========================================================

What was run
------------

A fresh clone of commit ``1c0c3f1`` under the build cache, ``make signoff``
from 06:41 UTC, beside the scratch runs of run r26. That commit holds the
slot budget of 11.0 ns (commit ``2a3473a``), the SRAM's run-time LEF with a
design-rule width of 0.3 um on the met4 obstructions in its pin rows (commit
``b9bd1b1``, ``flow/trig_top/sram_lef.py``; the reason is in run r26) and,
for the top, slew and capacitance margins of 50% in the flow's repairs
(commit ``1c0c3f1``). A first clean run of commit ``9ddc1c7`` (06:25) was
stopped after 13 minutes, in the partition's synthesis, to take the SRAM
LEF in.

The top's global route stopped
------------------------------

The partition and its views were built by 08:18 (1 h 36 min). The top's global
route then stopped at 09:00 with GRT-0232 (routing congestion too high) in
the incremental route after the repair, 25 minutes into it:

.. code-block:: text

                                          r23 (no margins)      r25 (50% margins)
   placement repair (3_4)                 390 buffers in 174    1,079 buffers in 345 nets,
                                          nets, 40 resized      744 resized (901 slew and 183
                                                                capacitance faults found)
   hold buffers after the tree            1,578                 1,443
   first global route, overflow           0                     114 (met1 10, met2 21, met3 58,
                                                                met4 25), in the SRAM pair
                                                                channel's top at 1,780 to 1,890 um
                                                                and in the south strip
   total demand                           240,455               248,792
   repair after global route              36 buffers,           91 buffers, 608 resized
                                          42 resized
   incremental global route               passed                GRT-0232

The same first global route (``pin_access`` and ``global_route`` with the
flow's arguments, scratch sessions) on r23's tree database with the SRAM
band at 0.3 um gives r23's figures (0 overflow, demand 240,455), and on
r25's tree database with the band's design-rule width removed gives r25's
(114, 248,792). So the margins, not the SRAM abstract, made the overflow.
They were reverted (commit ``be61cf6``), and the slew and capacitance
misses are left for the ECO stage after routing (run r26 shows the round
taking the top's 293 slew pins to 56 before its routes).

The top again, from its floorplan
---------------------------------

The revert was pulled into the same clone, and the top was built again
with ``make trig_top-finish`` from 09:05 (its floorplan is redone when its
configuration changes; synthesis and the partition stand), with the
partition's sign-off started beside it on the partition's final layout. The
sign-off runs and the project's scripts were then started by hand in the
order that ``make signoff`` gives them.

The partition
-------------

``signoff run signoff/pixel_stripe.toml`` on the partition's final layout
(``-j 6``). The first run failed only its clocks group, on the pending row
``pixel_stripe:clocks``, under which nothing failed any more; with that row
removed (commit ``f23d022``, pulled into the clone) the run again:

.. code-block:: text

   SIGNOFF OPEN pixel_stripe (not signed off): 26 passed; open: slack, electrical
   slack       setup/func/ss -0.547 ns, u_input/valid to g_lane[5].u_boxcar/g_slot[6].stored[12];
               279 of 13,354 endpoints miss, by 40.21 ns in all (r12: -0.334 ns, 139, 13.49;
               r24 with the same budget on r12's floorplan: -0.416 ns, 181, 18.87)
               hold +0.078 ns at ff (dig_valid to u_input/valid); setup at ff +1.339 ns
   electrical  16 slew pins at ss (g_lane[0].u_history/_352_/C, 1.563 ns against 1.5),
               1 capacitance pin (u_rate/_06450_/Y, 124.8 fF against 115.4)
   clocks      port skew 0.254 ns at ss against 0.3 (r12: 0.480), 0.154 at tt, 0.099 at ff;
               clock slew 125 ps; tree skew 0.803 ns
   routing     0 router violations; drc, lvs, antenna pass
   power       20.31 mW; IR drop 0.008%
   size        17,430 synthesized cells, 24,744 placed, 68.9% of the core

The failing endpoints start at the registered ``dig_valid`` (49, worst
-0.547 ns), ``dig_slot[1]`` (92) and ``[2]`` (19), the slot pointer's copy
``visit_slot[1]`` (79) and ``[0]`` (30), and the ``cfg_index[1]`` pin (10,
-0.076 ns); run r26 reads the cause.

``make fourstate`` in the clone: FOURSTATE PASS (no unknown control output
after reset, 24 triggers, 506 readout words).

The top
-------

Its detailed routing started at 09:31 (violations after the first three
passes 29,512, 19,093 and 16,564; r23: 29,187, 17,627 and 17,077). Its
figures, the top's sign-off and the project's scripts on the final layouts
are added here when the run has ended.
