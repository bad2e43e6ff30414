Runs
====

One row for each run that decided something. WNS and TNS are setup at the
slow corner (ss, 1.60 V, 100 C, 5% derates, 0.4 ns uncertainty), hold at the
fast corner. Figures before the clock tree use ideal clocks and placement
parasitics. The SRAM has a typical view only, so any figure on its paths is
an estimate.

.. list-table::
   :header-rows: 1

   * - record
     - level
     - stage reached
     - WNS (ns)
     - TNS (ns)
     - hold (ns)
     - overflow
     - DRC
     - area
   * - r01
     - pixel_stripe, depth 8
     - 3_place
     - -2.19, then -0.16
     - -1307, then -5.45
     - not read
     - not run
     - not run
     - 694.60 x 897.60 um
   * - r02
     - pixel_stripe, depth 6
     - 3_place
     - -0.07
     - -3.30
     - not read
     - not run
     - not run
     - 632.96 x 845.92 um, 55.3%
   * - r03
     - pixel_stripe, depth 6
     - 5_1_grt (stopped in repair)
     - -0.69 at 4_cts, -1.24 at 5_1
     - -1045 at 5_1
     - +0.15 at 4_cts
     - 0
     - not run
     - 632.96 x 845.92 um
   * - r04
     - trig_top
     - outline
     - 
     - 
     - 
     - 
     - 
     - 4502.48 x 900.32 um, row binds
   * - r05
     - trig_top
     - 3_place, global route estimate
     - -0.46
     - -8.16
     - +0.122
     - 77,226
     - not run
     - 4502.48 x 900.32 um, top at 34.2% placed
   * - r06
     - trig_top, band outline
     - 3_place, global route estimate
     - -0.45
     - -20.1
     - +0.075
     - 22,602, then 5,702 and 2,011 after the fixes
     - not run
     - 5114.28 x 1022.72 um
   * - r07
     - pixel_stripe, band outline
     - 6_final, full sign-off
     - -0.483
     - -23.69
     - +0.133
     - 0
     - 0
     - 786.60 x 690.88 um, 68.9%
   * - r08
     - pixel_stripe, 0.4 ns flow margin
     - 6_final, full sign-off
     - -1.049
     - -36.98
     - +0.134
     - 0
     - 0
     - 786.60 x 690.88 um, 69.4%
   * - r09
     - RTL freeze
     - 
     - 
     - 
     - 
     - 
     - 
     - 5114.28 x 1022.72 um
   * - r10
     - trig_top, band outline, columns without rows
     - 6_final, full sign-off
     - -0.483
     - -0.73
     - met
     - 0
     - 282 (router)
     - 5114.28 x 1022.72 um, 16.1% of the free area
   * - r11
     - trig_top, narrowed buses, cuts outline
     - 3_place, global route estimate
     - +1.62
     - 0
     - +0.065
     - 4
     - not run
     - 4665.32 x 932.96 um, 20.9% of the free area at the start
   * - r12
     - pixel_stripe, reshaped, addressed configuration
     - 6_final, full sign-off
     - -0.334
     - -13.49
     - +0.107
     - 0
     - 0
     - 656.88 x 831.64 um, 69%
   * - r13
     - trig_top, cuts outline, r12 views
     - 5_1_grt, 0 overflow, stopped in the antenna repair (GRT-0232)
     - met after global routing (flow)
     - 0 after global routing (flow)
     - met after global routing (flow)
     - 253, then 0 with the grid at the partitions' edge
     - not run
     - 4665.32 x 932.96 um, 21.0% of the free area at the start
   * - r14
     - trig_top of r10, shift constraints
     - timing checks only
     - 
     - 
     - 
     - 
     - 
     - 

   * - r15
     - trig_top of r10, ECO trial
     - rerouted, stopped in the antenna round
     - -1.056
     - 
     - +0.139
     - 
     - 8,147 (router), then stopped
     - 
   * - r16
     - trig_top, cuts outline, r12 views with outputs' diffusion
     - 5_2 detailed route, stopped in the reroute after its first antenna round
     - +0.070 after global routing (flow)
     - 0 after global routing (flow)
     - +0.150 after global routing (flow)
     - 0
     - 323 (router, pass 64), then about 700 after one antenna round
     - 4665.32 x 932.96 um
   * - r17
     - trig_top, cuts outline, r12 views, south-edge stacks removed
     - 6_final, full sign-off of the top
     - -0.901
     - -2.151
     - +0.059
     - 0
     - 294 (router), 219 KLayout m4.1, 4 LVS shorts, 6 antenna nets
     - 4665.32 x 932.96 um, 83.5% with the macros
   * - r18
     - pixel_stripe of r12, shift budgets of slot and scan widened
     - full sign-off of the partition again, budget check of the r17 top
     - -0.334 (func); +18.449 in shift
     - -13.49
     - +0.107
     - 0
     - 0
     - 656.88 x 831.64 um
   * - r19
     - both levels from a clean checkout (make signoff, commit ef8055a)
     - stopped at the top's floorplan (FLW-9105): partition built before the outline, 661.48 um wide
     - not reached
     - not reached
     - not reached
     - not reached
     - not reached
     - partition 661.48 x 850.88 um against the outline's 656.88 x 831.64
   * - r20
     - trig_top of r17 (scratch sessions), and from its floorplan with rows at the centre column's foot
     - 6_final without antenna rounds after routing; timing group of the sign-off command only
     - -4.706 (dig_slot[0] to u_stripe3; r17 -0.901)
     - -10.86 (4 of 10,022 endpoints)
     - +0.024
     - 0
     - 294 (router), all at the SRAM pin edges; SRAM shift trial 369 after ten passes
     - 4665.32 x 932.96 um
   * - r21
     - both levels from a clean checkout (make signoff, commit 8911c8c), release 1.0
     - 6_final and full sign-off at both levels, the project's scripts, make handoff
     - partition -0.334, top -0.901 (both as r18 and r17)
     - partition -13.49, top -2.151
     - partition +0.107, top +0.059
     - 0
     - 294 (router), 220 KLayout m4.1, 4 LVS shorts, 6 antenna nets
     - 4665.32 x 932.96 um; partition 656.88 x 831.64 um
   * - r22
     - trig_top of r17 with met4 tracks changed at the SRAM pin edges (scratch routes); partition with its sample-control pins on the north edge
     - ten passes of detailed routing from r17's global routes; the partition to 6_final, the top to global route
     - partition -0.56 by the flow's estimate (r12 -0.20)
     - partition -80.19 by the flow's estimate
     - not read
     - top with the moved pins 738
     - 75 after eleven passes with a track 0.13 um inside each edge (r17 289)
     - 4665.32 x 932.96 um
   * - r23
     - both levels from a clean checkout (make signoff, commit a30583f, the SRAM pin-edge tracks)
     - 6_final and full sign-off at both levels, the project's scripts
     - partition -0.334 (as r21), top -0.775
     - partition -13.49, top -1.577
     - partition +0.107, top +0.078 (tt), +0.090 (ff)
     - 0
     - KLayout DRC clean; 212 (router), 4 LVS shorts, 17 antenna nets
     - 4665.32 x 932.96 um; partition 656.88 x 831.64 um
   * - r24
     - pixel_stripe of r12: repair rounds on the routed database, a balance of the gated clock branches, the slot budget at 11.0 ns
     - the rounds and the budget to 6_final with sign-off's layout and timing groups; the balance to global route
     - rounds -0.153 to -0.339 after their routes; balance -0.508 at global route (r12 -0.369); budget -0.416
     - rounds -4.01 (v1); balance -81.0 at global route; budget -18.87
     - rounds +0.140; budget +0.124
     - 0
     - rounds 903 m3.6 (min-area patches lost); budget 0 (router, KLayout, LVS)
     - 656.88 x 831.64 um
   * - r25
     - both levels from a clean clone (commit 1c0c3f1: slot budget 11.0 ns, SRAM pin-row design-rule width, top margins of 50%); the top again from its floorplan after the margins' revert
     - partition 6_final and full sign-off; the top's first global route stopped (GRT-0232), then the top again (figures in the record)
     - partition -0.547
     - partition -40.21
     - partition +0.078
     - partition 0; top 114 with the margins, 0 without
     - partition 0 (router, KLayout, LVS)
     - 4665.32 x 932.96 um; partition 656.88 x 831.64 um
   * - r26
     - ECO round on the partition (r12's layout twice, r25's once) and on r23's top; the SRAM abstract's pin rows on r23's top
     - partition rounds to 6_final with sign-off's layout, timing and decks groups (first round); the top's round to its incremental global route (GRT-0232)
     - partition rounds -0.156, -0.216, -0.496 after their routes; top -0.093 by the estimate before routing
     - partition -4.08 (first round)
     - partition +0.141, +0.142, +0.082
     - 0
     - partition first round 0 (router, KLayout, LVS); r23's top by the router's check 207 met4 spacing to 0 with the new abstract
     - 656.88 x 831.64 um
   * - r27
     - both levels from a clean clone of 341e9a8 with the top's antenna rounds off; the partition's decode stage (branch decode-stage) and clock-tree options; the top's antenna round in a session of its own
     - partition and top 6_final and full sign-off; the decode stage to 6_final (flow's figures), its second version to global route (GRT-0232)
     - partition -0.547 (as r25), top -1.747; decode stage -0.627 by the flow (main -0.240)
     - partition -40.21, top -8.40
     - partition +0.078, top +0.042 (ff)
     - 0
     - partition 0; top 0 router violations, KLayout DRC and LVS clean, 157 antenna nets
     - 4665.32 x 932.96 um; partition 656.88 x 831.64 um
   * - r28
     - top: capture channels placed before the resizer (trials to global route, then make signoff on r27's build with commit 46b4dcc); partition: row buffers and re-tapped branches (scratch); ECO stage on the routed top
     - top 6_final and full sign-off; partition 6_final and sign-off in scratch; ECO stopped at its placement check
     - top +0.958; partition -0.122 (scratch)
     - top 0; partition -2.00
     - top +0.089, partition +0.137 (ff)
     - 0
     - top 0 router violations, KLayout DRC and LVS clean, 5 antenna nets after two rounds; partition 0, clean
     - as r27
   * - r29
     - both levels, make signoff on commit ca82f22 with r28's build (the partition rebuilt from its placement)
     - partition and top 6_final and full sign-off
     - partition -0.122, top +1.026, flat -0.079
     - partition -2.00, top 0, flat -1.18
     - partition +0.137, top +0.091 (ff)
     - 0
     - partition 0; top 0 router violations, KLayout DRC and LVS clean, 1 antenna net after three rounds
     - as r27
   * - r30
     - top with its clock gates re-tapped on the built tree (commit fb3455f, not on main), on r29's partition
     - first antenna round stopped (DRT-1231); finished without the rounds and signed off as a trial
     - top +1.480 (trial)
     - 0
     - +0.082 (ff)
     - 0
     - 0 router violations; 149 antenna nets without the rounds
     - as r27
   * - r31
     - trials on r29's and r30's routed layouts: the antenna round past DRT-1231, two ECO rounds on the partition, four ECO rounds on the top
     - partition ECO to 6_1_fill (own extraction), top ECO to 6_1_fill; r30's top finished and signed off as a trial
     - partition 0.000 after two ECO rounds (own extraction); r30's top +1.498 (trial)
     - 0
     - partition +0.146, top +0.086 (ff)
     - 0
     - 0 router violations; r30's top 0 antenna nets after the rounds; top ECO by upsizing 0 slew pins
     - as r27
   * - r32
     - both levels, make signoff from a clean checkout of 6247ac2 (empty build folder), 2 h 36 min
     - partition and top 6_final and full sign-off, byte for byte r29's
     - as r29
     - as r29
     - as r29
     - 0
     - as r29
     - as r27
   * - r33
     - both levels, make signoff on 15db6d4 with r29's build folder: partition taken on from its route (two ECO rounds), top from synthesis (re-tapped clock gates, antenna retry, upsizing ECO round)
     - partition and top 6_final and full sign-off; partition SIGNOFF PASS; a second top ECO round on the final top as a trial: sign-off fails only the die-area goal (and the copy's record)
     - partition +0.0005, top +0.871, flat +0.045
     - 0
     - partition +0.150, top +0.063 (ff)
     - 0
     - partition 0, clean; top 0 router violations, KLayout DRC and LVS clean, 3 antenna nets
     - as r27

   * - r34
     - top: the two ECO rounds of cec418b in r33's clone (trig_top-finish from the route, sign-off with --record); scripts not run
     - top 6_final and full sign-off: SIGNOFF OPEN on the die-area goal alone
     - top +0.871
     - 0
     - top +0.063 (ff)
     - 0
     - 0 router violations, KLayout DRC and LVS clean, 0 antenna nets, 0 slew and capacitance pins
     - as r27
   * - r38
     - both levels, the steps of make signoff on 0cb7712 with r35's partition build: partition ECO rounds again (unchanged), top from synthesis (clock pins tapped after the tree and on the global route, hold repaired in the ECO rounds); scripts run
     - partition SIGNOFF PASS; top SIGNOFF OPEN on the die-area goal alone
     - partition +0.0005, top +1.436, flat +0.046
     - 0
     - partition +0.150, top +0.141 (ff)
     - 0
     - 0 router violations, KLayout DRC and LVS clean, 0 antenna nets, 0 slew and capacitance pins
     - as r27
   * - r39
     - top: the steps of make signoff on 5bea609 with r38's build folders (partition build and sign-off, top placement): the top from its tree (blocks aimed at all registers' mean, SRAM clk0 aimed, early leaves and block pins delayed, late branches reaching 1000 um); scripts run
     - top 6_final and full sign-off: SIGNOFF OPEN on the die-area goal alone
     - top +2.136, flat +0.073
     - 0
     - top +0.136 (ff)
     - 0
     - 0 router violations, KLayout DRC and LVS clean, 0 antenna nets, 0 slew and capacitance pins
     - as r27
   * - r40
     - top: as r39 on 50dc79f (clock pins timed at their active edge, the fall at the SRAMs); scripts run
     - top 6_final and full sign-off: SIGNOFF OPEN on the die-area goal alone
     - top +2.007, flat +0.073
     - 0
     - top +0.142 (ff)
     - 0
     - 0 router violations, KLayout DRC and LVS clean, 0 antenna nets, 0 slew and capacitance pins
     - as r27
   * - r41
     - both levels: make signoff from a clean checkout of 50dc79f
     - r35's partition and r40's top byte for byte; partition SIGNOFF PASS; top 28 passed, goals open, record failed (the commit held r38's figures)
     - partition +0.0005, top +2.007, flat +0.073
     - 0
     - partition +0.150, top +0.142 (ff)
     - 0
     - as r40
     - as r27
   * - r42
     - top: the steps of make signoff on 9ba5fca with r40's build folders (top from its routed database): both ECO rounds balance core_clk by master swaps on their own extraction; scripts run, the clock report on sign-off's extraction
     - top 6_final and full sign-off: SIGNOFF OPEN on the die-area goal alone; the top passes the clock report (skew 0.397 ns at ss, 0.142 at ff)
     - top +1.907, flat +0.073
     - 0
     - top +0.142 (ff)
     - 0
     - 0 router violations, KLayout DRC and LVS clean, 0 antenna nets, 0 slew and capacitance pins
     - as r27
   * - r43
     - both levels: make signoff from a clean checkout of 9ba5fca
     - r35's partition and r42's top byte for byte; partition SIGNOFF PASS; top SIGNOFF OPEN, 29 passed, goals open; scripts as r42
     - partition +0.0005, top +1.907, flat +0.073
     - 0
     - partition +0.150, top +0.142 (ff)
     - 0
     - as r42
     - as r27
   * - r44
     - both levels: make signoff on c339bba from an empty build folder; the clock report applies the top's 0.24 ns clock-path slew limit, the flow holds its clock moves to 0.22 ns, a clkbuf_16 at each clock pin (trials r44a, exp47, exp48 and repeaters on r44a's tree stopped at the tree stage)
     - both levels 6_final and full sign-off: partition SIGNOFF PASS; top SIGNOFF OPEN, 29 passed, goals open; clock report at the top fails: slew 1.010 ns at ss and 0.472 at ff against 0.24, skew 0.420 ns at ss
     - partition +0.0005, top +1.921, flat +0.075
     - 0
     - partition +0.150, top +0.138 (ff)
     - 0
     - as r42
     - as r27
   * - r45
     - top: trial exp49, four versions of the first ECO round's clock step on r44's routed top (r44's and r42's swap rules, a smaller least cost fall, early siblings together) and a probe; run r45, make signoff with tree-buffer, gate and diode pins allowed up to the tree's worst pin in the swaps
     - exp49: clock step only, 0.421 ns at ss in every version; r45: 0.363 ns at ss and 0.147 at ff after the first ECO round's swaps, 0.462 at ss after the second round's tree-slew step, 0.347 after the second round's first pass, by the rounds' extractions; stopped in the second ECO round when its session ended
     - not read
     - not read
     - not read
     - as r44 (5_route byte for byte)
     - not read
     - as r27
   * - r46
     - top: the steps of make signoff after its views step on 9445c75 from r45's routed top (r45 stopped in its second ECO round); probes P1 to P3 on its first round's database
     - 6_final and full sign-off: partition SIGNOFF PASS; top SIGNOFF OPEN, 30 passed, goals open; clock report at the top: core_clk skew 0.340 ns at ss and 0.142 at ff, pass; slew 1.010 and 0.472 ns, fail as r44
     - partition +0.0005, top +1.900, flat +0.075
     - 0
     - partition +0.150, top +0.140 (ff)
     - 0
     - 0 router violations, 0 antenna nets
     - as r27
   * - r47
     - top: as r46 on 9d8c1c3, where the ECO rounds' tree-slew step puts back a larger driver whose net still misses 0.22 ns
     - 6_final and full sign-off: partition SIGNOFF PASS; top SIGNOFF OPEN, 29 passed (lock not applicable in the clone), goals open; clock report at the top: core_clk skew 0.339 ns at ss and 0.142 at ff, pass; slew 1.010 and 0.472 ns, fail as r44
     - partition +0.0005, top +1.894, flat +0.075
     - 0
     - partition +0.150, top +0.140 (ff)
     - 0
     - 0 router violations, 0 antenna nets
     - as r27
   * - r48
     - both levels from an empty build folder: partition views, make signoff on 85f3a4d with a buf_8 at each far partition output (session ended in the top's second ECO round), that round by hand from the first round's database, then the supply-tie step of cb6c0b9 by hand, the top's finish, sign-off (with --record) and the scripts; trial exp52 ran the recipe of both ECO rounds and the tie step in a clone and gave r48's 6_1_fill.odb byte for byte
     - 6_final and full sign-off: partition SIGNOFF PASS, 29 passed; top SIGNOFF OPEN, 29 passed with --record, goals open (the record check had failed on r47's figures before it) (grid and ir had failed on the buffers' untied supply pins before cb6c0b9); antenna-cross 715 nets, 0 islands over; clock report at the top: core_clk skew 0.344 ns at ss and 0.115 at ff, pass; partition arrivals u_stripe0 -0.397 and u_stripe2 -0.363 ns at ss, fail; slew 0.896 and 0.432 ns, fail
     - partition +0.0005, top +1.271, flat +0.055
     - 0
     - partition +0.150, top +0.136 (ff)
     - 0
     - 0 router violations, 0 antenna nets
     - as r27
   * - r49
     - both levels from an empty build folder: make pixel_stripe-views on fae37f1, then the steps of make signoff after it, with the partition's sign-off beside the top's flow; the top's ECO rounds on cd6ef73, which aims each partition clock pin after the clock balance and reads the round's extraction again after each new or removed buffer (started on cb9e1c2 and stopped in the first balance; started on 610245a and stopped after the first round, whose trials had lost parasitics); trial cal49: flat timing of the routed top with the ECO round's extraction
     - partition 6_final and full sign-off: SIGNOFF PASS, 29 passed; top: first ECO round of the third start routed (estimate after it: partitions -0.213 to +0.005 ns at ss, -0.046 to +0.045 at ff); second round, finish and sign-off not run to the end
     - partition +0.0005; top not yet read
     - 0
     - partition +0.150 (ff)
     - 0
     - top: 0 router violations after the first route
     - as r27

Function runs are recorded in ``doc/verification.rst``.
