Trials: the partition's decode stage, its clock tree, and the top's antenna rounds
===================================================================================

What was run
------------

- ``make signoff`` in a fresh clone of commit ``341e9a8`` from 12:56 UTC, with
  one local change that is not committed: ``MAX_REPAIR_ANTENNAS_ITER_DRT`` is
  empty in ``flow/trig_top/config.mk``, so the top gets no antenna round
  after detailed routing. Run r25 shows why (below): the flow's round routes
  the whole top again and had not finished after two hours. The partition
  and the top up to their global routes are run r25's again (same metrics
  at every stage, eight threads for the routes), so the top's first detailed
  route is r25's as well.
- Beside it, on scratch copies: the partition with a registered slot decode
  (branch ``decode-stage``, two versions), four clock-tree options on the
  partition's placement, and the top's antenna round in a session of its
  own, started from a saved copy of r25's first route.

The partition's decode stage
----------------------------

Run r25 read the partition's failing paths as starting at the registered
``dig_valid`` and ``dig_slot``. The branch ``decode-stage`` registers the
slot decode one cycle ahead of the running sums (slot enables, the 48 row
enables, a one-hot select of the old sum, the fill state), with the samples
one cycle later, and the top's timebase one cycle later to match. The
trigger latency becomes 10 or 11 cycles (the interface note's "Trigger"
section on the branch), which is the limit. A second version also reads the
replaced history word in the decode cycle and registers it (80 flops). The
branch has the RTL, the plan, the reference model and bench for the new
latency, and cases R5-1 to R5-7 of the design review. On the second
version the bench passes its 12 runs, with ``trigger_latency_cycles 11`` and
``frame_cycles 8``, coverage is 534 of 536 lines, and 30 of 30 and 19 of 20
mutants are killed at the top and 29 of 30 and 19 of 20 in the partition
(the survivors are the ones that the verification note lists).

The partition alone was built from each version in scratch clones (six
threads), against ``main`` in the clean run:

.. code-block:: text

                            main (r25 again)     decode stage          decode stage and
                                                                       history read
   flops (Yosys)            6,473                6,631                 6,711
   global route, setup      -0.489 (264)         -0.403 (81)           -0.411 (61), repair's own
   ns (endpoints)                                                      estimate -0.035 before the
                                                                       incremental route
   global route, hold       +0.122               -0.095 (3)            -0.537 (44)
   after global route       387 diodes           -                     GRT-0232 in the antenna
                                                                       repair's incremental route
   flow's finish, setup     -0.240 (63),         -0.627 (82),          not reached
                            TNS -3.80            TNS -19.39
   flow's finish, hold      +0.089               -0.088 (3)
   slew, capacitance        2, 1                 24, 3

The worst paths show why. With the decode registered, the worst path of the
first version starts at ``u_pointer/row_enable[8]`` and runs through the
history read multiplexer (a22o, a221oi, nand4 with 1.67 ns slew, or4, about
4.5 ns) and the running-sum adder (about 5.5 ns) into the sum register: the
decode was not the long part. Its launch clock arrives 0.56 ns after the
capture register's gated clock. The second version's worst path starts at
``u_pointer/sum_select[7]`` (112 loads, 1.41 ns clock-to-output, three
buffers) into the same adder, launched 0.74 ns after its capture clock, and
its hold misses are the sample registers into the history rows, whose row
clocks arrive 1.7 ns after the sample registers' clock. Neither version
beats ``main`` after routing, and each takes the latency budget's last
cycle, so the branch is not on ``main``.

The partition's clock tree
--------------------------

The tree puts every one of the 392 small row gates (384 history rows of ten
flops and 8 hit rows of eight) behind three clock buffers (``CTS-0018 Created 3 clock buffers``, 392
times) and balances the free registers against the gated branches as a
whole, so the free registers are clocked later than the slot-gated sums
that they feed and earlier than the row-gated history words. Scratch tree
runs on the placed partition, with placement parasitics before any repair:

