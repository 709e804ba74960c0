# ROUTER MARKERS ON A ROUTED DATABASE
# The detailed route is bounded, and it writes its database with whatever markers its last
# iteration left, in its own report. These procedures read that report, name the signal nets
# around each marker, and remove those nets' wires, so that a further detailed route lays them
# again from their guides while every other wire stays (eco_route.tcl). A fresh drt::check_drc on
# the whole block is not used, since it also reports slivers on the lines where its tiles meet:
# 1,640 markers on run top-23's base route, whose route left 10 (y = 259.35 um, for one, is the
# edge of tile row 65, of 7 gcells of 0.57 um).

# The report of the last detailed route in REPORTS_DIR: the antenna rounds' route, when it ran
# after the first, else the first.
proc route_markers_report {} {
  set first $::env(REPORTS_DIR)/5_route_drc.rpt
  set antennas $::env(REPORTS_DIR)/5_route_drc_antennas.rpt
  if {![file exists $first]} {
    error "route_markers: the route wrote no report $first"
  }
  if {[file exists $antennas] && [file mtime $antennas] >= [file mtime $first]} {
    return $antennas
  }
  return $first
}

# Removes the route's reports, so that the next route's are the only ones
proc route_markers_forget {} {
  file delete -force $::env(REPORTS_DIR)/5_route_drc.rpt $::env(REPORTS_DIR)/5_route_drc_antennas.rpt
}

# The markers of a router's report. Each is a list: type, layer, x0, y0, x1, y1 (microns) and the
# names of the nets that it names. A line of the report that is not read stops the procedure.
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

# The net of a pin that the router names, by the database's own name with its escapes
proc route_markers_pin_net {pin} {
  set block [ord::get_db_block]
  set slash [string last / $pin]
  set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
  if {$inst eq "NULL"} {
    error "route_markers: instance of pin $pin not found"
  }
  set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "route_markers: pin $pin has no net"
  }
  return [$iterm getNet]
}

# One route of a round. A route that stops on pins without an access point (DRT-1231), whose nets
# kept their wires, runs again with those nets' wires removed too, up to three times; any other
# stop, or such a pin on a net already cleared, ends the stage.
proc route_markers_route {route_args antenna_rounds} {
  set cleared {}
  for {set try 1} {1} {incr try} {
    route_markers_forget
    set status [catch {tee -variable log [list eco_route $route_args $antenna_rounds]} message]
    if {!$status} {
      return
    }
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $log]
    if {$pins eq "" || $try >= 3} {
      error "route_markers: route stopped: $message"
    }
    foreach {line pin} $pins {
      set net [route_markers_pin_net $pin]
      if {[$net getName] in $cleared} {
        error "route_markers: pin $pin has no access point although its net [$net getName] was cleared"
      }
      lappend cleared [$net getName]
      route_markers_clear [list $net]
      puts "eco_route: pin $pin without an access point, net [$net getName] cleared, route again"
    }
  }
}

# Reads the last route's report, and while markers are left, for at most the given rounds, removes
# the wires of the nets around them and routes again with the route's own arguments and antenna
# rounds (eco_route, flow/common/eco.tcl). Each round's report is copied to
# REPORTS_DIR/eco_markers_N.rpt, and its markers are printed. Returns the markers left.
proc route_markers_rounds {rounds window_um route_args antenna_rounds} {
  set report [route_markers_report]
  file copy -force $report $::env(REPORTS_DIR)/eco_markers_0.rpt
  set markers [route_markers_read $report]
  puts "eco_route: [llength $markers] markers after the route ([file tail $report])"
  route_markers_print "eco_route: marker" $markers
  for {set round 1} {$round <= $rounds && [llength $markers] > 0} {incr round} {
    set nets [route_markers_nets $markers $window_um]
    set removed [route_markers_clear $nets]
    puts "eco_route: round $round, [llength $nets] nets within $window_um um of a marker, $removed wires removed"
    route_markers_route $route_args $antenna_rounds
    set report [route_markers_report]
    file copy -force $report $::env(REPORTS_DIR)/eco_markers_$round.rpt
    set markers [route_markers_read $report]
    puts "eco_route: [llength $markers] markers after round $round ([file tail $report])"
    route_markers_print "eco_route: marker" $markers
  }
  puts "eco_route: [llength $markers] markers left"
  return $markers
}
