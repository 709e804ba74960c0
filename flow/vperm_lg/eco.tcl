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
# changed nets, and repair then stops (EST-0104). Each filler and decap is noted first, so that
# the ones that repair does not need can go back where they were.
set fillers {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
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

# NON-DEFAULT RULES
# Every net loses the tree builder's double-spacing rule before the route. With the rule kept on
# untouched nets, the ECO's detailed route left about 800 M1 and M2 spacing markers between the
# rails and the clock gates' output nets (clknet_0_*) on run lg-08's database, which the base
# run's route had finished clean with the same wires.
set ndr_cleared 0
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr ndr_cleared
  }
}
set rerouted 0
foreach name [dict keys $touched] {
  set net [$block findNet $name]
  if {$net ne "NULL" && [$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr rerouted
  }
}
puts "eco: [dict size $touched] nets touched, $rerouted wires removed, $ndr_cleared spacing rules cleared"
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# FILL
# Every filler and decap whose sites no cell took goes back where it was, and the sites left
# free get fillers without decaps, whose only M1 is their rails, so that the cells beside the
# routed wires stay as they were routed.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      dict set taken "[$box yMin],$x" 1
    }
  }
}
set restored 0
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [[ord::get_db] findMaster $master_name]
  lassign $location x y
  set free 1
  for {set site $x} {$site < $x + [$master getWidth]} {incr site $site_width} {
    if {[dict exists $taken "$y,$site"]} {
      set free 0
      break
    }
  }
  if {$free} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
  }
}
# The placer's own filler_placement does not see instances made here since its last run and
# overlaps them, so each site that a filler or decap held before and that is still free gets a
# one-site filler of the first threshold voltage. Rows also run under the banks, so only those
# sites are filled.
set filler_master [[ord::get_db] findMaster [lindex [lsearch -all -inline -glob $::env(FILL_CELLS) FILLERxp5*] 0]]
if {$filler_master eq "NULL" || [$filler_master getWidth] != $site_width} {
  error "eco: no one-site filler among FILL_CELLS"
}
set taken [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced] && ![[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
      for {set y [$box yMin]} {$y < [$box yMax]} {incr y [$filler_master getHeight]} {
        dict set taken "$y,$x" 1
      }
    }
  }
}
set added 0
set fill_prefix "$::env(FLOW_VARIANT)_fill"
foreach filler $fillers {
  lassign $filler name master_name location orient
  lassign $location x y
  set width [[[ord::get_db] findMaster $master_name] getWidth]
  for {set site $x} {$site < $x + $width} {incr site $site_width} {
    if {![dict exists $taken "$y,$site"]} {
      set inst [odb::dbInst_create $block $filler_master ${fill_prefix}_$added]
      $inst setOrient $orient
      $inst setLocation $site $y
      $inst setPlacementStatus PLACED
      dict set taken "$y,$site" 1
      incr added
    }
  }
}
puts "eco: [llength $fillers] fillers and decaps noted, $restored restored, $added one-site fillers added"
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
