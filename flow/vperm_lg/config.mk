export DESIGN_NAME = vperm_lg
export DESIGN_NICKNAME = vperm_lg
export PLATFORM = asap7

VPERM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_COMMON = $(VPERM_ROOT)/flow/common
export LG_FLOW = $(VPERM_ROOT)/flow/vperm_lg

# SOURCES
# The partition's RTL is the file list of its design description.
LG_RTL_LIST := $(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(VPERM_ROOT)/designs/vperm_lg.json)
export VERILOG_FILES ?= $(addprefix $(VPERM_ROOT)/,$(LG_RTL_LIST))
export SDC_FILE = $(VPERM_ROOT)/constraints/vperm_lg.sdc
export ADDITIONAL_LEFS = $(PLATFORM_DIR)/lef/fakeregfile_128x64.lef
export ADDITIONAL_LIBS = $(PLATFORM_DIR)/lib/NLDM/fakeregfile_128x64.lib

# LIBRARIES
# LVT is the first Vt, so it gives the flops, clock gates and buffers; SLVT serves timing repair.
# Synthesis maps at the slow corner; repair sees slow and fast.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export TYPICAL_LIB_FILES = $(TC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/rc.tcl

# SYNTHESIS
# Without the platform's adder map and ABC's generic pass, the final mapping sees whole adders
# and comparators and maps them for delay. Flat synthesis keeps each register's full
# hierarchical name, which is all that timing reports and equivalence need here.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_COMMON)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
# ABC's "area" script maps against the clock target (map -B) and gave both the smaller and the
# faster netlist here: 5,134 against 5,391 um2, and -377 against -434 ps unplaced, on one RTL.
export ABC_AREA = 1
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_MIN_FLOPS = 8

# FLOORPLAN
# Outline from the routed standard-cell area at 45% of the core beside the banks and 2:1, on the
# row and site grid (specification, section Floorplan). The core lies 0.54 um (two rows) inside
# the die, and the banks stand on its north (outer) edge.
export DIE_AREA = 0 0 166.860 83.970
export CORE_AREA = 0.540 0.540 166.320 83.430
export FOOTPRINT_TCL = $(LG_FLOW)/pins.tcl
export POST_FLOORPLAN_TCL = $(FLOW_COMMON)/scan_swap.tcl
export MACRO_PLACEMENT_TCL = $(LG_FLOW)/banks.tcl
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0
export PDN_TCL = $(LG_FLOW)/pdn.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/layers.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M6

# Pins, columns and banks, in microns of the partition's own frame. The sensor's 20 um and its
# 4 um keep-out on each side, with 0.5 um to spare on each side, centred 60% along the width,
# stay free of pins. M3 and M5 stay empty in the west edge's outer 0.48 um, so that the top can
# drop a via onto any M4 pin there. The pins stay on M4 alone: M4 and M6 both require on-grid
# wires, and no partition position puts the pins of both layers on the top's tracks in the
# mirrored copies as well as the upright ones.
export LG_UTILIZATION = 46
export LG_GRANULES = 8
export LG_WEST_COLUMNS = 4
export LG_SENSOR_GAP = 85.62 114.62
export LG_CLOCK_X = 20.0
export LG_CONTROL_TRACKS = 1
export LG_COLUMN_TRACKS = 1
export LG_PIN_MARGIN = 2.0
export LG_PIN_ACCESS = 0.48
export LG_BANK_REGION = 36.0
export LG_BANK_CHANNEL = 10.0
export LG_CHANNEL_DENSITY = 40
export LG_M5_PITCH = 5.4
export LG_M6_PITCH = 5.4

# PLACEMENT
export PLACE_DENSITY = 0.60
export GPL_TIMING_DRIVEN = 1
export GPL_ROUTABILITY_DRIVEN = 1
export POST_GLOBAL_PLACE_TCL = $(LG_FLOW)/global_place.tcl
export POST_RESIZE_TCL = $(FLOW_COMMON)/supplies.tcl
export SCAN_CHAINS = 0:clk 1:clk 2:clk 3:clk 4:clk 5:clk 6:clk 7:clk
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L A Y

# CLOCK
# The banks' clock pins stay off the tree builder's macro branch and join the register tree
# after it. The tree is LVT BUFx12, estimated at M5's wire figures (rc.tcl). The scan chains are
# then regrouped by leaf net, which took the hold buffers from 6,968 to 3,870 on the first RTL.
# Repair runs in the hook once the port budgets follow the tree, at the slow and fast corners
# together; the hold margin covers the few picoseconds that flat timing across both levels adds
# inside the block.
export PRE_CTS_TCL = $(FLOW_COMMON)/macro_clock_detach.tcl
export CTS_BUF_LIST = BUFx12_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(LG_FLOW)/cts.tcl
export LG_SDC_FILE = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10
export LG_CTS_STRAY_UM = 40

# ROUTING
# The flow's own repair at global route is replaced by global_route_repair.tcl.
export PRE_GLOBAL_ROUTE_TCL = $(LG_FLOW)/global_route.tcl
export SKIP_INCREMENTAL_REPAIR = 1
export POST_GLOBAL_ROUTE_TCL = $(LG_FLOW)/global_route_repair.tcl

# ROUTE
# A violation report after every iteration shows where a route that does not converge stands.
export PRE_DETAIL_ROUTE_TCL = $(LG_FLOW)/fill.tcl
export DETAILED_ROUTE_ARGS = -droute_end_iter 64 -verbose 1 -drc_report_iter_step 1

# FINISHING
# The banks have no layout in the kit, so the GDS holds them as empty cells.
export GDS_ALLOW_EMPTY = fake.*
