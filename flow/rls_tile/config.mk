RLS_ROOT := $(realpath $(dir $(lastword $(MAKEFILE_LIST)))/../..)

export DESIGN_NAME = rls_tile
export DESIGN_NICKNAME = rls_tile
export PLATFORM = asap7

# netlist and constraints
export VERILOG_FILES = $(SYNTH_NETLIST_FILES)
export SDC_FILE = $(RLS_ROOT)/constraints/rls_tile_func.sdc
export RLS_SCAN_EN_FREE = 1

# libraries: slow corner, LVT gives the flops and the clock tree
export CORNER = WC
export ASAP7_USE_VT = LVT SLVT RVT

# floorplan
export DIE_AREA = 0 0 121.824 97.2
export CORE_AREA = 1.08 1.08 120.744 96.12
export FOOTPRINT_TCL = $(RLS_ROOT)/flow/rls_tile/pins.tcl
export POST_FLOORPLAN_TCL = $(RLS_ROOT)/flow/common/scan_swap.tcl
export PDN_TCL = $(RLS_ROOT)/flow/rls_tile/pdn.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# placement
export RLS_SCAN_CHAINS = scan_in[0] scan_out[0] clk scan_in[1] scan_out[1] clk scan_in[2] scan_out[2] clk scan_in[3] scan_out[3] clk
export RLS_SCAN_ENABLE = scan_en
export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(RLS_ROOT)/flow/common/scan_stitch.tcl
export PLACE_DENSITY = 0.72
export TNS_END_PERCENT = 100
export POST_DETAIL_PLACE_TCL = $(RLS_ROOT)/flow/rls_tile/place_repair.tcl

# clock tree, with timing repair in the hook once the constraints are read again
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES)
export RLS_FLOW_SDC = $(SDC_FILE)
export PRE_CTS_TCL = $(RLS_ROOT)/flow/rls_tile/cts_setup.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(RLS_ROOT)/flow/rls_tile/cts_repair.tcl
export HOLD_SLACK_MARGIN = 10

# routing: SLVT cells with room go back to LVT once the wires are routed
export POST_DETAIL_ROUTE_TCL = $(RLS_ROOT)/flow/rls_tile/route_vt.tcl
export RLS_VT_ROOM = 40
export RLS_VT_MARGIN = 20
export RLS_VT_SLEW = 150
