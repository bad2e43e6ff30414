Partition to GDS and its first full sign-off
============================================

The partition was taken from synthesis to GDS at its band-outline size
(786.60 x 690.88 um), with the configuration pins registered, sdlclkp_4
clock gates and the hit pins on the north edge, on eight threads, and then
through a full ``signoff run``.

Two stages needed a change on the way:

* Global routing with layer adjustments of 0.6, 0.45, 0.2 and 0.15 (met1 to
  met4) had not converged after several hundred congestion iterations, with
  met1 derated by 65%. We went back to the platform's 0.2 on every layer, which
  routed with no overflow (50.8% usage).
* The repair after global routing stopped with ``GRT-0183`` (heap underflow)
  on a clock net that carried the tree's non-default rule. The rules are now
  removed before global routing.

.. code-block:: text

   worst slack max -0.22                      (after the tree and its repair)
   Total           351427        178677           50.84%             0 /  0 /  0
       final |  ... |   -0.065 |  -0.1 |  -0.4 |     23 | g_lane\[6\].u_boxcar/...
   [INFO DRT-0199]   Number of violations = 0.
   finish report_wns  wns max -0.19

Sign-off reads the layout with its own extraction (the kit's calibre-derived
rules) and 5% OCV, and finds more:

.. code-block:: text

   FAIL  slack  setup/func/ss_100C_1v60: -0.48283 ns (at least 0),
         u_input/valid$_DFF_PN0_/Q to g_lane[5].u_boxcar/g_slot[6].stored[12]$_DFF_P_/D;
         189 of 13354 endpoints miss, by 23.69 ns in all
   FAIL  antenna  net4665 on met1 at g_lane[5].u_history/g_row[16].u_gate/u_gate/GATE
         (ratio 413.79, at most 400.00)
   FAIL  electrical  slew: 23 pins over, worst u_rate/_09801_/A1 1.655 ns (at most 1.5);
         capacitance: 2 pins over, worst u_rate/_05914_/Y 172.1 fF (at most 154.7)
   FAIL  gatesim  synth/test=workload: fails from seed1: ... trig outputs not 0 in core reset
   SIGNOFF FAIL pixel_stripe (not signed off): 23 passed; failed: gatesim, antenna, slack,
         electrical, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
   * - setup WNS / TNS, ss func
     - -0.483 / -23.69 ns
   * - hold WNS, ff
     - +0.133 ns
   * - global route overflow
     - 0
   * - router and KLayout DRC
     - 0
   * - LVS, equivalence, crossings, grid
     - pass
   * - cells placed / utilization
     - 24,416 / 68.9% of the core
   * - clock insertion delay / skew, ss
     - 3.59 / 0.70 ns
   * - power (workload) / static IR drop
     - 20.24 mW / 0.011%
   * - coverage (lines, branches), mutants
     - 100%, 97.6%, pass

The gate-level failure is not in the partition. With one seed of random start
values the synchronized core reset was already low at time zero, so the
top's trigger result registers, which were clocked behind the trigger's clock
gate, saw neither a reset edge nor a clock edge and kept their start values
during reset. Those registers now take their reset on the free clock with an
enable (``trigger_control``), and the bench passes on RTL.

The setup and antenna misses were first sent to a repair stage on the routed
database, which extracted as sign-off does (it reproduced -0.483 ns and
-23.69 ns exactly) and ran repair_timing there. Three attempts failed in the
tool: with incremental global routing the resizer stopped with
``RSZ-0074`` (no global route for a changed net), after a full global route
of the routed database the same, and without global routes OpenROAD crashed
(signal 11 in ``grt::GlobalRouter::addDirtyNet`` from ``dbInst::swapMaster``
during the first upsizing). The stage was dropped.

The flow's estimate at global routing was 0.42 ns more optimistic than
sign-off (-0.065 against -0.483 ns), so the partition was run again from the
clock tree with a setup margin of 0.4 ns in every flow repair
(``SETUP_SLACK_MARGIN``). Its results are in run r08.
