export DESIGN_NAME = trig_top
export DESIGN_NICKNAME = trig_top
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
TOP_DIR := $(PROJECT_ROOT)/flow/trig_top
TOP_BUILD := $(PROJECT_ROOT)/build/trig_top
STRIPE_VIEWS := $(PROJECT_ROOT)/build/pixel_stripe/views

# SOURCES
# The partition enters synthesis as a stub with its ports only, cut from its
# own netlist: the black box that Yosys makes of its RTL keeps the RTL's
# parameters, which OpenROAD's netlist reader rejects.
DESIGN_FILES := $(addprefix $(PROJECT_ROOT)/, \
  $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' \
  $(PROJECT_ROOT)/designs/trig_top.json))
export SYNTH_BLACKBOXES = pixel_stripe
export VERILOG_FILES = $(filter-out $(PROJECT_ROOT)/rtl/pixel_stripe.sv, $(DESIGN_FILES)) $(TOP_BUILD)/pixel_stripe_stub.v
export SDC_FILE = $(CONSTRAINTS_DIR)/trig_top_flow.sdc

# MACROS
SRAM = sky130_sram_2kbyte_1rw1r_32x512_8
SRAM_LEF = $(TOP_BUILD)/sram/$(SRAM).lef
SRAM_LIB = $(TOP_BUILD)/sram/$(SRAM)_TT_1p8V_25C.lib
export ADDITIONAL_LEFS = $(SRAM_LEF) $(wildcard $(STRIPE_VIEWS)/pixel_stripe.lef)
export ADDITIONAL_LIBS = $(SRAM_LIB)
export ADDITIONAL_GDS = $(PDK_ROOT)/sky130A/libs.ref/sky130_sram_macros/gds/$(SRAM).gds \
  $(PROJECT_ROOT)/build/pixel_stripe/results/sky130hd/pixel_stripe/base/6_final.gds
export SLOW_MACRO_LIBS = $(SRAM_LIB) $(STRIPE_VIEWS)/pixel_stripe_slow.lib
export FAST_MACRO_LIBS = $(SRAM_LIB) $(STRIPE_VIEWS)/pixel_stripe_fast.lib
export TYPICAL_MACRO_LIBS = $(SRAM_LIB) $(STRIPE_VIEWS)/pixel_stripe_typical.lib

# FLOORPLAN
-include $(TOP_BUILD)/outline.mk
export DIE_AREA CORE_AREA SOUTH_STRIP NORTH_REGION SRAM_HALO PARTITION_LIFT
export ROW_ATTEMPT ROW_BAY ROW_CHANNEL ROW_GAP ROW_PAIR ROW_CENTRE
export PARTITION_TARGET_UTILIZATION TOP_TARGET_UTILIZATION
export PLACE_DENSITY = $(TOP_PLACE_DENSITY)
export MACRO_PLACEMENT_TCL = $(TOP_DIR)/macros.tcl
# pdngen drops a met5 strap that comes within about 2 um of an earlier one,
# so the SRAMs' ring straps keep this distance from the south strip's pair.
export SRAM_STRAP_CLEARANCE = 3.0
# Every macro is fixed by the row, so the macro placer only checks them, and
# its default halo of 40 um would not let a partition fit the core's height.
export MACRO_PLACE_HALO = $(SRAM_HALO) $(SRAM_HALO)
export IO_CONSTRAINTS = $(TOP_DIR)/pins.tcl
export TAPCELL_TCL = $(TOP_DIR)/tapcell.tcl
export PDN_TCL = $(TOP_DIR)/pdn.tcl
export POST_PDN_TCL = $(TOP_DIR)/pdn_post.tcl
export MIN_ROUTING_LAYER = met1
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export POST_GLOBAL_PLACE_TCL = $(TOP_DIR)/global_place_post.tcl
# Partition outputs that get a buffer at their pin (pin_buffers.py).
export TOP_PIN_BUFFERS = $(TOP_BUILD)/pin_buffers.txt
export PRE_DETAIL_PLACE_TCL = $(TOP_DIR)/detail_place_pre.tcl
# The long-wire buffers of detail_place_pre.tcl on nets that run down the
# SRAM columns, which have no rows, stood beyond the legalizer's default
# reach of 100 rows (DPL-0036 on 9 buffers), as the tree's hold buffers do
# after it (post_cts.tcl).
export DETAIL_PLACEMENT_ARGS = -max_displacement {2000 400}
# The resizer aims at 80% of the slew and capacitance limits. The global
# route's estimate had 9 slew pins where sign-off, with the antenna diodes
# and maximum-RC extraction, found 269 (run r27).
export SLEW_MARGIN = 20
export CAP_MARGIN = 20

# CLOCK TREE
# The top's hook moves the clock gates' branches and the far clock pins on
# the built tree (cts_post.tcl) and then repairs as common/post_cts.tcl does.
export POST_CTS_TCL = $(TOP_DIR)/cts_post.tcl

# ROUTING
# The band and the strip are the only place for top nets. Met1 keeps the
# platform's 0.2: at 0.45 global routing after the tree overflowed by 7,605,
# against 2,011 on the placement at 0.2 (run r06). The channels between the
# partitions carry the outer partitions' 64 hits up 29.44 um with no cells,
# and at 0.2 on met2 and 0.1 above, global routing ended with 280 overflows
# there and at the gaps' feet (run r13). With the grid aligned to the
# partitions' south edge one cell at the top of that channel stayed over by
# one track at 0.05, and the incremental route after the repair, which
# allows no overflow, stopped (GRT-0232), so met2 and met4 keep all their
# tracks and met3 nearly all.
export GRT_LAYER_ADJUSTMENTS = met1 0.2 met2 0 met3 0.05 met4 0
# The overflow that is left (253 after 50 iterations, run r13) is almost all
# in cells of capacity 0 that a pin at a partition's edge reaches: the
# sample pins on the partitions' south edges, 0.7 um above the south strip,
# and the channel between P2 and P3. Detailed routing reaches those pins at
# the edge, so global routing may end with them.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 50 -congestion_report_iter_step 10 -verbose -allow_congestion \
  -grid_origin {$(GRT_GRID_ORIGIN)}

# The global-routing cells (6.9 um) start where the partitions' south edge
# (8.84 um) lies, so that the sample pins on it face a cell of the strip and
# not one that the partition takes most of (run r13 had most of its 253
# overflows at those pins with the grid at the origin). The SRAMs' top
# edges are aligned to the same grid (row.tcl).
export GRT_GRID_ORIGIN = 0 1940

# The top's hook taps the clock tree again on the global route's parasitics
# and then repairs antennas as the common hook does (global_route_post.tcl).
export POST_GLOBAL_ROUTE_TCL = $(TOP_DIR)/global_route_post.tcl

# At a ratio margin of 30 the repair after global routing found 543 pins
# near the limit, inserted 2,594 diodes in two rounds in the strip, and the
# rerouted strip overflowed (GRT-0232, trial of run r12), so run r13 had a
# margin of 10.
export ANTENNA_RATIO_MARGIN = 30
# With a margin of 10 the flow's own repair on the r13 tree still found 676
# nets, put 2,161 diodes in and stopped with GRT-0232 in the incremental
# route, which allows no overflow. The flow's round is therefore off, and
# the hook (global_route_post.tcl) repairs by jumpers first, which cleared
# 250 of 638 nets on the same tree with no cell, then by diodes in three
# rounds that may end with some overflow for detailed routing to settle.
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export ANTENNA_JUMPER_ITERATIONS = 3
export ANTENNA_DIODE_ITERATIONS = 3
export ANTENNA_ALLOW_CONGESTION = 1
# After those rounds the global routes' check left 7 nets, but the check on
# the detailed routes found 188, and each round after detailed routing
# inserted diodes, moved their neighbours and routed again from about 15,000
# violations for another 20 minutes (run r16). The repair after global
# routing therefore aims at 70% of each limit (margin 30, the stock value,
# which with the jumpers first and congestion allowed no longer stops the
# route), and detailed routing gets three antenna rounds; the ECO stage on the
# routed database takes what is left.
#
# The flow's own round after detailed routing, in the session of the first
# route, routes every net again from the global routes: after r25's 456
# diodes it stood at 11 violations after two hours. Each round is therefore
# a session of its own (flow/common/antenna_round.tcl, make's trig_top-finish),
# in which the router keeps the wires that the diodes leave alone.
export MAX_REPAIR_ANTENNAS_ITER_DRT =

# ROUTING
# met4 tracks at the SRAM pin edges (detail_route_pre.tcl).
export PRE_DETAIL_ROUTE_TCL = $(TOP_DIR)/detail_route_pre.tcl


# SCAN
# Chains 0 to 15 are inside the partitions.
export SCAN_CHAINS = core_clk {16 17 18 19} port_clk {20}
export SCAN_NOT_LAST = *first_stage*
export SCAN_PLACE_TCL = $(TOP_DIR)/scan_place.tcl
