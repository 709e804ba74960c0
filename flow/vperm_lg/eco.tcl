source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# ROUTED DATABASE
set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(LG_FLOW)/global_route.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]

# FILLERS OUT
# Fillers go before the parasitics are set up: removing them afterwards leaves the estimator with
# changed nets, and repair then stops (EST-0104).
remove_fillers
global_route -start_incremental

# PARASITICS
# Nets that repair changes are estimated from the placement; every other net keeps its
# extracted wires, read once for each corner.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}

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

# Cell, place and nets of every instance, to find what repair touches
proc instance_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] in {SIGNAL CLOCK}} {
        lappend nets [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set state [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] $nets]
  }
  return $state
}

# REPAIR
set before [instance_state]

# Slew and capacitance keep a 10% margin, because the new wires are estimated from the
# placement until they are routed and extracted.
repair_design -slew_margin 10 -cap_margin 10 -verbose

# Setup repair removes no buffers: with the incremental global route open, merging the routes of
# a removed buffer's two nets stops on wires from the detailed route (GRT-0703).
repair_timing_helper -setup -skip_buffer_removal

repair_timing_helper -hold
report_eco repair

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that repair left alone are locked, so that only new and resized cells move.
set block [ord::get_db_block]
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $before $name]
      && [lrange [dict get $before $name] 0 1] eq [list [[$inst getMaster] getName] [$inst getLocation]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose
source $::env(FLOW_COMMON)/supplies.tcl
set after [instance_state]

# WIRES OF TOUCHED NETS
# The router keeps every wire that a net still has, so each net with a new, resized, moved or
# removed cell on it, or a pin that changed net, loses its wires and is routed again. A cell
# that only changed its threshold voltage keeps its wires: the kit draws the LVT, RVT and SLVT
# flavours of a cell with the same outline and pins, and only the implant differs.
proc same_footprint {entry other} {
  set pattern {_ASAP7_75t_(L|R|SL)$}
  return [expr {[regsub $pattern [lindex $entry 0] {}] eq [regsub $pattern [lindex $other 0] {}]
    && [lrange $entry 1 end] eq [lrange $other 1 end]}]
}
set touched [dict create]
set vt_swaps 0
dict for {name entry} $after {
  if {![dict exists $before $name]} {
    set changed 1
  } elseif {[dict get $before $name] eq $entry} {
    set changed 0
  } elseif {[same_footprint [dict get $before $name] $entry]} {
    set changed 0
    incr vt_swaps
  } else {
    set changed 1
  }
  if {$changed} {
    foreach {pin net} [lindex $entry 3] {
      dict set touched $net 1
    }
  }
}
dict for {name entry} $before {
  if {![dict exists $after $name]} {
    foreach {pin net} [lindex $entry 3] {
      dict set touched $net 1
    }
  } elseif {[dict get $after $name] ne $entry && ![same_footprint $entry [dict get $after $name]]} {
    foreach {pin net} [lindex $entry 3] {
      dict set touched $net 1
    }
  }
}
puts "eco: $vt_swaps cells changed only their threshold voltage and keep their wires"

# A few clock leaf nets reach some of their registers through a long detour, which broke the
# clock-pin slew limit (60 ps at the typical corner) while the other pins of the net saw 20 ps.
# Such nets are routed again too; here the limit is applied at the slow corner.
foreach pin [all_registers -clock_pins] {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 60.0} {
    dict set touched [get_full_name [get_nets -of_objects $pin]] 1
  }
}

# A touched net that the tree builder gave its double-spacing rule is routed again without it.
# On run lg-06's database about 340 M1 spacing markers between clock-gate nets and the rails
# stayed through every iteration of the ECO's detailed route, while the base route, which had
# the whole die to spread into, ended clean.
set rerouted 0
set ndr_cleared 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    continue
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_cleared
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed, $ndr_cleared spacing rules cleared"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# FILL
# Fill and decap cells go in before detailed routing, as in the main flow, because decaps placed
# beside finished wires can break M1 spacing.
filler_placement $::env(FILL_CELLS)
check_placement -verbose
global_connect

# ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log {*}$::env(DETAILED_ROUTE_ARGS)
if {[check_antennas]} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_antennas.rpt {*}$::env(DETAILED_ROUTE_ARGS)
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
if {![design_is_routed]} {
  error "eco: nets left unrouted"
}

# RESULTS
# The final step of the flow takes 6_1_fill.odb and its SDC; the constraints are the base run's.
write_db $::env(RESULTS_DIR)/6_1_fill.odb
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
