Trials: the partition's ECO round, a balance of its gated clock branches, and a wider slot budget
================================================================================================

Scratch runs on the partition beside the clean-checkout run r23, each in a
clone of its own with run r21's build (the layout of run r12), six threads.
Each part says what was run and what it showed.

ECO round on the routed partition
---------------------------------

The scripted ECO stage (``flow/common/eco.tcl``, as ``make trig_top-eco``
runs it for the top) on the partition's ``6_final.odb`` of run r21, with
sign-off's extraction of that layout at ss and ff. Its first figures equal
sign-off's (setup -0.334 ns, hold +0.107 ns at ff, 4 slew and 1 capacitance
pins).

.. code-block:: text

   round as the top runs it      repair_setup stopped with RSZ-0074 ("failed to build tree from
                                 global routes ... found route to 2 pins, expected 3"), on a net
                                 whose stored global route lacks its antenna diodes
   -skip_buffering               stopped again with RSZ-0074 after 30 iterations (-0.122 ns),
     -skip_gate_cloning          from the buffer-removal move
   and -skip_buffer_removal      the repairs run through; rows below

   trial   global routes          setup margin   before routing    after routing    after antenna round
   v1      made again first       0              +0.001 ns         -0.152 ns        -0.153 ns
   v2      stored ones            0.1 ns         +0.080            -0.300           -0.304
   v3      stored, every wire     0.1            +0.080            -0.232 (2,008 s) stopped in the round
           removed before routing
   v4      as v2, without the     0.1            +0.080            -0.284           -0.339
           router check at start

Before routing, each round fixed every slew and capacitance pin and held
hold at +0.140 ns or more at ff; after routing 2 to 4 slew pins were back
(g_lane[4].u_history/_586_, 1.63 ns against 1.5). The figure before routing
is too good: a net that the repair changed has no parasitics until the next
extraction. The router took 6 to 33 minutes and rerouted the whole
partition each time (track assignment over all 123,000 vertical wires, 2,280
to 4,556 violations after its first pass), so the rounds differ by 0.15 ns
from the routes alone.

Sign-off's timing, routing, DRC and LVS groups on v1 (``signoff run --only``
with the variant's files, run from the scratch clone):

.. code-block:: text

   slack       setup/func/ss: -0.153 ns, u_pointer/visit_slot[0] to u_rate/g_lane[5].g_pixel[2].
               stored_threshold[11]; 84 of 13,354 endpoints miss, by 4.012 ns in all
               (r12: -0.334 ns, 139 endpoints, 13.49 ns); hold +0.140 ns at ff
   electrical  slew 2 pins at ss (1.63 ns against 1.5); capacitance none (r12: 4 and 1)
   clocks      port skew 0.480 ns against 0.3, as r12 (the round does not touch the tree)
   routing     FAIL: 903 Min Area on met3, all on clock nets
   drc         FAIL: 903 m3.6 (min. m3 area 0.24 um2)
   lvs, antenna, parasitics   pass

The min-area markers come from the round's router: the flow's
``5_2_route.odb`` holds 4,373 patch rectangles (the router's min-area
patches, such as a 0.39 x 0.30 um met3 rectangle on
``clknet_0_g_lane[0].u_history/row_clk[13]``), the round's ``6_1_fill.odb``
none, in v2 and v4 as in v1, on nets that the round did not touch as well.
Scratch routes of two passes each (``detailed_route -droute_end_iter 1``), in
a plain session of the flow with no other step unless named, tell where:

.. code-block:: text

   start                                        patch rectangles written
   5_1_grt.odb, no wires                        3,973
   6_final.odb with every signal wire removed   3,922
   6_final.odb with its wires                   4,373 (0 violations after its first pass)
   the same, after an empty incremental         4,373 (0 violations after its first pass)
     global route (-start_incremental and
     -end_incremental)
   the same, after remove_fillers as well       4,373 (0)

So the router keeps and makes min-area patches in a plain session, whether
it starts from routed wires or from global routes only. In the round it
starts over (2,280 to 4,556 violations after its first pass, where the
plain session on the same wires had none) and writes no patch.
Which of the round's other steps (the repairs, with sign-off's SPEF read,
or the legalization with the unchanged cells locked) makes the router start
over was not found. The round is not part of the partition's flow.

Gated-branch balance after the tree
-----------------------------------

