source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# TOP ECO ON THE ROUTED DATABASE
# Slew, capacitance, setup and hold repair on the routed and extracted top, with the partitions
# and the sensor timed from the views named by TOP_LG_VIEWS and TOP_TS_VIEWS, then a detailed
# route that routes the touched nets again and resumes on the violations that the bounded first
# route left. The steps follow the partition's ECO stage (flow/vperm_lg/eco.tcl); the top's own
# parts are its global-route layers, its functional-mode constraints, the bounds on setup repair
# and on the route, and the blocks that sit in its rows.

# ROUTED DATABASE
# The base run's SDC was written in the repair mode (TOP_REPAIR_MODE), with the tree built.
set source $::env(ECO_SOURCE)
read_db $source/6_final.odb
read_sdc $source/6_final.sdc
source $::env(LAYER_PARASITICS_FILE)
source $::env(FASTROUTE_TCL)
source $::env(TOP_FLOW)/global_route_layers.tcl
set_dont_use $::env(DONT_USE_CELLS)
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# FILLERS OUT
# Fillers go before the parasitics are set up: removed afterwards, they leave the estimator with
# changed nets. Each one is noted first, so that those that repair does not need go back.
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
}
remove_fillers
global_route -start_incremental

# PARASITICS
# Nets that repair changes are estimated from the placement; every other net keeps its extracted
# wires, read once for each corner.
estimate_parasitics -placement
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $source/6_final.spef
}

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

# Cell, place and signal nets of every instance, to find what repair touches
proc instance_state {block} {
  set state [dict create]
  foreach inst [$block getInsts] {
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
# Slew and capacitance keep a 10% margin, because the new wires are estimated from the placement
# until they are routed and extracted. Setup repair is bounded by TOP_ECO_SETUP_MOVES, as after the
# tree, and removes no buffers: with the incremental global route open, merging a removed
# buffer's two routes stops on wires of the detailed route (GRT-0703). Hold is repaired in full.
set before [instance_state $block]
repair_design -slew_margin 10 -cap_margin 10
report_eco design
if {$::env(TOP_ECO_SETUP_MOVES) > 0} {
  repair_timing_helper -setup -skip_buffer_removal -max_iterations $::env(TOP_ECO_SETUP_MOVES)
}
repair_timing_helper -hold
report_eco repair

# PLACEMENT OF NEW AND RESIZED CELLS
# Cells that repair left alone are locked, so that only new and resized cells move.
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
utl::info FLW 951 "Placement violations after the ECO's placement: [check_placement -verbose]."
source $::env(FLOW_COMMON)/supplies.tcl
set after [instance_state $block]

# WIRES OF TOUCHED NETS
# Each net with a new, resized, moved or removed cell on it, or a pin that changed net, loses its
# wires and is routed again. A cell that only changed its threshold voltage keeps its wires: the
# kit draws the LVT, RVT and SLVT flavours of a cell with the same outline and pins.
proc same_footprint {entry other} {
  set pattern {_ASAP7_75t_(L|R|SL)$}
  return [expr {[regsub $pattern [lindex $entry 0] {}] eq [regsub $pattern [lindex $other 0] {}]
    && [lrange $entry 1 end] eq [lrange $other 1 end]}]
}
set touched [dict create]
set vt_swaps 0
foreach {from to} [list $before $after $after $before] {
  dict for {name entry} $from {
    if {![dict exists $to $name]} {
      set changed 1
    } elseif {[dict get $to $name] eq $entry} {
      set changed 0
    } elseif {[same_footprint [dict get $to $name] $entry]} {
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
}
utl::info FLW 952 "[expr {$vt_swaps / 2}] cells changed only their threshold voltage and keep their wires."

# Clock nets whose register pins see more than the clock-pin slew limit (60 ps at the typical
# corner, applied here at the slow one) are routed again too: on the routed top 13 such pins sat
# at the far end of long detours of their leaf nets (run top-09).
foreach pin [all_registers -clock_pins] {
  if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 60.0} {
    dict set touched [get_full_name [get_nets -of_objects $pin]] 1
  }
}

# NON-DEFAULT RULES
# Every net loses the tree builder's double-spacing rule before the route, as in the partition's
# ECO, where untouched nets that kept it left spacing markers beside the rails.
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
utl::info FLW 953 "[dict size $touched] nets touched, $rerouted wires removed, $ndr_cleared spacing rules cleared."
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt

# FILL
# Every filler whose sites no new, moved or resized cell took goes back where it was; the sites
# of the others that are still free get one-site fillers, whose only metal is their rails. Cells
# that repair left alone never overlapped a filler, and fillers never overlap one another, so only
# the changed cells are looked at. The partitions and the sensor are blocks and stay out.
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set filler_master [[ord::get_db] findMaster [lindex [lsearch -all -inline -glob $::env(FILL_CELLS) FILLERxp5*] 0]]
if {$filler_master eq "NULL" || [$filler_master getWidth] != $site_width} {
  error "eco: no one-site filler among FILL_CELLS"
}
set row_height [$filler_master getHeight]
set taken [dict create]
dict for {name entry} $after {
  if {[dict exists $before $name] && [lrange [dict get $before $name] 0 1] eq [lrange $entry 0 1]} {
    continue
  }
  set inst [$block findInst $name]
  if {![$inst isPlaced] || [[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  for {set x [$box xMin]} {$x < [$box xMax]} {incr x $site_width} {
    for {set y [$box yMin]} {$y < [$box yMax]} {incr y $row_height} {
      dict set taken "$y,$x" 1
    }
  }
}
set restored 0
set added 0
foreach filler $fillers {
  lassign $filler name master_name location orient
  set master [[ord::get_db] findMaster $master_name]
  lassign $location x y
  set free {}
  for {set site $x} {$site < $x + [$master getWidth]} {incr site $site_width} {
    if {![dict exists $taken "$y,$site"]} {
      lappend free $site
    }
  }
  if {[llength $free] == [$master getWidth] / $site_width} {
    set inst [odb::dbInst_create $block $master $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    incr restored
    continue
  }
  foreach site $free {
    set inst [odb::dbInst_create $block $filler_master eco_fill_$added]
    $inst setOrient $orient
    $inst setLocation $site $y
    $inst setPlacementStatus PLACED
    incr added
  }
}
utl::info FLW 954 "[llength $fillers] fillers noted, $restored restored, $added one-site fillers added."
utl::info FLW 955 "Placement violations after fill: [check_placement -verbose]."
global_connect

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
# The router keeps every wire it finds, routes the touched nets and resumes on the violations
# left, up to TOP_ECO_ROUTE_ARGS' last iteration; antennas are repaired as in the flow's route.
detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
  -output_maze $::env(RESULTS_DIR)/maze.log {*}$::env(TOP_ECO_ROUTE_ARGS)
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_antennas.rpt {*}$::env(TOP_ECO_ROUTE_ARGS)
  incr antenna_rounds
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
