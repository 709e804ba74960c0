source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/eco.tcl

# ROUTED DATABASE
set source $::env(ECO_SOURCE)
set fillers [eco_open $source $::env(LG_FLOW)/global_route.tcl]
set block [ord::get_db_block]

# Slack, slew and capacitance at each corner
proc report_eco {when} {
  foreach corner $::env(CORNERS) {
    puts [format "eco %-6s %-5s setup WNS %7.1f ps  TNS %9.1f ps  hold WNS %6.1f ps" $when $corner \
      [sta::worst_slack -corner $corner -max] [sta::total_negative_slack -corner $corner -max] \
      [sta::worst_slack -corner $corner -min]]
  }
  puts [format "eco %-6s slew %d pins, capacitance %d pins over the limits" $when \
    [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}
report_eco before

# REPAIR
set before [eco_instance_state $block]

# Slew and capacitance keep a 10% margin, because the new wires are estimated from the
# placement until they are routed and extracted.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Setup repair removes no buffers: with the incremental global route open, merging the routes of
# a removed buffer's two nets stops on wires from the detailed route (GRT-0703).
repair_timing_helper -setup -skip_buffer_removal

repair_timing_helper -hold
report_eco repair

# PLACEMENT OF NEW AND RESIZED CELLS
eco_place_changed $block $before
source $::env(FLOW_COMMON)/supplies.tcl
set after [eco_instance_state $block]

# WIRES OF TOUCHED NETS
set touched [eco_clock_slew_nets [eco_touched_nets $before $after]]
eco_clear_wires $block $touched
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# FILL
eco_restore_fill $block $fillers $before $after "$::env(FLOW_VARIANT)_fill"

# ROUTE
# The router stops on a pin that has lost its access point (DRT-1231), in run lg-14 the scan
# enable of a flop that repair had not touched. That pin's net loses its wires and the route
# starts again, at most twice.
set tries 0
while {[catch {tee -variable route_log [list eco_route $::env(DETAILED_ROUTE_ARGS) 1]} message]} {
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$pins eq "" || [incr tries] > 2} {
    error "eco: $message"
  }
  foreach {line pin} $pins {
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      error "eco: instance of pin $pin not found"
    }
    set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
    if {$net eq "NULL"} {
      error "eco: pin $pin has no net"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "eco: pin $pin has no access point, the wires of [$net getName] are removed for try [expr {$tries + 1}]"
  }
}

# RESULTS
eco_write_results $source
