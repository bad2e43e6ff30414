Aims of the top's clock pins: all registers' mean, SRAM clk0 and active edges
==============================================================================

What was run
------------

- Reading of run r38's final top (clock report parasitics, ss and ff): the
  arrival of every top sink, grouped by instance and by the tree net that
  drives it, with a script in a scratch folder that loads the design as the
  clock report does (not kept in the project).
- Trials exp40 and exp41: the top's clock tree and global route stages of
  the branch's first change on run r38's placement, in clones holding r38's
  build folder; exp41 added the longer reach for late branches.
- Trial exp42: the clock tree stage after a refactor of the delay loops
  (commit ``6eb7dce``) on r38's placement.
- Run r39: the steps of ``make signoff`` on commit ``5bea609`` in a fresh
  clone holding run r38's build folders (partition build and sign-off, top
  placement): the top from its clock tree onwards, its sign-off with
  ``--record``, and the scripts. A first start on commit ``e3d189d`` was
  stopped during its global route (see Causes); nothing of it was kept.
- Run r40: the same steps on commit ``50dc79f`` (arrivals at the active
  edge) with the same folders.

Causes read on run r38
----------------------

.. code-block:: text

   core_clk sinks at ss (clock report parasitics)   min 5.221  max 6.146  skew 0.925
   free registers beside the west SRAMs (read data)  5.22 to 5.41
   gated branches  u_matcher2 5.93, u_buffer2 5.88, u_matcher0 5.78, u_buffer1 5.44
   SRAM clk0       u_buffer3 5.336, u_buffer0 5.535, u_buffer1 5.971, u_buffer2 6.146
   registers' mean: free only (the flow's block target) 5.47 on the global
                    route; all registers (the clock report's) 5.739 by flat timing

1. The block pass aimed each partition pin at the free registers' mean less
   the model's insertion, while the clock report compares a partition's
   registers with the mean of all the top's registers, free and gated, which
   came out about 0.1 ns later. All four partitions were early (-0.105 to
   -0.270 ns), and ``u_stripe3`` had no later net within reach.
2. The SRAMs' write clocks ``clk0`` were not aimed at all: the tree builder
   hung them behind chains of its delay buffers, and the latest of them was
   the top's latest sink.
3. The free registers that capture the west SRAMs' read data, and their
   ``clk1`` pins that follow them, sat 0.2 to 0.4 ns before the free
   registers' mean; nothing delayed early leaves.
4. ``u_matcher2``'s and ``u_buffer2``'s gated branches stayed 0.16 to 0.31 ns
   late on the global route because no earlier tree net stood within 400 um
   of their gates.

Causes found during the runs
----------------------------

- The first start of r39 hung ``u_buffer1``'s ``clk0`` on a free leaf whose
  registers then stood above ``mend_slew``'s limit; ``mend_slew`` found no
  other net of their arrival within reach and gave each of 20 registers a
  ``clkbuf_16``, one after the other, since each buffer loaded the net more.
  The block pass now holds a move's registers to ``mend_slew``'s limit.
- Trial exp40 showed ``mend_slew`` moving registers onto the nets between a
  new delay buffer and its leaf and onto the macro tree's leaves, up to
  1.3 ns earlier (a ``u_timebase`` register at 4.285 ns where its leaf
  stood at 5.6); ``mend_slew`` now takes only nets within the tolerance of
  the register's own arrival.
- On r39's final top the clock report put ``u_buffer1``'s and
  ``u_buffer2``'s ``clk0`` at 5.235 ns at ss, the top's earliest sinks,
  where the flow had aimed them on time. The report, like sign-off's
  procedures, takes an SRAM clock pin at its active edge, the fall; the
  flow took every pin at the rise. Behind the tree builder's chain of delay
  buffers, with edges up to 0.71 ns slow, the rise reached ``u_buffer2``'s
  ``clk0`` at 5.775 ns and the fall at 5.235. Run r40 times each pin at its
  active edge.

Trials
------

.. code-block:: text

   global route, ss, flow parasitics     gated branches          partitions (vs target)
   r38   (400 um reach)                  -0.142 .. +0.312 ns     -0.332 .. +0.134 (free mean)
   exp40 (aims, delays, 400 um)          -0.131 .. +0.295        -0.039 .. +0.127 (all mean)
   exp41 (r38's aims, 1000 um late)      -0.141 .. +0.183        not changed
   r39   (both)                          -0.180 .. +0.238        -0.041 .. +0.167 (all mean)
   r40   (both, active edges)            worst 0.199 off         +0.018 .. +0.151 (all mean)

Trial exp42 wrote ``4_cts.odb`` identical byte for byte to r39's.

Run r39
-------

The partition is r38's (r35's layout); its sign-off is r38's. Top:

.. code-block:: text

   SIGNOFF OPEN trig_top (not signed off): 28 passed; open: goals
   setup  func ss +2.136 ns (r38 +1.436), dig_slot[0] into u_stripe0; tt +4.297; ff +5.003
   hold   func ff +0.136 ns (r38 +0.141), tt +0.215, ss +0.470
   clocks port skew 0.225 ns at ss (r38 0.286), clock slew 119 ps at tt
   ir     VDD 0.964%, VSS 0.895%; power 129.17 mW
   route  0 router violations after the ECO rounds, antenna, DRC and LVS pass

The project's scripts on r39's layouts:

.. code-block:: text

   budgets     708 timed, 0 failing in func at ss and ff; 704 timed, 0 failing in shift
   flat        func ss +0.073 setup, +0.470 hold; func ff +5.005, +0.136;
               shift ss +6.591, +0.470; shift ff +11.379, +0.136: FLAT PASS
   clock, ss   core_clk skew 0.719 ns (r38 0.925; at most 0.40): FAIL, min 5.235
               (u_buffer1/u_buffer2 clk0, at the fall), max 5.954
               mismatch u_stripe0 -0.002, u_stripe1 -0.092, u_stripe2 -0.093,
               u_stripe3 -0.003 (r38 down to -0.270; at most 0.25): pass
               clk1 to capture 0.157 to 0.171 (at most 0.40): pass
   clock, ff   core_clk skew 0.241 ns (r38 0.396; at most 0.20): FAIL;
               mismatches within 0.044, clk1 within 0.085: pass
   partition   skew 0.592 ns at ss, 0.243 at ff: FAIL (unchanged layout)
   scan shift  pixel_stripe and trig_top pass
   utilization top 21.0% at the start against 44%: FAIL; 28.5% at the end

Run r40
-------

The partition is r38's, as in r39. Top:

.. code-block:: text

   SIGNOFF OPEN trig_top (not signed off): 28 passed; open: goals
   setup  func ss +2.007 ns, u_buffer3/write_address[0] to column_occupied[14];
          tt +4.347; ff +5.034; shift ss +6.692
   hold   func ff +0.142 ns, tt +0.192, ss +0.445
   clocks port skew 0.211 ns at ss, clock slew 118 ps at tt
   ir     VDD 0.965%, VSS 0.895%; power 129.21 mW
   route  0 router violations after the ECO rounds (the first round's route
          left 6 slew pins, which the second round's driver sizing took);
          antenna, DRC and LVS pass

The project's scripts on r40's layouts:

.. code-block:: text

   budgets     708 timed, 0 failing in func at ss and ff; 704 timed, 0 failing in
               shift at ss and ff; func ss worst dig_sample[35] 5.977 ns against 8.5
   flat        func ss +0.073 setup, +0.445 hold; func ff +5.034, +0.141;
               shift ss +6.692, +0.445; shift ff +11.365, +0.141: FLAT PASS
   clock, ss   core_clk skew 0.531 ns (r39 0.719, r38 0.925; at most 0.40): FAIL,
               min 5.384, max 5.914; SRAM clk0 5.542 to 5.580
               mismatch u_stripe0 +0.042, u_stripe1 -0.045, u_stripe2 -0.063,
               u_stripe3 +0.026 (at most 0.25): pass
               clk1 to capture 0.157 to 0.179 (at most 0.40): pass
   clock, ff   core_clk skew 0.277 ns (r39 0.241, r38 0.396; at most 0.20): FAIL,
               min 2.084, max 2.361; mismatches within 0.033, clk1 within 0.083: pass
   partition   skew 0.592 ns at ss, 0.243 at ff: FAIL (unchanged layout)
   scan shift  pixel_stripe and trig_top pass
   utilization top 21.0% at the start against 44%: FAIL; 28.3% at the end

What limits the top's skew now, read on r40's layout at ss with the clock
report's parasitics: the earliest sinks are ``u_buffer1``'s column branches
0 and 3 (5.38 to 5.47 ns) and the latest ``u_buffer2``'s four column
branches (5.82 to 5.91) and the free registers of ``u_bank`` (up to 5.905);
``u_matcher2``, the latest branch of r38, now stands at 5.56. At ff the
latest are ``u_bank``'s free registers (2.361) and the earliest again
``u_buffer1``'s column 0 (2.084). On r40's global route ``u_buffer1``'s
column 0 stood 0.138 ns early and ``u_buffer2``'s four 0.124 to 0.139 ns
late, with no better net within reach, and delay buffers go in only at the
tree stage, where the placement's parasitics had put ``u_buffer1``'s column
0 at +0.020 ns, within the tolerance: in the global route's incremental
session an inserted buffer stops the parasitics estimate (EST-0104, run
r37). The
free registers' leaves are delayed when early but never moved when late.
These are the next causes to work on; no run has tried them.

Run r41: a clean checkout of r40's flow
---------------------------------------

``make signoff`` from a fresh clone of commit ``50dc79f`` with an empty
build folder. Both levels' ``6_final.odb``, ``6_final.def`` and
``6_final.v`` came out identical byte for byte to r40's top and r35's
partition (so do the top's placement, tree and global route), and every
figure is r40's:

.. code-block:: text

   SIGNOFF PASS pixel_stripe: 28 passed
   SIGNOFF FAIL trig_top (not signed off): 28 passed; failed: record; open: goals
     fail setup_slack_ns: 2.0067, recorded as 1.4361 (within 0.267)
     fail excepted_endpoints: 692, recorded as 698 (within 0.02)
   four-state  pass, 24 triggers, 506 readout words
   scan shift  pixel_stripe and trig_top pass
   budgets     0 failing in func and shift at ss and ff
   flat        FLAT PASS in all four sessions, func ss +0.073 ns
   clock       top skew 0.531 ns at ss, 0.277 at ff: FAIL; partition 0.592: FAIL;
               mismatches +0.042, -0.045, -0.063, +0.026: pass
   utilization top 21.0% at the start: FAIL

The ``record`` check failed because commit ``50dc79f`` still held run r38's
recorded figures; r40's run recorded the new ones, which the next commit
holds and which equal r41's.

Trial exp43: delay buffers on the global route
----------------------------------------------

``global_route_post.tcl`` of commit ``e277fcb`` with the three delay passes
added after the block pass, on run r40's tree (r40's clone, ``make`` of
``5_1_grt.odb``; not on ``main``):

- As written, the first ``insert_buffer`` inside the incremental route
  stopped with ``EST-0104`` (inconsistent parasitics state), as in run r37.
- With ``estimate_parasitics -placement`` before each ``insert_buffer``
  (the next ``update`` routes the new nets and estimates on the global
  route again), the passes ran on the global route's parasitics: 26 delay
  buffers were kept, among them ``u_buffer1``'s column branches 0 and 3
  (-0.139 and -0.132 ns to +0.049 and +0.058), ``u_matcher0`` (-0.204 to
  -0.015), five readout branches and 15 free leaves.
- The stage then stopped: the last incremental route ended congested
  (GRT-0115), and the estimate after it failed with ``EST-0005`` (run
  global_route before estimating parasitics for global routing). Nothing
  after the global route ran, so the trial gives no sign-off figure.

This is the next step on the top's skew: a buffer inserted on the global
route's parasitics can be kept, and the incremental route's congestion at
the end has to be dealt with first.
