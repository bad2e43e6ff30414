Reworked top routed to GDS
==========================

The top of run r16 again, from its floorplan, with the three changes that
run r16's reports called for (``pdn_post.tcl``, ``config.mk``): the south
strip's via stacks under the partitions' south-edge pins removed (42
stacks, 210 shapes), the repair after global routing at a ratio margin of
30, and two antenna rounds after detailed routing. Everything up to global
routing is the same as in run r16, and so are its figures there (0
overflow, +0.070 ns setup and +0.150 ns hold by the flow's estimate).

Global routing's antenna repair
-------------------------------

.. code-block:: text

   [INFO GRT-0012] Found 498 antenna violations.
   [INFO GRT-0012] Found 215 antenna violations.        (after three jumper rounds)
   [INFO GRT-0012] Found 652 antenna violations.        (the same routes at margin 30)
   [INFO GRT-0015] Inserted 2161 diodes.                 (then 875 and 464)
   [INFO ANT-0002] Found 12 net violations.

Detailed routing
----------------

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 29288.     (pass 1)
   [INFO DRT-0199]   Number of violations = 294.       (pass 64, 32.8 min)
   [INFO GRT-0012] Found 150 antenna violations.        (r16: 188)
   [INFO GRT-0015] Inserted 441 diodes.
   [INFO DRT-0199]   Number of violations = 11665.     (first pass after the diodes)
   [INFO DRT-0199]   Number of violations = 588.       (end of the route after the first round)
   [INFO ANT-0002] Found 24 net violations.
   [INFO GRT-0015] Inserted 63 diodes.
   [INFO DRT-0199]   Number of violations = 882.       (end of the route after the second round)
   [INFO ANT-0002] Found 6 net violations.

The first route's 294 violations all stand at the SRAMs' pin edges (156 on
the write-port edges, 140 on the read-port edges, as in run r16); the 29 in
the south strip are gone.

Each antenna round after routing moved the diodes' neighbours and left the
router more violations at the SRAM edges than before it: 294, then 588,
then 882, every one of them at an SRAM pin edge (468 on the write-port
edges, 414 on the read-port edges). The antenna nets fell from 150 to 24 to
6. The detailed-routing stage took 80.5 minutes on eight threads and global
routing 4.1 minutes; the GDS followed (finish, under 2 minutes).

The flow's report on the final layout (its own parasitics estimate,
``6_report.json``):

.. code-block:: text

   finish__timing__setup__ws -0.711129      (scan_mode to a reset pin through the reset's scan bypass; the
                                              flow's SDC leaves scan_mode free, sign-off's modes hold it)
   finish__timing__setup__tns -5.05166
   finish__timing__hold__ws -0.0166618
   finish__timing__drv__max_slew 160
   finish__timing__drv__max_cap 17
   finish__design__instance__count__class:antenna_cell 4004
   finish__design__die__area 4352560.0

Sign-off
--------

``signoff run signoff/trig_top.toml -j 8 --record`` on the final layout,
with the partition's run r12 (15 minutes, with the CI run beside it):

.. code-block:: text

   FAIL  slack     setup/func/ss_100C_1v60: -0.90148 ns, dig_valid to u_stripe3/dig_valid; 5 of 10013
                   endpoints miss, by 2.151 ns in all (dig_valid and dig_slot to u_stripe2 and u_stripe3)
   PASS  hold      +0.059 ns at tt, +0.068 ns at ff, +0.353 ns at ss; shift setup +6.383 ns at ss
   FAIL  routing   294 router violations (met4: 160 spacing, 110 NS Metal, 24 shorts), all at SRAM pin edges;
                   4 shorts in the extraction
   FAIL  drc       219 'm4.1 : min. m4 width : 0.3um', all within 0.15 um of an SRAM pin edge
   FAIL  lvs       the same 4 router shorts; the partitions' edge (30 faults in r10) is clean
   FAIL  antenna   6 nets, worst u_stripe0/cfg_value[11] on met3 at 10,879 against 10,603
   FAIL  electrical slew at ss: 292 pins over, worst u_buffer3/u_ram/u_macro/addr1[8] 5.59 ns;
                   capacitance: 23 pins, worst u_buffer3/u_ram/hold5804/X 561.9 fF (at most 198.7)
   FAIL  clocks    port skew 1.542 ns at ss (at most 0.5), clock slew at tt 384.7 ps (at most 150) on 3 pins
   FAIL  levels    the partition's own run (r12) fails
   FAIL  goals     die_area_um2 4.3526e+06 (at most 3.79e+06)
   PASS  grid, equiv, parasitics, corners, placement, macros, power (136.1 mW), gatesim, ir (0.997%),
         crossings, constrained, exceptions, sdc, bench, coverage, rtl, mutants, lock, size, design, structure

