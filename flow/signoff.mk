# SIGN-OFF RUN
# Each part runs even when an earlier one failed, so that one run lists every miss, and the run
# fails when any part failed.

SIGNOFF_OUT ?= $(CURDIR)/build/signoff
SIGNOFF_LOGS := $(SIGNOFF_OUT)/logs
SIGNOFF_SUMMARY := $(SIGNOFF_OUT)/summary.txt
SIGNOFF_THREADS ?= 4
SIGNOFF_STA = sta -no_init -no_splash -threads $(SIGNOFF_THREADS) -exit
SIGNOFF_OPENROAD = openroad -no_init -no_splash -threads $(SIGNOFF_THREADS) -exit

# PARTITION
# The top is built and signed off against a copy of the partition's routed views.
SIGNOFF_LG_VIEWS := $(SIGNOFF_OUT)/lg_views
SIGNOFF_LG_NETLIST ?= $(LG_FINAL_RESULTS)/6_final.v
SIGNOFF_LG_SPEF ?= $(LG_FINAL_RESULTS)/6_final.spef
SIGNOFF_LG_ODB ?= $(LG_FINAL_RESULTS)/6_final.odb

# The flow's steps run in order in one make without jobs (-j 1): inheriting this run's job slots,
# the top's floorplan started do-2_floorplan beside do-2_4_floorplan_pdn, before the database that
# it copies was written (make signoff of commit 8bcdc1f).
SIGNOFF_RUN_lg-build = $(MAKE) -j 1 $(LG_FINAL_STAGE) lg-views && rm -rf $(SIGNOFF_LG_VIEWS) && cp -r $(LG_ROUTED_VIEWS_DIR) $(SIGNOFF_LG_VIEWS)
SIGNOFF_RUN_lg-signoff = $(MAKE) -j 1 lg-signoff

# TOP
# Stages run in order. A stage that the flow does not define yet stops the top with its name.
# The top that is signed off is the ECO's (vperm.mk, top-eco).
SIGNOFF_TOP_STAGES ?= top-route top-final top-gds top-eco
SIGNOFF_TOP_NETLIST ?= $(TOP_ECO_RESULTS)/6_final.v
SIGNOFF_TOP_SPEF ?= $(TOP_ECO_RESULTS)/6_final.spef
SIGNOFF_TOP_ODB ?= $(TOP_ECO_RESULTS)/6_final.odb

SIGNOFF_RUN_top-build = for stage in $(SIGNOFF_TOP_STAGES); do \
    if ! grep -q "^$$stage:" $(MAKEFILE_LIST); then echo "FAIL  top: stage $$stage is not written yet"; exit 1; fi; \
    $(MAKE) -j 1 TOP_LG_VIEWS=$(SIGNOFF_LG_VIEWS) TOP_LG_TREE_VIEWS=$(SIGNOFF_LG_VIEWS) \
      TOP_LG_ECO_VIEWS=$(SIGNOFF_LG_VIEWS) TOP_LG_GDS=$(SIGNOFF_LG_VIEWS)/vperm_lg.gds $$stage || exit 1; \
  done
SIGNOFF_TOP_THREADS ?= 8
SIGNOFF_RUN_top-signoff = signoff run signoff/vperm.toml -j $(SIGNOFF_TOP_THREADS) --out build/signoff/vperm \
  -D lg_views=$(patsubst $(CURDIR)/%,%,$(SIGNOFF_LG_VIEWS)) -D top=$(patsubst $(CURDIR)/%,%,$(TOP_ECO_RESULTS))

# FLAT TIMING AND BUDGETS
SIGNOFF_FLAT = FLAT_OUT=$(SIGNOFF_OUT)/flat FLAT_TOP_NETLIST=$(SIGNOFF_TOP_NETLIST) FLAT_TOP_SPEF=$(SIGNOFF_TOP_SPEF) \
  FLAT_LG_NETLIST=$(SIGNOFF_LG_NETLIST) FLAT_LG_SPEF=$(SIGNOFF_LG_SPEF)
SIGNOFF_RUN_flat-func-slow = $(SIGNOFF_FLAT) FLAT_MODE=func FLAT_CORNER=slow $(SIGNOFF_STA) scripts/flat_timing.tcl
SIGNOFF_RUN_flat-func-fast = $(SIGNOFF_FLAT) FLAT_MODE=func FLAT_CORNER=fast $(SIGNOFF_STA) scripts/flat_timing.tcl
SIGNOFF_RUN_flat-shift-slow = $(SIGNOFF_FLAT) FLAT_MODE=shift FLAT_CORNER=slow $(SIGNOFF_STA) scripts/flat_timing.tcl
SIGNOFF_RUN_flat-shift-fast = $(SIGNOFF_FLAT) FLAT_MODE=shift FLAT_CORNER=fast $(SIGNOFF_STA) scripts/flat_timing.tcl
SIGNOFF_RUN_budgets = BUDGET_TABLES=$(SIGNOFF_OUT)/flat tclsh scripts/partition_budgets.tcl
SIGNOFF_RUN_alarm = ALARM_TOP_NETLIST=$(SIGNOFF_TOP_NETLIST) ALARM_TOP_SPEF=$(SIGNOFF_TOP_SPEF) \
  ALARM_LG_NETLIST=$(SIGNOFF_LG_NETLIST) $(SIGNOFF_STA) scripts/alarm_path.tcl

# SCAN AND PHYSICAL TARGETS
SIGNOFF_RUN_scan-lg = scripts/scan_shift.sh $(SIGNOFF_LG_ODB) $(LG_REPORTS)/scan_chains.txt $(SIGNOFF_OUT)/scan_lg
SIGNOFF_RUN_scan-top = scripts/scan_shift.sh $(SIGNOFF_TOP_ODB) $(TOP_REPORTS)/scan_chains.txt $(SIGNOFF_OUT)/scan_top \
  $(SIGNOFF_OUT)/scan_lg
