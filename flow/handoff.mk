# HAND-OFF VIEWS
# The databases, the partition's routed views and the sign-off reports may be pointed elsewhere.

HANDOFF_OUT ?= $(CURDIR)/build/handoff
HANDOFF_WORK = $(HANDOFF_OUT)/work
HANDOFF_LG_RESULTS ?= $(LG_FINAL_RESULTS)
HANDOFF_TOP_RESULTS ?= $(TOP_ECO_RESULTS)
HANDOFF_LG_ROUTED_VIEWS ?= $(LG_ROUTED_VIEWS_DIR)
HANDOFF_SIGNOFF ?= $(SIGNOFF_OUT)
HANDOFF_SCRIPTS := $(CURDIR)/flow/handoff
HANDOFF_THREADS := 4
export HANDOFF_THREADS

.PHONY: handoff handoff-lg handoff-top handoff-sensor handoff-budgets handoff-reports
.PHONY: handoff-check-lg handoff-check-top handoff-broken

# The steps run in order: the top's views time the partitions by the partition's hand-off views.
HANDOFF_STEPS := handoff-lg handoff-check-lg handoff-sensor handoff-top handoff-check-top \
  handoff-budgets handoff-reports

handoff:
	@for step in $(HANDOFF_STEPS); do \
	  $(MAKE) --no-print-directory $$step || { echo "FAIL  make handoff: $$step" >&2; exit 1; }; \
	done
	@echo "make handoff: every view written and read back in $(HANDOFF_OUT)"

# DATABASE
# Arguments: level, results folder
define handoff_database
	@for file in 6_final.odb 6_final.v 6_final.spef 6_final.gds 6_final.sdc; do \
	  test -s $(2)/$$file || { echo "FAIL  handoff $(1): the final database is missing, no $(2)/$$file" >&2; exit 1; }; \
	done
	@rm -rf $(HANDOFF_OUT)/$(1) $(HANDOFF_WORK)/$(1)
	@mkdir -p $(HANDOFF_OUT)/$(1)
	@cp $(2)/6_final.gds $(HANDOFF_OUT)/$(1)/$(1).gds
	@cp $(2)/6_final.spef $(HANDOFF_OUT)/$(1)/$(1).spef
	@{ echo "$(1) hand-off views from $(2), database of $$(date -u -r $(2)/6_final.odb '+%Y-%m-%d %H:%M UTC')"; \
	  echo "Checkout: commit $$(git rev-parse --short HEAD)$$(git diff-index --quiet HEAD -- || echo ', with uncommitted changes')"; \
	  echo "SPEF: the flow's one extraction. The kit's extraction rules hold one model, so it serves slow, typical and fast."; \
	} > $(HANDOFF_OUT)/$(1)/notes.txt
endef

# Liberty at each corner, one corner a session and without input drivers (the constraints drop
# them when LG_VIEWS is set), and the LEF abstract with the slow corner, by the flow's own script.
# Arguments: level, flow command
handoff_abstract = for corner in slow typical fast; do \
    $(2) run RUN_SCRIPT=$(CURDIR)/flow/common/abstract.tcl RUN_LOG_NAME_STEM=abstract_$$corner \
      CORNERS=$$corner ABSTRACT_ODB=6_final.odb ABSTRACT_CLOCK=propagated ABSTRACT_PARASITICS=6_final.spef \
      ABSTRACT_DIR=$(HANDOFF_OUT)/$(1) > /dev/null || \
      { echo "FAIL  handoff $(1): Liberty at $$corner, log in $(HANDOFF_WORK)/$(1)" >&2; exit 1; }; \
  done; \
  echo "LEF and Liberty: written from the database." >> $(HANDOFF_OUT)/$(1)/notes.txt

# Netlists, and the constraints of each mode
# Arguments: level, flow command
handoff_views = for mode in func shift; do \
    $(2) run RUN_SCRIPT=$(HANDOFF_SCRIPTS)/views.tcl RUN_LOG_NAME_STEM=views_$$mode CORNERS=slow \
      HANDOFF_DIR=$(HANDOFF_OUT)/$(1) HANDOFF_MODE=$$mode > /dev/null || \
      { echo "FAIL  handoff $(1): netlists and $$mode constraints, log in $(HANDOFF_WORK)/$(1)" >&2; exit 1; }; \
  done

# PARTITION
# The flow's routed views are taken when their netlist, SPEF and GDS are this database's.
HANDOFF_LG_ORFS = $(LG_ORFS) WORK_HOME=$(HANDOFF_WORK)/vperm_lg RESULTS_DIR=$(HANDOFF_LG_RESULTS)
HANDOFF_LG_VIEWS := vperm_lg.lef vperm_lg_slow.lib vperm_lg_typical.lib vperm_lg_fast.lib

handoff-lg:
	$(call handoff_database,vperm_lg,$(HANDOFF_LG_RESULTS))
	@routed=yes; \
	  for file in $(HANDOFF_LG_VIEWS); do test -s $(HANDOFF_LG_ROUTED_VIEWS)/$$file || routed=no; done; \
	  for kind in v spef gds; do \
	    cmp -s $(HANDOFF_LG_ROUTED_VIEWS)/vperm_lg.$$kind $(HANDOFF_LG_RESULTS)/6_final.$$kind || routed=no; \
	  done; \
	  if [ $$routed = yes ]; then \
	    for file in $(HANDOFF_LG_VIEWS); do cp $(HANDOFF_LG_ROUTED_VIEWS)/$$file $(HANDOFF_OUT)/vperm_lg/ || exit 1; done; \
	    echo "LEF and Liberty: the flow's routed views in $(HANDOFF_LG_ROUTED_VIEWS), written from this database." \
	      >> $(HANDOFF_OUT)/vperm_lg/notes.txt; \
	  else \
	    $(call handoff_abstract,vperm_lg,$(HANDOFF_LG_ORFS)); \
	  fi
	@echo "Liberty: arcs through a bank rest on its typical-only model with a 10% derate, at every corner, and are estimates." \
	  >> $(HANDOFF_OUT)/vperm_lg/notes.txt
	@$(call handoff_views,vperm_lg,$(HANDOFF_LG_ORFS))
	@grep "^LEF" $(HANDOFF_OUT)/vperm_lg/notes.txt

