Top to GDS and its first full sign-off
======================================

The top was placed on the band outline with the columns beside the SRAMs cut
free of rows (review case R3-9), taken through its clock tree, global and
detailed routing to GDS on eight to ten threads, with the partition's r07
views, and then through a full ``signoff run`` with ``--record`` and the
partition's r08 views.

Placement went through as the first attempt with soft blockages over the
columns had not: global placement diverged there (``GPL-0305``), so the
columns now have no rows at all. Setup was met after placement and +0.49,
then +0.03 ns after the tree's repair. Global routing finished with no
overflow (24.3% usage), and its repair left +0.011 ns setup and 27 antenna
nets in the flow's estimate.

.. code-block:: text

   Total          1428583        346945           24.29%             0 /  0 /  0
   [INFO DRT-0199]   Number of violations = 295.      (first pass, 64 iterations)
   [INFO DRT-0199]   Number of violations = 590.      (after one antenna round)
   [INFO DRT-0199]   Number of violations = 874.      (after two)
   [INFO DRT-0199]   Number of violations = 282.      (final run, 12 iterations)

Detailed routing levelled near 290 violations by its tenth pass, and each
round of antenna repair after it added diodes and doubled them, so the final
run stops after twelve passes with antennas repaired at global routing only.
The GDS merge first left both macros empty, since the top named no macro
GDS; the SRAM's and the partition's GDS are now given to it.

The IR-drop sources are both ends of every met5 strap (78 points a net,
``scripts/power_sources.tcl``).

Sign-off, in brief:

.. code-block:: text

   FAIL  slack     setup/func/ss_100C_1v60: -0.4826 ns, u_buffer0/u_ram/u_macro/dout1[22]
                   to u_buffer0/read_data[22]$_DFF_P_/D; 3 of 10294 endpoints miss
                   recovery/shift/ss_100C_1v60: -16.667 ns, core_rst_n to u_port/u_ack_sync/...
                   removal/shift/ss_100C_1v60: -0.39694 ns, core_rst_n to u_core_reset/u_stages/first_stage
   FAIL  routing   282 router violations in the columns (met3 and met4 spacing, NS metal,
                   18 shorts with SRAM obstructions); 4 shorts of VSS to the partitions'
                   met1 obstruction at y = 8.28 um
   FAIL  antenna   199 nets, worst ratio 1231.67 (at most 400)
   FAIL  electrical slew at ss: 1403 pins over, worst u_select/_0968_/Y 6.236 ns;
                   capacitance: SRAM dout1 pins up to 118 fF (at most 27.56)
   FAIL  clocks    port skew 0.696 ns at ss (at most 0.5); clock slew at tt 284 ps (at most 150)
   FAIL  macros    the partition's LEF differs from the one the layout was made with
   FAIL  drc       220 of 'm4.1 : min. m4 width : 0.3um' at (3008.32, 537.63), (3505.12, 519.95) ...
   FAIL  lvs       macro/pixel_stripe: 30 faults at the macro's edge: a wire touches its
                   inner met1 at (4243.96, 8.30) ...
   FAIL  crossings, equiv, rtl, sdc   configuration, see below
   FAIL  levels    the partition's own run fails
   PASS  lock, size, design, structure, parasitics, grid, corners, placement, bench,
         exceptions, constrained, coverage, power, gatesim, ir, mutants, goals
   SIGNOFF FAIL trig_top (not signed off): 17 passed

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS, ss func
     - -0.483 ns (3 of 10,294 endpoints, SRAM read data)
   * - hold, ff
     - met in both modes
   * - global route overflow
     - 0
   * - router violations
     - 282
   * - static IR drop
     - pass (fed at both ends of the met5 straps)
   * - power (workload, partitions at their own 20.52 mW)
     - 137.78 mW
   * - KLayout DRC
     - 220 markers, all m4.1
   * - LVS
     - the top's netlist matches; 30 faults at the partitions' edge
   * - gate-level simulation, coverage, mutants
     - pass

Causes and what followed:

* The capture registers moved into the band (R3-9), up to 700 um from the
  ``dout1`` pins, so each SRAM output drives up to 118 fF against its
  27.56 fF limit and three read paths miss setup. A buffer beside each pin,
  in rows kept in the channel for it, is the fix; it was not run.
* The router's violations sit where the columns' wires meet the SRAM pins
  and the clock tree's delay buffers at the columns' feet. The VSS shorts
  and the LVS faults are the south strip's upper rail (row top at 8.16 um,
  rail to 8.40 um) touching the partitions' met1 obstruction, which starts
  at 8.16 um; the partitions need to stand half a rail higher. The m4.1
  markers are slivers of the grid's met4 straps at the columns' edges.
* The antenna nets were left when the post-route antenna rounds were
  dropped, and slew and capacitance misses have no repair after routing.
* Crossings, equivalence and the RTL comparison failed for want of
  configuration: the register port's synchronizers and resets had no
  ``[[crossing]]`` entry and the top's scan had no ``[[inserted]]`` entry.
  With both added, ``signoff run --only crossings,equiv,sdc`` passes
  crossings and equivalence on the same layout.
* The SDC check failed on the func budget of the scan ports (0 ns, which it
  does not accept); they now get 1 ns, and the early sign-off's SDC check
  passes. The shift-mode recovery misses are the crossing bound of
  13.333 ns applied to the reset pins' 20 ns shift budget, where a reset
  pin reaches the other clock's acknowledge synchronizer through the scan
  bypass. Taking those paths off in shift left the crossing unbounded, which
  sign-off rejects, so the constraint stands and the miss stays open, as does
  the removal miss at the first synchronizer stage.
* The partition's LEF was written again from run r08 after the top had
  been built on r07's views; a clean ``make signoff`` builds the top on the
  final views.

Not run on this layout: an ECO for the remaining violations. Equivalence,
crossings and the SDC check were run again on the same layout with the
corrected configuration (``signoff run --only rtl,equiv,crossings,sdc``),
and all four pass.