SIGNOFF_RUN_targets-lg = CHECK_DB=$(SIGNOFF_LG_ODB) $(SIGNOFF_OPENROAD) scripts/check_signoff_lg.tcl
# The top's IR estimate draws each partition's power from the partition's own sign-off run; the
# figure is read when the part runs, after that run, and a missing report leaves it empty, which
# fails the estimate.
SIGNOFF_LG_REPORT ?= $(CURDIR)/build/signoff/vperm_lg/report.json
SIGNOFF_LG_POWER_MW = $$(python3 -c 'import json, sys; f = json.load(open(sys.argv[1]))["figures"]["power_mw"]; print(f["value"] if isinstance(f, dict) else f)' $(SIGNOFF_LG_REPORT))
SIGNOFF_RUN_targets-top = CHECK_DB=$(SIGNOFF_TOP_ODB) CHECK_BLOCK_POWER_MW=$(SIGNOFF_LG_POWER_MW) \
  CHECK_LIBS="$(SIGNOFF_LG_VIEWS)/vperm_lg_slow.lib $(CURDIR)/views/vperm_ts_ss.lib" \
  $(SIGNOFF_OPENROAD) scripts/check_signoff_top.tcl

# PARTS
# The project's scripts join the run by name; a new one needs a SIGNOFF_RUN_name command.
SIGNOFF_BUILDS ?= lg-build lg-signoff top-build top-signoff
SIGNOFF_SCRIPTS ?= flat-func-slow flat-func-fast flat-shift-slow flat-shift-fast budgets alarm \
  scan-lg scan-top targets-lg targets-top
SIGNOFF_PARTS = $(SIGNOFF_BUILDS) $(SIGNOFF_SCRIPTS)

# Parts run side by side, at most SIGNOFF_JOBS at a time, each after the parts it reads. The top's
# sign-off reads the partition's verdict, and the top's IR estimate its power. The flat timing runs
# follow one another to bound memory. The top's build waits for the partition's sign-off, because
# its detailed route alone peaked at 38.8 GB of the machine's 47 GB (run top-13).
SIGNOFF_JOBS ?= 3
SIGNOFF_NEEDS_lg-signoff = lg-build
SIGNOFF_NEEDS_top-build = lg-build lg-signoff
SIGNOFF_NEEDS_top-signoff = top-build lg-signoff
SIGNOFF_NEEDS_flat-func-slow = lg-build top-build
SIGNOFF_NEEDS_flat-func-fast = lg-build top-build flat-func-slow
SIGNOFF_NEEDS_flat-shift-slow = lg-build top-build flat-func-fast
SIGNOFF_NEEDS_flat-shift-fast = lg-build top-build flat-shift-slow
SIGNOFF_NEEDS_budgets = flat-func-slow flat-func-fast flat-shift-slow flat-shift-fast
SIGNOFF_NEEDS_alarm = lg-build top-build
SIGNOFF_NEEDS_scan-lg = lg-build
SIGNOFF_NEEDS_scan-top = lg-build top-build scan-lg
SIGNOFF_NEEDS_targets-lg = lg-build
SIGNOFF_NEEDS_targets-top = lg-build top-build lg-signoff

# A part passes when its command succeeds and its last verdict line is neither a failure nor open:
# the sign-off command ends with SIGNOFF OPEN and status 0 when only pending items miss, and only
# SIGNOFF PASS signs off. Its target succeeds either way, so that the parts after it still run.
define signoff_part
.PHONY: signoff-part-$(1)
signoff-part-$(1): $(addprefix signoff-part-,$(filter $(SIGNOFF_NEEDS_$(1)),$(SIGNOFF_PARTS)))
	@start=$$$$(date +%s); \
	  if ( $$(SIGNOFF_RUN_$(1)) ) > $$(SIGNOFF_LOGS)/$(1).log 2>&1; then verdict=PASS; else verdict=FAIL; fi; \
	  last=$$$$(grep -E 'PASS|FAIL|OPEN' $$(SIGNOFF_LOGS)/$(1).log | tail -n 1); \
	  case "$$$$last" in *FAIL*|*OPEN*) verdict=FAIL ;; esac; \
	  printf '%-16s %-4s %6d s  %s\n' $(1) $$$$verdict $$$$(( $$$$(date +%s) - start )) "$$$$last" | tee -a $$(SIGNOFF_SUMMARY)

endef
$(foreach part,$(SIGNOFF_PARTS),$(eval $(call signoff_part,$(part))))

.PHONY: signoff
signoff:
	@rm -rf $(SIGNOFF_LOGS) $(SIGNOFF_OUT)/flat $(SIGNOFF_SUMMARY)
	@mkdir -p $(SIGNOFF_LOGS)
	@echo "Sign-off run of commit $$(git rev-parse --short HEAD), started $$(date -u '+%Y-%m-%d %H:%M UTC')" > $(SIGNOFF_SUMMARY)
	@git diff-index --quiet HEAD -- || echo "The checkout has changes that are not committed." | tee -a $(SIGNOFF_SUMMARY)
	@$(MAKE) --no-print-directory -j $(SIGNOFF_JOBS) $(addprefix signoff-part-,$(SIGNOFF_PARTS))
	@if grep -q '^[a-z0-9-]* *FAIL ' $(SIGNOFF_SUMMARY); then \
	  echo "make signoff: one or more parts failed, ended $$(date -u '+%H:%M UTC')" | tee -a $(SIGNOFF_SUMMARY); exit 1; \
	fi
	@echo "make signoff: every part passed, ended $$(date -u '+%H:%M UTC')" | tee -a $(SIGNOFF_SUMMARY)
