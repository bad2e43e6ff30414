Reshaped partition with the addressed configuration
===================================================

The partition was built again from synthesis to GDS on the cuts outline of
run r11: 656.88 x 831.64 um in place of 786.60 x 690.88 um, hit pins on the
east edge above the SRAMs' halo, the configuration as an addressed write
(17,430 cells), and no setup margin in the flow's repairs. A full
``signoff run`` with ``--record`` followed.

.. code-block:: text

   4_1_cts repair   final | ... |  -0.111 |  -0.3 |  -1.3 |   25 | u_rate/...stored_threshold[11]
   5_1_grt repair   final | ... |  -0.369 |  -0.8 |  -6.1 |   68 | u_rate/...stored_threshold[11]
   [INFO DRT-0199]   Number of violations = 0.
   finish report    wns max -0.20   tns max -1.43
   FAIL  slack       setup/func/ss_100C_1v60: -0.33391 ns, u_input/slot[2]$_DFF_PN0_/Q to
                     g_lane[4].u_boxcar/g_slot[5].stored[12]$_DFF_P_/D; 139 of 13354 endpoints miss, by 13.49 ns in all
   FAIL  electrical  slew: 4 pins over; worst u_rate/_10415_/Y 1.563 ns (at most 1.479)
                     capacitance: 1 pin over; u_rate/_10415_/Y 53.96 fF (at most 50.36)
   FAIL  clocks      port_skew/func/ss_100C_1v60/core_clk: 0.48001 ns (at most 0.3),
                     u_hit/g_row[6].row[3]$_DFF_PN0_/CLK at 4.516, mean 4.036
   SIGNOFF FAIL pixel_stripe (not signed off): 25 passed; failed: clocks; open: slack, electrical

Global routing read the design 1.1 ns slower than placement with the tree
(-1.23 ns against -0.11 ns before the repair at global routing), and the
repair there ended at -0.37 ns. The worst paths are the running-sum and
threshold updates, launched from the slot pointer and the registered
``dig_slot``, which each fan out to all 64 pixels of a partition that is now
taller. Their launch registers are on the free clock and their captures on
gated branches, which the tree clocks about 0.75 ns earlier, so every such
path loses that much (4.18 ns launch against 3.43 ns capture on the worst
path at global routing). The three hit-row port registers that fail the port
skew check are on gated branches that the tree clocks 0.48 ns late.

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08 (0.4 ns margin)
     - r12
   * - setup WNS / TNS, ss func (sign-off)
     - -0.483 / -23.69 ns
     - -1.049 / -36.98 ns
     - -0.334 / -13.49 ns
   * - failing setup endpoints
     - 189
     - 72
     - 139
   * - hold WNS, ff
     - +0.133 ns
     - +0.134 ns
     - +0.107 ns
   * - slew / capacitance pins over
     - 23 / 2
     - 25 / 4
     - 4 / 1
   * - port skew at ss (limit 0.3 ns)
     - pass
     - pass
     - 0.480 ns
   * - router violations, antenna nets
     - 0, 1
     - 0, 0
     - 0, 0
   * - die, utilization at the end
     - 786.60 x 690.88 um, 68.9%
     - 786.60 x 690.88 um, 69.4%
     - 656.88 x 831.64 um, 69%
   * - power, static IR drop
     - 20.24 mW, 0.011%
     - 20.52 mW, 0.011%
     - 20.14 mW, pass

Equivalence, crossings, RTL comparison, placement, grid, routing, antennas,
KLayout DRC and LVS, gate-level simulation (24 runs), coverage, mutants,
power, IR drop and the die-area goal (546,288 um2 against 548,000) pass.
Detailed routing took 46 minutes on six threads and ended with 0
violations.

Not done in this run: a repair on the routed database (slew, capacitance and
setup), a tree that taps the gated branches later or the free registers
earlier, and copies of the slot registers for each lane.
