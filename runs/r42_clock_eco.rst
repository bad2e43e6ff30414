Clock balance in the top's ECO rounds, and the clock report on sign-off's extraction
=====================================================================================

What was run
------------

- Reading of run r40's final top with the clock report at both corners,
  once on the flow's ``6_final.spef`` (the report's parasitics up to this
  run) and once on sign-off's extraction of each corner.
- Trial exp44 (a clone of commit ``eb1225e`` holding run r40's build
  folders): the top's first ECO round on r40's ``5_route.odb`` up to the end
  of the new clock step, stopped there by a scratch copy of the round's
  script (not kept in the project), with four versions of the step.
- Run r42: the steps of ``make signoff`` on commit ``9ba5fca`` (branch
  ``clock-eco``) in the same clone: both top ECO rounds with the clock step
  from r40's routed top, the top's finish, its sign-off with ``--record``,
  and the scripts (scan shift, port budgets, flat timing, clock report,
  utilization). The partition and its sign-off are r40's (r35's layout).
  The clone stands outside the project's home, so sign-off's ``lock`` item
  was not applicable there.
- Trial exp45: a delay-buffer step after the swaps, on r42's first-round
  output (see Trials); not in the flow.
- Run r43: ``make signoff`` from a clean checkout of commit ``9ba5fca``
  with an empty build folder (see its section).
- Trial exp46: the partition's first ECO round on r35's routed partition
  with the same clock step (``ECO_CLOCK_TCL``), at four threads, and the
  clock report on its result with the round's own extraction; not in the
  partition's flow.

Causes
------

.. code-block:: text

   r40's final top, core_clk skew         ss      ff
   flow's 6_final.spef at both corners    0.531   0.277
   sign-off's extraction of each corner   0.539   0.224
   first ECO round's own extraction
     of r40's 5_route (before repairs)    0.536   0.222

1. The clock report read the flow's one nominal extraction at both corners,
   while sign-off, flat timing and the port budgets read sign-off's own
   extraction of each corner (maximum RC at ss, minimum at ff). The ECO
   round's extraction of the routed top agrees with sign-off's. The report
   now reads sign-off's extraction at its corner and fails when it is
   missing (seen: ``Clock check could not run: ... missing.spef is
   missing``, ``Result: FAIL``, exit status 1).
2. Every earlier attempt aimed the clock pins on estimated parasitics (the
   placement's at the tree stage, the global route's after it), and the
   routed wires moved the arrivals again by up to 0.25 ns. Nothing changed
   the tree once the wires were known.

The clock step
--------------

``flow/trig_top/clock_eco.tcl``, sourced by each of the top's two ECO rounds
through the new ``ECO_CLOCK_TCL`` hook of ``flow/common/eco.tcl``, after the
round has read its extraction and before its repairs, so that the hold
repair sees the new arrivals. A master swap keeps every pin, so the
extracted parasitics stay and STA times the swap exactly. From the root
down, each tree buffer and clock gate tries the next smaller and the next
larger master of its family; the sinks below its driver are timed again,
since a swap changes the load on that net; the swap stays if it lowers the
cost by at least 0.0005 and the pins that the cell drives keep their slew
limits (0.175 ns at ss on registers, 0.35 on tree cells and SRAM pins).
The cost is, at each corner, the skew over the report's limit plus half the
mean amount by which the sinks stand before the latest sink less the limit
and a margin, over the limit. Sinks are the clock report's: register and
SRAM clock pins at their active edge. A cell with a partition pin below it
or beside it on its net is left alone. Up to six passes run in a round.

Versions tried in exp44, each on r40's routed top by the round's extraction:

.. code-block:: text

   sinks taken             rule                              ss skew   ff skew
   every clock pin         smaller masters while all early   min 1.907 ns at ss, off the report's
                                                             sinks (33 extra pins, antenna diodes
                                                             on the tree's nets among them)
   47 of 4,597             (names escaped differently)       -
   the report's 4,597      smaller masters while all early   0.536 -> 0.468   0.222 -> 0.187
   the report's 4,597      both neighbours, cost on the net  0.536 -> 0.387   0.222 -> 0.162
                           (three passes)

The third version stopped because downsizing a leaf on a long net often
made its own registers earlier (the smaller input load sped up the net):
``clkbuf_leaf_107_core_clk_regs`` to ``clkbuf_8`` moved its capture
registers 0.053 ns earlier at ss. The fourth times the whole net and keeps
what lowers the cost, which also lets a smaller sibling hasten a late
leaf.

Run r42
-------

.. code-block:: text

   first round, by its own extraction
     before          ss 5.469 to 6.004 ns (0.536)   ff 1.995 to 2.217 (0.222)
     after 6 passes  ss 5.598 to 5.985    (0.387)   ff 2.058 to 2.204 (0.146)
                     (47 swaps)
     hold repair     ff -0.120 -> +0.150 ns; 631 cells new, resized or moved,
                     wires removed from 56 nets
     routed          0 router violations; 6 slew pins and 5 antenna nets left
   second round, on the first round's routed top
     before          ss 5.601 to 6.008 ns (0.407)   ff 2.056 to 2.191 (0.135)
     after 3 passes  ss 5.601 to 6.000    (0.399)   ff 2.058 to 2.191 (0.133)
                     (5 swaps)
     routed          0 router violations, 0 slew pins, 0 antenna nets

The routes of the changed nets moved the skew at ss by +0.020 ns after the
first round. Top sign-off (the partition's is r40's):

.. code-block:: text

   SIGNOFF OPEN trig_top (not signed off): 28 passed; open: goals
   setup  func ss +1.907 ns (r40 +2.007); tt +4.301; ff +5.004; shift ss +6.693
   hold   func ff +0.142 ns, tt +0.238, ss +0.478
   clocks port skew 0.147 ns at ss (r40 0.211), clock slew 118 ps at tt
   ir     0.963% (17.3 mV); power 129.07 mW
   route  0 router violations, antenna, DRC and LVS pass

The project's scripts on r42's layouts:

.. code-block:: text

   budgets     708 timed, 0 failing in func at ss and ff; 704 timed, 0 failing in
               shift at ss and ff
   flat        func ss +0.073 setup, +0.478 hold; func ff +5.005, +0.142;
               shift ss +6.693, +0.581; shift ff +11.366: FLAT PASS
   clock, ss   top core_clk skew 0.397 ns (5.602 to 5.999; at most 0.40): pass
               mismatch u_stripe0 -0.042, u_stripe1 -0.129, u_stripe2 -0.146,
               u_stripe3 -0.058 (at most 0.25): pass
               clk1 to capture 0.089 to 0.191 (at most 0.40): pass
   clock, ff   top core_clk skew 0.142 ns (2.056 to 2.198; at most 0.20): pass;
               mismatches -0.016 to -0.059, clk1 within 0.078: pass
               (every check of the top passes in func and shift at both corners)
   partition   skew 0.610 ns at ss, 0.220 at ff on sign-off's extraction
               (0.592 and 0.243 on the flow's): FAIL, unchanged layout
   scan shift  pixel_stripe and trig_top pass
   utilization top 21.0% at the start against 44%: FAIL; 28.4% at the end

The top's skew at ss passes with 0.003 ns to spare; the earliest sinks are
the SRAMs' write clocks ``clk0`` on one leaf (``clkbuf_leaf_49_core_clk_regs``,
whose smaller masters break its registers' slew limit) and the west read
data capture registers, and the latest ``u_buffer1``'s column branch 2.
The partitions now stand 0.04 to 0.15 ns before the top's registers at ss,
since the swaps delayed the top's early groups and left the partition pins
alone; the limit is 0.25.

Trials
------

Trial exp45 added a delay-buffer step after the swaps for the earliest
groups that no swap can delay (a buffer at the leaf's input or at the SRAM
pin, its lost wire delay added back, since an inserted pin has no place in
the parent net's extracted parasitics). Run on r42's first-round output it
kept no buffer, and after each trial the arrivals below the net no longer
matched those before it by up to 0.045 ns: a pin taken off a net and put
back loses its extracted wire in STA, so trials by insertion cannot be
undone on extracted parasitics. Not in the flow.

Trial exp46 ran the same clock step in the partition's first ECO round on
r35's routed partition (the partition's rounds otherwise as in its flow,
with their sizing-only setup repair):

.. code-block:: text

   round's extraction, before    ss 2.984 to 3.591 ns (0.607)   ff 1.065 to 1.284 (0.219)
   after 6 passes (32 swaps)     ss 3.126 to 3.558    (0.432)   ff 1.108 to 1.275 (0.168)
   clock step                    2,611 s
   worst setup by the round      -0.122 ns at the start, -0.124 after the swaps,
                                 +0.093 after its setup repair, -0.061 after routing
   hold by the round             +0.150 ns at ff after its repair, +0.146 after routing
   routed                        0 router violations, 0 antenna nets after two rounds
   clock report on the result    ss 0.438 ns (3.137 to 3.575): FAIL; ff 0.166: pass
   (the round's own extraction)

The round's setup figure is taken on the flow's constraints and extraction,
where the same layout before the round gave -0.122 ns against sign-off's
+0.0005, so the partition's sign-off setup after the round is not known;
no sign-off was run on it. With the partition changed, the top must be
built again on its new views, which did not fit in the session; a second
round and that rebuild are the next step on the partition's skew.

Run r43: a clean checkout of r42's flow
---------------------------------------

``make signoff`` from a fresh clone of commit ``9ba5fca`` with an empty
build folder (about 230 min, beside the trials above). Both levels'
``6_final.odb``, ``6_final.def`` and ``6_final.v`` came out identical byte
for byte to r42's top and r35's partition, and the top's ECO rounds printed
r42's clock-balance figures line for line:

.. code-block:: text

   SIGNOFF PASS pixel_stripe: 28 passed
   SIGNOFF OPEN trig_top (not signed off): 29 passed; open: goals
     (record passed: that commit holds r40's recorded figures, and r42's are
     within their tolerances)
   four-state  pass, 24 triggers, 506 readout words
   scan shift  pixel_stripe and trig_top pass
   budgets     0 failing in func and shift at ss and ff
   flat        FLAT PASS in all four sessions
   clock       top skew 0.397 ns at ss, 0.142 at ff: pass in every mode and corner;
               partition 0.610 and 0.220: FAIL
   utilization top 21.0% at the start: FAIL; 28.4% at the end
   make signoff exit status 2 (the partition's clock report and the top's
   utilization)

