# Saitama-TRIG

Saitama-TRIG is the track trigger of a 16x16-pixel air-fluorescence camera,
in sky130hd at 75 MHz. Four hardened copies of one pixel partition
(`pixel_stripe`) keep a boxcar sum and a rate-controlled threshold for each
pixel and return hit bits. The top (`trig_top`) records each hit column in
one of four 512x32 SRAM ring buffers, keeps a per-pixel occupancy map over a
window of 8 to 96 sample periods, matches it against eight straight
five-pixel track classes, and streams the window to readout after a trigger.

![Placement of trig_top](doc/trig_top_placement.png)

The picture shows the first placement of the top (run r05): the partitions
in grey, the rotated SRAMs in blue and the top's cells in colour by unit. It
is made by `make trig_top-image` (`flow/trig_top/image.py`) and copied here.

**The design is not signed off.** Both levels are placed at full size on the
designed floorplan, and the testbench passes with its mutants. Routing,
GDS, the full sign-off runs and flat timing are still to come; the open items
are in `signoff/pending`. That list also notes that the locked cell counts
(30,000 a partition, 32,000 for the top) are twice the requirements'
estimates.

## Targets and results

Figures come from the runs in `runs/` on commit d503a4e's RTL with depth 6
and from the testbench on the current commit.

| target | requirement | measured | source |
|---|---|---|---|
| core clock, ss 1.60 V 100 C, OCV 5%, 0.4 ns | 13.333 ns | partition WNS -0.07 ns, top -0.46 ns, after placement (ideal clocks) | r02, r05 |
| partition after its clock tree | 13.333 ns | WNS -0.69 ns | r03 |
| hold at ff | 0.05 ns uncertainty | +0.12 ns top, before the tree; not measured after | r05 |
| port clock, scan shift | 25 MHz, 20 MHz | constrained; early sign-off passes sdc, constrained, exceptions | CI |
| throughput | one frame per 8 cycles | 8 | bench workload |
| trigger latency | at most 11 cycles | 10 | bench workload |
| outline | 5:1 | 4502.48 x 900.32 um | r04 |
| partition utilization at start | 48% | 48.0% | r04 |
| top start density over its free area | 44% | 29.6%, row rule binds (open) | r04 |
| channels between partitions | at most 30 um | 29.44 um | floorplan check |
| layers | partitions met1-met4, top signals met1-met4, met5 power | as set, no signal above met4 | floorplan check |
| global route | no overflow | partition 0, top 77,226 (open) | r03, r05 |
| partition port budgets, all four instances | one budget per port | 268 of 948 ports miss at the slow corner, none at the fast (open) | check-budgets |
| scan | full scan, chains in one domain | 21 chains, all shift correctly on the placed netlists | scan-shift |
| IR drop | 3% static, 1.5% a level | not measured | |
| partition cells | about 15,000 | 17,253 at depth 6 | r02 |
| top cells | about 16,000 | 15,435 | r04 |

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
| `make scan-shift`, `make scan-shift-selftest` | a pattern through every scan chain of the placed netlists, and its self-test |
| `make signoff` | every level to GDS and the sign-off command at each (not yet run) |
| `make handoff` | GDS, LEF, Liberty, netlist, SPEF and SDC of each level (needs routed levels) |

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
