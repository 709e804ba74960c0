# PARTITION vperm_lg
# Each step runs again only when the content of its inputs changed (flow/common/stage.sh), and
# every later step follows it, since its key includes the key of the step before.

LG_CONFIG := $(CURDIR)/flow/vperm_lg/config.mk
LG_WORK := $(CURDIR)/build/vperm_lg
LG_RESULTS := $(LG_WORK)/results/asap7/vperm_lg/base
LG_STAMPS := $(LG_WORK)/stamps
LG_STAGE := $(CURDIR)/flow/common/stage.sh

# Flops map to DFFHQNx*, whose scan twins are SDFHx*; DFFHQx4 has none. Scan flops stay usable so
# that repair can size them. The platform sets DONT_USE_CELLS itself, so the list goes on the
# command line.
LG_DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* ICG* DFFHQx4*
LG_THREADS := 4
# Detailed routing and the ECO, which reroutes, take more threads; the steps before them keep 4,
# the count that CI places with.
LG_ROUTE_THREADS := 8
LG_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LG_CONFIG) WORK_HOME=$(LG_WORK) \
  NUM_CORES=$(LG_THREADS) DONT_USE_CELLS="$(LG_DONT_USE)" $(if $(LG_RTL),VERILOG_FILES="$(LG_RTL)")
LG_SETTINGS = $(LG_DONT_USE) $(LG_THREADS) $(LG_RTL)

LG_RTL_FILES = $(if $(LG_RTL),$(LG_RTL),$(addprefix $(CURDIR)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(CURDIR)/designs/vperm_lg.json)))
LG_QUERY = $(CURDIR)/flow/common/query.tcl
LG_SDC = $(CURDIR)/constraints/vperm_lg.sdc
LG_BUDGET_SDC = $(CURDIR)/constraints/vperm_lg_budgets.sdc

