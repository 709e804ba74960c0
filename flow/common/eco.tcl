# ECO ON A ROUTED DATABASE
# The steps that the partition's ECO (flow/vperm_lg/eco.tcl) and the top's (flow/vperm/eco.tcl)
# share: fillers out and back, the cells that repair touched placed and their nets routed again.

# Each filler and decap, noted so that the ones that repair does not need can go back where
# they were, then removed
proc eco_remove_fillers {block} {
  set fillers {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
      lappend fillers [list [$inst getName] [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
    }
  }
  remove_fillers
  return $fillers
}

# The routed database of the source run with its SDC, the global router's layers as the stage
# that routed it set them (layers_script), and parasitics: nets that repair changes are estimated
# from the placement, every other net keeps its extracted wires, read once for each corner.
# Fillers go before the parasitics are set up: removed afterwards, they leave the estimator with
# changed nets, and repair then stops (EST-0104). Returns the fillers noted.
proc eco_open {source layers_script} {
  read_db $source/6_final.odb
  read_sdc $source/6_final.sdc
  source $::env(LAYER_PARASITICS_FILE)
  source $::env(FASTROUTE_TCL)
  source $layers_script
  set_dont_use $::env(DONT_USE_CELLS)
  set_propagated_clock [all_clocks]
  set fillers [eco_remove_fillers [ord::get_db_block]]
  global_route -start_incremental
  estimate_parasitics -placement
  foreach corner $::env(CORNERS) {
    read_spef -corner $corner $source/6_final.spef
  }
  return $fillers
}

# Cell, place, orientation and signal nets of every instance, to find what repair touches
proc eco_instance_state {block} {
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

# Placement of new and resized cells: cells that repair left alone are locked, so that only new
# and resized cells move.
proc eco_place_changed {block before} {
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
}

# Nets that lose their wires: each net with a new, resized, moved or removed cell on it, or a
# pin that changed net. A cell that only changed its threshold voltage keeps its wires: the kit
# draws the LVT, RVT and SLVT flavours of a cell with the same outline and pins, and only the
# implant differs. Returns a dictionary of net names.
proc eco_same_footprint {entry other} {
  set pattern {_ASAP7_75t_(L|R|SL)$}
  return [expr {[regsub $pattern [lindex $entry 0] {}] eq [regsub $pattern [lindex $other 0] {}]
    && [lrange $entry 1 end] eq [lrange $other 1 end]}]
}
proc eco_touched_nets {before after} {
  set touched [dict create]
  set vt_swaps 0
  foreach {from to} [list $after $before $before $after] {
    dict for {name entry} $from {
      if {![dict exists $to $name]} {
        set changed 1
      } elseif {[dict get $to $name] eq $entry} {
        set changed 0
      } elseif {[eco_same_footprint [dict get $to $name] $entry]} {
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
  puts "eco: [expr {$vt_swaps / 2}] cells changed only their threshold voltage and keep their wires"
  return $touched
}

# A few clock leaf nets reach some of their registers through a long detour, which broke the
# clock-pin slew limit (60 ps at the typical corner) while the other pins of the net saw 20 ps.
# Such nets are routed again too; here the limit is applied at the slow corner.
proc eco_clock_slew_nets {touched} {
  foreach pin [all_registers -clock_pins] {
    if {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall]) > 60.0} {
      dict set touched [get_full_name [get_nets -of_objects $pin]] 1
    }
  }
  return $touched
}

# Every net loses the tree builder's double-spacing rule before the route. With the rule kept on
# untouched nets, the ECO's detailed route left about 800 M1 and M2 spacing markers between the
# rails and the clock gates' output nets (clknet_0_*) on run lg-08's database, which the base
# run's route had finished clean with the same wires. Then the touched nets lose their wires.
proc eco_clear_wires {block touched} {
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
}

# Every filler and decap whose sites no new, moved or resized cell took goes back where it was,
# and the sites of the others that are still free get one-site fillers of the first threshold
# voltage, whose only metal is their rails, so that the cells beside the routed wires stay as they
# were routed. Cells that repair left alone never overlapped a filler, and fillers never overlap
# one another, so only the changed cells are looked at. The placer's own filler_placement does not
# see instances made in this session and would overlap them. Rows also run under blocks, so only
# the fillers' own sites are filled.
proc eco_restore_fill {block fillers before after prefix} {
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
    if {[llength $free] * $site_width == [$master getWidth]} {
      set inst [odb::dbInst_create $block $master $name]
      $inst setOrient $orient
      $inst setLocation $x $y
      $inst setPlacementStatus PLACED
      incr restored
      continue
    }
    foreach site $free {
      set inst [odb::dbInst_create $block $filler_master ${prefix}_$added]
      $inst setOrient $orient
      $inst setLocation $site $y
      $inst setPlacementStatus PLACED
      incr added
    }
  }
  puts "eco: [llength $fillers] fillers and decaps noted, $restored restored, $added one-site fillers added"
  check_placement -verbose
  global_connect
}

# The route: the router keeps every wire it finds and routes the nets without wires. Antennas are
# repaired and routed again for at most the given number of rounds.
proc eco_route {route_args antenna_rounds} {
  detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc.rpt \
    -output_maze $::env(RESULTS_DIR)/maze.log {*}$route_args
  set round 0
  while {$round < $antenna_rounds && [check_antennas]} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_route_drc_antennas.rpt {*}$route_args
    incr round
  }
  check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log
  if {![design_is_routed]} {
    error "eco: nets left unrouted"
  }
}

# The final step of the flow takes 6_1_fill.odb and its SDC; the constraints are the source's.
proc eco_write_results {source} {
  write_db $::env(RESULTS_DIR)/6_1_fill.odb
  file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  file copy -force $source/6_final.sdc $::env(RESULTS_DIR)/5_route.sdc
}
