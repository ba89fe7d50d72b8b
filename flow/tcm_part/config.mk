# Copperhead-TCM partition

export TCM_ROOT := $(abspath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
export TCM_FLOW = $(TCM_ROOT)/flow

export PLATFORM = asap7
export DESIGN_NAME = tcm_part
export DESIGN_NICKNAME = tcm_part

# Synthesis
export VERILOG_FILES = $(addprefix $(TCM_ROOT)/rtl/, \
    tcm_part.v tcm_crossbar.v tcm_lane_select.v tcm_bank.v)
export VERILOG_INCLUDE_DIRS = $(TCM_ROOT)/rtl
export SDC_FILE = $(TCM_ROOT)/constraints/tcm_part_flow.sdc
export ABC_CLOCK_PERIOD_IN_PS = 943.4

export ASAP7_USE_VT = LVT RVT SLVT
export ADDER_MAP_FILE :=
export SYNTH_ARGS = -noabc

# Bank macro
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeram7_256x34.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeram7_256x34.lib

# Corners
# Synthesis maps at SS. The flow repairs at SS and FF together, with the
# bank's typical view in both.
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export HOLD_SLACK_MARGIN = 10

# Floorplan
export TCM_UTILIZATION = 47
export TCM_ASPECT = 1.2
export CORE_MARGIN = 1.08
export PRE_FLOORPLAN_TCL = $(TCM_FLOW)/tcm_part/outline.tcl
export FOOTPRINT_TCL = $(TCM_FLOW)/tcm_part/pins.tcl
export MACRO_PLACEMENT_TCL = $(TCM_FLOW)/tcm_part/banks.tcl
export MACRO_PLACE_HALO = 2 2
export MACRO_ROWS_HALO_X = 3
export MACRO_ROWS_HALO_Y = 2
export PDN_TCL = $(TCM_FLOW)/tcm_part/pdn.tcl

# Placement
export PLACE_DENSITY = 0.48
export PRE_GLOBAL_PLACE_TCL = $(TCM_FLOW)/tcm_part/registers.tcl
export PRE_DETAIL_PLACE_TCL = $(TCM_FLOW)/tcm_part/release.tcl
export TCM_OUTPUT_STRIP = 14
export POST_GLOBAL_PLACE_TCL = $(TCM_FLOW)/scan_stitch.tcl
export TCM_SCAN_DOMAINS = clk 0 7
export TCM_SCAN_LENGTH = 400

# Routing layers
export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M6
export MIN_CLK_ROUTING_LAYER = M5

# Floorplan targets, held by scripts/check_floorplan.tcl
export TCM_BANKS := $(shell sed -n 's/^`define TCM_BANKS_PER_PART *//p' $(TCM_ROOT)/rtl/tcm_defaults.vh)
export TCM_PLACED_UTILIZATION = 70
export TCM_MIN_ROW = 14
export TCM_TOP_LAYER = M6
export TCM_SUPPLY_LAYER = M6
export TCM_PIN_SIDES = clk:north:M5 pi_*:north:M5 rst_n:north:M5 scan_en:north:M5 \
    test_mode:north:M5 scan_in*:north:M5 po_*:west:M4,M6 scan_out*:west:M4,M6


# Clock tree, routing and finishing
include $(TCM_ROOT)/flow/tcm_part/late.mk