LG_LOGS = $(LG_WORK)/logs/asap7/vperm_lg/base
LG_REPORTS = $(LG_WORK)/reports/asap7/vperm_lg/base
LG_VIEWS_DIR = $(LG_WORK)/abstract
LG_ROUTED_VIEWS_DIR = $(LG_WORK)/views
LG_CHECK = $(LG_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_flow.tcl
LG_REPORT = $(LG_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/stage_report.tcl
LG_PICTURE = openroad -no_init -no_splash -exit $(CURDIR)/flow/vperm_lg/picture.tcl

.PHONY: lg-synth lg-floorplan lg-place lg-timing lg-abstract lg-check lg-early lg-clean
.PHONY: lg-cts lg-abstract-cts lg-grt lg-route lg-final lg-eco lg-eco2 lg-views lg-signoff

lg-synth:
	@$(LG_STAGE) $(LG_STAMPS) synth - $(LG_RESULTS)/1_2_yosys.v \
	  "$(LG_RTL_FILES) $(LG_CONFIG)#SOURCES $(LG_CONFIG)#LIBRARIES $(LG_CONFIG)#SYNTHESIS \
	  $(CURDIR)/flow/common/synth.tcl" "$(LG_SETTINGS)" \
	  $(LG_ORFS) do-yosys-canonicalize do-yosys
	@cp $(LG_SDC) $(LG_RESULTS)/1_2_yosys.sdc
	@cp $(LG_BUDGET_SDC) $(LG_RESULTS)/
	@$(LG_STAGE) $(LG_STAMPS) netlist - $(LG_RESULTS)/1_synth.odb \
	  "$(LG_RESULTS)/1_2_yosys.v $(LG_SDC) $(LG_BUDGET_SDC) $(LG_CONFIG)#LIBRARIES" "$(LG_SETTINGS)" \
	  $(LG_ORFS) do-1_synth
	@grep -E "cells|Chip area" $(LG_WORK)/reports/asap7/vperm_lg/base/synth_stat.txt | tail -3

lg-floorplan: lg-synth
	@$(LG_STAGE) $(LG_STAMPS) floorplan netlist $(LG_RESULTS)/2_1_floorplan.odb \
	  "$(LG_CONFIG)#FLOORPLAN $(LG_QUERY) $(CURDIR)/flow/vperm_lg/pins.tcl \
	  $(CURDIR)/flow/common/scan_swap.tcl $(CURDIR)/flow/common/layers.tcl $(CURDIR)/flow/common/rc.tcl" \
	  "$(LG_SETTINGS)" $(LG_ORFS) do-2_1_floorplan
	@$(LG_STAGE) $(LG_STAMPS) banks floorplan $(LG_RESULTS)/2_2_floorplan_macro.odb \
	  "$(CURDIR)/flow/vperm_lg/banks.tcl" "" $(LG_ORFS) do-2_2_floorplan_macro
	@$(LG_STAGE) $(LG_STAMPS) tapcell banks $(LG_RESULTS)/2_3_floorplan_tapcell.odb \
	  "" "" $(LG_ORFS) do-2_3_floorplan_tapcell
	@$(LG_STAGE) $(LG_STAMPS) pdn tapcell $(LG_RESULTS)/2_floorplan.odb \
	  "$(CURDIR)/flow/vperm_lg/pdn.tcl" "" $(LG_ORFS) do-2_4_floorplan_pdn do-2_floorplan do-2_floorplan.sdc
	@$(LG_STAGE) $(LG_STAMPS) floorplan-checks pdn $(LG_WORK)/logs/asap7/vperm_lg/base/check_floorplan.log \
	  "$(CURDIR)/flow/common/check_flow.tcl" "" \
	  $(LG_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_flow.tcl RUN_LOG_NAME_STEM=check_floorplan \
	  FLOW_CHECK_ODB=2_floorplan.odb FLOW_CHECK_STAGE=floorplan

lg-place: lg-floorplan
	@$(LG_STAGE) $(LG_STAMPS) global-place floorplan-checks $(LG_RESULTS)/3_3_place_gp.odb \
	  "$(LG_CONFIG)#PLACEMENT $(CURDIR)/flow/vperm_lg/global_place.tcl $(CURDIR)/flow/common/scan_stitch.tcl \
	  $(CURDIR)/flow/common/supplies.tcl" "" \
	  $(LG_ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	@$(LG_STAGE) $(LG_STAMPS) global-place-checks global-place $(LG_WORK)/logs/asap7/vperm_lg/base/check_global_place.log \
	  "" "" \
	  $(LG_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_flow.tcl RUN_LOG_NAME_STEM=check_global_place \
	  FLOW_CHECK_ODB=3_3_place_gp.odb FLOW_CHECK_STAGE=global_place
	@$(LG_STAGE) $(LG_STAMPS) resize global-place-checks $(LG_RESULTS)/3_4_place_resized.odb \
	  "" "" $(LG_ORFS) do-3_4_place_resized
	@$(LG_STAGE) $(LG_STAMPS) detail-place resize $(LG_RESULTS)/3_place.odb \
	  "" "" $(LG_ORFS) do-3_5_place_dp do-3_place do-3_place.sdc
	@$(LG_STAGE) $(LG_STAMPS) place-checks detail-place $(LG_WORK)/logs/asap7/vperm_lg/base/check_place.log \
	  "" "" \
	  $(LG_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/check_flow.tcl RUN_LOG_NAME_STEM=check_place \
	  FLOW_CHECK_ODB=3_place.odb FLOW_CHECK_STAGE=place

# Setup repair on the placed database and a report of the failing paths, outside CI
lg-timing: lg-place
	@$(LG_STAGE) $(LG_STAMPS) place-repair detail-place $(LG_RESULTS)/3_6_place_repair_timing.odb \
	  "" "" $(LG_ORFS) do-3_6_place_repair_timing
	$(LG_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=timing_place \
	  TIMING_ODB=3_place.odb TIMING_SDC=3_place.sdc TIMING_REPORT=3_place_timing.txt
	$(LG_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/timing_report.tcl RUN_LOG_NAME_STEM=timing_repaired \
	  TIMING_ODB=3_6_place_repair_timing.odb TIMING_SDC=3_place.sdc TIMING_REPORT=3_6_repaired_timing.txt
	@head -2 $(LG_WORK)/reports/asap7/vperm_lg/base/3_place_timing.txt
	@head -2 $(LG_WORK)/reports/asap7/vperm_lg/base/3_6_repaired_timing.txt

# Views for the top from the placed database, one corner a session, until the routed ones exist.
lg-abstract: lg-place
	@for corner in slow typical fast; do \
	  $(LG_STAGE) $(LG_STAMPS) views-$$corner detail-place $(LG_VIEWS_DIR)/vperm_lg_$$corner.lib \
	    "$(CURDIR)/flow/common/abstract.tcl $(LG_SDC) $(LG_BUDGET_SDC)" "placed" \
	    $(LG_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_ODB=3_place.odb ABSTRACT_CLOCK=ideal ABSTRACT_PARASITICS=placement \
	    ABSTRACT_DIR=$(LG_VIEWS_DIR) || exit 1; \
	done
	@rm -f $(LG_VIEWS_DIR)/vperm_lg.v $(LG_VIEWS_DIR)/vperm_lg.spef $(LG_VIEWS_DIR)/vperm_lg.gds

# CLOCK TREE
lg-cts: lg-place
	@$(LG_STAGE) $(LG_STAMPS) cts place-checks $(LG_RESULTS)/4_cts.odb \
	  "$(LG_CONFIG)#CLOCK $(CURDIR)/flow/vperm_lg/cts.tcl $(CURDIR)/flow/vperm_lg/clock_gate_delay.tcl $(CURDIR)/flow/common/clock_strays.tcl \
	  $(CURDIR)/flow/common/macro_clock_detach.tcl \
	  $(CURDIR)/flow/common/macro_clock_attach.tcl $(CURDIR)/flow/common/scan_restitch.tcl \
	  $(CURDIR)/flow/common/supplies.tcl" "" \
	  $(LG_ORFS) do-4_1_cts do-4_cts
	@$(LG_STAGE) $(LG_STAMPS) cts-checks cts $(LG_LOGS)/check_cts.log \
	  "" "" $(LG_CHECK) RUN_LOG_NAME_STEM=check_cts FLOW_CHECK_ODB=4_cts.odb FLOW_CHECK_STAGE=cts
	@$(LG_STAGE) $(LG_STAMPS) cts-report cts $(LG_REPORTS)/stage_cts.txt \
	  "$(CURDIR)/flow/common/stage_report.tcl" "" $(LG_REPORT) RUN_LOG_NAME_STEM=report_cts \
	  STAGE_NAME=cts STAGE_ODB=4_cts.odb STAGE_SDC=4_cts.sdc STAGE_PARASITICS=placement STAGE_CLOCK=propagated
	@head -3 $(LG_REPORTS)/stage_cts.txt

# Views with the tree, one corner a session, for the top's clock tree until the routed views exist
lg-abstract-cts: lg-cts
	@for corner in slow typical fast; do \
	  $(LG_STAGE) $(LG_STAMPS) views-cts-$$corner cts $(LG_WORK)/abstract_cts/vperm_lg_$$corner.lib \
	    "$(CURDIR)/flow/common/abstract.tcl $(LG_SDC) $(LG_BUDGET_SDC)" "" \
	    $(LG_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_cts_$$corner \
	    CORNERS=$$corner ABSTRACT_ODB=4_cts.odb ABSTRACT_CLOCK=propagated ABSTRACT_PARASITICS=placement \
	    ABSTRACT_DIR=$(LG_WORK)/abstract_cts || exit 1; \
	done

# ROUTING
lg-grt: lg-cts
	@$(LG_STAGE) $(LG_STAMPS) global-route cts-checks $(LG_RESULTS)/5_1_grt.odb \
	  "$(LG_CONFIG)#ROUTING $(CURDIR)/flow/common/layers.tcl $(CURDIR)/flow/vperm_lg/global_route.tcl \
	  $(CURDIR)/flow/vperm_lg/global_route_repair.tcl $(CURDIR)/flow/common/supplies.tcl" "" $(LG_ORFS) do-5_1_grt
	@$(LG_STAGE) $(LG_STAMPS) grt-report global-route $(LG_REPORTS)/stage_grt.txt \
	  "$(CURDIR)/flow/common/stage_report.tcl" "" $(LG_REPORT) RUN_LOG_NAME_STEM=report_grt \
	  STAGE_NAME=grt STAGE_ODB=5_1_grt.odb STAGE_SDC=5_1_grt.sdc STAGE_PARASITICS=global_routing STAGE_CLOCK=propagated
	@$(LG_STAGE) $(LG_STAMPS) grt-picture global-route $(LG_WORK)/vperm_lg_congestion.png \
	  "$(CURDIR)/flow/vperm_lg/picture.tcl" "" env QT_QPA_PLATFORM=offscreen \
	  LG_PICTURE_DB=$(LG_RESULTS)/5_1_grt.odb LG_PICTURE=$(LG_WORK)/vperm_lg_congestion.png LG_PICTURE_KIND=congestion \
	  $(LG_PICTURE)
	@grep -E "overflow|Total" $(LG_LOGS)/5_1_grt.log | tail -4
	@head -3 $(LG_REPORTS)/stage_grt.txt

lg-route: lg-grt
	@$(LG_STAGE) $(LG_STAMPS) detail-route global-route $(LG_RESULTS)/5_route.odb \
	  "$(LG_CONFIG)#ROUTE $(CURDIR)/flow/vperm_lg/fill.tcl" "$(LG_ROUTE_THREADS)" \
	  $(LG_ORFS) NUM_CORES=$(LG_ROUTE_THREADS) do-5_2_route do-5_3_fillcell do-5_route do-5_route.sdc
	@$(LG_STAGE) $(LG_STAMPS) route-checks detail-route $(LG_LOGS)/check_route.log \
	  "" "" $(LG_CHECK) RUN_LOG_NAME_STEM=check_route FLOW_CHECK_ODB=5_route.odb FLOW_CHECK_STAGE=route

# FINISHING
# The final report reads the extracted SPEF once for each corner (flow/common/stage_report.tcl).
lg-final: lg-route
	@$(LG_STAGE) $(LG_STAMPS) final route-checks $(LG_RESULTS)/6_final.spef \
	  "$(LG_CONFIG)#FINISHING" "" $(LG_ORFS) do-6_1_fill do-6_1_fill.sdc do-6_final.sdc do-6_report
	@$(LG_STAGE) $(LG_STAMPS) gds final $(LG_RESULTS)/6_final.gds "" "" $(LG_ORFS) do-gds
	@$(LG_STAGE) $(LG_STAMPS) final-report final $(LG_REPORTS)/stage_final.txt \
	  "$(CURDIR)/flow/common/stage_report.tcl" "" $(LG_REPORT) RUN_LOG_NAME_STEM=report_final \
	  STAGE_NAME=final STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_PARASITICS=6_final.spef STAGE_CLOCK=propagated
	@$(LG_STAGE) $(LG_STAMPS) final-picture final $(LG_WORK)/vperm_lg_layout.png \
	  "$(CURDIR)/flow/vperm_lg/picture.tcl" "" env QT_QPA_PLATFORM=offscreen \
	  LG_PICTURE_DB=$(LG_RESULTS)/6_final.odb LG_PICTURE=$(LG_WORK)/vperm_lg_layout.png LG_PICTURE_KIND=layout \
	  $(LG_PICTURE)
	@head -3 $(LG_REPORTS)/stage_final.txt

# ECO
# Slew, capacitance, setup and hold repair on the routed and extracted database, with the nets
# that repair touched routed again. Each round is a variant of its own (eco from the base run,
# eco2 from eco), so the results it starts from stay, and it is finished there like the base run.
# Arguments: variant, the variant it starts from, and the stamp of that variant's last step.
define lg_eco_round
	@$(LG_STAGE) $(LG_STAMPS) $(1) $(3) $(LG_WORK)/results/asap7/vperm_lg/$(1)/6_1_fill.odb \
	  "$(CURDIR)/flow/vperm_lg/eco.tcl $(CURDIR)/flow/common/eco.tcl $(LG_CONFIG)#CLOCK $(LG_CONFIG)#ROUTE $(CURDIR)/flow/vperm_lg/global_route.tcl \
	  $(CURDIR)/flow/common/layers.tcl $(CURDIR)/flow/common/rc.tcl $(CURDIR)/flow/common/supplies.tcl" \
	  "$(LG_ROUTE_THREADS)" $(LG_ORFS) NUM_CORES=$(LG_ROUTE_THREADS) FLOW_VARIANT=$(1) run RUN_SCRIPT=$(CURDIR)/flow/vperm_lg/eco.tcl RUN_LOG_NAME_STEM=eco \
	  ECO_SOURCE=$(LG_WORK)/results/asap7/vperm_lg/$(2)
	@$(LG_STAGE) $(LG_STAMPS) $(1)-checks $(1) $(LG_WORK)/logs/asap7/vperm_lg/$(1)/check_eco.log \
	  "" "" $(LG_CHECK) FLOW_VARIANT=$(1) RUN_LOG_NAME_STEM=check_eco FLOW_CHECK_ODB=6_1_fill.odb FLOW_CHECK_STAGE=route
	@$(LG_STAGE) $(LG_STAMPS) $(1)-final $(1)-checks $(LG_WORK)/results/asap7/vperm_lg/$(1)/6_final.spef \
	  "$(LG_CONFIG)#FINISHING" "" $(LG_ORFS) FLOW_VARIANT=$(1) do-6_final.sdc do-6_report
	@$(LG_STAGE) $(LG_STAMPS) $(1)-gds $(1)-final $(LG_WORK)/results/asap7/vperm_lg/$(1)/6_final.gds "" "" \
	  $(LG_ORFS) FLOW_VARIANT=$(1) do-gds
	@$(LG_STAGE) $(LG_STAMPS) $(1)-report $(1)-final $(LG_WORK)/reports/asap7/vperm_lg/$(1)/stage_$(1).txt \
	  "$(CURDIR)/flow/common/stage_report.tcl" "" $(LG_REPORT) FLOW_VARIANT=$(1) RUN_LOG_NAME_STEM=report_eco \
	  STAGE_NAME=$(1) STAGE_ODB=6_final.odb STAGE_SDC=6_final.sdc STAGE_PARASITICS=6_final.spef STAGE_CLOCK=propagated
	@grep "^eco " $(LG_WORK)/logs/asap7/vperm_lg/$(1)/eco.log
	@head -3 $(LG_WORK)/reports/asap7/vperm_lg/$(1)/stage_$(1).txt
endef

lg-eco: lg-final
	$(call lg_eco_round,eco,base,final)

lg-eco2: lg-eco
	$(call lg_eco_round,eco2,eco,eco-report)

# The partition that the top and sign-off take: eco, the ECO stage's result, or base, the flow's
# own routed database.
LG_FINAL_VARIANT ?= eco
LG_FINAL_RESULTS = $(LG_WORK)/results/asap7/vperm_lg/$(LG_FINAL_VARIANT)
LG_FINAL_STAGE = $(if $(filter base,$(LG_FINAL_VARIANT)),lg-final,lg-$(LG_FINAL_VARIANT))
LG_FINAL_STAMP = $(if $(filter base,$(LG_FINAL_VARIANT)),final,$(LG_FINAL_VARIANT)-report)

# Views for the top from the routed database and its extracted wires, one corner a session, with
# the netlist, SPEF and GDS beside them
lg-views: $(LG_FINAL_STAGE)
	@for corner in slow typical fast; do \
	  $(LG_STAGE) $(LG_STAMPS) routed-views-$$corner $(LG_FINAL_STAMP) $(LG_ROUTED_VIEWS_DIR)/vperm_lg_$$corner.lib \
	    "$(CURDIR)/flow/common/abstract.tcl $(LG_SDC) $(LG_BUDGET_SDC)" "routed $(LG_FINAL_VARIANT)" \
	    $(LG_ORFS) FLOW_VARIANT=$(LG_FINAL_VARIANT) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl \
	    RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner ABSTRACT_ODB=6_final.odb ABSTRACT_CLOCK=propagated \
	    ABSTRACT_PARASITICS=6_final.spef ABSTRACT_DIR=$(LG_ROUTED_VIEWS_DIR) || exit 1; \
	done
	cp $(LG_FINAL_RESULTS)/6_final.v $(LG_ROUTED_VIEWS_DIR)/vperm_lg.v
	cp $(LG_FINAL_RESULTS)/6_final.spef $(LG_ROUTED_VIEWS_DIR)/vperm_lg.spef
	cp $(LG_FINAL_RESULTS)/6_final.gds $(LG_ROUTED_VIEWS_DIR)/vperm_lg.gds

# Every check of sign-off on the routed partition, in sign-off's own folder, where the top's
# levels check reads the partition's verdict
lg-signoff: $(LG_FINAL_STAGE)
	signoff run signoff/vperm_lg.toml -j $(LG_THREADS) -D variant=$(LG_FINAL_VARIANT) --out build/signoff/vperm_lg

lg-check: lg-place
	$(LG_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan_lg.tcl RUN_LOG_NAME_STEM=check_floorplan_lg \
	  FLOORPLAN_CHECK_ODB=$(LG_RESULTS)/3_place.odb

lg-early: lg-place
	signoff run signoff/vperm_lg.toml --early $(LG_RESULTS)/3_place.odb --out $(LG_WORK)/early

lg-clean:
	rm -rf $(LG_WORK)/results $(LG_WORK)/logs $(LG_WORK)/reports $(LG_WORK)/objects $(LG_STAMPS)
