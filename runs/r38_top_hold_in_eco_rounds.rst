Hold repair and antenna rounds in the top's ECO rounds
======================================================

What was run
------------

- Trial exp38: the top's two ECO rounds of commit ``0cb7712`` on run r37's
  routed top (r37's clone, ``make`` of ``6_1_fill.odb``, then
  ``trig_top-finish``, ``trig_top-sources`` and the top's sign-off in that
  clone, which holds no sign-off of the partition). Flat timing, the clock
  report and the budget check then ran there with run r35's partition
  sign-off folder, the same partition layout.
- Run r38: the steps of ``make signoff`` on commit ``0cb7712`` in a fresh
  clone holding run r35's partition build folder. The partition's ECO
  rounds ran again, since ``eco.tcl`` changed, and the top ran from
  synthesis. The steps were run by hand so that the partition's sign-off
  and the four-state run went beside the top's flow, and the top's
  sign-off ran with ``--record``, since its figures changed. The first
  ``make signoff`` in that clone was stopped in the top's clock tree stage
  to start the steps; nothing of it was kept but the partition and the
  top's placement.
- Trial exp39: the top's clock tree stage of commit ``7bac7aa`` (one
  procedure for the clock-pin buffers in ``clock_taps.tcl``) on r38's
  placement.

Cause
-----

Run r37's first ECO round stopped in its first antenna round:

.. code-block:: text

   repair_antennas_1   [INFO GRT-0015] Inserted 2 diodes.
   detailed_route      [ERROR DRT-0352] Input route guides are congested.

The round's incremental global route ends with congestion (GRT-0115) after
the hold buffers, which it allows, and the antenna repair, which reroutes
the nets it gives diodes, did not allow it. With ``repair_antennas
-allow_congestion`` the router took the guides.

The hold repair of the first round ends with RSZ-0064 at -0.012 ns by its
estimate (worst ``u_buffer2/count[9]`` SCD, a scan path), and its table's
last row shows 0 buffers, but the round's legalization moved 259 new or
resized cells (6 upsized drivers, the rest hold buffers) and the next
round started with 20 of 289 endpoints still missing. With
``-allow_setup_violations`` (the flow's SDC leaves ``scan_en`` free and its
worst setup, -0.389 ns, is the scan enable's bound into ``u_port``) the
first round gave r37's figures step for step, so that option changed
nothing seen here. The second round inserted 8 hold buffers and met the
margin.

Every round's log says "wires removed from 0 nets" while hundreds of cells
are new: the nets that the repair split had no wires left by that step.
Which command removed them was not traced; the rounds routed them again,
with 0 router violations.

Trial exp38
-----------

.. code-block:: text

   round 1  start           fast hold -0.040  slew 11  router 14
            upsize_drivers  slew 0 (6 drivers upsized)
            repair_hold     fast hold -0.012 by its estimate (RSZ-0064)
            detailed_route  fast hold -0.040 extracted, router 0, antenna 2
            antenna rounds  3, router 0, antenna 0
   round 2  start           fast hold -0.040 (20 endpoints)
            repair_hold     8 hold buffers, fast hold +0.150 by its estimate
            detailed_route  fast hold +0.141 extracted, router 0, antenna 1
            antenna round   1, router 0, antenna 0

The top's sign-off in exp38's clone passed slack, electrical, antenna,
routing, clocks, DRC and IR, and failed ``lvs``, ``levels`` and ``record``
because that clone had no sign-off run of the partition's GDS (its power
figure, 54.01 mW, also lacks the partitions). Run r38 is the sign-off of
record.

Run r38
-------

Partition: its ECO rounds with the new ``eco.tcl`` wrote a ``6_final.def``
and ``6_final.odb`` identical byte for byte to r35's, and its sign-off is
r35's. The top's synthesis, placement, tree and global route came out
identical byte for byte to r37's, and its ECO rounds and final layout to
exp38's (``6_1_fill.odb``, ``6_final.def``, ``.odb`` and ``.v``).

