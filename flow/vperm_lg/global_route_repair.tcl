# REPAIR ON GLOBAL ROUTES
# Slew, capacitance, setup and hold are repaired on the routed wires, in that order. On the first
# RTL the flow's setup repair here moved the worst slack from -348 to -323 ps in 17 minutes with
# every failing endpoint still failing, and its buffers left the incremental route congested
# (GRT-0116), so it was left out. Since placement closes to about -10 ps, the routed wires alone
# cost the slack: run lg-06 went from -19.5 ps after the tree to -153.3 ps here and -174.3 ps
# extracted, with 741 endpoints failing. Setup repair is back, bounded in passes, and covers half
# of the failing endpoints' TNS.
estimate_parasitics -global_routing
repair_design_helper
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_design.rpt

estimate_parasitics -global_routing
repair_timing_helper -setup -max_passes 400 -repair_tns 50
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_setup.rpt

estimate_parasitics -global_routing
repair_timing_helper -hold
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair_hold.rpt

repair_antennas -iterations 5
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
source $::env(FLOW_COMMON)/supplies.tcl
estimate_parasitics -global_routing
