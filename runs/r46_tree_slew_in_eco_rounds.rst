The top's core_clk skew at ss: the second ECO round's tree-slew step
====================================================================

What was run
------------

- Run r46: the steps of ``make signoff`` after its partition-views step, on
  commit ``9445c75`` (run r45's flow), in r45's build folder. Run r45 had
  stopped in its second ECO round when its session ended. The views step
  was left out because it writes the partition's views again, unchanged in
  content but with new dates, which makes the top run again from its
  synthesis; r45 had shown that this gives a ``5_route.odb`` byte for byte
  r44's. So r46 ran both ECO rounds again from r45's routed top, then the
  top's finish, both levels' sign-off and the project's scripts.
- Probes P1 to P3 in trial exp49 (scratch, not in the project): r46's
  first-round database (``6_1_eco_1.odb``) read by a round of
  ``flow/common/eco.tcl`` with the round's own extraction (maximum RC at
  ss, minimum at ff), stopped at the end of a scratch clock step:

  - P1: the sinks' arrivals as routed, then after the tree-slew step,
    with no swaps;
  - P2: the second round's clock step with the mend below, all passes;
  - P3: the mend's tree-slew step alone, as committed.

- Run r47: the same steps as r46 on the mend (commit ``9d8c1c3``), in a
  clone holding a copy of r46's build folder.

Probes
------

.. code-block:: text

   r46's first round, by its own extraction, after its swaps
                                  ss 5.418 to 5.781 ns (0.363)   ff 1.989 to 2.136 (0.147)
   P1 as routed (its hold repair and routing done)
                                  ss 5.421 to 5.792    (0.371)   ff 1.990 to 2.135 (0.145)
   P1 after the tree-slew step    ss 5.316 to 5.778    (0.462)   ff 1.967 to 2.135 (0.168)
   P3 after the mended step       ss 5.353 to 5.778    (0.425)   ff 1.967 to 2.135 (0.168)
   P2 after the mended round's    ss 5.431 to 5.767    (0.337)   ff 1.996 to 2.135 (0.139)
      swaps (pass 3; cost 1.5378, as r46's second round)

The first round's hold repair and routing moved the skew at ss by +0.008
ns only; the move to 0.462 ns comes from the second round's tree-slew
step, which runs before the round's first measurement. That step gave five drivers their larger master again, which
the first round's balance had made smaller:

.. code-block:: text

   driver                                   net's worst pin at ss, clkbuf_8 -> clkbuf_16
   clkbuf_leaf_2_core_clk                   0.244 -> 0.158 ns
   clkbuf_leaf_0_core_clk                   0.284 -> 0.180
   clkbuf_3_1_0_core_clk_regs               0.364 -> 0.229   still above 0.22
   clkbuf_0_u_buffer2/g_column[0].column_clk  0.490 -> 0.295 still above 0.22
   clkbuf_0_u_buffer1/g_column[2].column_clk  0.442 -> 0.272 still above 0.22

Three of them left their nets above the step's 0.22 ns limit, so the step
traded the first round's balance for slews that still miss the limit.
The second round's swaps in r46 made three of them smaller again
(``clkbuf_3_1_0_core_clk_regs``, ``clkbuf_leaf_0_core_clk`` and u_buffer2's
column root); ``clkbuf_leaf_2_core_clk`` and u_buffer1's column root kept
``clkbuf_16``.

Mend
----

``flow/trig_top/clock_eco.tcl``: the ECO rounds call the tree-slew step
through ``::clock_eco::mend_tree_slew``, which puts a driver made larger
back to its own master where its net still has a pin above 0.22 ns. The
tree stage (``cts_post.tcl``) keeps the step as it was, so the routed top
is unchanged. The first round changes nothing on r44's routed top, where
the step makes no driver larger. P3 shows the three drivers going back and
the second round starting at 0.425 ns instead of 0.462; P2 ends the round's
swaps on the same cost and figures as r46's second round, with the same
masters except u_buffer1's column root (``clkbuf_8``, r46 ``clkbuf_16``).

Run r46
-------

Both ECO rounds as r45's (the same swaps and figures, line for line in the
log). The second round ended its swaps at 0.337 ns at ss by its own
extraction; its hold repair and detailed placement changed 39 cells, and
it routed with 0 router violations and 0 antenna nets after two antenna
rounds. Sign-off and the project's scripts on the final layout:

