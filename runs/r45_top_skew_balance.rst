The top's core_clk skew at ss: what holds the ECO rounds' clock balance
=======================================================================

What was run
------------

- Trial exp49 (a clone of commit ``7fb7dd7`` holding run r44's build
  folders): the top's first ECO round on r44's ``5_route.odb`` with the
  round's own extraction (maximum RC at ss, minimum at ff), stopped at the
  end of its clock step by a scratch wrapper (not kept in the project),
  which also printed the tree's clock-pin slews. Four versions of the clock
  step, A to D, and a probe of the last state.
- Run r45: ``make signoff`` on the mend below. The partition's views were
  written again, unchanged in content, so the top was rebuilt from its
  synthesis. See its section for what had finished when these records were
  written.

Trial exp49
-----------

All four versions start from the same state, by the round's extraction:
ss 5.201 to 5.726 ns (skew 0.525), ff 1.914 to 2.192 (0.277), and none
upsized a tree net's driver in the tree-slew step before the swaps (every
slow net is driven by a ``clkbuf_16``).

.. code-block:: text

   version                                   swaps  end, ss             ff      cost
   A  the rules of run r44 (0.22 ns on         48   5.349 to 5.769      0.158   1.8442
      tree pins of both nets), with the             (0.421)
      refused swaps logged
   B  the rules of run r42 (0.35 ns on the     46   5.349 to 5.769      0.158   1.8442
      pins of the driven net only)                  (0.421)
   C  A with a least cost fall of 0.00002      57   5.349 to 5.769      0.158   1.8442
      (0.0005) and 12 passes                        (0.421)
   D  A with early siblings swapped            46   5.349 to 5.769      0.158   1.8442
      together                                      (0.421)

A refused seven swaps that lowered the cost: three on antenna diode pins on
the nets of ``clkbuf_2_3_0_core_clk_regs``, ``delaybuf_43_core_clk`` (0.175
ns, the register limit, applied to the diode) and
``clkbuf_leaf_2_core_clk`` (``u_matcher1``'s gate at 0.242 against 0.22),
and four times ``clkbuf_3_1_0_core_clk_regs`` to ``clkbuf_8``, which took
the input of ``clkbuf_early_30_core_clk5063`` from 0.225 to 0.358 ns
against 0.22. B ends on the same cost as A, so the 0.35 ns limit of run r42
refuses the same swaps on this tree.

The probe on D's last state (each cell with a sink within 0.04 ns of the
earliest tried with its next smaller and next larger master, and undone):

.. code-block:: text

   earliest sinks at ss    the read-data and address capture registers
                           beside the SRAMs: six leaves clkbuf_leaf_101
                           to _108 (clkbuf_16, 2 to 9 registers each,
                           5.349 to 5.358 ns), each behind one of the
                           tree stage's delay buffers clkbuf_early_*
                           (clkbuf_1 or clkbuf_2) on the net of
                           clkbuf_3_1_0_core_clk_regs; then u_buffer0's
                           clk0 at 5.370 behind six clkbuf_16
   leaf to clkbuf_8        its registers earlier (clkbuf_leaf_105:
                           5.349 -> 5.287 ns), since the clkbuf_1 before
                           it drives less; cost up
   delay buffer larger     its leaf earlier (clkbuf_early_13: 5.298)
   clkbuf_3_1_0 to         cost 1.8442 -> 1.7887; its 81 sinks from
   clkbuf_8                5.349..5.591 to 5.475..5.678 ns, the design's
                           earliest sink to 5.370; refused on slew
   latest sinks at ss      about 50 leaves at 5.73 to 5.77 ns (u_bank's
                           registers, u_readout's entry 3, u_matcher0,
                           u_buffer2's columns), below trunks whose
                           leaf inputs stand at 0.85 ns; no single swap
                           hastens them

The tree's clock pins at the end of A: 5,820 pins of the tree nets, 326 over
0.24 ns at ss, worst ``clkbuf_leaf_7_core_clk/A`` at 1.005 ns (the clock
report on r44's final layout: 1.010 ns, sign-off's extraction).

Cause
-----

On this tree the balance stops at 0.421 ns whatever the least cost fall,
the number of passes or group moves, and with run r42's swap limit as
well. The one swap that still lowers the cost from the step's last state
is refused because a tree buffer's input would stand at 0.358 ns, over the
0.22 ns that the swaps hold tree pins to (and over r42's 0.35), while the
tree builder's trunks stand at 1.005 ns: the rule keeps that pin under a
limit that the tree misses by four times elsewhere, and the balance gives
up the swap for it. The regression from run r42 (0.387 ns after its first
round) lies in the tree that the tree stage builds since run r44, whose
early end is now these six leaves behind clkbuf_1 delay buffers; which of
the tree stage's changes made it so was not tried.

Mend
----

``flow/trig_top/clock_eco.tcl``: a swap may take a tree buffer's or clock
gate's input, or an antenna diode on a tree net, up to the tree's worst pin
before the swaps (0.24 ns where the tree meets the clock-path limit), so the
tree's worst pin stays where it was; register clock pins keep 0.175 ns and
the SRAMs' clock pins 0.22 ns, and a pin over its limit may not get worse,
as before. By the probe, this swap alone moves the earliest sink to u_buffer0's
clk0 at 5.370 ns, which gives 0.399 ns at ss against the latest 5.769 before
any further pass; the passes after it were not run in the trial.

Run r45
-------

``make signoff`` on the mend (uncommitted at its start, then committed with
this record), from r44's build folder. The partition's views were written
again with the same content, so the top ran again from its synthesis; its
``5_route.odb`` is byte for byte r44's. The first ECO round's clock step,
by the round's extraction:

.. code-block:: text

   tree's worst pin before the swaps   1.005 ns at ss
   before            ss 5.201 to 5.726 ns (0.525)   ff 1.914 to 2.192 (0.277)
   after pass 1      ss 5.249 to 5.725    (0.475)   ff 1.944 to 2.150 (0.206)   24 swaps
   after pass 2      ss 5.289 to 5.753    (0.463)   ff 1.961 to 2.139 (0.178)   11 swaps
   after pass 3      ss 5.380 to 5.769    (0.390)   ff 1.968 to 2.136 (0.168)   12 swaps
   after pass 4      ss 5.397 to 5.767    (0.370)   ff 1.980 to 2.137 (0.157)    5 swaps
   after pass 5      ss 5.409 to 5.781    (0.372)   ff 1.986 to 2.137 (0.151)    4 swaps
   after pass 6      ss 5.418 to 5.781    (0.363)   ff 1.989 to 2.136 (0.147)    3 swaps
   rest of round     hold +0.138 ns at ff by the round; routed with 0 router
                     violations and 0 antenna nets after two routings

   second round, by its own extraction of the first round's routed top
   before            ss 5.316 to 5.778 ns (0.462)   ff 1.967 to 2.135 (0.168)
   after pass 1      ss 5.421 to 5.767    (0.347)   ff 1.995 to 2.135 (0.140)    8 swaps

The move from 0.363 to 0.462 ns at ss between the rounds comes from the
second round's tree-slew step, which made five drivers larger again before
the round's first measurement, not from the first round's hold repair and
routing, which moved it by +0.008 ns (probe P1 in
``runs/r46_tree_slew_in_eco_rounds.rst``). Run r45 stopped in its second
ECO round when its session ended, so no figure of r45's final layout
exists; run r46 ran its steps again from its routed top.
