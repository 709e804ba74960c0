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
# As eco_open (flow/common/eco.tcl) opens it, with the global route's layers
# (global_route_layers.tcl), except for the constraints. The base run's SDC names, for each port
# budget, the register that was nearest the mean clock arrival when the tree was built, with
# wires estimated from the placement (u_arb.entry_group[0][1]). On run top-15 sign-off chose
# u_arb.g_lane[1].u_lane.store_row[1][1] on the extracted wires, whose clock comes 24.6 ps
# earlier at the fast corner on run top-14's routed base, so hold repair worked to later budgets
# than sign-off's, and the inputs uop_data into the sequencer missed hold by 12.4 ps at sign-off
# where the ECO read +10 ps; scan_in[33] into the reset synchronizer missed by 17.2 ps at slow. The
# SDC is therefore read anew in the repair mode (TOP_REPAIR_MODE) once the extracted wires are
# in, as sign-off reads it, so that at_mean_arrival chooses on the extracted tree. The partition
# clock balance below shifts every register of the spine's tree by the same delay, and with it
# the mean and the chosen register. OpenSTA cannot replace an input delay that has a reference
# pin, so the base run's SDC is not read at all.
set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/global_route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
set fillers [eco_remove_fillers [ord::get_db_block]]
global_route -start_incremental
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(TOP_REPAIR_MODE)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  lassign [split $key ,] clock pin
  puts "eco: port budgets of $clock count from $pin"
}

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

# Registers far from their leaf buffer move to a nearer leaf of the same tree
# (clock_strays.tcl), ahead of repair, so that repair times them on their new leaf.
source $::env(FLOW_COMMON)/clock_strays.tcl
clock_strays::run $block $::env(TOP_ECO_STRAY_UM)
report_eco strays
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
