source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/eco.tcl

# TOP ECO ON THE ROUTED DATABASE
# Slew, capacitance, setup and hold repair on the routed and extracted top, with the partitions
# and the sensor timed from the views named by TOP_LG_VIEWS and TOP_TS_VIEWS, then a detailed
# route that routes the touched nets again and resumes on the violations that the bounded first
# route left. The steps that it shares with the partition's ECO are in flow/common/eco.tcl; the
# top's own parts are its global-route layers, its functional-mode constraints and the bounds on
# setup repair and on the route.

# ROUTED DATABASE
# The base run's SDC was written in the repair mode (TOP_REPAIR_MODE), with the tree built. The
# layers are the global route's (global_route_layers.tcl).
set source $::env(ECO_SOURCE)
set fillers [eco_open $source $::env(TOP_FLOW)/global_route_layers.tcl]
set block [ord::get_db_block]

# Slack with failing endpoints, slew and capacitance at each corner
proc report_eco {when} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %-6s %-5s setup WNS %7.1f ps  TNS %9.1f ps  %5d endpoints  hold WNS %6.1f ps  %5d endpoints" \
      $when $corner [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [llength [find_timing_paths -path_delay max -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]] \
      [sta::worst_slack -corner $corner -min] \
      [llength [find_timing_paths -path_delay min -corner $corner -group_path_count 100000 -endpoint_path_count 1 -slack_max 0]]]
  }
  puts [format "eco %-6s slew %d pins, capacitance %d pins over the limits" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_eco before

# REPAIR
# Slew and capacitance keep a 10% margin, because the new wires are estimated from the placement
# until they are routed and extracted. Setup repair is bounded by TOP_ECO_SETUP_MOVES, as after the
# tree, and removes no buffers: with the incremental global route open, merging a removed
# buffer's two routes stops on wires of the detailed route (GRT-0703). Hold is repaired in full.
set before [eco_instance_state $block]
repair_design -slew_margin 10 -cap_margin 10
report_eco design
if {$::env(TOP_ECO_SETUP_MOVES) > 0} {
  repair_timing_helper -setup -skip_buffer_removal -max_iterations $::env(TOP_ECO_SETUP_MOVES)
}
repair_timing_helper -hold
report_eco repair

# PLACEMENT OF NEW AND RESIZED CELLS
eco_place_changed $block $before
source $::env(FLOW_COMMON)/supplies.tcl
set after [eco_instance_state $block]

# WIRES OF TOUCHED NETS
# Clock nets whose register pins see more than the clock-pin slew limit are routed again too: on
# the routed top 13 such pins sat at the far end of long detours of their leaf nets (run top-09).
set touched [eco_clock_slew_nets [eco_touched_nets $before $after]]
eco_clear_wires $block $touched
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# FILL
# The partitions and the sensor are blocks in the rows and are skipped.
eco_restore_fill $block $fillers $before $after eco_fill

# LAYERS FOR DETAILED ROUTING
# As after the flow's global route (global_route_repair.tcl): signals on M2 to M7, and the
# router's default vias no longer marked.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
set tech [ord::get_db_tech]
foreach name $::env(TOP_GRT_VIAS) {
  set property [odb::dbStringProperty_find [$tech findVia $name] OR_DEFAULT]
  if {$property ne "NULL"} {
    odb::dbProperty_destroy $property
  }
}

# ROUTE
# The route resumes on the violations left, up to TOP_ECO_ROUTE_ARGS' last iteration; antennas
# are repaired as in the flow's route.
eco_route $::env(TOP_ECO_ROUTE_ARGS) $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)

# RESULTS
eco_write_results $source
