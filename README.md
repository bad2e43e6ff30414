# Saitama-TRIG

Saitama-TRIG is the track trigger of a 16x16-pixel air-fluorescence camera,
in sky130hd at 75 MHz. Four hardened copies of one pixel partition
(`pixel_stripe`) keep a boxcar sum and a rate-controlled threshold for each
pixel and return hit bits. The top (`trig_top`) records each hit column in
one of four 512x32 SRAM ring buffers, keeps a per-pixel occupancy map over a
window of 8 to 96 sample periods, matches it against eight straight
five-pixel track classes, and streams the window to readout after a trigger.

![Layout of trig_top](doc/trig_top_layout.png)

The picture shows the routed top of run r48: the partitions in grey, the
rotated SRAMs in blue and the top's cells in colour by unit, in the band and
the strip above the row and, for the read ports' registers, in the channels
between the SRAM pairs. It is made by `make trig_top-layout-image`
(`flow/trig_top/image.py`) from the final layout's DEF and copied here.
`doc/pixel_stripe_layout.png` shows the routed partition of run r33, made by
`make pixel_stripe-layout-image` from the flow's own picture.

**Release 1.0 is commit `8911c8c`, and it is not signed off.** One
`make signoff` from a clean checkout of that commit (run r21, 4 hours) gave
`SIGNOFF OPEN` at both levels: every failed item is a listed open item, none
is fixed. It rebuilt the layouts of runs r12 and r17 unchanged (same netlists
and DEFs), so the figures below are the release's. `make handoff` built
every view from that run.

At closure the buses that crossed the
top's busiest cuts were narrowed in the RTL (run r11) and the outline was
sized from the nets across each cut: the die fell from 5.23 to 4.35 mm2 and
the top's start density rose from 10.8% to 21.0%. The partition was built
again on it and taken through a full sign-off run at -0.334 ns setup (run
r12), its best figure after three attempts, which fails. The reworked top is
now routed to GDS and taken through a full sign-off run (run r17), which
fails as well: global routing ends with no overflow, hold is met, IR
drop, LVS of the partitions' edge, equivalence and gate-level simulation
pass, and setup misses by 0.901 ns on five paths from the south centre's
`dig_valid` and `dig_slot` pins to the east pair. Its 294 router violations,
220 DRC markers and 4 LVS shorts all stand at the rotated SRAMs' met4 pin
edges, which four router settings have not cleared. Every miss is listed
with its figure, cause and attempts in `signoff/pending`.

