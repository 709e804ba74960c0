# TOP LEVEL vperm
# Each step runs again only when the content of its inputs changed (flow/common/stage.sh), and
# every later step follows it, since its key includes the key of the step before.

TOP_CONFIG := $(CURDIR)/flow/vperm/config.mk
TOP_FLOW := $(CURDIR)/flow/vperm
TOP_WORK := $(CURDIR)/build/vperm
TOP_RESULTS := $(TOP_WORK)/results/asap7/vperm/base
TOP_LOGS := $(TOP_WORK)/logs/asap7/vperm/base
TOP_REPORTS := $(TOP_WORK)/reports/asap7/vperm/base
TOP_STAMPS := $(TOP_WORK)/stamps
TOP_STAGE := $(CURDIR)/flow/common/stage.sh
TOP_COMMON := $(CURDIR)/flow/common

# Views of the partition and the sensor, and the RTL list, may be pointed elsewhere for bring-up.
TOP_LG_VIEWS ?= $(CURDIR)/build/vperm_lg/abstract
TOP_TS_VIEWS ?= $(CURDIR)/views

# From the tree on, the partition is timed with the views of its own tree, whose arcs include its
# insertion delay and whose clock tree path sets the top tree's balance. Their LEF must be the
# placed views' own, since the database holds the placed views' LEF.
TOP_LG_TREE_VIEWS ?= $(CURDIR)/build/vperm_lg/abstract_cts
TOP_LG_GDS ?= $(CURDIR)/build/vperm_lg/views/vperm_lg.gds
TOP_RTL ?= $(addprefix $(CURDIR)/,$(shell python3 -c "import json; print(' '.join(json.load(open('design.json'))['files']))"))

# Flops map to DFFHQNx*, whose scan twins are SDFHx*; DFFHQx4 has none. The platform sets
# DONT_USE_CELLS itself, so the list goes on the command line.
TOP_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
TOP_THREADS := 4
# Detailed routing takes more threads; the steps before it keep 4. On run top-08's global route
# its first pass gave the same 102,005 violations at 8 and at 12 threads, in 32 and 26 minutes.
# Its memory hardly follows the thread count: run top-13's route peaked at 38.8 GB at 12 threads
# (32.1 GB in its first pass), and at 6 threads its first pass had reached 28.9 GB when the kernel
# stopped it, so the route needs the machine's memory to itself.
TOP_ROUTE_THREADS := 12
TOP_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(TOP_CONFIG) WORK_HOME=$(TOP_WORK) \
  NUM_CORES=$(TOP_THREADS) DONT_USE_CELLS="$(TOP_DONT_USE)" TOP_RTL="$(TOP_RTL)" \
  TOP_LG_VIEWS=$(TOP_LG_VIEWS) TOP_TS_VIEWS=$(TOP_TS_VIEWS)
TOP_SETTINGS = $(TOP_DONT_USE) $(TOP_THREADS)
TOP_CHECK = $(TOP_ORFS) run RUN_SCRIPT=$(TOP_COMMON)/check_flow.tcl
TOP_ORFS_TREE = $(TOP_ORFS) TOP_LG_VIEWS=$(TOP_LG_TREE_VIEWS) TOP_LG_GDS=$(TOP_LG_GDS)
TOP_CHECK_TREE = $(TOP_ORFS_TREE) run RUN_SCRIPT=$(TOP_COMMON)/check_flow.tcl

# Steps are keyed by the content of the views, not by their folder. The partition's and the
# sensor's ports come with their LEF, and their timing first matters when placement resizes.
TOP_TIMING_VIEWS = $(TOP_LG_VIEWS)/vperm_lg_slow.lib $(TOP_LG_VIEWS)/vperm_lg_fast.lib \
  $(TOP_TS_VIEWS)/vperm_ts_ss.lib $(TOP_TS_VIEWS)/vperm_ts_ff.lib

# The partition's own flow writes its abstract, unless other views are named.
TOP_VIEWS = $(if $(filter $(CURDIR)/build/vperm_lg/abstract,$(TOP_LG_VIEWS)),lg-abstract)

