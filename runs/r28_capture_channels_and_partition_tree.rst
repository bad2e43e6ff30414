Top: capture channels before the resizer; partition: row buffers and retapped branches
=======================================================================================

What was run
------------

- Trials t1 to t8 of the top on a scratch copy of run r27's build folder,
  from global placement to global route, each on the same floorplan and
  partition views (eight threads).
- ``make signoff`` in a fresh clone of commit ``46b4dcc`` from 19:37 UTC,
  with run r27's build folder copied in, so that make redid only what the
  changed files feed. The partition is r27's (and r25's) to the last
  figure; its views were written again. The top was built again from its
  synthesized netlist with the views, with four threads for its stages and
  eight for routing.
- The partition's new tree on ``main``'s placed partition, in a scratch
  folder (six threads), routed, finished and given to ``signoff run
  signoff/pixel_stripe.toml`` in a clone that holds it.

The capture channels
--------------------

Up to run r27 the capture registers, the read-port address and select
registers and the read-pair muxes were moved into their channels only by
``detail_place_pre.tcl``, after global placement's timing repair (809
buffers in 592 nets, kept) and the resizer had buffered their nets from
where global placement had left them, outside the channels. Two things
followed:

- the buffers stayed behind. ``pair_data[29]`` ran from its mux near the
  channel's foot to ``u_readout/place3191``, legalized 500 um west in the
  south strip, and 1,470 um back to the readout (the top's worst path in
  r27, -1.747 ns);
- the read port's "drivers" that the move found were those buffers, so the
  buffers went to the channel's foot and the address registers stayed where
  global placement had put them (``u_buffer0/ram_read_address[0]`` at
  x 1,189 um in the south strip, 600 um from its channel). The hold buffers
  on those nets then drove 530 um of wire (``u_buffer3/hold5946``, 9.8 ns of
  slew at ss).

The channels are now filled in ``global_place_post.tcl``, right after
global placement and before the resizer. The placement buffers on the
channel cells' nets are followed through buffer chains on data pins and
nets of at most 40 pins and taken out (65 for the first channel, 45 for the
second), and the resizer buffers those nets again from the cells' new
places. ``remove_buffers`` given the list reported 3,021 buffers removed for
a list of 65 (trial t4), so the buffers are taken out by hand, each one's
loads moved to its input net. The resizer also aims at 80% of the slew and
capacitance limits (``SLEW_MARGIN``, ``CAP_MARGIN`` = 20).

Trials t2 and t3 called ``remove_buffers`` with the list as one argument,
which it did not match, and it then removed every buffer of the design
(4,898): the tree stage ended at -4.58 ns. Those trials were stopped.

A slew repair after the global route's diodes was tried as well. With the
global routes' parasitics ``repair_design`` stopped with EST-0104
(inconsistent parasitics state) in the stage, whether the incremental route
was started before it or not, although the same sequence passed in a
session of its own. With placement parasitics it took the 58 slew pins that
the global route's estimate shows after the diodes to 42, but hold from
+0.150 to +0.05 ns, so it is not in the flow.

.. code-block:: text

   channel 0: removed 65 placement buffers on its cells' nets
   channel 0: 64 capture and 20 read-port registers, 37 mux cells placed; 3 other cells lifted
   channel 1: removed 45 placement buffers on its cells' nets
   channel 1: 64 capture and 20 read-port registers, 32 mux cells placed; 0 other cells lifted

.. list-table::
   :header-rows: 1

   * - top
     - r27
     - r28
   * - global route: setup, hold (ns)
     - -0.019, +0.151
     - +0.000 (no failing endpoint), +0.150
   * - diodes at global route, nets left over the rule
     - 3,703, 13
     - 3,173, 10
   * - cells within 40 um of the u_buffer0/u_buffer1 channel's mouth
     - 209 (49 long-wire buffers)
     - 148 (2)
   * - first detailed route
     - 0 violations after 22 passes, 48 min
     - 0 after 13 passes, 13 min
   * - antenna rounds after it (sessions of their own)
     - none in the flow run
     - 119 nets, 393 diodes, 0 violations; 12 nets, 84 diodes, 0 violations; 5 nets left
   * - sign-off setup at ss
     - -1.747 ns (8 endpoints, TNS -8.40)
     - +0.958 ns
   * - sign-off hold at ff, tt
     - +0.042, +0.099 ns
     - +0.089, +0.164 ns
   * - slew and capacitance pins at ss
     - 269, 18
     - 49, 1
   * - port skew of core_clk at ss, tt, ff
     - 1.455, 0.819, 0.501 ns
     - 0.926, 0.531, 0.318 ns
   * - clock slew at tt
     - 627 ps on 7 pins
     - 465 ps on 8 pins
   * - router violations, LVS, KLayout DRC
     - 0, clean, clean
     - 0, clean, clean
   * - power
     - 136.94 mW
     - 136.21 mW