.. code-block:: text

   pixel_stripe sign-off   SIGNOFF PASS, 29 passed
   trig_top sign-off       SIGNOFF OPEN, 30 passed; open: goals (die area)
                           setup +1.900 ns at ss, hold +0.140 ns at ff and
                           +0.250 at tt, port skew 0.148 ns, power 129.05 mW
   clock report, trig_top  core_clk skew 0.340 ns at ss (5.431 to 5.770),
                           0.142 at ff (1.995 to 2.137): pass
                           worst clock pin 1.010 ns at ss (385 pins over
                           0.24), 0.472 at ff (90 over), at
                           clkbuf_leaf_7_core_clk/A: fail, as r44
   flat timing             func ss +0.075 setup, +0.490 hold; ff +5.013,
                           +0.140; shift ss +6.559, ff +11.387: pass
   scan shift, budgets     pass

Run r47
-------

Round 1 gave a database byte for byte r46's (``6_1_eco_1.odb``); its
tree-slew step had no larger driver to put back. In round 2 the step put
back ``clkbuf_3_1_0_core_clk_regs`` and the two column roots, the round
started at 0.425 ns at ss and ended its swaps on the same cost and figures
as r46's (0.337 ns). Its hold repair and detailed placement changed 24
cells (r46: 39), and it routed once with 0 router violations and 0
antenna nets. The final layout differs from r46's in those cells:

.. code-block:: text

   pixel_stripe sign-off   SIGNOFF PASS, 28 passed (the lock check not
                           applicable: the clone has no lock beside it)
   trig_top sign-off       SIGNOFF OPEN, 29 passed; open: goals (die area);
                           the lock check not applicable, as above
                           setup +1.894 ns at ss, hold +0.140 ns at ff and
                           +0.216 at tt, port skew 0.153 ns, clock slew
                           115 ps at tt, IR drop 0.963%, power 129.04 mW
   clock report, trig_top  core_clk skew 0.339 ns at ss (5.432 to 5.771),
                           0.142 at ff (1.995 to 2.138): pass
                           worst clock pin 1.010 ns at ss (385 pins over
                           0.24), 0.472 at ff (90 over), at
                           clkbuf_leaf_7_core_clk/A: fail, as r44
   flat timing             func ss +0.075 setup, +0.489 hold; ff +5.012,
                           +0.140; shift ss +6.559, ff +11.387: pass
   scan shift, budgets     pass
   utilization             the top's start density 21.0%: fail, as before

``runs/signoff.csv`` holds r47's figures of the top, written by
``signoff run signoff/trig_top.toml --record`` on r47's layout in the same
clone afterwards (28 passed, goals open; lock and record not applicable).

The top's skew passes the clock report at both corners, and the worst
clock pin is r44's at both corners (1.010 and 0.472 ns). 385 pins stand
over 0.24 ns at ss against r44's 362, by reasoning from the swaps that made
tree drivers smaller within the tree's worst pin (not traced pin by pin).

Weaknesses
----------

- At ss the skew passes with 0.061 ns to spare; the latest sinks (about
  50 leaves at 5.73 to 5.77 ns under the 0.85 ns trunks) still set it.
- The clock-pin slew target is still missed (``signoff/pending``), and
  23 more pins than in r44 stand over 0.24 ns at ss.
- r46 and r47 ran the steps of ``make signoff`` after its views step, not
  the target itself; r45 had shown the views step to leave the routed top
  byte for byte r44's.
- The regression from run r42 lies in the tree built by the tree stage
  since run r44; which of its changes caused it was not tried.