.PHONY: top-synth top-floorplan top-place top-cts top-grt top-route top-final top-gds top-eco-repair top-eco top-report top-paths top-budgets top-picture top-congestion top-drc-map top-route-markers top-check top-early top-bumps top-clean

top-synth: $(TOP_VIEWS)
	@$(TOP_STAGE) $(TOP_STAMPS) synth - $(TOP_RESULTS)/1_2_yosys.v \
	  "$(TOP_RTL) $(TOP_CONFIG)#SOURCES $(TOP_CONFIG)#MACROS $(TOP_CONFIG)#LIBRARIES \
	  $(TOP_CONFIG)#SYNTHESIS $(TOP_COMMON)/synth.tcl $(TOP_LG_VIEWS)/vperm_lg.lef \
	  $(TOP_TS_VIEWS)/vperm_ts.lef" "$(TOP_SETTINGS)" \
	  $(TOP_ORFS) do-yosys-canonicalize do-yosys
	@$(TOP_STAGE) $(TOP_STAMPS) netlist - $(TOP_RESULTS)/1_synth.odb \
	  "$(TOP_RESULTS)/1_2_yosys.v $(CURDIR)/constraints/vperm.sdc $(TOP_CONFIG)#LIBRARIES \
	  $(TOP_LG_VIEWS)/vperm_lg.lef $(TOP_TS_VIEWS)/vperm_ts.lef" "$(TOP_SETTINGS)" \
	  $(TOP_ORFS) do-1_synth
	@grep -E "cells|Chip area" $(TOP_REPORTS)/synth_stat.txt | tail -3

