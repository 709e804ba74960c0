export DESIGN_NAME = vperm
export DESIGN_NICKNAME = vperm
export PLATFORM = asap7

VPERM_ROOT := $(abspath $(dir $(DESIGN_CONFIG))/../..)
export FLOW_COMMON = $(VPERM_ROOT)/flow/common
export TOP_FLOW = $(VPERM_ROOT)/flow/vperm

# SOURCES
# The RTL list is design.json's. The partition's own file stays out, so that its instances bind
# to the Liberty black box: read from its RTL, slang would pass FOLD_ALUS to a cell that has no
# parameters.
TOP_RTL ?= $(addprefix $(VPERM_ROOT)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(VPERM_ROOT)/design.json))
export VERILOG_FILES = $(filter-out %/vperm_lg.sv,$(TOP_RTL))
export SDC_FILE = $(VPERM_ROOT)/constraints/vperm.sdc

# MACROS
# The partition's abstract comes from its own flow, the sensor's views from the analog team.
TOP_LG_VIEWS ?= $(VPERM_ROOT)/build/vperm_lg/abstract
TOP_TS_VIEWS ?= $(VPERM_ROOT)/views
export ADDITIONAL_LEFS = $(TOP_LG_VIEWS)/vperm_lg.lef $(TOP_TS_VIEWS)/vperm_ts.lef
export ADDITIONAL_LIBS = $(TOP_LG_VIEWS)/vperm_lg_slow.lib $(TOP_TS_VIEWS)/vperm_ts_ss.lib
TOP_FAST_LIBS = $(TOP_LG_VIEWS)/vperm_lg_fast.lib $(TOP_TS_VIEWS)/vperm_ts_ff.lib

# LIBRARIES
# As in the partition: LVT gives flops, clock gates and buffers, and SLVT serves timing repair.
# Synthesis maps at the slow corner; repair sees slow and fast.
export ASAP7_USE_VT = LVT SLVT
export CORNER = WC
export CORNERS = slow fast
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(TOP_FAST_LIBS)
export LAYER_PARASITICS_FILE = $(FLOW_COMMON)/rc.tcl

# SYNTHESIS
# The spine is flat in the top. The partitions and the sensor are black boxes.
export SYNTH_HDL_FRONTEND = slang
export SYNTH_SCRIPT = $(FLOW_COMMON)/synth.tcl
export SYNTH_HIERARCHICAL = 0
export SYNTH_ARGS = -noabc
export ADDER_MAP_FILE :=
export ABC_AREA = 0
export ABC_CLOCK_PERIOD_IN_PS = 1000
export CLOCK_GATE_MIN_FLOPS = 8

# FLOORPLAN
# Die and core follow from the partition's outline and, through the spine's height, from the
# synthesized area of the top's own cells (outline.tcl). They are known once synthesis has
# written its report; a floorplan without them stops. Rows cover the core, and the partitions and
# the sensor's keep-out cut them. The floorplan script places the macros and the pins, so the
# macro placer and the pin placer find nothing left to do. Synthesis buffers come out here and
# the resizer buffers again from placement, because chains of up to seven BUFx2 from synthesis
# stood on the broadcast nets of the spine.
TOP_OUTLINE = tclsh $(TOP_FLOW)/outline.tcl $(1) $(TOP_LG_VIEWS)/vperm_lg.lef \
  $(TOP_TS_VIEWS)/vperm_ts.lef $(REPORTS_DIR)/synth_stat.txt
export DIE_AREA = $(if $(wildcard $(REPORTS_DIR)/synth_stat.txt),$(shell $(call TOP_OUTLINE,die)))
export CORE_AREA = $(if $(wildcard $(REPORTS_DIR)/synth_stat.txt),$(shell $(call TOP_OUTLINE,core)))
export FOOTPRINT_TCL = $(TOP_FLOW)/floorplan.tcl
export REMOVE_ABC_BUFFERS = 1
export POST_FLOORPLAN_TCL = $(TOP_FLOW)/floorplan_finish.tcl
export MACRO_PLACE_HALO = 0 0
# Rows stop 1.5 um short of the partitions' west and east edges, so that no cell stands against
# their pin fields, where the wires and vias onto 405 M4 pins at a 0.192 um pitch need the strip's
# M1 to M3. A placement blockage there instead would cover the rows' end caps.
export MACRO_ROWS_HALO_X = 1.5
export MACRO_ROWS_HALO_Y = 0.54
export PDN_TCL = $(TOP_FLOW)/pdn.tcl
export POST_PDN_TCL = $(TOP_FLOW)/pdn_finish.tcl
export FASTROUTE_TCL = $(FLOW_COMMON)/layers.tcl
export MIN_ROUTING_LAYER = M2
export MIN_CLK_ROUTING_LAYER = M4
export MAX_ROUTING_LAYER = M7