The nine checks that passed but for the pending rows of the unrouted top
(grid, equiv, parasitics, corners, placement, macros, power, gatesim, ir)
lost those rows; the verdict of this run, with them still in place, was
``SIGNOFF FAIL trig_top (not signed off): 12 passed``.

Setup: the five paths run from the ``dig_valid`` and ``dig_slot`` pins at
the south centre to the east pair's pins, 4.9 ns of buffered wire at ss to
``u_stripe3``; the input budget counts from the top registers' mean clock
arrival (7.36 ns at ss), while the partitions' clock pins are reached at
about 2.9 ns. The tree's insertion of 7.36 ns holds a chain of about 15
delay buffers ahead of the top's register tree, which balances its
registers against the partitions' clock latency from their views.

The project's own scripts on the same layout:

.. code-block:: text

   check-budgets  func ss: 13 of 708 ports over (the west pair's scan ports by up to 1.306 ns,
                  u_stripe3/dig_valid at 10.172 against 10.0); func ff: 0; shift ss: 32 of 704
                  (dig_slot, dig_valid at 22.4 to 24.9 ns against 21.0, the west pair's scan ports at
                  24.6 to 26.3 against 24.0); shift ff: 0  (sign-off's SPEF)
   flat-timing    func ss: setup -1.079 ns, TNS -28.491 ns, 276 endpoints; hold +0.353 ns: FLAT FAIL
                  func ff: setup +3.577 ns, hold +0.068 ns: FLAT PASS
                  shift ss: setup +6.383 ns, hold +0.353 ns: FLAT PASS
                  shift ff: setup +11.292 ns, hold +0.068 ns: FLAT PASS

Flat timing reads both levels' final netlists and sign-off's SPEF (the
partition's once for each instance). Its worst setup paths in func at ss
are the same boundary paths that the top's sign-off shows, and flat timing
reads them worse, by 0.10 to 0.48 ns, than the top timed against the
partition's Liberty view:

.. list-table::
   :header-rows: 1

   * - path
     - top against the view (ns)
     - flat (ns)
     - difference (ns)
   * - ``dig_slot[0]`` to ``u_stripe2``
     - -0.600
     - -1.079
     - -0.479
   * - ``dig_valid`` to ``u_stripe3``
     - -0.902
     - -0.999
     - -0.097
   * - ``dig_slot[0]`` to ``u_stripe3``
     - -0.324
     - -0.721
     - -0.397
   * - ``dig_valid`` to ``u_stripe2``
     - -0.109
     - -0.489
     - -0.380
   * - ``dig_slot[1]`` to ``u_stripe3``
     - -0.216
     - -0.316
     - -0.100

The worst hold paths across the boundary are the partitions' hit rows into
the SRAM write-data registers (+0.948 ns at ss). The 276 failing endpoints
were not split between the levels in this run; the partition's own
sign-off (run r12) finds 139 failing endpoints in one partition, against
its own budgets.

The other scripts on the same layouts:

.. code-block:: text

   scan-shift     pixel_stripe: 4 passed, 0 failed (128 s); trig_top: 21 passed, 0 failed, 3,302 shift
                  cycles with the partitions' final netlists inside (872 s): PASS
   clock-report   top core_clk skew 2.742 ns at ss (at most 0.40), 1.225 at ff (at most 0.20);
                  partitions' clock pins up to 0.551 ns early (u_stripe2, at most 0.25); each SRAM's
                  clk1 1.91 to 2.46 ns before its capture registers (at most 0.40); clock pins over
                  the slew limit: 0; partition skew 0.980 ns at ss, 0.397 at ff: FAIL
   utilization    top density over the free area 21.0% at the start (44% within 2 points: FAIL),
                  29.3% at the end; partition 49.7% at the start (PASS), 67.7% at the end

What follows
------------

* The SRAMs' pin edges hold every router violation, DRC marker and LVS
  short of the top. Four router settings have been tried (runs r16 and
  r17); the next is to draw each SRAM pin's access, a met4 stub the pin's
  width and a via to met3 outside the macro, before detailed routing.
* The antenna rounds after routing each added router violations at those
  edges (294, 588, 882 in the router's own count); sign-off's check of the
  final layout counts 294.
* The five setup misses and the shift budget misses are the south centre's
  ``dig_valid`` and ``dig_slot`` routes to the outer partitions and the
  west pair's scan ports: a wider shift budget (made in run r18), registered copies of
  ``dig_valid`` and ``dig_slot`` nearer the outer pairs, or a tree that does
  not delay the top's registers 4.5 ns behind the partitions' clock pins.
