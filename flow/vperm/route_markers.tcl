# ROUTER MARKERS ON A ROUTED DATABASE
# The detailed route is bounded, and it writes its database with whatever markers its last
# iteration left. These procedures run the router's checker afresh on the routed database, name
# the signal nets around each marker, and remove those nets' wires, so that a further detailed
# route lays them again from their guides while every other wire stays (eco_route.tcl).

# Markers of the router's checker on the whole block, written to REPORTS_DIR/NAME.rpt. Each is a
# list: type, layer, x0, y0, x1, y1 (microns) and the names of the nets that it names. A line of
# the report that is not read stops the procedure.
proc route_markers_check {name} {
  set report $::env(REPORTS_DIR)/$name.rpt
  file delete -force $report
  drt::check_drc -output_file $report -marker_name $name
  if {![file exists $report]} {
    error "route_markers: the checker wrote no report $report"
  }
  return [route_markers_read $report]
}

# The markers of a checker's report, as route_markers_check returns them
proc route_markers_read {report} {
  set channel [open $report]
  set lines [split [read $channel] \n]
  close $channel
  set markers {}
  set type ""
  set nets {}
  set number 0
  foreach line $lines {
    incr number
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^violation type: (.+)$} $line -> found]} {
      if {$type ne ""} {
        error "route_markers: $report line $number: marker of type $type has no box"
      }
      set type [string trim $found]
      set nets {}
    } elseif {$type ne "" && [regexp {^\s*srcs:(.*)$} $line -> sources]} {
      foreach source [regexp -all -inline {\S+} $sources] {
        if {[string match net:* $source]} {
          lappend nets [string range $source 4 end]
        }
      }
    } elseif {$type ne "" && [regexp {^\s*bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)\s*$} \
        $line -> x0 y0 x1 y1 layer]} {
      lappend markers [list $type $layer $x0 $y0 $x1 $y1 $nets]
      set type ""
    } else {
      error "route_markers: $report line $number not read: $line"
    }
  }
  if {$type ne ""} {
    error "route_markers: $report ends inside a marker of type $type"
  }
  return $markers
}

# The signal and clock nets that a marker names, and those with a wire or via within window_um of
# a marker's box; supply nets keep their wires.
proc route_markers_nets {markers window_um} {
  set block [ord::get_db_block]
  set window [ord::microns_to_dbu $window_um]
  set boxes {}
  set named {}
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1 nets
    lappend boxes [list [expr {[ord::microns_to_dbu $x0] - $window}] [expr {[ord::microns_to_dbu $y0] - $window}] \
      [expr {[ord::microns_to_dbu $x1] + $window}] [expr {[ord::microns_to_dbu $y1] + $window}]]
    foreach name $nets {
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        set net [$block findNet [string map {\\ ""} $name]]
      }
      if {$net eq "NULL"} {
        error "route_markers: net $name of a marker is not in the database"
      }
      dict set named [$net getName] $net
    }
  }
  set found {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] ni {SIGNAL CLOCK}} {
      continue
    }
    set name [$net getName]
    if {[dict exists $named $name]} {
      dict set found $name $net
      continue
    }
    set wire [$net getWire]
    if {$wire eq "NULL"} {
      continue
    }
    $iterator begin $wire
    set near 0
    while {!$near && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set box [[$path_shape cget -shape] getBox]
        foreach window_box $boxes {
          lassign $window_box wx0 wy0 wx1 wy1
          if {[$box xMin] <= $wx1 && [$box xMax] >= $wx0 && [$box yMin] <= $wy1 && [$box yMax] >= $wy0} {
            set near 1
            break
          }
        }
        if {$near} {
          break
        }
      }
    }
    if {$near} {
      dict set found $name $net
    }
  }
  return [dict values $found]
}

# Removes the wires of the nets given; returns how many had wires.
proc route_markers_clear {nets} {
  set removed 0
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr removed
    }
  }
  return $removed
}

# One line per marker, for the log
proc route_markers_print {prefix markers} {
  foreach marker $markers {
    lassign $marker type layer x0 y0 x1 y1 nets
    puts "$prefix: $type on $layer at ($x0, $y0) - ($x1, $y1) um, nets: [expr {$nets eq "" ? "none" : [join $nets {, }]}]"
  }
}

# Checks the routed block, and while markers are left, for at most the given rounds, removes the
# wires of the nets around them and routes again with the route's own arguments and antenna
# rounds (eco_route, flow/common/eco.tcl). Each round's markers are written to
# REPORTS_DIR/eco_markers_N.rpt and printed. Returns the markers left.
proc route_markers_rounds {rounds window_um route_args antenna_rounds} {
  set markers [route_markers_check eco_markers_0]
  puts "eco_route: [llength $markers] markers after the route"
  route_markers_print "eco_route: marker" $markers
  for {set round 1} {$round <= $rounds && [llength $markers] > 0} {incr round} {
    set nets [route_markers_nets $markers $window_um]
    set removed [route_markers_clear $nets]
    puts "eco_route: round $round, [llength $nets] nets within $window_um um of a marker, $removed wires removed"
    eco_route $route_args $antenna_rounds
    set markers [route_markers_check eco_markers_$round]
    puts "eco_route: [llength $markers] markers after round $round"
    route_markers_print "eco_route: marker" $markers
  }
  puts "eco_route: [llength $markers] markers left"
  return $markers
}