# PLACEMENT
# Every pin is fixed before placement, so the flow skips the placement without pins, and the
# chains are stitched after global placement. The scan enable's buffer tree is built again there
# from the placed loads. Timing-driven global placement is off: its first resizing pass on this
# netlist did not end within 15 minutes, while the resizing after placement takes about ten. The
# setup repair after placement (place_repair.tcl) works on the worst 5% of the failing endpoints.
# The gather arbiter is placed in three regions (arbiter_region.tcl), since its grant loop is a
# single cycle and the placer otherwise spread it over the whole spine and put the grant registers
# beside the partitions' pins. The grant select and the grant registers take the west part of the
# spine's middle band, beside the grant pins, the loop's slots, picks and pick registers the part
# east of it, and the rest of the arbiter the part east of that. The sequencer keeps the spine's rows west of both, and the network bands along the spine's
# edges. After global placement the synchronized reset and every other signal net of more than
# TOP_FANOUT_LIMIT loads are built as trees from the placed loads (reset_tree.tcl,
# fanout_tree.tcl).
# The densities leave the detailed router room in the grant loop. At a placement density of
# 0.60 and regions at 0.52 (loop) and 0.55 (arbiter) of their rows (run top-08), the loop's west
# half filled 58 to 68% of each 10 um column, and after two passes of the detailed route 35,000 of
# the 42,000 violation markers lay in x 20 to 50 um, though the global route had no overflow. At
# 0.50, 0.40 and 0.45 those columns fill about half of their rows (run top-09). The grant select,
# a crossbar from 32 lanes to 16 banks with about twice the pin density of the rest, held most of
# the violations left after the route; it now runs a cycle after the pick in a region of its own.
# Every arbiter register that mostly feeds the loop's gates is placed in the loop's region
# (TOP_LOOP_FEEDERS): 3,662 registers, most of them the lanes' index store (store_row and
# store_bank), with the window's from_head. In the arbiter's region their outputs crossed into
# the loop at one line, which the
# global route's M4 map showed as a band at 90% and more over the spine's height, and from_head's
# refills were the worst paths (-121 ps, run top-10). With them in the loop, the global route
# needed 7 rounds instead of about 14 and from_head's paths read -36 ps (run top-11). With only
# from_head moved, the global route kept 50 overflows after 60 rounds and its demand was 15%
# higher (2,424,371 against 2,116,873 track units). The
# select's region is sized at 0.30, which leaves the routability-driven placer room to spread it
# within its edges.
export PLACE_DENSITY = 0.50
export GPL_TIMING_DRIVEN = 0
export GPL_ROUTABILITY_DRIVEN = 1
export PRE_GLOBAL_PLACE_TCL = $(TOP_FLOW)/arbiter_region.tcl
export TOP_ARBITER_DENSITY = 0.45
export TOP_LOOP_DENSITY = 0.40
export TOP_GRANT_DENSITY = 0.30
export TOP_LOOP_FEEDERS = u_spine.u_arb.*
export TOP_SEQUENCER_ROOM = 12
export TOP_NETWORK_BAND = 15
export POST_GLOBAL_PLACE_TCL = $(TOP_FLOW)/global_place.tcl
export TOP_FANOUT_LIMIT = 48
export SCAN_CHAINS = 32:clk 33:clk 34:clk 35:clk 36:rp_clk
export SCAN_PORT_BUFFER = BUFx2_ASAP7_75t_L A Y
export POST_RESIZE_TCL = $(FLOW_COMMON)/supplies.tcl
export TNS_END_PERCENT = 5

# CTS
# clk enters at the west end of the spine. The partitions' clk pins are held off the net while the
# tree is built (partition_clock_detach.tcl). With them on it, the tree builder delayed each branch
# of the spine to the partitions' insertion delay by delay buffers on that branch alone, which put
# the clock gates 16 to 21 cells from the port, so that registers under different clock gates shared
# little of their clock path. After the tree (partition_clock_attach.tcl) the partitions get a
# branch of their own from the port, and the spine's tree gets a common delay at its root that
# brings its registers to the middle of the partitions' clock tree paths. From the tree on, the
# partitions are timed with their tree views (vperm.mk). Timing is repaired after the tree in a step
# of its own (clock_tree_repair.tcl), which first regroups the chains by leaf net and then reads the
# SDC again, because the port budgets count from the registers' mean clock arrival.
export PRE_CTS_TCL = $(TOP_FLOW)/partition_clock_detach.tcl
export CTS_BUF_LIST = BUFx12f_ASAP7_75t_L
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL = $(TOP_FLOW)/partition_clock_attach.tcl
export TOP_SDC = $(SDC_FILE)
export HOLD_SLACK_MARGIN = 10

