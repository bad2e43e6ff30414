Clean checkout, block clock taps, global-route taps and scan wires
==================================================================

What was run
------------

- Run r35: ``make signoff`` from a fresh clone of commit ``c78072b`` with an
  empty build folder, 05:13 to 08:43 UTC (3 h 30 min), other runs beside it.
- Probes on run r34's layouts (in r33's clone, scratch scripts, not
  committed): flat timing's register arrivals by level, the worst scan-port
  paths of the west pair, the SRAM read and address paths with the SRAM's
  ``clk1`` moved, the partition's clock root slew under its own SDC, and the
  gated branches' offsets on r33's global route.
- Run r36 (branch ``clock-blocks``): ``make signoff`` on commit ``9137c66``
  in a clone holding run r33's partition build; the partition's views were
  written again and the top ran from synthesis.
- Run r37 (branch ``clock-blocks``): ``make signoff`` on commit ``5faab57``
  the same way, from 07:44 UTC; it stopped at 09:15 in the top's first ECO
  round (below). Two earlier tries on ``d575ab1`` and ``096f4f1`` stopped in
  the global-route stage with EST-0104 and were started again from an
  empty top.
- After r37, ``main`` takes only the clock report's new partition check
  (commits ``55459a1`` and ``2d3fc58``), which ran on r35's layouts: make
  flat-timing, make clock-report and make clock-report-selftest in r35's
  clone after pulling ``2d3fc58``.

Run r35: the landed commit from a clean checkout
------------------------------------------------

The partition's DEF, netlist and database are run r33's byte for byte; its
SPEF differs in the date line and its GDS in the BGNLIB and BGNSTR dates
alone (record by record). The top's DEF, netlist and database are run r34's
byte for byte. Sign-off:

.. code-block:: text

   SIGNOFF PASS pixel_stripe: 28 passed
   SIGNOFF OPEN trig_top (not signed off): 29 passed; open: goals
   trig_top: setup_slack_ns=0.87121 hold_slack_ns=0.063033 power_mw=129.37

The project's scripts on r35's layouts, with ``c78072b``'s scripts: four-state
and scan shift pass; budgets 12 of 708 ports over in func at ss (the west
pair's scan ports, as r33), none in the other three sessions; flat timing
passes in every session (func ss +0.045 ns setup, +0.467 ns hold; func ff
+4.492, +0.063; shift ss +6.417; shift ff +11.227), the same figures as
r33; the clock report fails 9 of 11 top checks at every corner and mode and
the partition's skew; utilization fails at the top (21.0%), as before. The
make target ends with status 2 for those failures.

So ``c78072b``'s figures (runs r33 and r34) come from a clean checkout.

Probes on run r34's layouts
---------------------------

Partition arrivals. The clock report counted a partition's arrival as the
top's arrival at its clock pin plus the partition's own mean insertion
(3.207 ns at ss). Flat timing of the linked design, with sign-off's SPEF of
both levels, gives the registers' mean arrival by level (ns):

.. code-block:: text

              top    u_stripe0  u_stripe1  u_stripe2  u_stripe3
   func ss    5.662  5.560      5.941      5.536      5.761
   func ff    2.065  2.024      2.163      1.996      2.090

against the clock report's 0.364 to 0.930 ns late at ss. The partition's
own SDC drives its clock port from a ``buf_2`` (0.73 ns of slew at its root
buffers at ss, flow extraction), which the top's tree does not; the model's
``max_clock_tree_path`` (2.653 ns) has no such drive. Only ``u_stripe1``,
behind one delay buffer more than ``u_stripe0`` on the same leaf, was off:
+0.279 ns at ss against 0.25.

SRAM read clock. The four ``clk1`` pins hung on one leaf across 1.1 mm of
the south strip. The SRAM latches its address on the falling edge and its
read data reach the capture registers half a cycle later; with sign-off's
SPEF the address paths had 8.09 ns of setup slack and the read paths 3.01.

Scan wires. ``u_stripe0/scan_out[2]`` to ``scan_out[2]`` ran through 14
buffers (buf_4 from placement's repair alternating with buf_6 to buf_16
from long-wire buffering), 6.04 ns at ss, with 3.85 ns of slack against the
top's own scan budget, so nothing had timed it against the partition's.

Gated branches. At the end of r33's passes after the tree the gated
branches stood -0.444 to +0.595 ns off the free registers' mean by the
placement estimate, since no tree net of the right arrival was within
reach of some gates; on r33's global route they stood -0.494 to +0.406 ns
off (u_buffer1's columns early, the readout's and the matchers' branches
late), and sign-off's extraction of r34 agreed (branch means 5.05 to
5.98 ns against 5.66). The free registers alone spread 0.60 ns (5.25 to
5.85 ns at ss).

Changes on the branch
---------------------

- ``9137c66``: the block pass in ``cts_post.tcl`` (partition pins by the
  model's insertion, SRAM ``clk1`` by its capture registers), the top's tree
  rebuilt when its hooks change, the flow's timing of the partitions' scan
  wires against the func scan budget (``trig_top_flow.sdc``: a path delay
  from each partition scan output to the ports, the ports that feed the
  scan inputs an input delay of the budget plus the uncertainty), and the
  clock report's partition check from flat timing's register arrivals.
- ``8c625fd`` to ``5faab57``: the gate and block passes again on the global
  route's parasitics (``global_route_post.tcl``, procedures in
  ``clock_taps.tcl``), one new gate per net a pass, tree buffers allowed
  0.35 ns of slew, buffers before the gates of early branches (tree stage
  only), and hold repair in the top's ECO rounds.

