# DESIGN
export DESIGN_NAME     = dpd_adapter
export DESIGN_NICKNAME = dpd_adapter
export PLATFORM        = asap7

export PROJECT_DIR ?= $(abspath $(dir $(lastword $(MAKEFILE_LIST)))..)
KIT = $(FLOW_HOME)/platforms/asap7

# MACROS
MACRO_TYPES = fakeram7_64x256 fakeram7_256x256 fakeram_256x64
export ADDITIONAL_LEFS = $(foreach type,$(MACRO_TYPES),$(KIT)/lef/$(type).lef)
export ADDITIONAL_LIBS = $(foreach type,$(MACRO_TYPES),$(KIT)/lib/NLDM/$(type).lib)

# SYNTHESIS
export VERILOG_FILES ?= $(sort $(wildcard $(PROJECT_DIR)/rtl/*.sv))
export SYNTH_HDL_FRONTEND = slang
export SDC_FILE = $(PROJECT_DIR)/flow/flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943
export CORNER = WC
export ASAP7_USE_VT = LVT RVT SLVT
export SYNTH_HIERARCHICAL = 1
export SYNTH_MINIMUM_KEEP_SIZE = 1000
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE =

# TIMING
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export SETUP_SLACK_MARGIN = 0
export HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT = 100

# FLOORPLAN
# Numbers from flow/die_size.py on the synthesized netlist of the frozen RTL (54% starting utilization).
export DIE_AREA  ?= 0 0 285.12 190.08
export CORE_AREA ?= 2.16 2.16 282.96 187.92
export MACRO_PLACEMENT_TCL = $(PROJECT_DIR)/flow/macros.tcl
export MACRO_ROWS_HALO_X = 1.08
export MACRO_ROWS_HALO_Y = 1.08
export POST_FLOORPLAN_TCL = $(PROJECT_DIR)/flow/scan_swap.tcl
export POST_PDN_TCL = $(PROJECT_DIR)/flow/pins.tcl
export PDN_TCL = $(PROJECT_DIR)/flow/pdn.tcl

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
# Repair leaves a tenth of the slew limit for detailed routing: two pins were 7% over it after routing (R07).
export SLEW_MARGIN = 10
export POST_GLOBAL_PLACE_TCL = $(PROJECT_DIR)/flow/scan_stitch.tcl
export POST_RESIZE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
export POST_DETAIL_PLACE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
export POST_REPAIR_TIMING_POST_PLACE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
export SCAN_CHAINS = 8
export SCAN_APB_CHAIN = 7

# CLOCK TREE
# Our hooks build the trunk, hang the SRAM clocks on the register tree, match the leaves and then repair timing
# against the SDC read again with propagated clocks.
export SKIP_CTS_REPAIR_TIMING = 1
export PRE_CTS_TCL = $(PROJECT_DIR)/flow/clock_trunk.tcl
export POST_CTS_TCL = $(PROJECT_DIR)/flow/clock_leaves.tcl

# ROUTING
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7
export MIN_CLK_ROUTING_LAYER = M4
export POST_GLOBAL_ROUTE_TCL = $(PROJECT_DIR)/flow/supplies.tcl
export POST_DETAIL_ROUTE_TCL = $(PROJECT_DIR)/flow/supplies.tcl

# REPORTS
# The stock metrics take minutes a stage at this size. Timing is reported by our own scripts instead.
export SKIP_REPORT_METRICS = 1
export PRE_FINAL_REPORT_TCL = $(PROJECT_DIR)/flow/layer_rc.tcl
# The kit's SRAM views have no layout, so the stream carries their outlines only.
export GDS_ALLOW_EMPTY = fakeram.*
