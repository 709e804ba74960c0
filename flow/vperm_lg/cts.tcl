source $::env(FLOW_COMMON)/macro_clock_attach.tcl

# STRAY CLOCK SINKS
# Registers far from their leaf buffer move to a nearer leaf of their own tree, ahead of the
# chains' restitch by leaf net.
source $::env(FLOW_COMMON)/clock_strays.tcl
clock_strays::run [ord::get_db_block] $::env(LG_CTS_STRAY_UM)
detailed_placement
source $::env(FLOW_COMMON)/scan_restitch.tcl
estimate_parasitics -placement

# PORT BUDGETS ON THE TREE
# The constraints are read again once the tree exists, so that every port delay counts from the
# registers' mean clock arrival. The flow has dropped SDC_FILE by this step.
set ::clock_tree_built 1
read_sdc $::env(LG_SDC_FILE)
source $::env(LG_FLOW)/clock_gate_delay.tcl
report_clock_latency -include_internal_latency > $::env(REPORTS_DIR)/4_clock_latency.txt

# REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose
source $::env(FLOW_COMMON)/supplies.tcl
