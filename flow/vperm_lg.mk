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
LG_THREADS := 8
LG_ORFS = $(MAKE) --no-print-directory -C $(FLOW_HOME) DESIGN_CONFIG=$(LG_CONFIG) WORK_HOME=$(LG_WORK) \
  NUM_CORES=$(LG_THREADS) DONT_USE_CELLS="$(LG_DONT_USE)" $(if $(LG_RTL),VERILOG_FILES="$(LG_RTL)")
LG_SETTINGS = $(LG_DONT_USE) $(LG_THREADS) $(LG_RTL)

LG_RTL_FILES = $(if $(LG_RTL),$(LG_RTL),$(addprefix $(CURDIR)/,$(shell python3 -c "import json, sys; print(' '.join(json.load(open(sys.argv[1]))['files']))" $(CURDIR)/designs/vperm_lg.json)))
LG_QUERY = $(CURDIR)/flow/common/query.tcl
LG_SDC = $(CURDIR)/constraints/vperm_lg.sdc

.PHONY: lg-synth lg-floorplan lg-place lg-timing lg-abstract lg-check lg-early lg-clean

lg-synth:
	@$(LG_STAGE) $(LG_STAMPS) synth - $(LG_RESULTS)/1_2_yosys.v \
	  "$(LG_RTL_FILES) $(LG_CONFIG)#SOURCES $(LG_CONFIG)#LIBRARIES $(LG_CONFIG)#SYNTHESIS \
	  $(CURDIR)/flow/common/synth.tcl" "$(LG_SETTINGS)" \
	  $(LG_ORFS) do-yosys-canonicalize do-yosys
	@cp $(LG_SDC) $(LG_RESULTS)/1_2_yosys.sdc
	@$(LG_STAGE) $(LG_STAMPS) netlist - $(LG_RESULTS)/1_synth.odb \
	  "$(LG_RESULTS)/1_2_yosys.v $(LG_SDC) $(LG_CONFIG)#LIBRARIES" "$(LG_SETTINGS)" \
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

# Views for the top, one corner a session, from the placed database until the tree is built
lg-abstract: lg-place
	@for corner in slow typical fast; do \
	  $(LG_STAGE) $(LG_STAMPS) abstract-$$corner detail-place $(LG_WORK)/abstract/vperm_lg_$$corner.lib \
	    "$(CURDIR)/flow/common/abstract.tcl $(LG_SDC)" "" \
	    $(LG_ORFS) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
	    CORNERS=$$corner ABSTRACT_ODB=3_place.odb ABSTRACT_DIR=$(LG_WORK)/abstract || exit 1; \
	done

lg-check: lg-place
	$(LG_ORFS) run RUN_SCRIPT=$(CURDIR)/scripts/check_floorplan_lg.tcl RUN_LOG_NAME_STEM=check_floorplan_lg \
	  FLOORPLAN_CHECK_ODB=$(LG_RESULTS)/3_place.odb

lg-early: lg-place
	signoff run signoff/vperm_lg.toml --early $(LG_RESULTS)/3_place.odb --out $(LG_WORK)/early

lg-clean:
	rm -rf $(LG_WORK)/results $(LG_WORK)/logs $(LG_WORK)/reports $(LG_WORK)/objects $(LG_STAMPS)