# REPAIR
# Repair after the tree and after global routing works in sign-off's functional mode, with scan_en
# held low, so that setup repair leaves the scan enable's paths alone. Setup repair is bounded,
# because the worst paths are the RTL's. Hold is repaired at both corners. With the tree builder's
# own balancing and the chains in placement order, the repair needed about 13,000 buffers, and on
# an earlier netlist it stopped at its limit of 16,732 (RSZ-0060). With the spine's own tree and
# the chains regrouped it needs about 3,400.
export TOP_REPAIR_MODE = func
export TOP_CTS_STRAY_UM = 60
export TOP_SETUP_MOVES = 100
export TOP_HOLD_REPAIR = 1
export TOP_GRT_SETUP_MOVES = 0

# GRT
# Signals route on M2 to M7 (layers.tcl). Over the inner partitions only M7 is free, so the outer
# partitions' crossings take M7 there. Two settings of the global router's own keep M7 open over
# the partitions, one of them through the router's default vias, and the layers' reserves are
# set for the crossings and the west strip (global_route_layers.tcl). The last overflow took more
# than the flow's 30 rounds of rerouting, and with the spine's logic in the west strip 60 rounds
# still left a few gcells over. The flow's own repair after global routing has no bound on its setup
# work, so it is skipped and global_route_repair.tcl repairs with a bound, then repairs antennas.
export SKIP_INCREMENTAL_REPAIR = 1
export MAX_REPAIR_ANTENNAS_ITER_GRT =
export PRE_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_layers.tcl
export POST_GLOBAL_ROUTE_TCL = $(TOP_FLOW)/global_route_repair.tcl
export TOP_GRT_VIAS = VIA12 VIA23 VIA34 VIA45 VIA56 VIA67
# Repair at global route stays off. With the spine at 42%, the slew repair's incremental reroute
# took 13 minutes, after which hold repair counted 1,846 failing endpoints down to -222 ps and
# added buffers at about one an endpoint without moving the worst; a global route of the same
# database without repair read hold at -2.5 ps at fast in func mode (run top-08).
export TOP_GRT_REPAIR = 0
# A few gcells of overflow may remain after the last round (2 in run top-06); the route then goes
# on to detailed routing, which vperm.mk starts only below TOP_GRT_MAX_OVERFLOW.
export GLOBAL_ROUTE_ARGS = -congestion_iterations 60 -congestion_report_iter_step 5 -allow_congestion -verbose

# DRT
# The first detailed route of the full top is bounded, so that a routed database is written
# whether or not the route has converged, and what is left is listed. Iterations 0 to 4 took
# 4,802 s and left 581 violations, 1,345 after iteration 3, nearly all in the spine's west strip
# (run top-12). Later iterations work only around the violations left, so the bound is 15.
export DETAILED_ROUTE_END_ITERATION = 15
export MAX_REPAIR_ANTENNAS_ITER_DRT = 5

# ECO
# The ECO on the routed top (vperm.mk, top-eco; eco.tcl) bounds setup repair as after the tree,
# since the worst paths are the RTL's. Its detailed route lays every signal net again from the
# guides (TOP_ECO_ROUTE_ALL): a net that kept its wires holds its M7 track over an inner partition,
# where a new net cannot change track before the partition's far edge (eco_route.tcl). The route
# is bounded at 25 iterations and writes its database whether or not it has converged; its late
# iterations work only around the markers left, 3 to 5 minutes each on run top-23's base route.
export TOP_ECO_SETUP_MOVES = 100
export TOP_ECO_ROUTE_ARGS = -droute_end_iter 25 -verbose 1 -drc_report_iter_step 1
export TOP_ECO_ROUTE_ALL = 1
# Markers left at the route's last iteration are read from its report, and the nets within 1 um
# of each are routed again, in one round, since a round runs the router over the whole top again
# (eco_route.tcl).
export TOP_ECO_MARKER_ROUNDS = 1
export TOP_ECO_MARKER_WINDOW_UM = 1.0
# Registers more than 60 um from their leaf buffer move to a nearer leaf of their tree
# (clock_strays.tcl): on run top-16's routed ECO 13,795 of 13,841 register clock pins lay within
# 40 um of the buffer that drives them, 19 beyond 60 um (up to 134 um), and 8 of the 17 pins over
# the clock slew limit were among those 19.
export TOP_ECO_STRAY_UM = 60
# FINISHING
# The sensor has no layout, and the partition's GDS joins once its own flow has written it with
# its routed views. Until then both stand in the GDS as empty cells of their own name. The
# partition's GDS holds its banks as empty cells too (fakeregfile_128x64 has no layout), which the
# merge must allow here as in the partition's own flow.
TOP_LG_GDS ?= $(VPERM_ROOT)/build/vperm_lg/views/vperm_lg.gds
export PRE_FINAL_REPORT_TCL = $(TOP_FLOW)/final_layers.tcl
export ADDITIONAL_GDS = $(wildcard $(TOP_LG_GDS))
export GDS_ALLOW_EMPTY = $(if $(ADDITIONAL_GDS),(vperm_ts|fakeregfile_128x64)$$,(vperm_ts|vperm_lg)$$)
