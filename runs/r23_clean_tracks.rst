Clean-checkout run of commit a30583f: the SRAM pin-edge tracks through the whole flow
=====================================================================================

``make signoff`` ran in a fresh clone of commit ``a30583f`` (release 1.0 and
the met4 tracks at the SRAM pin edges of run r22,
``flow/trig_top/detail_route_pre.tcl``) with an empty build folder, on
27 December 2026 from 00:30 UTC, with the trials of run r24 beside it on
the machine. The top's sign-off command was also started by hand beside
``make signoff``'s own runs, as soon as the top's layout and power sources
were written (``signoff run signoff/trig_top.toml --record``), so that its
figures were in before the session's end.

.. code-block:: text

   00:30  start
   01:55  partition routed, finished and its three views written (as run r21)
   02:11  top placed, clock tree, global route (0 overflow)
   04:54  top routed (64 passes and two antenna rounds), filled and streamed
   04:55  sign-off command at both levels; the project's scripts after them, to 06:00

Repeat of the earlier runs
--------------------------

The partition's netlist and DEF equal those of runs r12 and r21 byte for
byte, and so do its three Liberty views and its LEF. The top's synthesized
netlist, placement and tree databases equal r21's; from the detailed route
on, the edge tracks change the layout.

The top's detailed route
------------------------

.. code-block:: text

   passes 0 to 16     29,187 ... 75, 64, 64, 62, 62, 62, 62 (as in run r22)
   passes 17 to 64    132, 168 ... 214 at the end
   antenna round 1    465 diodes; the router's report then lists 427 markers
   antenna round 2    91 diodes; 639 markers listed

The router's final report (``5_route_drc.rpt``) lists 639 markers but 236
different ones: 191 stand in it three times and 21 twice, since each
antenna round's route appends to the earlier rounds' list. All 639 lie at
the SRAM pin edges (623 met4 spacing, 16 met4 short). Release 1.0's report
(run r21) had 882 entries, 294 different ones.

Sign-off command (signoff 1.6d)
-------------------------------

.. code-block:: text

   SIGNOFF OPEN pixel_stripe (not signed off): 25 passed; open: slack, clocks, electrical;
     not applicable: lock, frozen, macros, rebuilt, levels, faults
   figures: synth_cells=17430 die_area_um2=5.4629e+05 power_mw=20.138 setup_slack_ns=-0.33391
     hold_slack_ns=0.10666 timed_endpoints=27246                              (as run r21)

   SIGNOFF FAIL trig_top (not signed off): 20 passed; failed: drc, record; open: routing, antenna,
     lvs, slack, clocks, electrical, levels, goals; not applicable: lock, frozen, rebuilt, faults
   figures: synth_cells=14592 die_area_um2=4.3526e+06 power_mw=136.11 setup_slack_ns=-0.77502
     hold_slack_ns=0.078131 timed_endpoints=20517

   trig_top, failed and open items                                  release 1.0 (run r21)
   drc          KLayout: no marker; the item that fails is the pending    220 m4.1
                row trig_top:drc, under which nothing fails any more
   record       power_mw 136.11 against 55.556 in runs/signoff.csv
   routing      met4 spacing 207, met4 short 5 (all at SRAM pin edges)   160, NS Metal 110, short 24
   lvs          4 shorts, each SRAM's unconnected dout0[3] pin with a     4 other router shorts
                wire run into it (u_buffer0/net3995, u_buffer1/net5717,
                u_buffer2/u_ram/net5783, u_buffer3/net3802)
   antenna      17 nets (net28 on met4 at u_buffer3's wmask0[2], 5,612    6 nets
                against 4,687; an all_occupied net of u_matcher2 on met3,
                487 against 400)
   slack        setup/func/ss -0.77502 ns, dig_valid to u_stripe3; 5 of    -0.90148 ns, TNS 2.151
                10,013 endpoints, 1.577 ns in all; hold +0.078 (tt),
                +0.090 (ff); shift setup +6.356 ns at ss
   electrical   slew at ss 293 pins (u_buffer3/u_ram/hold6811/A 9.04 ns),  292 and 23
                capacitance 24 (u_buffer3/u_ram/hold5381/X 590 fF)
   clocks       port skew at ss 1.521 ns (u_readout/ro_data[11] at 8.872,  1.542 ns, 384.7 ps
                mean 7.351); clock slew at tt 377.7 ps on 3 pins
   levels       the partition's report says OPEN
   goals        die_area_um2 4.3526e+06 (at most 3.79e+06)
   IR drop      0.997% (17.9 mV), pass; power 136.11 mW, 109.2 of it the SRAMs' typical view

Both failed items are the project's own doing, not the layout's. The DRC
row had to go once the deck found nothing, and is removed from
``signoff/pending`` after this run. The record item compared the run with a
figure that the top's sign-off run started beside it had written
(``--record``) while ``make signoff`` was rewriting the partition's report,
from which that run took the partition's power as missing (55.556 mW for
136.11). ``signoff run signoff/trig_top.toml --only power --record`` on the
same layout afterwards wrote 136.11, and ``runs/signoff.csv`` now holds the
figures of this run. With both corrected, every failed item is under a
pending row, which is what ``SIGNOFF OPEN`` states. The run beside it gave
the same items and figures but for power and for ``levels``, which it
judged before the partition's new report was written.

The project's scripts
---------------------

.. code-block:: text

   four-state run           PASS (no unknown control output after reset, 24 triggers, 506 readout words)
   scan shift               PASS, pixel_stripe 4 chains, trig_top 21 chains
   partition port budgets   func ss: 13 ports over (u_stripe1/scan_out[0] -1.298 ns worst,
                            u_stripe3/dig_valid -0.069); func ff, shift ss and ff: PASS
   flat timing              func ss FAIL: setup -0.869 ns (dig_valid to u_stripe3/u_input/valid;
                            dig_slot[0] to u_stripe2 -0.819), TNS -27.916 ns, 278 endpoints; hold +0.410
                            func ff PASS: setup +3.579, hold +0.090
                            shift ss PASS: setup +6.356; shift ff PASS: setup +11.284, hold +0.090
   clock report             FAIL: partition core_clk skew 0.980 ns at ss, 0.397 at ff (as r21);
                            top core_clk skew 2.711 ns at ss, 1.216 at ff; port_clk 0.008
   utilization              partition 49.7% at the start against 48.0 (PASS), 67.7% at the end;
                            top 21.0% of its free area against 44.0 (FAIL), 29.3% at the end

``make signoff`` ended at 06:00 UTC with make's error status (its scripts'
failures above and the top's sign-off verdict), after 5 h 30 min with the
trials of run r24 and a second top sign-off run beside it.

What the run shows
------------------

The edge tracks clear the DRC deck's m4.1 markers and the router's NS Metal
markers at the SRAM pin edges, and cut the router's count from 294 to 212.
What is left is met4 run into the pins against the layer's direction, within
the spacing that the router keeps from the macro's met4 obstruction (207),
and one short at each SRAM's unconnected ``dout0[3]`` pin (4, with one
counted twice), which the extraction shows as the 4 LVS shorts. The two
antenna rounds after detailed routing now leave 17 nets where release 1.0
left 6. The top's setup moved by 0.13 ns with the routes, on the same five
sample-port paths. The partition is unchanged.