# TOP
# The top's views take the partition's hand-off Liberty. The top's flow names no typical corner,
# so its libraries are given here.
HANDOFF_TOP_ORFS = $(TOP_ORFS) WORK_HOME=$(HANDOFF_WORK)/vperm RESULTS_DIR=$(HANDOFF_TOP_RESULTS) \
  TOP_LG_VIEWS=$(HANDOFF_OUT)/vperm_lg TOP_TS_VIEWS=$(HANDOFF_OUT)/vperm_ts \
  TYPICAL_LIB_FILES='$$(TC_NLDM_LIB_FILES) $(HANDOFF_OUT)/vperm_lg/vperm_lg_typical.lib $(HANDOFF_OUT)/vperm_ts/vperm_ts_tt.lib'

handoff-top:
	@for file in $(HANDOFF_LG_VIEWS); do \
	  test -s $(HANDOFF_OUT)/vperm_lg/$$file || { echo "FAIL  handoff vperm: no partition view $(HANDOFF_OUT)/vperm_lg/$$file (make handoff-lg)" >&2; exit 1; }; \
	done
	@test -s $(HANDOFF_OUT)/vperm_ts/vperm_ts.lef || { echo "FAIL  handoff vperm: no sensor views (make handoff-sensor)" >&2; exit 1; }
	$(call handoff_database,vperm,$(HANDOFF_TOP_RESULTS))
	@$(call handoff_abstract,vperm,$(HANDOFF_TOP_ORFS))
	@echo "Liberty: the partitions are timed by their hand-off Liberty, whose arcs through a bank are estimates." \
	  >> $(HANDOFF_OUT)/vperm/notes.txt
	@$(call handoff_views,vperm,$(HANDOFF_TOP_ORFS))

# SENSOR
# The analog team's views, with the figures they are written from (specification, section Sensor)
handoff-sensor:
	@rm -rf $(HANDOFF_OUT)/vperm_ts
	@mkdir -p $(HANDOFF_OUT)/vperm_ts
	@cp views/vperm_ts.lef views/vperm_ts_ss.lib views/vperm_ts_tt.lib views/vperm_ts_ff.lib views/vperm_ts_model.sv \
	  $(HANDOFF_OUT)/vperm_ts/
	@awk 'previous != "" && /^[-~=^]+$$/ { if (inside) exit; inside = (previous == "Sensor") } \
	  inside { print previous } { previous = $$0 }' doc/specification.rst > $(HANDOFF_OUT)/vperm_ts/figures.rst
	@grep -q "VDDA_TS" $(HANDOFF_OUT)/vperm_ts/figures.rst || \
	  { echo "FAIL  handoff vperm_ts: no section Sensor in doc/specification.rst" >&2; exit 1; }
	@echo "handoff-sensor: $$(ls $(HANDOFF_OUT)/vperm_ts | tr '\n' ' ')"

# PARTITION BUDGETS
handoff-budgets:
	@mkdir -p $(HANDOFF_OUT)/budgets
	@cp constraints/vperm_lg_budgets.csv $(HANDOFF_OUT)/budgets/

# REPORTS
# Flat timing, our own IR estimates (the targets logs) and sign-off's verdicts and IR of each level,
# as make signoff left them
HANDOFF_REPORTS := summary.txt flat/flat_func_slow.txt flat/flat_func_fast.txt flat/flat_shift_slow.txt \
  flat/flat_shift_fast.txt logs/targets-lg.log logs/targets-top.log vperm_lg/report.json vperm_lg/ir \
  vperm/report.json vperm/ir

handoff-reports:
	@rm -rf $(HANDOFF_OUT)/reports
	@mkdir -p $(HANDOFF_OUT)/reports/vperm_lg $(HANDOFF_OUT)/reports/vperm
	@for part in summary.txt flat logs vperm_lg/report.json vperm_lg/ir vperm/report.json vperm/ir; do \
	  if [ -e $(HANDOFF_SIGNOFF)/$$part ]; then cp -r $(HANDOFF_SIGNOFF)/$$part $(HANDOFF_OUT)/reports/$$part || exit 1; fi; \
	done
	@missing=""; \
	  for report in $(HANDOFF_REPORTS); do test -e $(HANDOFF_SIGNOFF)/$$report || missing="$$missing $$report"; done; \
	  if [ -n "$$missing" ]; then echo "FAIL  handoff reports: missing in $(HANDOFF_SIGNOFF):$$missing" >&2; exit 1; fi
	@echo "handoff-reports: copied from $(HANDOFF_SIGNOFF)"

# READ-BACK
handoff-check-lg:
	@$(HANDOFF_SCRIPTS)/check.sh $(HANDOFF_OUT) vperm_lg $(HANDOFF_WORK)/check

handoff-check-top:
	@$(HANDOFF_SCRIPTS)/check.sh $(HANDOFF_OUT) vperm $(HANDOFF_WORK)/check

# Every reader of one level, on a copy of its views with one view broken at a time, must fail.
HANDOFF_BROKEN_LEVEL ?= vperm_lg
handoff-broken:
	@$(HANDOFF_SCRIPTS)/broken.sh $(HANDOFF_OUT) $(HANDOFF_BROKEN_LEVEL) $(HANDOFF_WORK)/broken
