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

Floorplan, placement and tree as in r23 (placement 09:06 to 09:14, tree to
09:16); the first global route has no overflow (demand 240,702; r23
240,455), and the incremental routes after the repairs pass. The antenna
repair after global routing found 13 nets and 16 pins still over after its
jumper and diode rounds (853 and 554 diodes). Detailed routing:

.. code-block:: text

                                    r23 (kit's SRAM abstract)     r25 (pin rows at 0.3 um)
   violations after passes 0 to 2   29,187  17,627  17,077        29,512  19,093  16,564
   after pass 10                    75                            139
   first route ends                 62 at pass 16, 214 after      0 after 22 passes, in 3,541 s
                                    64 passes, in 6,883 s
   antenna repair after it          (two rounds)                  157 antenna violations found,
                                                                  456 diodes, 231 cells moved
   first antenna round's route      -                             violations 11,678 after its first
                                                                  pass, 155 after its 15th to 17th
                                                                  (11:07), all at the top of the
                                                                  u_buffer0/u_buffer1 pair channel
                                                                  (x 1,840 to 1,900 um, y 680 to
                                                                  720 um), where the new diodes
                                                                  stand

At 11:32 the antenna round's route stood at 28 violations for its passes
21 to 25, all within x 1,861 to 1,880 um and y 692 to 705 um, the mouth of
the ``u_buffer0``/``u_buffer1`` pair channel just above the SRAMs' top
edges: met1 and met2 shorts and spacing between the channel's read-port,
address and capture nets (for example ``u_buffer1/u_ram/net6710`` against
``u_buffer0/u_ram/net6744`` on met2 at 1,876.04, 692.40) and the band's
``stripe_data`` nets, one of them with ``clknet_leaf_50_core_clk_regs``.
The diodes of the antenna repair after the first route stand there too
(231 cells moved to make room for them). The first route, before those
diodes, had cleared the same place.

So the SRAM abstract removes the pin-edge violations that r23 ended with,
and the routing question moves to the channel mouth once antenna diodes are
added there. The run went on past this point (up to 64 passes for this
round, then possibly a second antenna round, the flow's finish, the top's
sign-off and the project's scripts); its top had not reached sign-off when
this record was written, so run r25 gives no sign-off figures for the top,
and the top's rows in ``signoff/pending`` keep run r23's figures.
