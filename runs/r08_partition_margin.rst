Partition with sign-off's margin
================================

The partition was run again from its clock tree with a setup margin of
0.4 ns in every flow repair (``SETUP_SLACK_MARGIN``), the gap between the
flow's estimate at global routing and sign-off's extraction in run r07. The
RTL and the placement were those of r07. The full ``signoff run`` followed,
with ``--record``.

.. code-block:: text

   5_1_grt repair   final | ... |    0.205 |   0.0 |   0.0 |  566 | u_rate/...stored_threshold[0]
   finish report    wns max -0.76   tns max -21.09
   FAIL  slack       setup/func/ss_100C_1v60: -1.0495 ns (at least 0),
                     u_input/valid$_DFF_PN0_/Q to g_lane[5].u_boxcar/g_slot[6].stored[6]$_DFF_P_/D;
                     72 of 13354 endpoints miss, by 36.98 ns in all
   FAIL  electrical  slew: 25 pins over; worst g_lane[5].u_history/_529_/A 2.453 ns (at most 1.5)
   SIGNOFF FAIL pixel_stripe (not signed off): 25 passed; failed: slack, electrical

The margin moved the flow's figure at global routing from -0.065 to
+0.205 ns and cut the failing endpoints from 189 to 72, but the worst path is
now worse. It runs through one read-mux cell of the history,
``g_lane[5].u_history/_522_`` (``a221oi_1``), which detailed routing and its
antenna repair left driving 47 fF at a slew of 2.45 ns (1.95 ns of delay),
where the flow estimated a short net. No repair runs after detailed routing,
and the repair stage on the routed database failed in the tool (r07).

.. list-table::
   :header-rows: 1

   * - figure
     - r07
     - r08
   * - setup WNS / TNS, ss func (sign-off)
     - -0.483 / -23.69 ns
     - -1.049 / -36.98 ns
   * - failing setup endpoints
     - 189
     - 72
   * - hold WNS, ff
     - +0.133 ns
     - +0.134 ns
   * - antenna nets
     - 1
     - 0
   * - slew / capacitance pins over
     - 23 / 2
     - 25 / 4
   * - gate-level simulation
     - fails with one seed (top RTL)
     - passes
   * - cells placed, utilization
     - 24,416, 68.9%
     - 24,437, 69.4%
   * - power, static IR drop
     - 20.24 mW, 0.011%
     - 20.52 mW, 0.011%
   * - clock insertion delay, skew (ss)
     - 3.59, 0.70 ns
     - 3.54, 0.74 ns

All other checks pass: equivalence, crossings, placement, grid, routing
(0 router violations), KLayout DRC, LVS, coverage (100% lines, 97.6%
branches), mutants, power and IR drop. The three mutants that survive
(``hit_vector`` row 4 without reset, ``slot_pointer`` ``visit_valid``
without reset, a ``hit_vector`` row gate enable stuck at 1) have no better
test yet.

The next step is a repair after detailed routing that can resize that cell
and buffer its net, or a tighter limit on the read-mux nets' length before
routing. Neither was run.
