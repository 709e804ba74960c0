source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/eco.tcl

# TOP ECO ON THE ROUTED DATABASE: REPAIR
# Slew, capacitance, setup and hold repair on the routed and extracted top, with the partitions
# and the sensor timed from the views named by TOP_LG_VIEWS and TOP_TS_VIEWS. The cells that
# repair touched are placed, their nets lose their wires and get new guides, and the database is
# written (5_eco_repair.odb) for the ECO's detailed route (eco_route.tcl), which is a stage of its
# own so that a route that stops can be read and started again without repairing again. The
# steps that it shares with the partition's ECO are in flow/common/eco.tcl; the top's own parts
# are its global-route layers, its functional-mode constraints and the bound on setup repair.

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

# The partitions' clk pins are brought to one arrival, with the spine shifted by their mean
# shift, ahead of repair, so that hold repair does not buffer the top's inputs into the latest
# partition for the skew of the branch (partition_clock_balance.tcl).
source $::env(TOP_FLOW)/partition_clock_balance.tcl
partition_clock_balance::run $block
report_eco balance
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
# A new, removed, moved or resized cell touches every net on it. A cell that kept its footprint
# touches only the nets of the pins that changed net, the old net and the new one: its other
# wires still reach pins that did not move. The partition's ECO touches every net of such a cell
# (eco_touched_nets in flow/common/eco.tcl); on run top-13 that rule took 23,099 nets, since each
# buffer that repair put on a wide net changes a pin of every load it takes over, and the route
# then started from 48,401 violations, more than the base route's 43,222.
proc eco_touched_pin_nets {before after} {
  set touched [dict create]
  set whole 0
  set pins 0
  foreach name [lsort -unique [concat [dict keys $before] [dict keys $after]]] {
    set old [expr {[dict exists $before $name] ? [dict get $before $name] : ""}]
    set new [expr {[dict exists $after $name] ? [dict get $after $name] : ""}]
    if {$old eq $new} {
      continue
    }
    if {$old eq "" || $new eq "" || ![eco_same_footprint [lreplace $old 3 3 {}] [lreplace $new 3 3 {}]]} {
      foreach {pin net} [concat [lindex $old 3] [lindex $new 3]] {
        dict set touched $net 1
      }
      incr whole
      continue
    }
    set old_nets [lindex $old 3]
    set new_nets [lindex $new 3]
    foreach pin [lsort -unique [concat [dict keys $old_nets] [dict keys $new_nets]]] {
      set from [expr {[dict exists $old_nets $pin] ? [dict get $old_nets $pin] : ""}]
      set to [expr {[dict exists $new_nets $pin] ? [dict get $new_nets $pin] : ""}]
      if {$from ne $to} {
        foreach net [list $from $to] {
          if {$net ne ""} {
            dict set touched $net 1
          }
        }
        incr pins
      }
    }
  }
  puts "eco: $whole cells new, removed, moved or resized; $pins pins of other cells changed net"
  return $touched
}

# Clock nets whose register pins see more than the clock-pin slew limit are routed again too: on
# the routed top 13 such pins sat at the far end of long detours of their leaf nets (run top-09).
set touched [eco_clock_slew_nets [eco_touched_pin_nets $before $after]]
eco_clear_wires $block $touched
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# FILL
# The partitions and the sensor are blocks in the rows and are skipped.
eco_restore_fill $block $fillers $before $after eco_fill

# REPAIRED DATABASE
write_db $::env(RESULTS_DIR)/5_eco_repair.odb
