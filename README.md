# Saitama-TRIG

Saitama-TRIG is the track trigger of a 16x16-pixel air-fluorescence camera,
in sky130hd at 75 MHz. Four hardened copies of one pixel partition
(`pixel_stripe`) keep a boxcar sum and a rate-controlled threshold for each
pixel and return hit bits. The top (`trig_top`) records each hit column in
one of four 512x32 SRAM ring buffers, keeps a per-pixel occupancy map over a
window of 8 to 96 sample periods, matches it against eight straight
five-pixel track classes, and streams the window to readout after a trigger.

![Layout of trig_top](doc/trig_top_layout.png)

The picture shows the routed top (run r10): the partitions in grey, the
rotated SRAMs in blue and the top's cells in colour by unit, all in the band
above the row. It is made by `make trig_top-layout-image` (`flow/trig_top/image.py`)
from the final layout and copied here.

**The design is not signed off.** Both levels have been through routing, GDS
and a full `signoff run`, and the RTL is frozen (run r09). The partition
misses setup by 1.05 ns on one routed net. Three attempts at its timing
(the plain flow, a repair on the routed database that crashed inside
OpenROAD, and a 0.4 ns flow margin) missed, and the best figure was
-0.483 ns (run r07), limited by the flow's estimate being 0.42 ns more
optimistic than sign-off's extraction and by no repair after routing. The
top's detailed routing ends with violations in the columns beside the SRAMs. Every miss is listed
with its figure and cause in `signoff/pending`. That list also notes that
the locked cell counts (30,000 a partition, 32,000 for the top) are twice
the requirements' estimates.

## Targets and results

Figures come from the sign-off runs recorded in `runs/` (r08 for the
partition, r10 for the top) on the frozen RTL, and from the testbench.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, OCV 5%, 0.4 ns | 13.333 ns | partition WNS -1.049 ns (72 endpoints, one routed net); top WNS -0.483 ns (3 SRAM read paths) | r08, r10 |
| hold at ff, 0.05 ns | met | met at both levels, both modes (partition +0.134 ns) | r08, r10 |
| flat timing, both levels with their SPEF | clean at ss and ff | func ff clean; func ss setup -1.039 ns (inside the partitions), worst boundary path -0.427 ns (`dig_slot` to `u_stripe0`); shift fails at both corners on the reset pins | `make flat-timing` |
| port clock, scan shift | 25 MHz, 20 MHz | met in both modes, but for the shift-mode reset checks (open) | r10 |
| throughput | one frame per 8 cycles | 8 | bench workload |
| trigger latency | at most 11 cycles | 10 | bench workload |
| outline | 5:1 | 5114.28 x 1022.72 um (5.2305 mm2), frozen with the RTL | r09 |
| partition utilization at start | 48% | 49.5% of the core (48.0% of the die) | `make utilization` |
| top start density over its free area | 44% | 10.8%, the routing band sets the die (open) | `make utilization` |
| channels between partitions | at most 30 um | 0 um, pairs abutted | floorplan check |
| layers | partitions met1-met4, top signals met1-met4, met5 power | as set, no signal above met4 | floorplan check |
| global route | no overflow | 0 at both levels | r08, r10 |
| detailed route, DRC | clean | partition 0 router violations and KLayout DRC clean; top 282 router violations (open) | r08, r10 |
| antennas | clean | partition clean; top 199 nets (open) | r08, r10 |
| partition port budgets, all four instances | one budget per port | 13 of 948 ports miss at ss (`dig_slot` of u_stripe0 by 0.42 ns, func scan ports of u_stripe0 and u_stripe1), none at ff | `make check-budgets` on the final top |
| scan | full scan, chains in one domain | all 21 chains shift correctly on the final netlists of both levels | `make scan-shift` |
| IR drop | 3% static, 1.5% a level | partition 0.011%; top passes with feeds at both ends of the met5 straps | r08, r10 |
| partition cells | about 15,000 | 17,333 synthesized, 24,437 placed | r08 |
| top cells | about 16,000 | 15,556 synthesized standard cells (15,564 with the eight blocks) | r10 |

## Use

The tools are those on the machine image: the sign-off command `signoff`
(the project's sign-off; only `SIGNOFF PASS` counts as signed off),
OpenROAD-flow-scripts in `$FLOW_HOME`, OpenROAD, Yosys with `read_slang`,
Verilator, Icarus Verilog and KLayout, with sky130A under `$PDK_ROOT`.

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
