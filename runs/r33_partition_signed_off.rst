The partition signed off, and the top down to its last antenna and slew misses
=============================================================================

What was run
------------

- Run r32: ``make signoff`` in a fresh clone of commit ``6247ac2`` with an
  empty build folder, from 23:15 to 01:51 UTC (2 h 36 min, beside the trials
  of run r31 and at a lower priority than they for its second half). It
  rebuilt run r29 byte for byte: the partition's netlist, placement, routed
  database, DEF and final netlist, and the top's netlist, placement, tree,
  global and detailed routes, DEF and final netlist have the same checksums
  as r29's. Its sign-off verdicts and every script's result are r29's (below).
  So r29's figures now stand for a clean checkout of ``6247ac2``.
- Run r33: ``make signoff`` in a clone of commit ``15db6d4`` (the antenna
  retry, the partition's two ECO rounds, the top's re-tapped clock gates and
  its upsizing ECO round), started at 00:07 with run r29's build folder and
  restarted at 00:40 on the same commit after a stop of the first try's top
  (the ECO commit came in between). Since r32 showed that a clean checkout
  rebuilds r29's partition up to its route unchanged, the partition was taken
  on from its routed database: the flow's stages up to the route did not run
  again, and the two ECO rounds, the report, the GDS and the views did. The
  top was built again from synthesis on the new views. The pending rows and
  the record were then brought up to date from this run's sign-off (commits
  ``e1871ce``, ``47c570b``, ``add6dd8``) and the record written by
  ``signoff run ... --record`` in the same clone.

Run r32
-------

.. code-block:: text

   SIGNOFF OPEN pixel_stripe (not signed off): 26 passed; open: slack, electrical
   SIGNOFF OPEN trig_top (not signed off): 25 passed; open: antenna, clocks, electrical, levels, goals
   FOURSTATE PASS; scan shift PASS: pixel_stripe, trig_top
   budgets func ss: 708 timed, 11 failing; func ff, shift ss, shift ff pass
   flat func_slow: setup WNS -0.079 ns  TNS -1.179 ns  failing endpoints 44
   clock report: FAIL at every corner and mode; utilization: partition PASS, top FAIL

Run r33, the partition
----------------------