.. code-block:: text

   SIGNOFF PASS pixel_stripe: 28 passed
   SIGNOFF OPEN trig_top (not signed off): 28 passed; open: goals
   trig_top: setup_slack_ns=1.4361 hold_slack_ns=0.1412 power_mw=129.02
   setup/func/ss    1.4361 ns, u_matcher0/match_index[4] to u_control/trig_class[0]
   hold/func/ff     0.1412 ns, u_buffer1/count[227] to u_buffer1/count[339] SCD
   hold/func/tt     0.21791 ns
   clocks           port skew 0.286 ns at ss (at most 0.5), clock slew 114 ps at tt
   ir               VDD 0.963%, VSS 0.894% (at most 1.5)

The project's scripts on r38's layouts:

.. code-block:: text

   budgets     708 timed, 0 failing in func at ss and ff; 704 timed, 0 failing in
               shift at ss and ff; func ss worst u_stripe0/scan_out[0] 5.510 ns
               against 6.0, scan_in[0] 5.242
   flat        func ss +0.046 setup, +0.485 hold; func ff +5.043, +0.141;
               shift ss +6.625, +0.519; shift ff +11.369, +0.141: FLAT PASS
   clock, ss   core_clk skew 0.925 ns (at most 0.40): FAIL; mismatch u_stripe0
               -0.105, u_stripe1 -0.128, u_stripe2 -0.133, u_stripe3 -0.270
               (at most 0.25): FAIL; clk1 to capture 0.029, 0.029, 0.145, 0.145
               (at most 0.40): pass
   clock, ff   core_clk skew 0.396 ns (at most 0.20): FAIL; mismatches within
               0.117, clk1 within 0.044: pass
   partition   skew 0.592 ns at ss, 0.243 at ff: FAIL (unchanged)
   four-state  pass, 24 triggers, 506 readout words
   scan shift  pixel_stripe and trig_top pass (21 chains)
   utilization top 21.0% at the start against 44%: FAIL; partition 49.7%: pass

Trial exp39
-----------

The clock tree stage of ``7bac7aa`` on r38's placement wrote a
``4_cts.odb`` and ``4_cts.sdc`` identical byte for byte to r38's, so the
refactor in ``clock_taps.tcl`` changes no layout. The later stages use none
of the changed procedures.

Before and after
----------------

.. list-table::
   :header-rows: 1

   * - figure
     - r35 (``main`` before)
     - r36
     - r38
   * - top verdict
     - OPEN, goals
     - FAIL, hold
     - OPEN, goals
   * - top setup at ss (ns)
     - +0.871
     - +1.510
     - +1.436
   * - top hold at ff (ns)
     - +0.063
     - -0.029
     - +0.141
   * - partition ports over budget
     - 12 of 708
     - 0
     - 0
   * - top core_clk skew, ss / ff (ns)
     - 1.689 / 0.796
     - 0.857 / 0.544
     - 0.925 / 0.396
   * - worst partition arrival mismatch at ss (ns)
     - +0.279
     - +0.291
     - -0.270
   * - SRAM clk1 to capture at ss (ns)
     - 1.031 to 1.478
     - 0.036 to 0.154
     - 0.029 to 0.145
   * - router violations, antenna nets
     - 0, 0
     - 0, 0
     - 0, 0

Not checked or still open
-------------------------

- The top's ``core_clk`` skew and ``u_stripe3``'s arrival, and the
  partition's skew, fail the clock report. All four partitions now come
  out early, which the next point explains.
- The block pass aims each partition pin at the free registers' mean less
  the model's ``max_clock_tree_path`` (2.653 ns), while flat timing puts
  the partitions' registers 2.75 to 2.84 ns after their pins (run r36), so
  the target is about 0.14 ns late. A pin that is early and has no later
  tree net within reach (``u_stripe3``) gets no buffer, as early gates do.
- The top's die area, start density and utilization stay open for the
  floorplan's reason.
- A ``make signoff`` from a clean checkout of the branch has not been run.
  Run r35 showed that one rebuilds the partition unchanged, and r38's top
  ran from synthesis.
