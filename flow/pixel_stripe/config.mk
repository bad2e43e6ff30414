export DESIGN_NAME = pixel_stripe
export DESIGN_NICKNAME = pixel_stripe
include $(dir $(lastword $(MAKEFILE_LIST)))../common/common.mk
STRIPE_DIR := $(PROJECT_ROOT)/flow/pixel_stripe

# SOURCES
export VERILOG_FILES = $(addprefix $(PROJECT_ROOT)/rtl/, \
  trig_pkg.sv clock_gate.sv sample_input.sv config_input.sv slot_pointer.sv lane_history.sv \
  lane_boxcar.sv rate_loop.sv hit_vector.sv pixel_stripe.sv)
export SDC_FILE = $(CONSTRAINTS_DIR)/pixel_stripe_flow.sdc

# FLOORPLAN
# The top's outline script writes the partition's size; before it has run,
# the width follows from the synthesized area at the full row height. Only
# the two sizes are taken from its file, which also holds the top's settings.
OUTLINE_MK = $(PROJECT_ROOT)/build/trig_top/outline.mk
export PARTITION_WIDTH := $(shell sed -nE 's/^(export )?PARTITION_WIDTH *:?= *//p' $(OUTLINE_MK) 2>/dev/null)
export PARTITION_HEIGHT := $(shell sed -nE 's/^(export )?PARTITION_HEIGHT *:?= *//p' $(OUTLINE_MK) 2>/dev/null)
export PARTITION_HIT_LOW := $(shell sed -nE 's/^(export )?PARTITION_HIT_LOW *:?= *//p' $(OUTLINE_MK) 2>/dev/null)
export STRIPE_CORE_HEIGHT = 840
export STRIPE_UTILIZATION = 0.48
export PRE_FLOORPLAN_TCL = $(STRIPE_DIR)/outline.tcl
export IO_CONSTRAINTS = $(STRIPE_DIR)/pins.tcl
export PDN_TCL = $(STRIPE_DIR)/pdn.tcl
export MAX_ROUTING_LAYER = met4

# PLACEMENT
export PRE_DETAIL_PLACE_TCL = $(COMMON_DIR)/place_repair.tcl

# CLOCK TREE
export PRE_CTS_TCL = $(STRIPE_DIR)/cts_pre.tcl
export POST_CTS_TCL = $(STRIPE_DIR)/cts_post.tcl

# SCAN
export SCAN_CHAINS = core_clk {0 1 2 3}

# ABSTRACT
export ABSTRACT_SOURCE = 3_place
