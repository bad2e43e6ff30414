Both levels on the new partition tree, and the top's clock gates re-tapped
==========================================================================

What was run
------------

- Run r29: ``make signoff`` in a fresh clone of commit ``ca82f22`` from
  20:08 UTC (the capture channels before the resizer, three antenna rounds
  after detailed routing, and the partition's row buffers and re-tapped
  branches of run r28), with run r28's build folder copied in. The
  partition's tree-stage results and everything after them were removed by
  hand first, since its make stages do not follow hook files, so the
  partition was built again from its placement, which is ``main``'s. The
  top was built again from its synthesized netlist on the new views.
- Run r30: the same in a clone of commit ``fb3455f``, which adds the top's
  re-tap of its clock gates on the built tree (``flow/trig_top/cts_post.tcl``),
  with run r29's partition. Its first antenna round stopped (below), so the
  rounds were skipped by hand in that clone and the layout was finished and
  given to ``signoff run signoff/trig_top.toml`` as a trial. The change is
  not on ``main`` (commit ``98cd53d`` takes it out; branch ``top-clock``).

Run r29
-------

The partition came out as run r28's scratch build, to the last figure. The
top's first detailed route ended with no violation, and the antenna rounds
took the nets over the rule from 132 to 17, 11 and 1, each round ending
with no router violation.

.. code-block:: text

   SIGNOFF FAIL pixel_stripe (not signed off): 25 passed; failed: record; open: slack, electrical
     setup/func/ss_100C_1v60: -0.12191 ns, u_pointer/visit_slot[0] to
       u_rate/g_lane[0].g_pixel[6].stored_threshold[3]; 48 of 13354 endpoints miss, by 1.996 ns in all
     capacitance/func/ss_100C_1v60: 1 pins over; worst u_rate/_06450_/Y 121.9 fF (at most 115.4)
     port_skew/func/ss_100C_1v60/core_clk: pass 0.25485 ns (at most 0.3)
     slew/func/tt_025C_1v80: pass 123.67 ps (at most 150)
   SIGNOFF FAIL trig_top (not signed off): 21 passed; failed: routing, lvs, slack, record;
     open: antenna, clocks, electrical, levels, goals
     routing, lvs, slack: nothing fails under the pending row: remove the row
     antenna: 1 nets break an antenna rule: net4030 on met3 at u_stripe0/cfg_value[5]
       (ratio 12143.73, at most 11472.20)
     slew/func/tt_025C_1v80: 165.88 ps (at most 150), u_matcher3/lowest_index[46]; 6 of 4638 pins over
     slew/func/ss_100C_1v60: 21 pins over; worst u_select/_238_/Y 2.255 ns (at most 1.437)
     capacitance/func/ss_100C_1v60: 1 pins over; worst u_buffer1/read_data[4] Q 104.7 fF (at most 102.5)
     record: cell area, power, setup slack and wire length changed

.. list-table::
   :header-rows: 1

   * -
     - r27
     - r28
     - r29
   * - partition setup at ss, ns (endpoints), TNS
     - -0.547 (279), -40.21
     - -0.547 (279), -40.21
     - -0.122 (48), -2.00
   * - partition hold at ff, port skew at ss, clock slew at tt
     - +0.078, 0.254 ns, 125 ps
     - the same
     - +0.137, 0.255 ns, 124 ps
   * - partition slew and capacitance pins at ss
     - 16, 1
     - 16, 1
     - 0, 1
   * - top setup at ss, hold at ff and tt (ns)
     - -1.747, +0.042, +0.099
     - +0.958, +0.089, +0.164
     - +1.026, +0.091, +0.216
   * - top antenna nets
     - 157 (no round)
     - 5 (two rounds)
     - 1 (three rounds)
   * - top slew and capacitance pins at ss
     - 269, 18
     - 49, 1
     - 21, 1
   * - top port skew of core_clk at ss, tt, ff
     - 1.455, 0.819, 0.501 ns
     - 0.926, 0.531, 0.318 ns
     - 0.458 ns at ss, passes at every corner
   * - top clock slew at tt
     - 627 ps on 7 pins
     - 465 ps on 8 pins
     - 166 ps on 6 pins
   * - top router violations, LVS, KLayout DRC
     - 0, clean, clean
     - 0, clean, clean
     - 0, clean, clean
   * - power, top and each partition
     - 136.94, 20.31 mW
     - 136.21, 20.31 mW
     - 129.20, 18.74 mW

The top's port skew passes with the new partition (0.458 ns at ss against
run r28's 0.926 on the old one, with the same top flow); why the new views
move the top's tree that much was not read.

The project's scripts on the final layouts of run r29:

.. code-block:: text

   flat func_slow: setup WNS -0.079 ns  TNS -1.179 ns  failing endpoints 44
                   (all inside the partitions, worst u_stripe3/u_pointer/visit_slot[0] to
                   u_rate/g_lane[0].g_pixel[6].stored_threshold[3]; between the levels +1.880 ns)
   flat func_fast: setup +4.456 ns, hold +0.091 ns: PASS; shift_slow +5.830, shift_fast +11.040: PASS
   budgets, func at ss: 11 of 708 over, the west pair's scan ports (worst u_stripe1/scan_out[0]
                   7.081 ns against 6.000); func at ff and shift: PASS
   clock report:   pixel_stripe core_clk skew 0.589 ns at ss, 0.242 at ff: FAIL (0.40, 0.20)
                   trig_top core_clk skew 1.836 ns at ss, 0.781 at ff: FAIL
   utilization:    pixel_stripe 49.7% at the start: PASS; trig_top 21.0% of its free area: FAIL
   scan shift:     PASS at both levels (4 and 21 chains); four-state run: PASS

Run r30: the top's clock gates
------------------------------

The tree builder puts the top's 27 clock gates on its macro tree beside the
four partitions and the eight SRAM clock pins (``Clock net "core_clk" for
macros has 39 sinks``) and puts each behind a chain of delay buffers
(``inserted 94 delay buffers``), whose placed hops double back on
themselves: the chain to ``u_readout/u_output_gate`` runs from x 1,864 um
out to 2,574, back to 1,864 and out again, with 0.4 to 0.7 ns a hop at ss
against 0.21 ns for a buffer on a short wire. The gates' clock pins then
arrive 4.70 to 7.18 ns at ss with no relation to their own subtrees (0.82
to 1.43 ns), and the 3,598 gated registers set the mean. Three registers
also hang directly on long nets of the register tree, the worst
``u_buffer0/ram_read_address[1]``, 950 um from its driver with 685 ps of
slew at ss.

The trial's ``flow/trig_top/cts_post.tcl`` works on the built tree before
the flow's repair. It moves every register clock pin over 175 ps of slew at
ss to a nearer net of its own branch (two got a ``clkbuf_16`` of their own),
measures each gate's subtree and moves its CLK pin to the tree net within
400 um whose arrival, plus that delay, meets the free registers' mean, and
takes back any move that does not help or that lifts a load over 220 ps of
slew. It moved 22 of the 27 gates. On run r28's placement, scratch, at the
tree stage and the global route (83 core_clk port registers against the
mean of all sinks, worst offset and registers over 0.5 ns):

.. code-block:: text

                              tree stage, after repair      global route
                              flow's tree     re-tapped     flow's tree     re-tapped
   ss  worst, over            0.880, 61       0.345, 0      0.834, 60       0.365, 0
   tt  worst, over            0.515, 32       0.188, 0      0.487, 0        0.193, 0
   ff  worst, over            0.344, 0        0.125, 0      0.325, 0        0.126, 0
   clock-pin slew at tt       467 ps          112 ps        458 ps          125 ps
   setup WNS                  +0.031          -0.006        +0.004          +0.128
   hold WNS                   +0.111          +0.126        +0.147          +0.136
   hold buffers inserted      1,692           1,455         215             132

In run r30 the top's first detailed route ended with no violation, and its
first antenna round stopped:

.. code-block:: text

   Antenna round: 149 nets over the rule
   [ERROR DRT-1231] Pin u_matcher1/class_valid\[2\]$_DFF_PN0_/RESET_B does not have access point

The diodes' legalization had moved that register to a place where its pin
has no access point, and ``pin_access`` ahead of the route stopped on the
same pin. With the rounds skipped in the clone, the finished layout's
sign-off passed the clocks group (port skew 0.347 ns at ss, clock slew
127 ps at tt), with setup +1.480 ns at ss, hold +0.082 ns at ff, 8 slew and
1 capacitance pins at ss, and 149 antenna nets, as expected without the
rounds. Its power figure, 54.20 mW against r29's 129.20, was not read
further. The re-tap waits on branch ``top-clock`` for an antenna round
that keeps the moved cells' pins reachable.

What failed or was not checked
------------------------------

- ``runs/signoff.csv`` was renewed by ``signoff run ... --record`` at
  both levels in run r29's clone, after its ``make signoff``; those runs
  gave ``SIGNOFF OPEN`` at both levels (partition 25 passed, open: slack,
  electrical; top 24 passed, open: antenna, clocks, electrical, levels,
  goals), with the pending list of this commit.
- The partition's make stages do not follow its hook files, so an
  incremental build after a hook change needs its stage results removed by
  hand, as here; CI and the release run begin with an empty build folder.
- The top's antenna round has no guard against DRT-1231; runs r28 and r29
  did not meet it, run r30 did.
- The ECO stage was tried on run r28's layout only (see the pending list).
