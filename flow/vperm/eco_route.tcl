source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source $::env(FLOW_COMMON)/eco.tcl
source $::env(TOP_FLOW)/route_markers.tcl

# TOP ECO ON THE ROUTED DATABASE: DETAILED ROUTE
# The repaired database (eco.tcl) is routed up to TOP_ECO_ROUTE_ARGS' last iteration, and
# antennas are repaired as in the flow's route. With TOP_ECO_ROUTE_ALL at 1 every net loses its
# wires first and the router starts from the guides, the base run's for the nets that repair left
# alone and the ECO's incremental global route's for the others; at 0 the router keeps every wire
# that it finds and routes only the nets that repair touched. The stage runs this script up to
# TOP_ECO_ROUTE_TRIES times (vperm.mk).
set source $::env(ECO_SOURCE)
read_db $::env(RESULTS_DIR)/5_eco_repair.odb
set block [ord::get_db_block]

# EVERY WIRE
# Over the inner partitions M7 is the only layer that the top may route on, so a wire there can
# change track only beyond the partition's edge. When the router kept the wires of the nets that
# repair left alone, runs top-14 and top-15 stopped at 217 and 243 violations: nearly all were
# new nets laid on an M7 track that a kept net already held, from the spine's edge down to a
# jog on M6 inside the partition's obstruction, where each later pass sees only a window of the
# 66 um span and can move neither wire. A column of run top-15's had 5 nets in 9 tracks. The
# flow's own route, which lays every net's tracks together from the guides, left 10 on the same
# layout. Any other net type (supplies) keeps its wires.
if {$::env(TOP_ECO_ROUTE_ALL)} {
  set all 0
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr all
    }
  }
  puts "eco_route: every net's wires removed ($all nets), the route starts from the guides"
}

# NETS CLEARED AFTER AN EARLIER TRY
# A router that finds a pin without an access point stops (DRT-1231). On run top-13's ECO that
# was the scan-enable pin of a flop that repair had not touched, on a net that kept its wires.
# Each such pin's net is written to ECO_ROUTE_CLEARED, and the next try starts from the repaired
# database with those nets' wires removed too, so that they are routed with the touched nets.
set cleared_file $::env(ECO_ROUTE_CLEARED)
set cleared {}
if {[file exists $cleared_file]} {
  set file [open $cleared_file]
  set cleared [split [string trim [read $file]] "\n"]
  close $file
}
set removed 0
foreach name $cleared {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_route: net $name of an earlier try is not in the repaired database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
    incr removed
  }
}
puts "eco_route: [llength $cleared] nets named by earlier tries, $removed wires removed"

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
# A stop on pins without an access point names their nets for the next try, and ends this one
# with status 3; any other error ends it as it is.
route_markers_forget
set status [catch {
  tee -variable route_log [list eco_route $::env(TOP_ECO_ROUTE_ARGS) $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)]
} message]
if {$status} {
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} $route_log]
  if {$pins eq ""} {
    error "eco_route: $message"
  }
  set file [open $cleared_file a]
  foreach {line pin} $pins {
    # The name is the database's own, with its escapes.
    set slash [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$slash - 1}]]]
    if {$inst eq "NULL"} {
      close $file
      error "eco_route: instance of pin $pin not found"
    }
    set iterm [$inst findITerm [string range $pin [expr {$slash + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
      close $file
      error "eco_route: pin $pin has no net"
    }
    set name [[$iterm getNet] getName]
    if {$name in $cleared} {
      close $file
      error "eco_route: pin $pin has no access point although its net $name was cleared"
    }
    puts $file $name
    puts "eco_route: pin $pin without an access point, net $name cleared for the next try"
  }
  close $file
  exit 3
}

# MARKERS LEFT BY THE ROUTE
# The routed database is written first, and stays the stage's result unless the rounds below end.
# The route's own report of its last iteration is then read (route_markers.tcl). While it lists
# markers, and for at most TOP_ECO_MARKER_ROUNDS rounds, the signal and clock nets that they name,
# and those with a wire or via within TOP_ECO_MARKER_WINDOW_UM of one, lose their wires and are
# routed again from their guides with the same bound and antenna repair; every other wire stays,
# and the partitions' obstructions and pins with it. A round's route that stops on pins without
# an access point runs again with their nets cleared, at most three times. When the rounds end
# with fewer markers than the route left, their database replaces the first; otherwise, or when
# they stop, the log says why and the first stays. Sign-off's routing check judges the database.
eco_write_results $source
set before [llength [route_markers_read [route_markers_report]]]
if {[catch {
  route_markers_rounds $::env(TOP_ECO_MARKER_ROUNDS) $::env(TOP_ECO_MARKER_WINDOW_UM) \
    $::env(TOP_ECO_ROUTE_ARGS) $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)
} left]} {
  puts "eco_route: the marker rounds stopped, and the route's own database is kept: $left"
} elseif {[llength $left] < $before} {
  eco_write_results $source
  puts "eco_route: the rounds' database is written, with [llength $left] of the route's $before markers left"
} elseif {$before > 0} {
  puts "eco_route: the rounds left [llength $left] markers of the route's $before, and the route's own database is kept"
}
