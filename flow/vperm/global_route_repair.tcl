# REPAIR WITH GLOBAL ROUTE PARASITICS
# As in the flow's own step, with setup repair bounded as after the tree, when TOP_GRT_REPAIR is
# set (config.mk, GRT).
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(TOP_GRT_REPAIR)} {
    estimate_parasitics -global_routing
    repair_design_helper
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_design.rpt

    estimate_parasitics -global_routing
    if {$::env(TOP_GRT_SETUP_MOVES) > 0} {
        repair_timing_helper -setup -max_iterations $::env(TOP_GRT_SETUP_MOVES)
    }
    if {$::env(TOP_HOLD_REPAIR)} {
        repair_timing_helper -hold
    }
    global_route -start_incremental
    detailed_placement
    global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_timing.rpt
}

# ANTENNAS
repair_antennas -iterations 5
utl::info FLW 941 "Placement violations after antenna repair: [check_placement -verbose]."
check_antennas -report_file $::env(REPORTS_DIR)/grt_antennas.log
source $::env(FLOW_COMMON)/supplies.tcl

# LAYERS FOR DETAILED ROUTING
# The detailed router takes its layers from the database, which still holds the global router's.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set tech [ord::get_db_tech]
foreach name $::env(TOP_GRT_VIAS) {
    odb::dbProperty_destroy [odb::dbStringProperty_find [$tech findVia $name] OR_DEFAULT]
}

# REPORT
estimate_parasitics -global_routing
set report [file join $::env(REPORTS_DIR) 5_global_route.rpt]
tee -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -min -digits 1}
set file [open $report a]
puts $file "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
close $file
tee -append -file $report {report_design_area}
tee -append -file $report {report_clock_skew -setup -include_internal_latency -digits 1}
tee -append -file $report {report_check_types -max_slew -max_capacitance -max_fanout -violators}