After the release, `main` routes the top with one met4 track 0.13 um inside
each SRAM pin edge. A second `make signoff` from a clean checkout (run r23,
commit `a30583f`) took it through the whole flow: KLayout's DRC of the top
is now clean (220 m4.1 markers before), router violations fell from 294 to
212, setup at ss from -0.901 to -0.775 ns, while the 4 LVS shorts remain
(now the SRAMs' unconnected `dout0[3]` pins) and antenna nets rose from 6
to 17. The partition's slot budget was then raised from 10.0 to 11.0 ns
(run r24), and the top's SRAM abstract gives the met4 obstructions in the
SRAMs' pin rows their real width (run r26). With both, `make signoff` in a
clean clone (run r27, with the top's antenna rounds after detailed routing
turned off in that clone) routes the top with no router violation, and its
KLayout DRC and LVS are clean; 157 antenna nets, setup at ss (-1.747 ns on
8 endpoints) and slew and capacitance stay open. Run r29 (`make signoff` on
commit `ca82f22`, with the capture channels placed before the resizer, the
antenna rounds in sessions of their own and the partition's new clock tree)
gives the top +1.026 ns of setup at ss, hold met and its port skew within
the limit, with no router violation and one antenna net left; the partition
misses setup by 0.122 ns on 48 endpoints and passes its clocks group.

**The partition is signed off: `SIGNOFF PASS pixel_stripe` (run r33).**
`make signoff` from a clean checkout of commit `6247ac2` (run r32, 2 h 36
min) rebuilt run r29 byte for byte at both levels. Run r33 (`make signoff`
on commit `15db6d4`, with r29's build folder, the partition taken on from
its routed database, which r32 showed a clean checkout rebuilds unchanged)
adds two ECO rounds on the routed partition, an upsizing ECO round on the
routed top, the top's clock gates re-tapped on its built tree and an antenna
round that goes on past a pin without access point. The partition meets
setup at ss by 0.0005 ns and passes every check; the top meets setup
(+0.871 ns) and hold (+0.063 ns at ff), passes its clocks group, routes with
no violation and is DRC and LVS clean, and is `SIGNOFF OPEN` on 3 antenna
nets, 1 slew pin at ss and the die-area goal. Flat timing now passes at both
corners in both modes. A `make signoff` from a clean checkout of the commits
after `6247ac2` has not been run; r33's figures rest on r32's evidence that
such a run rebuilds the partition's route unchanged. After r33, commit
`e8b52be` adds a second ECO round at the top. Run r34 ran it in r33's clone
(`make trig_top-finish` from the route, then the sign-off command with
`--record`): **`SIGNOFF OPEN trig_top` on the die-area goal alone** (28
passed; no antenna net, no slew or capacitance pin), with setup +0.871 ns
and hold +0.063 ns. The project's scripts were not run again on r34's top,
so their figures below stay r33's.

**The landed flow now comes from a clean checkout.** Run r35
(`runs/r35_clock_taps_and_scan_wires.rst`) is `make signoff` from a fresh
clone of commit `c78072b` with an empty build folder (3 h 30 min): it rebuilt
r33's partition and r34's top byte for byte (DEF, netlist and database; the
SPEF and GDS differ in their dates alone) and gave **`SIGNOFF PASS
pixel_stripe`** (28 passed) and **`SIGNOFF OPEN trig_top`** on the die-area
goal alone (29 passed), with the project's scripts giving r33's figures.
The clock report's partition check now takes each partition's arrival from
flat timing of the linked design (commit `55459a1`), since the partition's
own SDC drives its clock port from a `buf_2` and its standalone insertion
put the partitions 0.36 to 0.93 ns late where the linked design has them
-0.13 to +0.28 ns off.

**The top's clock pins are now tapped after the tree, and it stays
`SIGNOFF OPEN` on the die-area goal alone.** The top's flow taps each
partition's and SRAM's clock pin after the tree, taps the clock gates again
on the global route, times the partitions' scan wires against their budget
and repairs hold in its two ECO rounds, whose antenna repair now accepts a
congested incremental route (`runs/r38_top_hold_in_eco_rounds.rst`). Run
r38 (the steps of `make signoff` on commit `0cb7712`, with run r35's
partition build and the top from synthesis) gave **`SIGNOFF PASS
pixel_stripe`** (28 passed, r35's layout) and **`SIGNOFF OPEN trig_top`** on
the die-area goal alone (28 passed, figures recorded): setup +1.436 ns at
ss, hold +0.141 ns at ff, no router violation or antenna net. Every
partition port budget is met at both corners in both modes (12 ports over
before), the SRAMs' `clk1` stands within 0.15 ns of their capture registers
(1.03 to 1.48 ns before) and the top's `core_clk` skew fell from 1.689 to
0.925 ns at ss, which still fails the clock report with `u_stripe3`'s
registers 0.270 ns early. The branch runs r36 and r37 led there
(`runs/r35_clock_taps_and_scan_wires.rst`).

**Every partition and SRAM clock pin of the top now meets the clock
report, and the top's skew fell to 0.531 ns at ss; it stays `SIGNOFF
OPEN` on the die-area goal alone.** The top's tree stage aims each
partition pin at the mean of all the top's registers (the report's rule;
the flow took the free registers' mean, about 0.1 ns earlier), aims each
SRAM's write clock `clk0`, which the tree builder had left up to 0.5 ns
late, gives early leaves and block pins delay buffers, lets branches more
than 0.2 ns late reach 1000 um for an earlier net, and times each pin at its
active edge, the fall at the SRAMs' clock pins, as the report does
(`runs/r39_clock_aims.rst`). Run r40 (the steps of `make signoff` on
commit `50dc79f`, with run r38's partition and the top from its tree)
gave **`SIGNOFF OPEN trig_top`** on the die-area goal alone (28 passed,
figures recorded): setup +2.007 ns at ss, hold +0.142 ns at ff, no router
violation or antenna net. The partitions' registers stand -0.063 to +0.042
ns from the top's at ss (`u_stripe3` -0.270 before) and pass; the top's
`core_clk` skew is 0.531 ns at ss and 0.277 at ff (0.925 and 0.396 in r38),
still over 0.40 and 0.20, set by `u_buffer1`'s and `u_buffer2`'s column
branches and `u_bank`'s free registers. The partition is unchanged
(`SIGNOFF PASS`, r35's layout), and its skew of 0.592 ns at ss still fails.

**Run r42's top passed every check of the clock report as the report then
stood (its slew limit was the design-wide 1.5 ns, see below).** Each of the top's two ECO rounds
balances `core_clk` on its own extraction of the routed top before its
repairs (`flow/trig_top/clock_eco.tcl`): every tree buffer and clock gate
tries its neighbouring masters, the sinks on its driver's net are timed
again, and a swap stays if it lowers the skew cost within the slew limits;
a master swap keeps every pin, so the extracted wires stay and STA times it
exactly. The clock report now reads sign-off's extraction at its own corner,
as flat timing and the port budgets do; it read the flow's one nominal
extraction at both corners (r40's top: 0.539 and 0.224 ns on sign-off's,
0.531 and 0.277 on the flow's). Run r42 (the steps of `make signoff` on
commit `9ba5fca`, with r40's partition and the top from its routed
database, `runs/r42_clock_eco.rst`) gave **`SIGNOFF OPEN trig_top`** on the
die-area goal alone (28 passed, figures recorded): setup +1.907 ns at ss,
hold +0.142 ns at ff, no router violation or antenna net, port skew 0.147
ns. Its `core_clk` skew is 0.397 ns at ss and 0.142 at ff against 0.40 and
0.20 (r40 0.539 and 0.224 on the same extraction), with 0.003 ns to spare
at ss; the partitions' arrivals (-0.146 to -0.016 ns) and the SRAMs' `clk1`
pass. The partition's skew, 0.610 ns at ss and 0.220 at ff on sign-off's
extraction, still fails. Run r43, `make signoff` from a clean checkout of
commit `9ba5fca`, rebuilt r35's partition and r42's top byte for byte and
gave the same figures (`SIGNOFF PASS pixel_stripe`; `SIGNOFF OPEN
trig_top`, 29 passed, the die-area goal open).

**The top's clock-path slew limit is now measured, and the top misses it.**
The top's constraints limit every clock pin to 0.24 ns
(`set_max_transition -clock_path`), and the clock report now applies that
limit at ss and ff in both modes; it had applied the design-wide 1.5 ns,
and OpenSTA does not count clock-path limits among its slew violations, so
neither the flow nor sign-off saw it. Run r44 (`make signoff` on commit
`c339bba` with an empty build folder, `runs/r44_clock_path_slew.rst`) holds
the flow's own moves and swaps of clock pins to 0.22 ns at ss, gives each
slow tree net a larger driver where one exists and puts a `clkbuf_16` at
each clock pin. Its top's clock pins reach 1.010 ns at ss (362 pins over
0.24) and 0.472 ns at ff (90 pins), the worst on the tree builder's trunks
and cluster nets, which a `clkbuf_16` drives across up to 2.2 mm. Three
attempts missed the limit (see `signoff/pending`), and its `core_clk` skew
at ss rose to 0.420 ns against 0.40 (run r42 0.397). Sign-off of the top
is `SIGNOFF OPEN` on the die-area goal (29 passed with the record of this
run), setup +1.921 ns at ss, hold +0.138 ns at ff; the partition is
`SIGNOFF PASS`, rebuilt unchanged in figures.

**The top's `core_clk` skew passes the clock report again: 0.339 ns at ss
and 0.142 at ff against 0.40 and 0.20 (run r47).** The ECO rounds' clock
balance (`flow/trig_top/clock_eco.tcl`) lets the inputs of tree buffers and
clock gates, and antenna diodes on tree nets, rise in a swap up to the
tree's worst pin before the swaps, so that pin stays the worst; register
clock pins keep 0.175 ns and SRAM clock pins 0.22. The tree-slew step
before each round's balance keeps a larger driver only where its net then
meets 0.22 ns, so it no longer undoes the previous round's balance for a
slew that still misses the limit. Run r47 (the steps of `make signoff`
after its views step, on commit `9d8c1c3`, from the routed top of runs r44
and r45, `runs/r46_tree_slew_in_eco_rounds.rst`): the worst clock pin
stands where it stood in run r44, 1.010 ns at ss and 0.472 at ff (385 and
90 pins over 0.24 ns, r44 362 and 90); sign-off of the top is
`SIGNOFF OPEN` on the die-area goal alone, setup +1.894 ns at ss, hold
+0.140 ns at ff; the partition is `SIGNOFF PASS`. Run r46, the same steps
on the commit before, gave 0.340 and 0.142 ns.

**Run r48 rebuilt both levels from an empty build folder, with a buffer at
each far partition output; the top is `SIGNOFF OPEN` on the die-area goal
alone, and the clock report fails the partitions' arrivals again.** Its
record is `runs/r48_partition_pin_buffers.rst`. The partition's
`scan_out[2]` and `scan_out[3]` are driven from 427 and 503 um inside it,
and on their top nets the partition's met4 and the top's wire formed one
island over a single gate outside it: on the merged layout of commit
`c30d8f6`, `net470` stood at 5196 on met4 against 2778, `net469` at 4411
and `net466` at 3238. The top's flow now lists every partition output whose
driver stands 100 um or more from its pin (`flow/trig_top/pin_buffers.py`)
and puts a dont_touch `buf_8` at each such pin of each instance in global
placement (eight buffers), and a step after the ECO rounds ties the supply
pins of dont_touch cells, which every `global_connect` skips
(`flow/trig_top/supply_ties.tcl`). `make antenna-cross` checks every top
net that reaches a partition pin with both sides' wire, island by island
as each metal is etched (`scripts/antenna_cross.py`); on r48's final top,
715 nets pass, with no island over its limit, and its self-test, which
takes one of the buffers out in memory, fails that net as it must. The
top's sign-off: setup +1.271 ns at ss (r47 +1.894), hold +0.136 ns at ff,
no antenna net, no router violation, DRC, LVS, grid and IR drop pass. The
clock report passes the top's skew (0.344 ns at ss, 0.115 at ff) and fails
`u_stripe0` and `u_stripe2`, whose registers stand 0.397 and 0.363 ns
before the top's at ss against 0.25 (`signoff/pending`); the top's
clock-path slew is under the known issues below. The partition is
`SIGNOFF PASS` with r35's figures.

**The top's ECO rounds now aim each partition's clock pin again after
their clock balance (commit `cd6ef73`); the layout of that flow, run r49,
has not finished, so the last finished layout is r48's, built by the flow
of commit `cb6c0b9`.** Its record is `runs/r49_partition_arrivals.rst`. The
balance swaps tree masters, which moves the top's registers, and by its
rule leaves alone every cell with a partition pin below it. On r49's
routed top the first round's swaps moved the top's registers 0.442 ns
later at ss and 0.126 at ff by the round's estimate, and every partition by
that much against them; flat timing of that routed top puts the partitions
+0.017 to +0.242 ns after the top's registers at ss, where r48's final
layout had them -0.397 to -0.173. Each round now estimates every
partition's registers at its pin's arrival plus the timing model's
insertion, plus flat timing's mean offset from that estimate on r49's
routed top (-0.066 ns at ss, -0.108 at ff), and after its swaps gives an
early pin a `clkbuf_16` of its own, up to three a round, or its own driver
the next master, while that brings the pin nearer and keeps the slew limits
and the top's skew, reading the round's extraction again after each new or
removed buffer (`flow/trig_top/clock_eco.tcl`). After r49's first ECO
round, the second round's extraction put every partition within -0.213 to
+0.005 ns of the top's registers at ss and -0.046 to +0.045 at ff by that
estimate; the second round, the finish and sign-off did not run to the end
in the session. The clock report on the mended flow's final layout is the
test of the mend; until then the miss stays in `signoff/pending`.

## Targets and results

Figures come from the release run r21 (commit `8911c8c`, `make signoff` from
a clean checkout), which rebuilt the layouts of the partition's run r12 and
the top's run r17 unchanged and gave the same sign-off figures as the
partition's run r18 and the top's run r17, and, where the top's layout
changed after the release, from run r23 (`make signoff` from a clean
checkout of commit `a30583f`, the same partition), and for the partition
from run r25 (a clean clone of commit `1c0c3f1`, with the slot budget of
11.0 ns, whose partition is the one on `main`; the top of r25 is in
`runs/r25_sram_abstract.rst`), and for both levels from run r29 (`make signoff` on commit `ca82f22`
with run r28's build folder, the partition rebuilt from its placement,
`runs/r29_both_levels_on_the_new_trees.rst`), which run r32 rebuilt
from a clean checkout of commit `6247ac2`, and for both levels from run r33
(`make signoff` on commit `15db6d4` with r29's build folder, the partition
taken on from its routed database, `runs/r33_partition_signed_off.rst`), all of which run r35 (`make signoff` from a clean checkout of commit `c78072b`) rebuilt unchanged with r34's top, and for the top from run r38 (its
clock pins tapped after the tree and hold repaired in its ECO rounds,
`runs/r38_top_hold_in_eco_rounds.rst`), whose partition is r35's, and for the
top from run r40 (its clock pins aimed by the clock report's rules,
`runs/r39_clock_aims.rst`), whose partition is again r35's, and for the
top from run r42 (its clock balanced in the ECO rounds,
`runs/r42_clock_eco.rst`), whose partition is r35's, and for the top from
run r44 (`make signoff` on commit `c339bba` from an empty build folder,
`runs/r44_clock_path_slew.rst`), whose partition has r35's figures, and for
the top from run r47 (the steps of `make signoff` after its views step on
commit `9d8c1c3`, `runs/r46_tree_slew_in_eco_rounds.rst`), and for both
levels from run r48 (an empty build folder, commits `85f3a4d` and
`cb6c0b9`, `runs/r48_partition_pin_buffers.rst`); the columns name
the run that first gave each figure. Placement and flow-log figures of the top come from
runs r11 and r16, function figures from the testbench on the RTL of run r11.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, OCV 5%, 0.4 ns | 13.333 ns | partition +0.0005 ns, met with no margin (r29 -0.122 ns on 48 endpoints, r25 -0.547 on 279); top +1.271 ns, met (r47 +1.894, r44 +1.921, r42 +1.907, r40 +2.007, r38 +1.436, r33 +0.871, r29 +1.026, r27 -1.747, release -0.901) | r33, r48 |
| hold at ff, 0.05 ns | met | partition +0.150 ns; top +0.136 ns at ff, +0.194 ns at tt (r47: +0.140, +0.216; r44: +0.138, +0.228; r42: +0.142, +0.238; r38: +0.141, +0.218; r33: +0.063, +0.177; r36 -0.029 at ff before the ECO rounds repaired hold) | r33, r48 |
| flat timing, both levels with their SPEF | clean at ss and ff | func at ss +0.055 ns setup, +0.388 ns hold; func at ff +4.965 ns, +0.136 ns; shift +6.521 ns at ss and +11.363 ns at ff: pass (r47 func at ss +0.075; r42 +0.073; r38 +0.046; r29 -0.079 ns on 44 endpoints inside the partitions) | r48 |
| port clock, scan shift | 25 MHz, 20 MHz | top shift setup +6.383 ns at ss, hold +0.059 ns; SCAN_RESULT | r17 |
| throughput | one frame per 8 cycles | 8 | bench workload |
| trigger latency | at most 11 cycles | 10 | bench workload |
| outline | 5:1 | 4665.32 x 932.96 um (4.353 mm2), goal 3.79 mm2 open | r11, r17 |
| partition utilization at start | 48% | 48.1% of the die | floorplan check, r13 |
| top start density over its free area | 44% | 21.0% (open, the row sets the die) | floorplan check, r13 |
| channels between partitions | at most 30 um | 29.44 um | floorplan check |
| layers | partitions met1-met4, top signals met1-met4, met5 power | as set, no signal above met4 | floorplan check |
| global route | no overflow | partition 0; top 0 | r12, r16 |
| detailed route, DRC | clean | partition 0 router violations, KLayout DRC and LVS clean; top 0 router violations after the first route, the antenna rounds and both ECO rounds, KLayout DRC and LVS clean (r23 212 violations and 4 LVS shorts at the SRAM pin edges, release 294) | r33, r38 |
| antennas | clean | partition clean; top clean after three rounds and two ECO rounds by sign-off's check, which reads the partition's abstract (r33 3 nets with one ECO round, r29 1, r27 157 with none, release 6); across the partition pins, both sides' wire island by island (`make antenna-cross`): 715 nets, none over, worst at 95% of its limit | r33, r48 |
| slew and capacitance | within the cells' limits | partition 0 and 0; top 0 and 0 at every corner after two ECO rounds (r33 1 slew pin with one, r29 21 and 1, r27 269 and 18) | r33, r34, r38 |
| clock skew at the ports | 0.3 ns partition, 0.5 ns top | partition 0.255 ns, clock slew 124 ps at tt; top 0.170 ns at ss, clock slew 122.59 ps at tt: pass (r47: 0.153 ns, 115 ps; r42: 0.147 ns, 118 ps; r38: 0.286 ns, 114 ps; r33: 0.320 ns, 125 ps) | r33, r48 |
| clock tree skew (clock report, sign-off's extraction) | 0.40 ns at ss, 0.20 at ff | top 0.344 ns at ss and 0.115 at ff: pass (r47 0.339 and 0.142, r44 0.420 and 0.160, r42 0.397 and 0.142, r40 0.539 and 0.224); partition 0.610 and 0.220 ns: open | r48 |
| clock-path slew at every clock pin (clock report, sign-off's extraction, both modes) | top 0.24 ns at ss and ff (its SDC's clock-path limit); partition 1.5 ns (its SDC sets no clock-path limit) | top worst 0.896 ns at ss (430 pins over) and 0.432 ns at ff (144 over), at `clkbuf_leaf_8_core_clk_regs/A`: a known issue (r47: 1.010 and 0.472 ns, 385 and 90 over); partition worst 0.788 and 0.329 ns: pass | r48 |
| partition port budgets, all four instances | one budget per port | none over in either mode at either corner (r48, r42 and r40); func at ss worst `u_stripe0/scan_out[0]` 5.551 ns against 6.0 (r40 5.429; r38 5.510; r33: 12 of 708 over, worst 7.038 ns) | r40, r42, r48 |
| scan | full scan, chains in one domain | 21 chains, each in one domain; each pair channel's capture and read-port registers stitched as one segment of 82 flops | r13, r17 |
| IR drop | 3% static, 1.5% a level | partition passes; top 0.965% (17.4 mV) on VDD, 0.895% on VSS | r48 |
| power | estimate | top 129.2 mW, an estimate since the SRAMs have a typical view only (r47: 129.0; r44: 129.1; r40: 129.2; r33: 129.4); each partition 18.75 mW | r33, r48 |
| partition cells | about 15,000 | 17,430 synthesized, about 16% over the estimate | r12 |
| top cells | about 16,000 | 14,592 synthesized standard cells; 23,892 placed cells by sign-off's count, and 4,004 antenna diodes by the flow's | r17 |

The planned partition size is taken as about 17,400 cells: the locked cell
counts (30,000 a partition, 32,000 for the top) are a loose ceiling at twice
the estimates, since synthesis settings alone move a count by about half,
and the synthesized counts are judged against the estimates here.

## Known issues

These break the kit's rules or the project's own limits while the sign-off
command does not show them, so they are listed here by the names that they
have in sign-off's terms, and not in `signoff/pending`.

The top's clock-path slew. The top's SDC limits every clock pin to 0.24 ns
(`set_max_transition -clock_path`); sign-off's electrical check holds pins
to the design-wide 1.5 ns only, and `make clock-report` applies 0.24 ns at
ss and ff and fails it. Figures of run r48 on sign-off's extraction; the
clock report gave ss and ff, and a one-off STA session on sign-off's
typical extraction, counting pins as the clock report does, gave tt (the
report itself does not run at tt):

| name | pins over 0.24 ns | worst |
|---|---|---|
| `trig_top:electrical:slew/func/ss_100C_1v60` | 430 | 0.896 ns at `clkbuf_leaf_8_core_clk_regs/A` |
| `trig_top:electrical:slew/func/tt_025C_1v80` | 264 | 0.593 ns at `clkbuf_leaf_8_core_clk_regs/A` |
| `trig_top:electrical:slew/func/ff_n40C_1v95` | 144 | 0.432 ns at `clkbuf_leaf_8_core_clk_regs/A` |
| `trig_top:electrical:slew/shift/ss_100C_1v60` | 430 | 0.896 ns at `clkbuf_leaf_8_core_clk_regs/A` |
| `trig_top:electrical:slew/shift/tt_025C_1v80` | 264 | 0.593 ns at `clkbuf_leaf_8_core_clk_regs/A` |
| `trig_top:electrical:slew/shift/ff_n40C_1v95` | 144 | 0.432 ns at `clkbuf_leaf_8_core_clk_regs/A` |

The worst pins are the inputs of the leaf buffers on the tree builder's
trunk and cluster nets, which a `clkbuf_16`, the largest clock buffer of the
kit, drives across up to 2.2 mm of the 4.67 mm die. Three attempts missed
the limit: the flow's own limits at 0.22 ns with the next larger master for
each slow net and a `clkbuf_16` at each clock pin (run r44; no trunk could
be upsized), a repeater step that split each slow net toward its slowest
pin (run r44a's tree, by the placement's estimate: 6 nets left over
0.22 ns, at up to 0.332, but the registers' arrivals spread from 0.715 to
2.034 ns; not in the flow), and the tree builder with `CTS_BUF_DISTANCE =
400` (trial exp48: the same slow nets; not in the flow). The tree needs
buffers on its trunks and clusters that the builder then balances. At tt,
sign-off's clocks group holds every sink's clock pin to 150 ps and passes
them (worst 122.59 ps), so the pins over 0.24 ns at tt all lie inside the
tree.

Antennas across partition pins. Sign-off's antenna check and the flow's
`check_antennas` read the partition's abstract, so the partition's wire
behind a pin and the top's wire beyond it are never summed. On the merged
layout of commit `c30d8f6` three top nets from the partition's far
`scan_out[2]` and `scan_out[3]` broke the met4 ratio. Run r48's layout has a
buffer at each of those pins, and `make antenna-cross`
(`scripts/antenna_cross.py`) passes it: 715 nets, no island over its limit,
the worst at 95%. That check is the project's own model, not the kit's rule
deck: it leaves out wire ends, via enclosures and the router's patches (it
gave 5021, 4236 and 3225 where the layout measure gave 5196, 4411 and 3238
for the three nets without their buffers) and checks metals, not vias. The
kit's antenna rules were not run on the merged GDS. Every input pin of the
kit's standard cells has an `ANTENNAGATEAREA` in its LEF but the diode's,
which has a diffusion area instead, and the top's
copies of the SRAM and partition LEFs give 0.06 to each input that lacks
one (`flow/common/antenna_lef.py`).

## Release 1.0, closed and open

Release 1.0 is commit `8911c8c` (tag `v1.0`): `make signoff` from a clean
checkout of it (run r21, `runs/r21_release.rst`) gave the figures above,
`SIGNOFF OPEN` at both levels (partition 25 passed, top 21 passed), and
`make handoff` then built every view. The first attempt at such a run
(run r19, commit `ef8055a`) had stopped at the top's floorplan, since the
partition was built before the top's outline existed; commit `5e993d2`
fixed the order.

After the release, commit `aec75b1` puts one met4 track 0.13 um inside each
SRAM pin edge before detailed routing (`flow/trig_top/detail_route_pre.tcl`).
Routed from r17's global routes it left 75 router violations after eleven
passes where the kit's tracks left 289 (run r22). `make signoff` from a clean
checkout of commit `a30583f` (run r23, `runs/r23_clean_tracks.rst`) took it
through the whole flow on the same partition: the top's KLayout DRC is
clean, the router ends at 212 violations (207 met4 spacing and 5 shorts, all
at the pin edges, where its count stood at 62 after 16 passes), setup at ss
is -0.775 ns on the same five sample-port paths, hold +0.078 ns at tt, and
antenna nets rose to 17 after the two antenna rounds. `SIGNOFF OPEN` at the
partition (25 passed); the top's verdict was `SIGNOFF FAIL` only because its
pending row for DRC, now passing, was still listed and because its record
check met a power figure written by a sign-off run started beside it (both
are corrected on `main`, see the record). Run r22 also records the
partition's sample-control pins moved to its north edge (partition 0.36 ns
worse by the flow's estimate, top global route 738 overflow; not in the
flow).

Run r24 (`runs/r24_partition_trials.rst`) tried three things on the
partition. A repair round on its routed database (the scripted ECO stage)
reached -0.153 ns where r12 has -0.334, but its router starts over and
writes none of the 4,373 min-area patches of the flow's route, which leaves
903 m3.6 markers; it is not in the flow. Chains of clock buffers ahead of
the early gated branches narrowed the tree's spread from 0.99 to 0.36 ns but
lost setup at global route (-0.508 against -0.369 ns); not in the flow. The
slot budget of `dig_valid` and `dig_slot` was raised from 10.0 to 11.0 ns,
so that the partition drives its side of the top's 3 mm sample routes
harder: its path to the register is 0.49 ns shorter, and its own worst setup
is -0.416 ns on the same family of paths as r12's. That budget is in the
flow on `main`; run r25 is the first full run on it.

Run r26 (`runs/r26_eco_and_sram_abstract.rst`) found why the ECO round lost
the router's patches: `extract_parasitics`, which the round ran after each
route to time the new wires, re-encodes the wires of the database that it
reads and drops the patches. The round now extracts a copy in a session of
its own (`flow/common/extract.tcl`). With that, one round on r12's partition
gave -0.156 ns with routing, KLayout DRC and LVS clean, but a second round
ended at -0.216 ns and a round on r25's partition gained only 0.05 ns
(-0.547 to -0.496 by its own extraction): the router's new routes move the
worst paths by as much as the repair gains, and the round is not in the
partition's flow. On r23's routed top the round's repairs took the slew
pins from 293 to 56 and setup from -0.82 to -0.09 ns by the estimate, and
its incremental global route then stopped with GRT-0232; the top's ECO is
not in the flow either. In run r25, 269 of the partition's 279 failing
endpoints start at the registered `dig_valid` and `dig_slot` and the slot
pointer's copy of the slot (the other 10 at the `cfg_index[1]` pin); the
input registers' own paths from the pins have 0.006 to 0.21 ns to spare,
so their clock cannot move earlier; the plan's latency budget has one cycle to spare (10 of 11),
and a register stage between the slot register and the running sums is
the change that those paths call for (not made).

Run r26 also found the cause of the top's 207 met4 spacing violations: the
kit's SRAM LEF covers the pin rows with abutting obstruction rectangles
that the router takes as one wide shape and holds 0.4 um from a wire on a
pin, while the macro's GDS has no met4 within 0.4 um of them. The top's
run-time copy of the SRAM LEF (`flow/trig_top/sram_lef.py`, with a check of
the GDS and its self-test in CI) gives those 118 rectangles a design-rule
width of 0.3 um; the router's check of r23's routed top falls from 207
spacing violations to none, the 5 shorts at the unused `dout0[3]` pins
staying, since their wires are unchanged. KLayout's DRC of the merged GDS
remains the check of the real metal.

Run r25 (`runs/r25_sram_abstract.rst`) is `make signoff` from a clean clone
of commit `1c0c3f1` (slot budget 11.0 ns, the new SRAM LEF, and slew and
capacitance margins of 50% at the top). The partition is `SIGNOFF OPEN`
(26 passed; open: slack, electrical): setup -0.547 ns on 279 endpoints,
hold +0.078 ns, 16 slew and 1 capacitance pins, routing, DRC, LVS and
antennas clean, and its port skew passes at 0.254 ns (r12: 0.480), so its
clocks row is gone from the pending list. The top's global route stopped
with GRT-0232: the margins' extra buffers made 114 overflows in the SRAM
pair channel and the south strip (r23 none; the same route with the SRAM
band at its old width gives the same 114). The margins were reverted and
the top was built again in the same clone from its floorplan: its first
detailed route ended with no violation after 22 passes in 59 minutes
(r23's first route: 62 at best and 214 after its 64 passes, in 115
minutes; 212 after its antenna rounds), and the antenna
repair after it then put 456 diodes in, whose reroute stood at 28
violations, all at the mouth of one SRAM pair channel, when this was
written; the top of r25 has no sign-off, and `runs/r25_sram_abstract.rst`
has the state at that point.

Run r27 (`runs/r27_decode_stage_and_antenna_rounds.rst`) is `make signoff`
in a clean clone of commit `341e9a8` with one change in the clone: the top
gets no antenna round after detailed routing, since the flow's round routes
every net again from the global routes and had not finished in two hours in
run r25. The partition came out as r25's, to the last figure. The top's
first route again ended with no violation, and its sign-off (`SIGNOFF
FAIL`, 21 passed) now fails routing and LVS only because their pending rows
have nothing left under them: router, KLayout DRC and LVS are clean. Open
are 157 antenna nets, setup at ss (-1.747 ns on the readout paths from
`pair_select`), 269 slew and 18 capacitance pins, port skew and the clock
tree. The setup miss and most slew and capacitance pins come from buffers
and hold buffers at the feet of the SRAM columns that the legalizer put up to
530 um away in the south strip, where weak cells then drive those wires.
The antenna round run in a session of its own instead keeps the wires that
the diodes leave alone (3,119 violations after its first pass against
11,678) and stood at 3, all at the mouth of the `u_buffer0`/`u_buffer1`
pair channel, from its 19th pass; that mouth is where routing does not
settle once any cell there changes. The round in a session of its own is in
the flow since this run (`flow/common/antenna_round.tcl`, two rounds in
`make trig_top-finish`); no full run has used it yet.

Run r27 also tried, on branch `decode-stage`, the register stage that run
r25's paths seemed to call for: the slot decode registered one cycle ahead
of the running sums, with the trigger latency at 10 or 11 cycles and the
model, bench and design review to match. It gains at global routing (-0.403
against -0.489 ns) and loses after routing (-0.627 against -0.240 ns by the
flow's own figures), because the history read multiplexer and the adder
stay in one cycle and the tree clocks that path's launch registers 0.56 ns
after its gated capture registers; it is not on `main`. Clock-tree options
on the placed partition found the cause in the tree: it put three buffers
behind each of the 392 small row gates (384 history rows of ten flops and 8
hit rows of eight) and balanced the free registers against every gated
branch together. Built on `core_clk` and the 16 slot clocks only, so that
each row gate drives its flops directly, the same placement routes to a
sign-off setup of -0.200 ns on 21 endpoints (TNS -1.39 ns) against r25's
-0.547 ns on 279, but its row gates then give their flops 330 ps of clock
slew at tt against 150 and the port skew rises to 0.739 ns against 0.3, so
it is not in the flow; one buffer behind each row gate is the next
attempt.

Run r28 (`runs/r28_capture_channels_and_partition_tree.rst`) found the
cause of the top's worst paths and most of its slew pins: the capture
channels' registers and muxes were moved into their channels only before
legalization, after global placement's timing repair and the resizer had
buffered their nets from where global placement had left them. The channels
are now filled right after global placement, the placement buffers on their
cells' nets are taken out, and the resizer buffers those nets again. With
that the top's first detailed route ends with no violation in 13 minutes,
each antenna round in a session of its own takes about three minutes and
ends with no violation, and the top's sign-off meets setup (+0.958 ns
against -1.747) with 49 slew pins against 269. Run r28 also built the
partition's tree on `core_clk` and the slot clocks with one `clkbuf_16`
behind each row gate and the gated branches tapped again after the tree;
its routed scratch layout passed the clocks group at -0.122 ns setup.

Run r29 (`runs/r29_both_levels_on_the_new_trees.rst`) is `make signoff`
on commit `ca82f22` with run r28's build folder, the partition rebuilt from
its placement. With its figures recorded (`signoff run ... --record`) the
partition is `SIGNOFF OPEN` (25 passed; open: slack, -0.122 ns on 48
endpoints, and one capacitance pin), its clocks group passing, and the top
is `SIGNOFF OPEN` (24 passed; open: antenna, clocks, electrical, levels,
goals). The top meets setup
(+1.026 ns) and hold, its port skew passes (0.458 ns at ss), it routes
with no router violation and is DRC and LVS clean, and it has 1 antenna net
after three rounds, 21 slew and 1 capacitance pins at ss and 166 ps of
clock slew at tt on 6 pins open. Run r30 re-tapped the top's clock gates on
the built tree (branch `top-clock`): its trial sign-off passed the top's
clocks group, but its first antenna round stopped with DRT-1231 on a
register that the diodes had moved, so it is not on `main`.

Run r20 tried, on the top, the ECO stage on the routed database again,
SRAMs moved so that a met4 track stands just outside each pin edge, and
rows at the centre column's foot for the sample ports' input buffers; none
of them is in the flow (setup -4.706 ns with the rows, since the sample
nets then ran round the full strip; 369 violations at the pin edges after
ten passes with the SRAMs moved).

Closed at both levels: function (bench, coverage, mutants, four-state run),
equivalence, gate-level simulation, crossings, constraints, global routing
with no overflow, IR drop, power, routing, KLayout DRC and LVS (runs r28,
r29 and r33), the whole of the partition's sign-off (`SIGNOFF PASS`, run
r33), the top's setup, hold, clocks, antennas, slew and capacitance (runs
r33 and r34: its sign-off is open on the die-area goal alone; run r35
rebuilt both from a clean checkout; runs r38 and r40 again with the clock
pins tapped after the tree), flat timing at both corners in both modes (runs
r33, r35, r38 and r40), the partition port budgets of all four instances in
both modes at both corners (runs r38, r40 and r48), each SRAM's `clk1`
against its capture registers in the clock report (runs r40 and r48), the
top's clock-tree skew in the clock report at ss and ff (runs r47 and r48),
scan shift on the final netlists, and the antenna check across partition
pins (run r48).

Open, each in `signoff/pending` with its figure, cause and attempts:
the project's clock report at the partition (skew 0.610 ns at ss and 0.220
at ff on sign-off's extraction, set by its rate loop's later slot clock,
which its setup needs at +0.0005 ns, and its early history rows; one
partition ECO round with the top's clock balance took it to 0.438 ns at ss
and 0.166 at ff by the round's extraction in trial exp46, not in the flow,
since the top must then be built again on the new partition); the
clock report's partition arrivals at the top (run r48: `u_stripe0` and
`u_stripe2` 0.397 and 0.363 ns before the top's registers at ss against
0.25, after passing in runs r40 to r47; the mend of commit `cd6ef73` is in
the flow, and its layout, run r49, has not finished); the die-area goal and the top's start density,
which the row of SRAMs sets.
The partition's func scan budget is 6.0 ns, which the plan now states as a
fixed figure tighter than the shift budget's share of the core period
(about 7.5 ns); its earlier text called it that share. Run r41, `make
signoff` from a clean checkout of commit `50dc79f` (the flow of r40),
rebuilt r35's partition and r40's top byte for byte (`6_final.odb`, `.def`
and `.v` at both levels) and gave the same figures: `SIGNOFF PASS
pixel_stripe`, and for `trig_top` 28 passed with the die-area goal open and
the `record` check failed, since that commit still held r38's recorded
figures (setup 1.436 ns against r40's 2.007); the next commit records r40's,
which are r41's. Its scripts gave r40's results (`runs/r39_clock_aims.rst`).

## Use

The tools are those on the machine image: the sign-off command `signoff`
(the project's sign-off; only `SIGNOFF PASS` counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, with sky130A under `$PDK_ROOT`, and
ImageMagick's `convert` for the partition's picture.

| command | what it does |
|---|---|
| `make ci` | the test command: testbench and mutants at both levels, the four-state run, the partition through global placement, early sign-off at both levels, the top's floorplan and its check |
| `make bench` | the testbench through the sign-off command |
| `make fourstate`, `make fourstate-selftest` | the four-state Icarus run, and its self-test on a broken copy |
| `make pixel_stripe-place`, `make pixel_stripe-abstract` | the partition through placement, and its views |
| `make outline`, `make trig_top-place` | the top's outline from the synthesized areas, and the top through placement |
| `make check-floorplan`, `make check-floorplan-selftest` | the floorplan and scan check on the placed top |
| `make check-budgets`, `make check-budgets-selftest` | every partition port of every instance against its budget |
| `make scan-shift`, `make scan-shift-selftest` | a pattern through every scan chain of the placed netlists (final ones from `make signoff`), and its self-test |
| `make flat-timing`, `make flat-timing-selftest` | both levels' final netlists and parasitics timed flat at both corners and modes |
| `make clock-report`, `make utilization` | clock insertion, skew and slew (against the SDC's clock-path limit where it sets one) at every corner and mode on sign-off's extraction of that corner, which `make signoff` writes first (each partition's arrival from `make flat-timing`, which runs first), and utilization at the start and at the end, each with a self-test |
| `make antenna-cross`, `make antenna-cross-selftest` | the top's nets that reach a partition pin, with both sides' wire, island by island as each metal is etched, and its self-test with one partition-output buffer taken out |
| `make signoff` | every level to GDS, the sign-off command at each and all the scripts above on the final layouts |
| `make trig_top-finish`, `make pixel_stripe-views` | the top to GDS, and the partition to GDS with its views, one corner a session |
| `make trig_top-sources`, `make trig_top-layout-image` | the IR-drop feed points and the layout picture, from the top's final layout |
| `make trig_top-image`, `make trig_top-report` | the picture of the placed top, and its slack, nets across each cut by bus and global-route congestion |
| `make pixel_stripe-layout-image` | a small copy of the flow's picture of the routed partition (ImageMagick) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level |

`build/` is a link to a folder outside the checkout, made by hand; CI makes a
plain folder. Make follows file dates; each make run first gives every
tracked file whose content is unchanged since the last run the date that the
build folder's manifest holds for it (`scripts/source_dates.py`), so that a
fresh checkout on a kept build folder redoes only the stages whose inputs'
contents changed. A new build folder has no manifest, and everything is
built.

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking, latency budget and sizes
- `doc/interface.rst`: ports, registers, protocols, resets and the outcome where requests meet
- `doc/integration.rst`: pins, budgets, modes and views for chip integration
- `doc/design_review.rst`: the review's findings and the tests that cover them
- `doc/verification.rst`: testbench runs and results
- `runs/index.rst`: the run table and a record of each run that decided something