The top's sign-off of run r28:

.. code-block:: text

   SIGNOFF FAIL trig_top (not signed off): 21 passed; failed: routing, lvs, slack, record;
     open: antenna, clocks, electrical, levels, goals
   slack    setup/func/ss_100C_1v60 pass 0.9582 ns, u_matcher0/match_index[4] to u_control/trig_class[0]
            pending/* fail: nothing fails under the pending row trig_top:slack: remove the row
   routing  pending/* fail: nothing fails under the pending row trig_top:routing: remove the row
   lvs      pending/* fail: nothing fails under the pending row trig_top:lvs: remove the row
   antenna  5 nets break an antenna rule: u_buffer3/u_ram/net3780 on met4 at u_buffer3/u_ram/u_macro/din0[7]
            (ratio 8875.60, at most 6603.56), u_buffer2/u_ram/net3850, net4424 at u_stripe3/dig_slot[1] and 2 more
   electrical  slew/func/ss_100C_1v60: 49 pins over; worst u_select/_238_/Y 2.835 ns (at most 1.437)
   clocks   port_skew/func/ss_100C_1v60/core_clk: 0.92558 ns (at most 0.5), u_readout/ro_data[8] at 7.847,
            mean 6.922; 56 of 83 port registers over
            slew/func/tt_025C_1v80: 465.05 ps (at most 150), u_buffer0/ram_read_address[1]; 8 of 4638 pins over
   record   setup_slack_ns 0.9582, recorded as -0.77502; wire_length_um 1.6281e+06, recorded as 1.7301e+06

Of the 49 slew pins at ss, 35 are antenna diodes on four nets. The worst
are two ``mux2i_1`` cells in ``u_select`` (``_238_`` and ``_244_``) that
drive about 300 um to the selection's next stage, which the flow's repair
leaves (it did not fix ``_238_`` when run again on the global route's
parasitics either), and the D inputs of ``u_buffer2`` and
``u_buffer3/ram_read_address[0]``, now at the channels' feet, behind 700 um
of wire with 13 and 14 diodes. The port skew comes from the 32
``u_readout/ro_data`` registers behind ``u_readout/u_output_gate``, which
arrive 0.93 ns after the mean, and the clock slew from the read-port
registers at the channels' feet.

The third antenna round
-----------------------

The second round left 5 nets, and each round took about three minutes, so
the flow now runs three (commit ``ca82f22``).

The partition's tree
--------------------

The partition's 6,473 registers sit behind three kinds of branch: 297 free
registers on ``core_clk``, 2,272 behind the 16 slot gates (sums, slot
pointer, thresholds and counts) and 3,904 behind the 392 row gates (384
history rows of ten flops, 8 hit rows of eight). Run r27 built the tree on
``core_clk`` and the slot clocks only, so that each row gate drove its flops
directly. That removed most of the setup miss, but the clocks group failed:
the hit rows came 0.38 to 0.69 ns early and the 32 slot-pointer registers
0.63 to 0.67 ns late against the mean of all registers (103 of 288 port
registers over 0.3 ns), and the ten flops of a history row, up to 330 um
apart, had 330 ps of clock slew at tt behind an ``sdlclkp_4``.

- ``flow/pixel_stripe/cts_pre.tcl`` puts one ``clkbuf_16`` behind each row
  gate at the centroid of its flops and builds the tree on ``core_clk`` and
  the 16 slot clocks. ``clkbuf_8`` still left 320 clock pins over 150 ps at
  tt by the tree stage's estimate.
- The builder puts the 408 gates on the leaves of one tree, as if each were
  a register, and hangs the free registers' own tree on the root behind
  four delay buffers, so the registers arrived at 3.53 to 3.69 ns (free),
  2.83 to 3.44 ns (rows) and 4.04 to 4.21 ns (slot clocks) at ss.
  ``flow/pixel_stripe/cts_post.tcl``, ahead of the flow's repair, moves each
  slot gate two levels up its path, the free registers' root past the last
  delay buffer, and the 27 row gates that the builder left one level short
  of the leaves onto the nearest leaf.
- Balanced that way, the global route missed by 0.33 ns on 258 endpoints,
  nearly all threshold updates from ``u_pointer/visit_slot``, so the rate
  loop's eight slot gates, within 25 um of each other, are clocked through
  one ``buf_16`` (0.18 ns later at ss).

.. list-table::
   :header-rows: 1

   * - partition
     - main (r25, r27)
     - slot clocks only (r27, scratch)
     - row buffers and taps (r28, scratch)
   * - global route setup, ns (endpoints), TNS
     - -0.489 (264), -29.94
     - -0.147 (16), -1.17
     - -0.031 (14), -0.25
   * - sign-off setup at ss, ns (endpoints), TNS
     - -0.547 (279), -40.21
     - -0.200 (21), -1.39
     - -0.122 (48), -2.00
   * - sign-off hold at ff
     - +0.078
     - +0.130
     - +0.137
   * - clock slew at tt, worst, pins over 150 ps
     - 125 ps, 0
     - 330 ps, 3,600 of 6,473
     - 124 ps, 0 of 6,473
   * - port skew at ss (tt)
     - 0.254 (0.154)
     - 0.739 (0.411)
     - 0.255 (0.143), 0 of 288 over
   * - slew and capacitance pins at ss
     - 16, 1
     - 11, 2
     - 0, 1
   * - power
     - 20.31 mW
     - 18.57 mW
     - 18.74 mW

The scratch layout routed with 0 violations, and two antenna rounds (27
and 2 diodes) ended clean. Its sign-off passed the clocks group (port skew
0.255 ns at ss, from -0.255 ns at hit row 2 to +0.242 ns at a scan-end
threshold, so either side has about 0.05 ns left) and left slack (30
threshold updates from ``visit_slot``, worst -0.122 ns, and 18 running sums
from ``u_input/valid`` and ``u_input/slot``, worst -0.063 ns) and one
capacitance pin (``u_rate/_06450_/Y``, 121.9 fF against 115.4, as on
``main``) open; ``record`` failed on area, power and wire length, which
were not recorded. The project's clock report on that layout, for the
partition only: skew 0.589 ns at ss and 0.242 at ff against 0.40 and 0.20
(r27: 0.796 and 0.308). The change is on ``main`` (commit ``e66a49e``), and
run r29 builds both levels with it.

The ECO stage on the routed top
-------------------------------

``make trig_top-eco`` was run on the top's final layout of run r28 with
sign-off's extraction. Its figures, with the flow's constraints:

.. code-block:: text

   ECO start          slow setup -0.210 hold 0.551  fast setup 4.279 hold 0.089  slew 49  cap 1  router 8  antenna 5
   ECO repair_design  slow setup -0.210 hold 0.211  fast setup 4.279 hold 0.049  slew 30  cap 0
   ECO repair_setup   slow setup  0.010 hold 0.211  fast setup 4.279 hold 0.049  slew 30  cap 0
   ECO repair_hold    slow setup  0.010 hold 0.598  fast setup 4.279 hold 0.150  slew 30  cap 0
   [WARNING DPL-0011] Padding check failed (2).
    u_buffer1/u_ram/u_macro_19
    u_buffer1/u_ram/u_macro_7
   [ERROR DPL-0033] detailed placement checks failed.

The two are tie cells (``conb_1``) at ``u_buffer1``'s SRAM, which keep a
free site on each side against npc.2. Every routed cell is locked during the
round's legalization, and new cells were placed against them. A second try,
with the global padding set to zero before the check (a local change in the
clone, not committed), stopped the same way, since the tie cells' padding is
their own. The round wrote no layout.

What failed or was not checked
------------------------------

- The partition's new hooks rely on the builder's tree shape (leaves at
  depth 4, one ``clkbuf_regs_0_`` root, the rate loop's gates on one net)
  and stop with an error where it differs.
- The top of run r28 was built on the partition of run r27, not on the new
  tree; the partition's own make stages do not follow hook files, so run
  r29 removed its tree-stage results by hand before ``make signoff``.
- The figures of run r28 were not recorded in ``runs/signoff.csv``.