top-floorplan: top-synth
	@$(TOP_STAGE) $(TOP_STAMPS) floorplan netlist $(TOP_RESULTS)/2_1_floorplan.odb \
	  "$(TOP_CONFIG)#FLOORPLAN $(TOP_FLOW)/outline.tcl $(TOP_FLOW)/floorplan.tcl \
	  $(TOP_COMMON)/query.tcl $(TOP_COMMON)/scan_swap.tcl $(TOP_FLOW)/floorplan_finish.tcl \
	  $(TOP_FLOW)/scan_enable.tcl $(TOP_COMMON)/layers.tcl $(TOP_COMMON)/rc.tcl" \
	  "$(TOP_SETTINGS)" $(TOP_ORFS) do-2_1_floorplan
	@$(TOP_STAGE) $(TOP_STAMPS) macros floorplan $(TOP_RESULTS)/2_2_floorplan_macro.odb \
	  "" "" $(TOP_ORFS) do-2_2_floorplan_macro
	@$(TOP_STAGE) $(TOP_STAMPS) tapcell macros $(TOP_RESULTS)/2_3_floorplan_tapcell.odb \
	  "" "" $(TOP_ORFS) do-2_3_floorplan_tapcell
	@$(TOP_STAGE) $(TOP_STAMPS) pdn tapcell $(TOP_RESULTS)/2_floorplan.odb \
	  "$(TOP_FLOW)/pdn.tcl $(TOP_FLOW)/bumps.tcl $(TOP_FLOW)/pdn_finish.tcl" "" \
	  $(TOP_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	@$(TOP_STAGE) $(TOP_STAMPS) floorplan-checks pdn $(TOP_LOGS)/check_floorplan.log \
	  "$(TOP_COMMON)/check_flow.tcl" "" \
	  $(TOP_CHECK) RUN_LOG_NAME_STEM=check_floorplan FLOW_CHECK_ODB=2_floorplan.odb FLOW_CHECK_STAGE=floorplan

top-place: top-floorplan
	@$(TOP_STAGE) $(TOP_STAMPS) global-place floorplan-checks $(TOP_RESULTS)/3_3_place_gp.odb \
	  "$(TOP_CONFIG)#PLACEMENT $(TOP_COMMON)/scan_stitch.tcl $(TOP_COMMON)/supplies.tcl \
	  $(TOP_FLOW)/arbiter_region.tcl $(TOP_FLOW)/global_place.tcl $(TOP_FLOW)/scan_enable.tcl \
	  $(TOP_FLOW)/load_tree.tcl $(TOP_FLOW)/reset_tree.tcl $(TOP_FLOW)/fanout_tree.tcl" "" \
	  $(TOP_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@$(TOP_STAGE) $(TOP_STAMPS) global-place-checks global-place $(TOP_LOGS)/check_global_place.log \
	  "" "" $(TOP_CHECK) RUN_LOG_NAME_STEM=check_global_place FLOW_CHECK_ODB=3_3_place_gp.odb \
	  FLOW_CHECK_STAGE=global_place
	@$(TOP_STAGE) $(TOP_STAMPS) resize global-place-checks $(TOP_RESULTS)/3_4_place_resized.odb \
	  "$(TOP_TIMING_VIEWS)" "" $(TOP_ORFS) do-3_4_place_resized
	@$(TOP_STAGE) $(TOP_STAMPS) detail-place resize $(TOP_RESULTS)/3_5_place_dp.odb \
	  "" "" $(TOP_ORFS) do-3_5_place_dp
	@$(TOP_STAGE) $(TOP_STAMPS) place-repair detail-place $(TOP_RESULTS)/3_place.odb \
	  "$(TOP_FLOW)/place_repair.tcl" "" \
	  $(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/place_repair.tcl RUN_LOG_NAME_STEM=3_6_place_repair do-3_place.sdc
	@$(TOP_STAGE) $(TOP_STAMPS) place-checks place-repair $(TOP_LOGS)/check_place.log \
	  "" "" $(TOP_CHECK) RUN_LOG_NAME_STEM=check_place FLOW_CHECK_ODB=3_place.odb FLOW_CHECK_STAGE=place

# The two LEFs may differ only in the obstructions on the SLVT implant layers, which appear once
# repair has used SLVT cells inside the partition and which no router reads.
TOP_LEF_SHAPES = awk '/^ *LAYER SLVT[NP] ;/ { skip = 1; next } skip && /^ *RECT/ { next } { skip = 0; print }'

top-cts: top-place
	@test -f $(TOP_LG_VIEWS)/vperm_lg.lef && test -f $(TOP_LG_TREE_VIEWS)/vperm_lg.lef && \
	  cmp <($(TOP_LEF_SHAPES) $(TOP_LG_VIEWS)/vperm_lg.lef) <($(TOP_LEF_SHAPES) $(TOP_LG_TREE_VIEWS)/vperm_lg.lef) || \
	  { echo "top-cts: the partition's tree views do not share the placed views' LEF" >&2; exit 1; }
	@$(TOP_STAGE) $(TOP_STAMPS) cts place-checks $(TOP_RESULTS)/4_1_cts.odb \
	  "$(TOP_CONFIG)#CTS $(TOP_FLOW)/partition_clock_detach.tcl $(TOP_FLOW)/partition_clock_attach.tcl \
	  $(TOP_LG_TREE_VIEWS)/vperm_lg_slow.lib $(TOP_LG_TREE_VIEWS)/vperm_lg_fast.lib" "" \
	  $(TOP_ORFS_TREE) do-4_1_cts
	@$(TOP_STAGE) $(TOP_STAMPS) cts-repair cts $(TOP_RESULTS)/4_cts.odb \
	  "$(TOP_CONFIG)#REPAIR $(TOP_FLOW)/clock_tree_repair.tcl $(TOP_FLOW)/scan_regroup.tcl \
	  $(TOP_FLOW)/partition_clock_balance.tcl $(TOP_COMMON)/clock_strays.tcl $(TOP_COMMON)/supplies.tcl" "" \
	  $(TOP_ORFS_TREE) run RUN_SCRIPT=$(TOP_FLOW)/clock_tree_repair.tcl RUN_LOG_NAME_STEM=4_2_cts_repair
	@$(TOP_STAGE) $(TOP_STAMPS) cts-checks cts-repair $(TOP_LOGS)/check_cts.log \
	  "" "" $(TOP_CHECK_TREE) RUN_LOG_NAME_STEM=check_cts FLOW_CHECK_ODB=4_cts.odb FLOW_CHECK_STAGE=cts
	@grep -E "^(worst slack|tns|Design area)" $(TOP_REPORTS)/4_clock_balance.rpt

top-grt: top-cts
	@$(TOP_STAGE) $(TOP_STAMPS) grt cts-checks $(TOP_RESULTS)/5_1_grt.odb \
	  "$(TOP_CONFIG)#GRT $(TOP_FLOW)/global_route_layers.tcl $(TOP_FLOW)/global_route_repair.tcl" "" \
	  $(TOP_ORFS_TREE) do-5_1_grt
	@grep -E "^(worst slack|tns|Design area)" $(TOP_REPORTS)/5_global_route.rpt

# Detailed routing follows only a global route whose last congestion report counts at most
# TOP_GRT_MAX_OVERFLOW overflows, a few gcells that the detailed router can still resolve. The
# global route itself goes on past congestion (config.mk, GRT).
TOP_GRT_MAX_OVERFLOW ?= 50
TOP_GRT_OVERFLOW = awk '/^Total +[0-9]+ +[0-9]+ +[0-9.]+% / { total = $$NF } END { if (total == "") exit 1; print total }'

top-route: top-grt
	@overflow=$$($(TOP_GRT_OVERFLOW) $(TOP_LOGS)/5_1_grt.log) || \
	  { echo "top-route: no congestion report in $(TOP_LOGS)/5_1_grt.log" >&2; exit 1; }; \
	  if [ "$$overflow" -gt $(TOP_GRT_MAX_OVERFLOW) ]; then \
	    echo "top-route: $$overflow overflows after global route, more than $(TOP_GRT_MAX_OVERFLOW)" >&2; exit 1; fi; \
	  echo "top-route: $$overflow overflows after global route"
	@$(TOP_STAGE) $(TOP_STAMPS) route grt $(TOP_RESULTS)/5_route.odb \
	  "$(TOP_CONFIG)#DRT" "$(TOP_ROUTE_THREADS)" \
	  $(TOP_ORFS_TREE) NUM_CORES=$(TOP_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@grep -E "violations|Total wire length" $(TOP_LOGS)/5_2_route.log | tail -3

# Metal fill where the kit defines it, the final database with extracted parasitics, and the GDS.
top-final: top-route
	@$(TOP_STAGE) $(TOP_STAMPS) final route $(TOP_RESULTS)/6_final.odb \
	  "$(TOP_CONFIG)#FINISHING $(TOP_FLOW)/final_layers.tcl" "" \
	  $(TOP_ORFS_TREE) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report

# The partition's GDS joins the top's when it exists (config.mk, FINISHING), so the merge runs
# again when the partition's GDS appears or changes.
top-gds: top-final
	@$(TOP_STAGE) $(TOP_STAMPS) gds final $(TOP_RESULTS)/6_final.gds \
	  "$(wildcard $(TOP_LG_GDS))" "" \
	  $(TOP_ORFS_TREE) do-gds

# ECO
# Slew, capacitance, setup and hold repair on the routed and extracted top, with the touched nets
# given new guides (eco.tcl, written as 5_eco_repair.odb), then their detailed route, resumed on
# what the bounded route left (eco_route.tcl). It is the flow's variant eco, started from the base
# run's final database and finished like it. The partition is timed there with its routed views
# (TOP_LG_ECO_VIEWS), as sign-off times it; the database keeps the LEF it was placed with. The
# synthesized netlist is copied beside the ECO's results, where sign-off's files name it.
TOP_LG_ECO_VIEWS ?= $(CURDIR)/build/vperm_lg/views
TOP_ECO_RESULTS := $(TOP_WORK)/results/asap7/vperm/eco
TOP_ECO_REPORTS := $(TOP_WORK)/reports/asap7/vperm/eco
TOP_ECO_LOGS := $(TOP_WORK)/logs/asap7/vperm/eco
TOP_ORFS_ECO = $(TOP_ORFS) TOP_LG_VIEWS=$(TOP_LG_ECO_VIEWS) TOP_LG_GDS=$(TOP_LG_GDS) FLOW_VARIANT=eco
# A route that stops on pins without an access point (DRT-1231) names their nets in
# TOP_ECO_CLEARED and ends with status 3; the next try removes those nets' wires too. Any other
# stop, or a third such stop, ends the stage.
TOP_ECO_ROUTE_TRIES := 3
TOP_ECO_CLEARED := $(TOP_ECO_RESULTS)/eco_route_cleared.txt

top-eco-repair: top-gds
	@$(TOP_STAGE) $(TOP_STAMPS) eco gds $(TOP_ECO_RESULTS)/5_eco_repair.odb \
	  "$(TOP_FLOW)/eco.tcl $(TOP_COMMON)/eco.tcl $(TOP_CONFIG)#ECO $(TOP_FLOW)/partition_clock_balance.tcl $(TOP_COMMON)/clock_strays.tcl $(TOP_COMMON)/query.tcl $(TOP_FLOW)/global_route_layers.tcl $(TOP_COMMON)/layers.tcl \
	  $(TOP_COMMON)/rc.tcl $(TOP_COMMON)/supplies.tcl $(TOP_LG_ECO_VIEWS)/vperm_lg_slow.lib \
	  $(TOP_LG_ECO_VIEWS)/vperm_lg_fast.lib $(CURDIR)/constraints/vperm.sdc" "$(TOP_ROUTE_THREADS)" \
	  $(TOP_ORFS_ECO) NUM_CORES=$(TOP_ROUTE_THREADS) run RUN_SCRIPT=$(TOP_FLOW)/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE=$(TOP_RESULTS)
	@grep -E "^eco |FLW-095" $(TOP_ECO_LOGS)/eco.log

top-eco: top-eco-repair
	@$(TOP_STAGE) $(TOP_STAMPS) eco-route eco $(TOP_ECO_RESULTS)/6_1_fill.odb \
	  "$(TOP_FLOW)/eco_route.tcl $(TOP_FLOW)/route_markers.tcl $(TOP_COMMON)/eco.tcl $(TOP_CONFIG)#ECO" "$(TOP_ROUTE_THREADS) $(TOP_ECO_ROUTE_TRIES)" \
	  sh -c 'rm -f $(TOP_ECO_CLEARED) $(TOP_ECO_RESULTS)/6_1_fill.odb; try=1; \
	    while :; do \
	      $(TOP_ORFS_ECO) NUM_CORES=$(TOP_ROUTE_THREADS) run RUN_SCRIPT=$(TOP_FLOW)/eco_route.tcl \
	        RUN_LOG_NAME_STEM=eco_route_$$try ECO_SOURCE=$(TOP_RESULTS) ECO_ROUTE_CLEARED=$(TOP_ECO_CLEARED); \
	      status=$$?; \
	      if [ $$status -eq 0 ]; then exit 0; fi; \
	      grep -q "^eco_route: pin .* cleared for the next try" $(TOP_ECO_LOGS)/eco_route_$$try.log || exit $$status; \
	      if [ $$try -ge $(TOP_ECO_ROUTE_TRIES) ]; then echo "top-eco: route stopped $$try times on pins without access" >&2; exit 1; fi; \
	      try=$$((try + 1)); \
	    done'
	@$(TOP_STAGE) $(TOP_STAMPS) eco-final eco-route $(TOP_ECO_RESULTS)/6_final.odb \
	  "$(TOP_CONFIG)#FINISHING $(TOP_FLOW)/final_layers.tcl" "" \
	  $(TOP_ORFS_ECO) do-6_final.sdc do-6_report
	@$(TOP_STAGE) $(TOP_STAMPS) eco-gds eco-final $(TOP_ECO_RESULTS)/6_final.gds \
	  "$(wildcard $(TOP_LG_GDS))" "" $(TOP_ORFS_ECO) do-gds
	@$(TOP_STAGE) $(TOP_STAMPS) eco-report eco-gds $(TOP_ECO_REPORTS)/stage_eco.txt \
	  "$(TOP_COMMON)/stage_report.tcl" "" $(TOP_ORFS_ECO) run RUN_SCRIPT=$(TOP_COMMON)/stage_report.tcl \
	  RUN_LOG_NAME_STEM=report_eco STAGE_NAME=eco STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc \
	  STAGE_PARASITICS=6_final.spef STAGE_CLOCK=propagated
	@cp $(TOP_RESULTS)/1_2_yosys.v $(TOP_ECO_RESULTS)/1_2_yosys.v
	@head -3 $(TOP_ECO_REPORTS)/stage_eco.txt

# Placed timing, and the failing paths by family in func and in the flow's own mode, at detailed
# placement and after the bounded repair
top-report: top-place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_FLOW)/report_place.tcl RUN_LOG_NAME_STEM=report_place
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_COMMON)/timing_report.tcl RUN_LOG_NAME_STEM=paths_3_5_place_dp \
	  TIMING_ODB=3_5_place_dp.odb TIMING_SDC=2_floorplan.sdc TIMING_REPORT=paths_3_5_place_dp.txt
	$(TOP_ORFS) run RUN_SCRIPT=$(TOP_COMMON)/timing_report.tcl RUN_LOG_NAME_STEM=paths_3_place \
	  TIMING_ODB=3_place.odb TIMING_SDC=3_place.sdc TIMING_REPORT=paths_3_place.txt
	@head -3 $(TOP_REPORTS)/paths_3_5_place_dp.txt $(TOP_REPORTS)/paths_3_place.txt

# Failing paths by register family after the tree, with the stage's own SDC and the tree views:
# the tree at placement parasitics, the global route at its own.
top-paths: top-grt
	$(TOP_ORFS_TREE) run RUN_SCRIPT=$(TOP_COMMON)/timing_report.tcl RUN_LOG_NAME_STEM=paths_4_cts \
	  TIMING_ODB=4_cts.odb TIMING_SDC=4_cts.sdc TIMING_REPORT=paths_4_cts.txt
	$(TOP_ORFS_TREE) run RUN_SCRIPT=$(TOP_COMMON)/timing_report.tcl RUN_LOG_NAME_STEM=paths_5_1_grt \
	  TIMING_ODB=5_1_grt.odb TIMING_SDC=5_1_grt.sdc TIMING_REPORT=paths_5_1_grt.txt TIMING_PARASITICS=global_routing
	@head -3 $(TOP_REPORTS)/paths_4_cts.txt $(TOP_REPORTS)/paths_5_1_grt.txt

# The partition's port budgets from the placed top: arrivals and required times at every copy's
# pins, one mode and corner a session, reduced into the budget table with the run's name
# (BUDGET_RUN) and its margins, whose reasons the table gives.
TOP_BUDGETS = $(TOP_WORK)/budgets
BUDGET_MARGIN ?= 50
BUDGET_HOLD_MARGIN ?= 20
top-budgets: top-place
	@test -n "$(BUDGET_RUN)" || { echo "FAIL  top-budgets: name the run in BUDGET_RUN"; exit 1; }
	for mode in func shift; do for corner in slow fast; do \
	  BUDGET_DB=$(TOP_RESULTS)/3_place.odb BUDGET_LG_VIEWS=$(TOP_LG_VIEWS) BUDGET_MODE=$$mode \
	    BUDGET_CORNER=$$corner BUDGET_OUT=$(TOP_BUDGETS) \
	    openroad -no_init -no_splash -threads $(TOP_THREADS) -exit scripts/measure_budgets.tcl || exit 1; \
	done; done
	tclsh scripts/budget_table.tcl measured $(TOP_BUDGETS) $(BUDGET_RUN) $(BUDGET_MARGIN) $(BUDGET_HOLD_MARGIN)

# QT_QPA_PLATFORM lets the layout viewer draw without a display.
top-picture: top-place
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DB=$(TOP_RESULTS)/3_place.odb TOP_PICTURE=$(TOP_WORK)/vperm_placed.png \
	  openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl

# The global router's congestion map on one layer, M7 by default, where the outer partitions
# cross. A global route that stopped on overflow leaves 5_1_grt-failed.odb, which can be named.
TOP_CONGESTION_DB ?= 5_1_grt.odb
TOP_CONGESTION_LAYER ?= M7
top-congestion:
	QT_QPA_PLATFORM=offscreen TOP_PICTURE_DB=$(TOP_RESULTS)/$(TOP_CONGESTION_DB) TOP_PICTURE_CONGESTION=1 \
	  TOP_PICTURE_LAYER=$(TOP_CONGESTION_LAYER) TOP_PICTURE=$(TOP_WORK)/vperm_congestion_$(TOP_CONGESTION_LAYER).png \
	  openroad -no_init -no_splash -exit $(TOP_FLOW)/picture.tcl

# Where the detailed router's violations lie (scripts/drc_map.py): TOP_DRC_REPORT names one of
# the route's reports, by default its last, and TOP_DRC_WINDOW a window in um, by default the
# spine of the floorplan of runs top-08 and top-09.
TOP_DRC_REPORT ?= $(TOP_REPORTS)/5_route_drc.rpt
TOP_DRC_WINDOW ?= 0 158.76 169.506 329.424
top-drc-map:
	python3 scripts/drc_map.py $(TOP_DRC_REPORT) $(TOP_WORK)/vperm_drc.png $(TOP_DRC_WINDOW)

# The ECO route's marker rounds (route_markers.tcl) on the base route, written as the variant
# markers: what the rounds do with the markers that a bounded route leaves. Sign-off takes the ECO.
top-route-markers: top-route
	@mkdir -p $(TOP_WORK)/results/asap7/vperm/markers $(TOP_WORK)/reports/asap7/vperm/markers \
	  $(TOP_WORK)/logs/asap7/vperm/markers
	$(TOP_ORFS_TREE) NUM_CORES=$(TOP_ROUTE_THREADS) FLOW_VARIANT=markers run \
	  RUN_SCRIPT=$(TOP_FLOW)/route_markers_base.tcl RUN_LOG_NAME_STEM=route_markers MARKER_SOURCE=$(TOP_RESULTS) \
	  MARKER_SOURCE_REPORTS=$(TOP_REPORTS)
	@grep "^eco_route: " $(TOP_WORK)/logs/asap7/vperm/markers/route_markers.log

# CI holds the floorplan to its targets and runs sign-off's early checks on it, with its taps.
# TOP_CHECK_STAGE=3_place does both on the placed database instead.
TOP_CHECK_STAGE ?= 2_floorplan
top-check: top-floorplan
	TOP_DB=$(TOP_RESULTS)/$(TOP_CHECK_STAGE).odb TOP_SYNTH_REPORT=$(TOP_REPORTS)/synth_stat.txt \
	  openroad -no_init -no_splash -exit scripts/check_floorplan_top.tcl

top-early: top-floorplan
	signoff run signoff/vperm.toml --early $(TOP_RESULTS)/$(TOP_CHECK_STAGE).odb --out $(TOP_WORK)/early \
	  -D lg_views=$(patsubst $(CURDIR)/%,%,$(TOP_LG_VIEWS))

# The bump plan's feed points for sign-off, committed as signoff/vperm.bumps.toml.
top-bumps: top-floorplan
	TOP_DB=$(TOP_RESULTS)/2_floorplan.odb TOP_BUMPS=$(CURDIR)/signoff/vperm.bumps.toml \
	  openroad -no_init -no_splash -exit $(TOP_FLOW)/bump_sources.tcl

top-clean:
	rm -rf $(TOP_WORK)/results $(TOP_WORK)/logs $(TOP_WORK)/reports $(TOP_WORK)/objects $(TOP_STAMPS)
