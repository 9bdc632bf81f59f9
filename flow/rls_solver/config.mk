RLS_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)
RLS_TOP_FLOW := $(RLS_ROOT)/flow/rls_solver

export DESIGN_NAME = rls_solver
export DESIGN_NICKNAME = rls_solver
export PLATFORM = asap7

# netlist, constraints and macros
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE ?= $(RLS_ROOT)/constraints/rls_solver_func.sdc
export RLS_SCAN_EN_FREE = 1
export ADDITIONAL_LEFS = $(RLS_TILE_LEF) $(PLATFORM_DIR)/lef/fakeram_256x64.lef
export ADDITIONAL_LIBS = $(RLS_TILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export ADDITIONAL_GDS = $(RLS_TILE_GDS)

# libraries: slow corner, LVT gives the flops and the clock tree, and both corners for repair
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(RLS_TILE_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(RLS_TILE_FAST_LIB) $(PLATFORM_DIR)/lib/NLDM/fakeram_256x64.lib

# floorplan
# 532.224 x 266.22 um (2:1): four tile columns at 129.6 um and two rows at 108 um above a band for the
# SRAMs and the top's logic, derived in the floorplan chapter of the documentation
export DIE_AREA = 0 0 532.224 266.22
export CORE_AREA = 1.08 1.08 531.144 265.14
export FOOTPRINT_TCL = $(RLS_TOP_FLOW)/floorplan.tcl
export MACRO_PLACEMENT_TCL = $(RLS_TOP_FLOW)/control_region.tcl
export TILE_CHANNEL_MIN = 3
export TILE_CHANNEL_MAX = 12
export TILE_NORTH_MARGIN = 1.08
export RAM_NORTH_GAP = 2.16
export RAM_PAIR_GAP = 2
export RAM_PIN_STRIP = 5
export BAND_LOGIC_MIN_HEIGHT = 8
export LANE_STRIP_HEIGHT = 4.32
export CONTROL_REGION_FILL = 25
export MACRO_ROWS_HALO_X = 2
export MACRO_ROWS_HALO_Y = 2
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# power grid
export PDN_TCL = $(RLS_TOP_FLOW)/pdn.tcl
export PDN_M5_WIDTH = 0.12
export PDN_M5_SPACING = 0.072
export PDN_M5_PITCH = 5.4
export PDN_M5_OFFSET = 1.35
export PDN_M7_COLUMNS = 2
export PDN_M7_WIDTH = 0.544
export PDN_M7_SPACING = 0.5
export PDN_M7_TILE_OFFSET = 1.512
export PDN_M8_WIDTH = 2.0
export PDN_M9_WIDTH = 2.0
export PDN_M9_PITCH = 6.25
export BUMP_PITCH = 50
export BUMP_PAD = 20
export POST_PDN_TCL = $(RLS_TOP_FLOW)/pdn_check.tcl

# placement
export RLS_SCAN_CHAINS = scan_in[32] scan_out[32] clk scan_in[33] scan_out[33] clk scan_in[34] scan_out[34] clk scan_in[35] scan_out[35] axi_clk
export RLS_SCAN_ENABLE = scan_en
export RLS_SCAN_ASYNC = rst_n axi_rst_n
export POST_FLOORPLAN_TCL = $(RLS_ROOT)/flow/common/scan_swap.tcl
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RLS_TOP_FLOW)/scan_stitch.tcl
export PLACE_DENSITY = 0.60
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(RLS_TOP_FLOW)/place_repair.tcl

# clock tree, with timing repair in the hook once the constraints are read again
export RLS_FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(RLS_TOP_FLOW)/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RLS_TOP_FLOW)/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10
export RLS_AXI_CLOCK_OFFSET = 10
# tile clock trunk, derived in the floorplan chapter
export RLS_TRUNK_CELL = BUFx16f_ASAP7_75t_SL
export RLS_PIN_BUFFER_OFFSET = 20
export RLS_INNER_PIN_REACH = 100
export RLS_INNER_PIN_OFFSET = 40
export RLS_TREE_LEAD = 35
export RLS_RETURN_HEIGHT = 120
# sram branches of the register tree
export RLS_RAM_CLOCK_CELL = BUFx12f_ASAP7_75t_L
export RLS_RAM_CLOCK_REACH = 80

# global routing: the trunk's layers
export PRE_GLOBAL_ROUTE_TCL = $(RLS_TRUNK_ROUTING)

# final report
export PRE_FINAL_REPORT_TCL = $(RLS_TOP_FLOW)/final_report_rc.tcl