.. code-block:: text

   6_1_eco_1   start -0.122 (sign-off's figure), 193 cells changed, 273 nets routed again,
               after routing -0.053, after one antenna round -0.052 ns, hold +0.146 ns at ff
   6_1_eco_2   start -0.052, after routing 0.000 ns, no router violation, no antenna net

   SIGNOFF PASS pixel_stripe: 28 passed
     setup/func/ss_100C_1v60: pass 0.000513 ns, u_input/slot[2] to
       g_lane[4].u_boxcar/g_slot[3].stored[12]
     hold/func/ff_n40C_1v95: pass 0.14951 ns
     port_skew/func/ss_100C_1v60/core_clk: pass 0.2551 ns (at most 0.3)
     slew/func/tt_025C_1v80 (clock pins): pass 123.64 ps (at most 150)
     slew/func/ss_100C_1v60: 0 pins over; capacitance: 0 pins over (worst 112.9 fF against 115.4)

The worst setup slack is half a picosecond: the partition passes, with no
margin at all. The two rounds change 0.8% of the partition's cells by area
(cell area 327,004 to 328,852 um2).

Run r33, the top
----------------

.. code-block:: text

   first detailed route    0 violations
   antenna round 1         155 nets; try 1 stopped with DRT-1231 on
                           u_readout/write_pointer[2]$_DFFE_PN0P_/RESET_B; try 2 cleared
                           the 27 nets round it and finished
   antenna rounds 2, 3     18 and 9 nets before them, 5 after
   6_1_eco                 32 slew and 2 capacitance pins by its own extraction; 10 drivers
                           upsized or buffered; after its route 0 and 0, 7 antenna nets;
                           after its three antenna rounds 1 slew pin and 3 antenna nets

   SIGNOFF FAIL trig_top (not signed off): 25 passed; failed: clocks, record;
     open: antenna, electrical, goals
     clocks: nothing fails under the pending row trig_top:clocks: remove the row
     record: excepted_endpoints 682, recorded as 704

With the clocks row taken out and the record written (``--record``):

.. code-block:: text

   SIGNOFF OPEN trig_top (not signed off): 26 passed; open: antenna, electrical, goals
     antenna nets: 3 nets break an antenna rule: net4122 on met3 at u_stripe0/scan_in[1]
       (ratio 11352.80, at most 11128.76), u_buffer2/u_ram/net5071 on met4 at
       u_buffer2/u_ram/u_macro/din0[18] (6486.80, at most 6094.88), u_buffer2/u_ram/net6036
       on met4 at u_buffer2/u_ram/u_macro/din0[24] (6724.93, at most 5148.84)
     slew/func/ss_100C_1v60: 1 pins over; worst u_buffer2/u_ram/u_macro/addr0[1] 1.59 ns (at most 1.5)
     goals die_area_um2: 4.3526e+06 (at most 3.79e+06)

Figures of the top:

.. list-table::
   :header-rows: 1

   * -
     - r29 (and r32)
     - r33
   * - setup at ss, hold at ff and tt (ns)
     - +1.026, +0.091, +0.216
     - +0.871, +0.063, +0.177
   * - router violations, KLayout DRC, LVS
     - 0, clean, clean
     - 0, clean, clean
   * - antenna nets
     - 1
     - 3 (u_stripe0/scan_in[1] on met3; two nets into u_buffer2's SRAM din0 pins on met4)
   * - slew and capacitance pins at ss
     - 21, 1
     - 1 (u_buffer2's SRAM addr0[1], 1.59 ns against 1.5), 0
   * - port skew of core_clk at ss, tt, ff (ns)
     - 0.458, -, -
     - 0.320, 0.160, 0.112
   * - clock slew at tt
     - 165.9 ps on 6 pins (open)
     - 124.7 ps, none over (pass)
   * - power, IR drop
     - 129.2 mW, 0.968%
     - 129.4 mW, 0.969%

The project's scripts in the same ``make signoff`` (r29's figures from run
r32 beside them):

.. code-block:: text

   four-state          PASS (24 triggers, 506 readout words)           r32: PASS
   scan shift          PASS, pixel_stripe and trig_top                 r32: PASS
   budgets func ss     708 timed, 12 failing (u_stripe0's scan_in and   r32: 11 failing
                       scan_out, u_stripe1's scan_out; worst
                       u_stripe0/scan_out[2] 7.038 ns against 6.0)
   budgets func ff, shift ss, shift ff: 0 failing                       r32: 0
   flat timing         func ss setup +0.045 ns, hold +0.467: PASS       r32: -0.079 ns, 44 endpoints: FAIL
                       func ff +4.492, hold +0.063: PASS
                       shift ss +6.417, shift ff +11.227: PASS
   clock report        FAIL at every corner and mode                    r32: FAIL
     ss func           partition skew 0.592 (at most 0.400)             r32: 0.589
                       top core_clk skew 1.689 (0.400)                  r32: 1.836
                       partition arrival against the top's registers:
                       0.472, 0.930, 0.364, 0.481 (0.250)               r32: 0.028, 0.438, -0.064, 0.053
                       SRAM clk1 to capture 1.470, 1.478, 1.032, 1.031  r32: 1.324, 1.324, 1.026, 1.021
   utilization         partition 49.7% PASS; top 21.0% at the start     r32: the same
                       against 44%: FAIL (28.1% at the end)

So the top's re-tap of its clock gates, which passes sign-off's clocks
group (clock slew at tt and the ports' skew), brings the mean clock arrival
of the top's registers 0.33 ns earlier (5.992 to 5.662 ns at ss, flat
timing's figure), while the partitions' clock pins, which the tree had
matched to the old mean, stay where they were: the project's clock report now finds
every partition's arrival off by more than 0.25 ns at ss, where r32 found
only ``u_stripe1``. Flat timing across the levels passes at both corners
and modes all the same (+0.045 ns at ss in func).

Trial: a second ECO round on the top
------------------------------------

One more round of ``flow/common/eco.tcl`` with the top's settings and six
antenna rounds on r33's final top, from sign-off's extraction of it, in a
flow variant of its own; then the flow's report and GDS steps, and
``signoff run`` with a copy of the top's configuration that reads the
variant's files (own output folder; its name matches no pending row or
record row):

.. code-block:: text

   start (sign-off)   slow setup -0.395 (flow SDC)  hold (ff) +0.063  slew 1  cap 0  antenna 3
   upsizing           a buf_8 behind u_buffer2/u_ram/hold5232, which drives addr0[1]   slew 0
   detailed_route     0 router violations, 3 antenna nets                        (247 s)
   antenna rounds     1, 1, 0 antenna nets, slew 0, cap 0                        (293, 245, 211 s)

   SIGNOFF FAIL trig_top_eco_t2 (not signed off): 28 passed; failed: goals, record
     goals die_area_um2: 4.3526e+06 (at most 3.79e+06)
     record: runs/signoff.csv has no row for trig_top_eco_t2
     antenna nets: pass, 0 nets break an antenna rule
     slew/func/ss_100C_1v60: pass, 0 pins over (worst u_buffer2/u_ram/u_macro/addr0[0] 1.335 ns)
     capacitance/func/ss_100C_1v60: pass, 0 pins over
     setup +0.871212 ns at ss, hold +0.063033 ns at ff; routing, KLayout DRC and LVS pass

So the top's only miss left on that layout is the die-area goal, which is a
listed miss. The second round is now in the flow (commit ``e8b52be``,
``TOP_ECO_ANTENNA_ROUNDS = 3 6``); no ``make signoff`` has used it, and in
the flow the second round extracts the wires itself rather than reading
sign-off's extraction, so its start can differ from the trial's.

Not done
--------

- The top's last three antenna nets and one slew pin in the flow's result:
  the ECO round's own antenna rounds went from 7 to 3 nets, two of them on
  nets that its buffers drive into SRAM data pins, and its diodes put the
  SRAM address pin back over its slew limit; the second round above cleared
  them on a trial, outside ``make signoff``.
- The partition's clock pins were not tapped again to the top's new mean.
- No sign-off of r33 comes from a clean checkout: r33 took r29's partition on
  from its route (which r32 showed a clean checkout rebuilds unchanged) and
  built the top again from synthesis; a clean ``make signoff`` of the final
  commit has not been run.
