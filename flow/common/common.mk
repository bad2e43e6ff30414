# PATHS
PROJECT_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
COMMON_DIR := $(PROJECT_ROOT)/flow/common
export CONSTRAINTS_DIR = $(PROJECT_ROOT)/constraints

# KIT AND CORNERS
export PLATFORM = sky130hd
SKY130HD_LIB_DIR = $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib
export CORNERS = slow fast
export SLOW_LIB_FILES = $(SKY130HD_LIB_DIR)/sky130_fd_sc_hd__ss_100C_1v60.lib $(SLOW_MACRO_LIBS)
export FAST_LIB_FILES = $(SKY130HD_LIB_DIR)/sky130_fd_sc_hd__ff_n40C_1v95.lib $(FAST_MACRO_LIBS)
# Only the abstract views use the typical corner, which sign-off asks of a block.
export TYPICAL_LIB_FILES = $(SKY130HD_LIB_DIR)/sky130_fd_sc_hd__tt_025C_1v80.lib $(TYPICAL_MACRO_LIBS)
export NUM_CORES = 6

# SYNTHESIS
# Hierarchical synthesis with -noabc and no adder map keeps the carry trees
# that Yosys builds, where the kit's full adders make slow ripple chains.
# ABC's area script, which maps for delay, is left off: on the partition it
# gave 35,000 cells against 19,500, mostly NAND trees and buffers, for logic
# that 13.333 ns does not need to be faster.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_HIERARCHICAL = 1
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 13333
export TMPDIR = /tmp

# FLOORPLAN AND SCAN
export POST_FLOORPLAN_TCL = $(COMMON_DIR)/scan_replace.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(COMMON_DIR)/scan_stitch.tcl
export SCAN_ENABLE_PORT = scan_en
export SCAN_IN_PORT = scan_in
export SCAN_OUT_PORT = scan_out

# PLACEMENT AND TIMING REPAIR
export PRE_DETAIL_PLACE_TCL = $(COMMON_DIR)/tie_padding.tcl
export PRE_CTS_TCL = $(COMMON_DIR)/tie_padding.tcl
export HOLD_SLACK_MARGIN = 0.15

# GLOBAL ROUTE
export PRE_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_pre.tcl
export POST_GLOBAL_ROUTE_TCL = $(COMMON_DIR)/global_route_post.tcl

# CLOCK TREE
# The SDC is read again once the tree is built, so that port budgets count
# from the mean clock arrival, and timing is repaired after that.
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(COMMON_DIR)/post_cts.tcl
export FLOW_SDC_FILE = $(SDC_FILE)