In the global-route stage a resizer command after the taps stopped the
stage with EST-0104 (inconsistent parasitics state): first ``insert_buffer``
for an early branch (``d575ab1``), then the hold repair (``096f4f1``).
Neither runs there in ``5faab57``.

Run r36
-------

Partition: ``SIGNOFF PASS pixel_stripe``, 28 passed, r33's figures. The top
ran from synthesis with the block pass and the flow's scan timing, without
the global-route taps and with no hold repair in the ECO rounds.

.. code-block:: text

   SIGNOFF FAIL trig_top (not signed off): 27 passed; failed: slack, record; open: goals
     fail hold/func/ff_n40C_1v95: -0.02919 ns, u_buffer3/g_column[3].column_occupied[2]
          to u_buffer3/g_column[1].column_occupied[2] SCD; 6 of 9973 endpoints miss
     fail hold/func/tt_025C_1v80: -0.009786 ns; 2 endpoints (the same in shift)
     record: setup_slack_ns 1.5098 against the recorded 0.87121,
             excepted_endpoints 698 against 682

Setup +1.510 ns at ss (r34 +0.871), power 129.05 mW. The block pass at the
tree moved ``u_stripe1`` (+0.242 to -0.077 ns by the estimate),
``u_stripe2`` (-0.279 to +0.079) and the four ``clk1`` pins (+1.19 to +1.86
to +0.06 to +0.11).

Scripts on r36's layouts:

.. code-block:: text

   budgets      func ss: 708 timed, 0 failing (u_stripe0 scan_out 5.526 ns against 6.0,
                scan_in 4.706; r33 7.038 and 12 over); func ff, shift ss and ff pass
   flat         func ss +0.053 setup, +0.235 hold: pass; shift ss +6.484: pass
                func ff and shift ff: hold -0.019 ns on 4 endpoints: FAIL
   clock, ss    top core_clk skew 0.857 ns (r33 1.689); mismatch u_stripe0 -0.078,
                u_stripe1 -0.182, u_stripe2 +0.291 (FAIL), u_stripe3 -0.098;
                clk1 to capture 0.042, 0.036, 0.154, 0.154 (r33 1.031 to 1.478)
   clock, ff    top skew 0.544 ns against 0.20; mismatches and clk1 pass
   partition    skew 0.592 ns at ss, 0.243 at ff: FAIL (unchanged)
   four-state, scan shift: pass; utilization: top 21.0% FAIL, partition 49.7% pass

The scan wires' budget is met at the cost of no other figure. The hold
misses come from branches that the estimate put within the tolerance and
that the extraction put apart; ``u_stripe2``'s pin moved on the placement
estimate and came out 0.29 ns late.

Run r37
-------

The tree stage's passes ended with the branches up to +0.602 ns off by the
placement estimate (``u_matcher2``; 24 of 27 within 0.15) and moved
``u_stripe1``, ``u_stripe2`` and the four ``clk1`` pins as r36 did. The
global-route passes took the branches to -0.142 to +0.312 ns by the global
route's estimate (r33's tree there: -0.494 to +0.406) and moved no block
pin. The stage ended at +0.01 ns setup and -0.02 ns hold by its estimate.
Detailed routing and the three antenna rounds ended with no violation.

The first ECO round then stopped:

.. code-block:: text

   ECO start        slow setup -0.389 hold 0.205  fast setup 3.005 hold -0.040  slew 11
   ECO repair_hold  [WARNING RSZ-0064] Unable to repair all hold checks within margin;
                    final: 0 buffers kept, fast hold -0.012 by its estimate
   ECO detailed_route  fast hold -0.040, 0 router violations, 2 antenna nets
   repair_antennas_1   2 diodes; detailed_route: [ERROR DRT-0352] Input route guides
                       are congested.

The hold repair inserted and took back buffers in every pass (worst
endpoint ``u_buffer2/count[9]`` SCD, a scan path); the flow's SDC leaves
``scan_en`` free, and its worst setup, -0.389 ns, is the scan enable's bound
into ``u_port``'s registers, which sign-off's modes do not see (the ECO's
comment on run r31's trial). Whether that setup miss is what makes the
repair take its buffers back was not tested. Repair with
``-allow_setup_violations`` and a detailed route that accepts the antenna
round's guides are the next trials; r37 gave no sign-off figure.

What main takes
---------------

The flow on ``main`` stays ``c78072b``'s, whose layouts r35 rebuilt from a
clean checkout. The branch's scan-wire timing met every partition budget
and its block taps brought the SRAMs' ``clk1`` within 0.16 ns of their
capture registers and the top's skew from 1.689 to 0.857 ns at ss (r36),
but no run of the branch has been signed off: r36 misses hold, r37 did not
finish. The clock report's partition check does not depend on the flow and
is on ``main``; on r35's layouts:

.. code-block:: text

   flat timing   func ss +0.045 ns setup, +0.467 hold; func ff +4.492, +0.063;
                 shift ss +6.417; shift ff +11.227: FLAT PASS (r33's figures)
   clock, ss     top core_clk skew 1.689 ns FAIL; port_clk 0.014; mismatch
                 u_stripe0 -0.102, u_stripe1 +0.279 (FAIL), u_stripe2 -0.126,
                 u_stripe3 +0.099; clk1 to capture 1.031 to 1.478 FAIL;
                 6 of 11 checks fail (9 with the old partition check)
   clock, ff     top skew 0.796 FAIL; mismatches -0.069 to +0.099, pass;
                 clk1 to capture 0.450 to 0.671 FAIL; 5 of 11 fail
   partition     skew 0.592 ns at ss, 0.243 at ff: FAIL
   self-test     every check of both levels fails on the tightened limits; the
                 top's report stops on an arrivals line that does not parse
