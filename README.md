# Saitama-TRIG

Saitama-TRIG is the track trigger of a 16x16-pixel air-fluorescence camera,
in sky130hd at 75 MHz. Four hardened copies of one pixel partition
(`pixel_stripe`) keep a boxcar sum and a rate-controlled threshold for each
pixel and return hit bits. The top (`trig_top`) records each hit column in
one of four 512x32 SRAM ring buffers, keeps a per-pixel occupancy map over a
window of 8 to 96 sample periods, matches it against eight straight
five-pixel track classes, and streams the window to readout after a trigger.

![Layout of trig_top](doc/trig_top_layout.png)

The picture shows the top as placed on the reworked outline (run r13): the
partitions in grey, the rotated SRAMs in blue and the top's cells in colour
by unit, in the band and the strip above the row and, for the read ports'
registers, in the channels between the SRAM pairs. It is made by
`make trig_top-image` (`flow/trig_top/image.py`) from the placed database and
copied here. `doc/pixel_stripe_layout.png` shows the routed partition of run
r12, made by `make pixel_stripe-layout-image` from the flow's own picture.

**The design is not signed off.** At closure the buses that crossed the
top's busiest cuts were narrowed in the RTL (each stripe's matches reduced
to its own winner, the read data paired beside the SRAMs, the partition
configuration sent as an addressed write; run r11), and the outline was
sized from the nets across each cut: the die fell from 5.23 to 4.35 mm2 and
the top's start density rose from 10.8% to 21.0%. The partition was built
again on it and signed off at -0.334 ns setup (run r12), its best figure
after three attempts, with 4 slew pins and a port skew miss open. The
reworked top routes globally with no overflow and, by the flow's estimate,
no setup violation (run r13), but the antenna repair after global routing
needs 2,161 diodes and its reroute stops, so the top was not routed in
detail or signed off in this work. Every miss is listed
with its figure and cause in `signoff/pending`.

## Targets and results

Figures come from the sign-off run of the partition (r12), the placement
report and flow logs of the top (r11, r13) and the testbench, on the RTL of
run r11. Figures of the top's routed layout are those of run r10, on the
band outline and the RTL before r11, where no newer one exists.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, OCV 5%, 0.4 ns | 13.333 ns | partition WNS -0.334 ns (139 endpoints, TNS -13.49 ns); top met after global routing (flow estimate, no routed layout) | r12, r13 |
| hold at ff, 0.05 ns | met | partition +0.107 ns; top met after global routing's repair (flow estimate) | r12, r13 |
| flat timing, both levels with their SPEF | clean at ss and ff | not run on the reworked top (r10: func ss -1.039 ns; shift passes with the new shift constraints, setup 3.996 ns, hold 0.102 ns at ff) | r10, r14 |
| port clock, scan shift | 25 MHz, 20 MHz | the shift constraints now hold both resets inactive; not yet signed off on the reworked top | r13 |
| throughput | one frame per 8 cycles | 8 | bench workload |
| trigger latency | at most 11 cycles | 10 | bench workload |
| outline | 5:1 | 4665.32 x 932.96 um (4.353 mm2), goal 3.79 mm2 open | r11 |
| partition utilization at start | 48% | 48.1% of the die | floorplan check, r13 |
| top start density over its free area | 44% | 21.0% (open, the row sets the die) | floorplan check, r13 |
| channels between partitions | at most 30 um | 29.44 um | floorplan check |
| layers | partitions met1-met4, top signals met1-met4, met5 power | as set, no signal above met4 | floorplan check |
| global route | no overflow | partition 0; top 0, then stopped by its antenna repair (open) | r12, r13 |
| detailed route, DRC | clean | partition 0 router violations, KLayout DRC and LVS clean; top not routed on the reworked outline | r12 |
| antennas | clean | partition clean | r12 |
| partition port budgets, all four instances | one budget per port | not run on the reworked top | |
| scan | full scan, chains in one domain | each pair channel's capture and read-port registers stitched as one segment of 82 flops; not yet shifted on the reworked netlists | r13 |
| IR drop | 3% static, 1.5% a level | partition passes | r12 |
| partition cells | about 15,000 | 17,430 synthesized, about 16% over the estimate | r12 |
| top cells | about 16,000 | 15,094 synthesized standard cells | r11 |

The planned partition size is taken as about 17,400 cells: the locked cell
counts (30,000 a partition, 32,000 for the top) are a loose ceiling at twice
the estimates, since synthesis settings alone move a count by about half,
and the synthesized counts are judged against the estimates here.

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
| `make clock-report`, `make utilization` | clock insertion, skew and slew at every corner and mode, and utilization at the start and at the end, each with a self-test |
| `make signoff` | every level to GDS, the sign-off command at each and all the scripts above on the final layouts |
| `make trig_top-finish`, `make pixel_stripe-views` | the top to GDS, and the partition to GDS with its views, one corner a session |
| `make trig_top-sources`, `make trig_top-layout-image` | the IR-drop feed points and the layout picture, from the top's final layout |
| `make trig_top-image`, `make trig_top-report` | the picture of the placed top, and its slack, nets across each cut by bus and global-route congestion |
| `make pixel_stripe-layout-image` | a small copy of the flow's picture of the routed partition (ImageMagick) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level |

`build/` is a link to a folder outside the checkout, made by hand; CI makes a
plain folder. Make follows file dates, so a fresh checkout reruns every stage
even where its inputs' contents are unchanged.

## Documents

- `doc/plan.rst`: the specification's plan, with floorplan, clocking, latency budget and sizes
- `doc/interface.rst`: ports, registers, protocols, resets and the outcome where requests meet
- `doc/integration.rst`: pins, budgets, modes and views for chip integration
- `doc/design_review.rst`: the review's findings and the tests that cover them
- `doc/verification.rst`: testbench runs and results
- `runs/index.rst`: the run table and a record of each run that decided something