At the clock-tree stage of r12 (placement parasitics, ss), the free-running
registers (297, behind six delay buffers) reach a mean of 3.97 ns, the slot
pointer's and the rate loop's gated branches (16 gates, 2,272 registers)
3.59 to 3.68 ns, the history rows (384 gates, 3,840 registers) 3.52 to
4.50 ns, and the hit rows (8 gates, 64 registers) 3.94 to 4.43 ns. A
scratch hook after the tree, ahead of the flow's timing repair, put a chain
of clkbuf_2, one for each 0.2 ns, ahead of each clock gate whose registers
were earlier than a target, and ahead of the free registers' tree, the
target being the branch mean below which 95% of the gated registers lie
(4.40 ns); the SDC was read again after it so that the budgets count from
the new mean. From r12's placement (with the slot budget below):

.. code-block:: text

                                  r12 (stock tree)           balanced
   skew by the tree stage's       3.52 to 4.51 ns (0.99)     4.15 to 4.51 ns (0.36);
     estimate                                                805 buffers at 364 of 408 gates
   after the tree's repair        setup -0.19, hold +0.14    setup -0.25, hold -0.03
   global route, before repair    -1.227 ns, 1,203 endpoints, TNS -585
                                                             -1.164 ns, 1,128, TNS -425
   global route, after repair     -0.369 ns, 68, TNS -6.1    -0.508 ns, 595, TNS -81.0

The worst paths stay the running-sum and threshold updates, whose launch
registers moved with the target, and ten times as many endpoints fail
after the repair. Judged at global routing and not routed; not in the flow.

The slot budget at 11.0 ns
--------------------------

``dig_valid`` and ``dig_slot`` reach all four partitions from one pin set
at the south centre. In r12 they arrive at the partition's pins at 10.0 ns
by its budget, and the partition takes them through its input buffer (a
hold delay cell) and a buf_2 that drives about 650 um, with ten antenna
diodes, to the input registers near its middle (1.11 ns of data path, and
0.89 ns of setup time at a 0.64 ns slew), with 0.61 ns to spare. On the
routed top of run r17 the path to ``u_stripe3`` arrives at 10.17 ns. The
func budget of the ``slot`` group was raised to 11.0 ns, so that the
partition's flow drives its side harder and the top gets the ns that its
3 mm routes need. From r12's floorplan (placement, tree, global and
detailed routes, stock tree), six threads:

.. code-block:: text

                                    r12 (10.0)              11.0
   global route, after repair       -0.369 ns, 68, -6.1     -0.220 ns, 62 endpoints, TNS -5.2
   flow's estimate at 6_finish      -0.20, TNS -1.43        -0.09, TNS -0.37
   router violations                0                       0 (after 23 passes and the antenna rounds)
   dig_valid to its register        input buffer 0.35,      input buffer 0.38, buf_6 0.39 ns,
     (sign-off's SPEF, ss)          buf_2 0.72 ns,          setup 0.71 ns at a 0.21 ns slew;
                                    setup 0.89 ns           the path is 0.49 ns shorter

Sign-off's layout and timing groups on it (``signoff run --only routing,
antenna,parasitics,slack,clocks,electrical,drc,lvs,sdc``):

.. code-block:: text

   slack       setup/func/ss -0.416 ns, u_input/slot[1] to g_lane[5].u_boxcar/g_slot[5].stored[12];
               181 of 13,354 endpoints miss, by 18.87 ns in all (r12: -0.334 ns, 139, 13.49);
               hold +0.124 ns at ff; setup at ff +1.335 ns, on the sample ports' budget
   electrical  4 slew pins at ss (g_lane[4].u_history/_635_/C, 1.534 ns against 1.5); capacitance none
   clocks      port skew 0.495 ns against 0.3 (u_hit/g_row[6].row[3] at 4.598 ns, mean 4.103)
   routing, antenna, parasitics, drc, lvs, sdc   pass

The sample ports' path inside the partition is 0.49 ns shorter, so the
top's paths to it gain that much against the partition's timing view. The
partition's own worst setup is 0.08 ns worse than r12's, on the same family
of paths (the registered slot's fan-out to the running sums), whose slack
moves by that much from one placement to the next: the flow's estimate and
sign-off differ here by 0.33 ns, in r12 by 0.13. The budget is in the flow
after run r23; the top has not been built on this partition.