.. code-block:: text

   placement       option                        setup WNS   setup TNS   hold WNS
   decode stage    (flow's)                      -0.68       -105.96     -4.25
                   -balance_levels               the same figures
                   -sink_clustering_size 30,     -0.82       -113.84     -4.36
                   max diameter 100
                   -no_insertion_delay           +0.42       0.00        -4.14
   main            (flow's)                      -2.95       -1,206.74   -4.43
                   -no_insertion_delay           -2.47       -129.68     -3.62

After the flow's repair in the tree stage on ``main``'s placement,
``-no_insertion_delay`` ends at -0.567 ns setup (62 endpoints, all the input
register's paths from the pins, such as ``dig_slot[1]``) and +0.14 ns hold
with 1,310 hold buffers, against the flow's -0.16 ns and +0.08 ns with
1,977: the free registers then clock early enough for the internal paths
and too early for the pins' budgets. It is not in the flow. The next lead is
the tree itself: the small row gates need no buffers behind them, and the
input registers and the rest of the free registers need different
latencies.

The partition's tree on the slot clocks only
--------------------------------------------

The tree was then built on ``core_clk`` and the 16 slot clocks alone
(``clock_tree_synthesis -clk_nets``), so that each of the 392 row gates
drives its flops directly, on ``main``'s placed partition, and the flow's
tree stage and global route were run on it in a scratch folder (four and six
threads):

.. code-block:: text

                                         flow's tree          tree on the slot clocks
   clock buffers behind the row gates    3 x 392              none
   tree stage, before its repair         1,456 setup          585 setup endpoints
                                         endpoints
   tree stage, after its repair          setup -0.16 ns,      setup -0.070 ns, hold +0.15 ns,
                                         hold +0.08 ns,       1,918 hold buffers, 38 cells
                                         1,977 hold buffers,  resized and 13 buffers for setup
                                         284 resized, 74
                                         buffers for setup
   global route, setup                   -0.489 ns (264),     -0.147 ns (16), TNS -1.17 ns
                                         TNS -29.94 ns
   global route, hold                    +0.122 ns            +0.146 ns
   global route, slew and capacitance    0, 0                 0, 0

The same scratch partition was then routed (first route 0 violations, one
antenna round of 26 diodes, 0 after it), finished by the flow and given to
``signoff run signoff/pixel_stripe.toml`` in a clone of ``main`` that holds
it:

.. code-block:: text

   SIGNOFF FAIL pixel_stripe (not signed off): 24 passed; failed: clocks, record;
     open: slack, electrical
   slack       setup/func/ss -0.19996 ns, u_pointer/g_state[5].stored_pointer[1] to
               g_lane[3].u_boxcar/sum[12]; 21 of 13,354 endpoints miss, by 1.391 ns in all
               (r25: -0.547 ns, 279, 40.21); hold +0.130 ns
   electrical  11 slew pins at ss (u_rate/_06470_/A, 1.678 ns), 2 capacitance pins
   clocks      port skew 0.739 ns at ss against 0.3 (103 of 288 port registers over; r25
               0.254); clock slew at tt 330 ps against 150 on 3,600 of 6,473 clock pins
               (g_lane[2].u_history/g_row[45].word[0]/CLK)
   routing, drc, lvs, antenna: pass; power 18.57 mW (r25: 20.31)

The flow's own figures after its finish were +0.054 ns setup with no
failing endpoint and +0.122 ns hold. So the tree on the slot clocks removes
most of the setup miss, and the row gates, which now drive their ten flops
without a buffer, give those flops 330 ps of clock slew and the free and
gated port registers a wider spread. The change was taken out of the flow
again (commit ``ae7b607``, after ``8504685``): the clocks group passed
before it. One buffer behind each row gate, placed among its flops, is the
next attempt. The hook that made the tree stopped when it did not find
``core_clk`` and 16 slot clocks (on the top's placed database, which has
none, it stopped with "1 found").

The top's antenna violations after its first route
--------------------------------------------------

The first detailed route of r25's top was run again from its global routes
(eight threads, about an hour beside other runs, no violations after 22
passes, the same counts at every pass) and saved before any antenna repair. ``check_antennas`` on it
finds 157 nets and 207 pins over the rule, where the check after global
routing had left 13 nets: 135 of the pins on met3, 31 on met2, 30 on met1
and 13 on met4. By the first pin of each net: 53 logic gates, 45 buffers, 33
flip-flops, 15 SRAM inputs (``din0``, ``wmask0``, ``addr0``, ``web0``,
``csb0``) and 11 partition inputs.

The flow's repair on it inserts 456 diodes. The movement summary's 231
cells are diodes, and no cell that was already placed moves (a probe that
lists every location before and after). 394 diodes stand in the strip and
band and 62 below the SRAMs' top edge, and seven of them at the mouth of the
``u_buffer0``/``u_buffer1`` pair channel, so run r25's record overstates
the diodes' share there. Its own reroute then stuck at that mouth.

The same round in a session of its own, started from the saved route (six
threads): the router keeps the wires that the diodes leave alone.

.. code-block:: text

                                  flow's round (r25)          round in its own session
   violations after pass 0        11,678                      3,119
   then                           5,090  4,314  1,032         510  387  127  105  103  62  60  60
                                  541 ... 28 at pass 21,      25  25  6  6  4 ... 3 from pass 18
                                  11 from pass 35             to pass 38, when it was stopped
   passes 0 to 8                  about 22 minutes            about 15 minutes
   where the rest stands          the pair channel's mouth,   the same mouth, x 1,800 to
                                  x 1,861 to 1,880 um,        1,900 um, y 650 to 750 um (met2 65,
                                  y 692 to 705 um             met1 18, met3 17, met4 3 after pass 5)

So the round is much cheaper in a session of its own, and the mouth of
that pair channel is where routing does not settle once any cell there
changes. The mouth holds about 40 long-wire buffers of ``u_buffer0`` and
``u_buffer1`` (``wire47xx``, ``wire46xx``), map counters of ``u_buffer1``
and the read pair's multiplexers within 30 um of the channel's top, over
the corner of ``u_buffer1``'s SRAM.

The clean run without the top's antenna rounds
----------------------------------------------

The partition's sign-off is r25's to the last figure: ``SIGNOFF OPEN``, 26
passed, open slack and electrical, setup -0.547 ns on 279 of 13,354
endpoints (``u_input/valid`` to ``g_lane[5].u_boxcar/g_slot[6].stored[12]``),
16 slew and 1 capacitance pins. The top's first detailed route ended with no
violation at pass 22 again (48 minutes this time), and the flow went on to
its finish with no antenna round. ``signoff run signoff/trig_top.toml``:

.. code-block:: text

   SIGNOFF FAIL trig_top (not signed off): 21 passed; failed: routing, lvs, record;
     open: antenna, slack, clocks, electrical, levels, goals
   routing     fail pending/*: nothing fails under the pending row trig_top:routing: remove the row
   lvs         fail pending/*: nothing fails under the pending row trig_top:lvs: remove the row
   drc         pass (KLayout)
   antenna     157 nets (core_reset_n on met3 at wire4909/A, 592.73 against 400, ...)
   slack       setup/func/ss -1.7474 ns, u_readout/pair_select to
               u_readout/g_entry[2].entry_word[29]; 8 of 10,016 endpoints, 8.402 ns in all;
               hold +0.042 ns at ff, +0.099 at tt
   electrical  ss: 269 slew pins (worst ANTENNA_3096/DIODE 9.775 ns), 18 capacitance pins
               (worst u_buffer3/hold5946/X 621.4 fF against 100.7)
   clocks      port skew 1.4546 ns at ss (50 of 83 port registers over), 0.819 at tt,
               0.501 at ff; clock slew at tt 627 ps on 7 of 4,638 pins
   record      setup_slack_ns -1.7474 against the recorded -0.77502

So with the SRAM abstract at its pin rows the top routes with no router
violation and its LVS and KLayout DRC are clean (r23: 212 violations and 4
LVS shorts). The failures under routing and lvs are the sign-off command
asking for those two pending rows to go.

The new worst setup path and most of the slew and capacitance pins have one
cause, read from the final database:

.. code-block:: text

   net                    driver (um)                         sinks (um)                           wire
   pair_data[29]          u_pair0/_39_ mux2_2 at 1,826, 87    u_readout/place3191 at 1,320, 5      to x 1,241 in the
                          (pair channel, near its foot)       and 11 diodes at 1,241 to 1,317      south strip
   u_readout/net3185      place3191 buf_4 at 1,320, 5          u_readout/_276_ at 2,792, 133         1,470 um east
   u_buffer3/net5940      hold5946 dlygate4sd3_1 at 3,391, 3   u_buffer3/place3852 at 2,862, 14      530 um, 621 fF,
                                                               and 11 diodes                         9.8 ns slew
   u_buffer0/net5390      hold5396 at 1,282, 3                 u_buffer0/wire4805 at 1,798, 63       516 um

Buffers that the repairs put at the foot of an SRAM column, and hold
buffers on the SRAM nets there, are legalized into the south strip (8.16 um,
three rows) up to 530 um from their sinks (the flow allows 2,000
sites and 400 rows of displacement so that they can be placed at all), and
the weak cells then drive those wires. The global route's estimate did not
see them (9 slew pins).

The SRAM edge bands blocked
---------------------------

A copy of the clean run's clone, with met1 and met2 obstructions over each
SRAM (the SRAM has pins on met3 and met4 only, and its own met1 and met2
obstructions stop 0.62 um inside its edges) added before detailed routing
and the two antenna rounds of commit ``c30c1a1``, routed the top again from
the same global routes (eight threads):

.. code-block:: text

                               clean run (no obstructions)      obstructions over the SRAMs
   first route                 0 after 22 passes, 48 min        0 after 22 passes, 32 min
   antenna nets after it       157                              154
   round 1, passes 0 to 13     3,119 ... 4 (scratch, six       3,106  667  549  298  231  214  214
                               threads, same script)            204  167  164  164  152  152  152
   where the rest stands       channel mouth                    channel mouth, x 1,800 to 1,900 um,
                                                                y 600 to 800 um, mostly met2

The obstructions take the met2 tracks at the channel's SRAM edges away
from the round, which makes the mouth worse. The copy was stopped in its
first round, and the obstructions are not in the flow.

What failed or went unchecked
-----------------------------

- The clean run is not ``make signoff`` of a committed state: its clone had
  the antenna rounds turned off by hand. Its ``record`` group fails because
  its setup figure differs from the recorded one, and the figures were not
  recorded, since no committed configuration made them.
- Neither version of the decode stage was taken through sign-off; their
  figures are the flow's own.
- The antenna round in a session of its own was stopped after 39 passes at
  3 violations, before its own antenna check, so the antenna nets left after
  one such round were not counted, and no layout after it has been through
  sign-off. Commit ``c30c1a1`` puts two such rounds into the flow; no full
  run has used it.
- The clock-tree options were judged in the tree stage only, except the
  tree on the slot clocks, whose routed scratch layout went through the
  partition's sign-off (its ``record`` group fails on the changed area,
  power and wire length, which were not recorded).
