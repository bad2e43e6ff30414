Release 1.0: make signoff from a clean checkout of commit 8911c8c
=================================================================

``make signoff`` ran in a fresh clone of commit ``8911c8c`` with an empty
build folder, on 26 December 2026 from 18:54 to 22:54 UTC (4 h 00 min), with
other runs beside it on the machine. It stops with make's error status, since
some of its checks fail; every failure is listed below and in
``signoff/pending``. ``make handoff`` then ran in the same clone.

Time by part, from the files' times:

.. code-block:: text

   18:54  start; both synthesized netlists and the top's outline by 18:56
   20:12  partition routed, finished and its three timing views written
   20:26  top placed, clock tree, global route (0 overflow)
   22:03  top routed (64 passes and two antenna rounds), filled and streamed
   22:25  sign-off command at both levels
   22:54  four-state run, scan shift, budgets, flat timing, clock report, utilization

Repeat of the earlier runs
--------------------------

The clean build gave the same layouts as the runs that the README quoted
before it: the final netlist and DEF of the partition equal those of run r12
byte for byte, and those of the top equal run r17's; their GDS files differ
in the time stamps of the library and structure records only (compared
record by record), and their SPEF files in the date line. The top's router
counts pass by pass (29,288, 17,664, ... 294 after 64 passes, then the two
antenna rounds) are r17's. The partition's three Liberty views and its LEF
equal r12's.

Sign-off command (signoff 1.6d)
-------------------------------

.. code-block:: text

   SIGNOFF OPEN pixel_stripe (not signed off): 25 passed; open: slack, clocks, electrical;
     not applicable: lock, frozen, macros, rebuilt, levels, faults
   figures: synth_cells=17430 die_area_um2=5.4629e+05 power_mw=20.138 setup_slack_ns=-0.33391
     hold_slack_ns=0.10666 timed_endpoints=27246

   SIGNOFF OPEN trig_top (not signed off): 21 passed; open: routing, antenna, drc, lvs, slack,
     clocks, electrical, levels, goals; not applicable: lock, frozen, rebuilt, faults
   figures: synth_cells=14592 die_area_um2=4.3526e+06 power_mw=136.1 setup_slack_ns=-0.90148
     hold_slack_ns=0.059111 timed_endpoints=20517

   trig_top, failed items
   antenna      6 nets (net3394 on met3 at u_matcher0/_2222_/B, ratio 421.63 against 400, ...)
   electrical   slew at ss 292 pins (worst u_buffer3/u_ram/u_macro/addr1[8] 5.59 ns), capacitance 23
   slack        setup/func/ss -0.90148 ns, dig_valid to u_stripe3/dig_valid; 5 of 10013 endpoints, 2.151 ns in all
   clocks       port skew at ss 1.5421 ns (u_readout/ro_data[11] at 8.905, mean 7.363); clock slew at tt 384.66 ps
   routing      met4 spacing 160, NS Metal 110, met4 short 24; 4 shorts in the extraction
   lvs          4 shorts
   drc          220 of m4.1 (min. m4 width), e.g. at (2789.36, 487.12)
   levels       the partition's report says OPEN
   goals        die_area_um2 4.3526e+06 (at most 3.79e+06)

Both verdicts are OPEN, not FAIL: every failed item is under a row of
``signoff/pending``. The lock check was not applicable in the clone, which
has no lock beside it. The 220 m4.1 markers are one more than the 219 that
``signoff/pending`` had quoted for run r17 on the same layout; the row now
quotes this run.

The project's scripts
---------------------

.. code-block:: text

   four-state run           PASS (no unknown control output after reset, 24 triggers, 506 readout words)
   scan shift               PASS, pixel_stripe 4 chains, trig_top 21 chains
   partition port budgets   func ss: 13 ports over (u_stripe1/scan_out[0] -1.306 ns worst,
                            u_stripe3/dig_valid -0.172); func ff, shift ss and ff: PASS
   flat timing              func ss FAIL: setup -1.079 ns, TNS -28.491 ns, 276 endpoints; hold +0.353
                            func ff PASS: setup +3.577, hold +0.068
                            shift ss PASS: setup +6.383, hold +0.353
                            shift ff PASS: setup +11.292, hold +0.068
   clock report             FAIL: partition core_clk skew 0.980 ns at ss, 0.397 at ff;
                            top core_clk skew 2.742 ns at ss, 1.225 at ff; port_clk 0.008 and 0.005
   utilization              partition 49.7% at the start against 48.0 (PASS), 67.7% at the end;
                            top 21.0% of its free area against 44.0 (FAIL), 29.3% at the end

Hand-off views
--------------

``make handoff`` ran in the same clone after the sign-off run; what it wrote
is listed in ``doc/integration.rst`` under Views.

What the release leaves open
----------------------------

Every row of ``signoff/pending``: setup at ss at both levels and flat, the
top's routing, DRC, LVS and antennas at the SRAM pin edges, slew and
capacitance at both levels, clock and port skew at both levels, the
partition port budgets in func at ss, the die-area goal and the top's start
density.
