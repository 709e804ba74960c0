source $::env(FLOW_COMMON)/query.tcl

# Track positions in microns on one layer, across (x) or along (y) the die
proc tracks {layer_name axis} {
  set block [ord::get_db_block]
  set grid [$block findTrackGrid [[[ord::get_db] getTech] findLayer $layer_name]]
  set found {}
  foreach position [expr {$axis eq "x" ? [$grid getGridX] : [$grid getGridY]}] {
    lappend found [microns $position]
  }
  return $found
}

# Spread pins over a span of one edge, two tracks apart at least, nearest track to each slot
proc spread {names layer axis low high} {
  set positions {}
  foreach track [tracks $layer $axis] {
    if {$track >= $low && $track <= $high} {
      lappend positions $track
    }
  }
  set count [llength $names]
  if {$count == 0} {
    return {}
  }
  set free [llength $positions]
  if {$free < 2 * $count - 1} {
    error "pins: $count pins need [expr {2 * $count - 1}] $layer tracks between $low and $high um, only $free there"
  }
  set placed {}
  for {set i 0} {$i < $count} {incr i} {
    set slot [expr {$count == 1 ? ($free - 1) / 2 : round($i * ($free - 1.0) / ($count - 1.0))}]
    lappend placed [lindex $names $i] [lindex $positions $slot]
  }
  return $placed
}

# Pins on every step-th M5 track from a track outward, east for a positive step, west otherwise
proc pack {names first step} {
  set all [tracks M5 x]
  set index [lsearch -sorted -real -bisect $all $first]
  set placed {}
  foreach name $names {
    lappend placed $name [lindex $all $index]
    incr index $step
  }
  return $placed
}

proc nearest_track {x} {
  set all [tracks M5 x]
  return [lindex $all [lsearch -sorted -real -bisect $all $x]]
}

proc put_pin {name layer edge position} {
  set length 0.192
  set wire 0.024
  set east [microns [[[ord::get_db_block] getDieArea] xMax]]
  switch $edge {
    west  { place_pin -pin_name $name -layer $layer -location [list 0 $position] -pin_size [list $length $wire] -force_to_die_boundary }
    east  { place_pin -pin_name $name -layer $layer -location [list $east $position] -pin_size [list $length $wire] -force_to_die_boundary }
    south { place_pin -pin_name $name -layer $layer -location [list $position 0] -pin_size [list $wire $length] -force_to_die_boundary }
  }
}

proc names_of {bterms} {
  set found {}
  foreach bterm $bterms {
    lappend found [$bterm getName]
  }
  return $found
}

set block [ord::get_db_block]
set width [microns [[$block getDieArea] dx]]
set height [microns [[$block getDieArea] dy]]
set granules $::env(LG_GRANULES)
set margin $::env(LG_PIN_MARGIN)
set placed_names {}

# WEST EDGE
# Operand and index slices in granule order from south to north, the rest above them. Each
# chain's scan_in and scan_out sit together at one eighth of the edge, scan_en in the middle.
set west_data {}
for {set k 0} {$k < $granules} {incr k} {
  lappend west_data {*}[granule_bits {op_ ix_} $k $granules]
}
set granule_buses [per_granule {op_ ix_} $granules]
foreach bterm [concat [ports_matching op_*] [ports_matching ix_*]] {
  if {[bus_name [$bterm getName]] ni $granule_buses} {
    lappend west_data [$bterm getName]
  }
}

set chains [llength [ports_matching scan_in*]]
set scan_groups [list 0.5 {scan_en}]
for {set k 0} {$k < $chains} {incr k} {
  lappend scan_groups [expr {($k + 0.5) / $chains}] [list "scan_in\[$k\]" "scan_out\[$k\]"]
}
set west_order $west_data
foreach {fraction names} [lsort -stride 2 -real -decreasing -index 0 $scan_groups] {
  set west_order [linsert $west_order [expr {round($fraction * [llength $west_order])}] {*}$names]
}

foreach {name position} [spread $west_order M4 y $margin [expr {$height - $margin}]] {
  put_pin $name M4 west $position
  lappend placed_names $name
}

# EAST EDGE
set east_order {}
for {set k 0} {$k < $granules} {incr k} {
  lappend east_order {*}[granule_bits {res_} $k $granules]
}
set granule_buses [per_granule {res_} $granules]
foreach bterm [ports_matching res_*] {
  if {[bus_name [$bterm getName]] ni $granule_buses} {
    lappend east_order [$bterm getName]
  }
}
foreach {name position} [spread $east_order M4 y $margin [expr {$height - $margin}]] {
  put_pin $name M4 east $position
  lappend placed_names $name
}

# SOUTH EDGE, CONTROL
# Sequencer and arbiter control, status, reset and lg_id stand west of the granule columns, packed
# on both sides of clk, because the spine's arbiter and sequencer sit at its west and centre.
lassign $::env(LG_SENSOR_GAP) gap_low gap_high
set south_tracks [tracks M5 x]
set pitch [expr {[lindex $south_tracks 1] - [lindex $south_tracks 0]}]
set control_tracks $::env(LG_CONTROL_TRACKS)
set column_tracks $::env(LG_COLUMN_TRACKS)
set control [concat [names_of [ports_matching sq_*]] [names_of [ports_matching st_*]]]
foreach prefix {xo_ xi_} {
  set granule_buses [per_granule $prefix $granules]
  foreach bterm [ports_matching ${prefix}*] {
    if {[bus_name [$bterm getName]] ni $granule_buses} {
      lappend control [$bterm getName]
    }
  }
}
lappend control {*}[names_of [ports_matching rst_n]] {*}[names_of [ports_matching lg_id*]]

set clock_x [nearest_track $::env(LG_CLOCK_X)]
set half [expr {[llength $control] / 2}]
set south [list clk $clock_x]
lappend south {*}[pack [lreverse [lrange $control 0 [expr {$half - 1}]]] [nearest_track [expr {$clock_x - 1.0}]] -$control_tracks]
lappend south {*}[pack [lrange $control $half end] [nearest_track [expr {$clock_x + 1.0}]] $control_tracks]
set control_end [expr {[lindex $south end] + 1.0}]

# SOUTH EDGE, GRANULE COLUMNS
# Granule k's outbound bits and then its inbound bits stand side by side in column k, packed at
# a fixed pitch, so every partition has them at the same x and the top's M7 straps fit between
# columns. Columns 0 to 3 share the span between the control pins and the sensor's range, columns
# 4 to 7 the span east of it, each centred in an equal slot.
set west_columns $::env(LG_WEST_COLUMNS)
set regions [list \
  [list $control_end $gap_low 0 $west_columns] \
  [list $gap_high [expr {$width - $margin}] $west_columns $granules]]
foreach region $regions {
  lassign $region low high first last
  set slot [expr {($high - $low) / ($last - $first)}]
  for {set k $first} {$k < $last} {incr k} {
    set column [concat [granule_bits {xo_} $k $granules] [granule_bits {xi_} $k $granules]]
    set span [expr {([llength $column] - 1) * $column_tracks * $pitch}]
    if {$span > $slot - 1.0} {
      error "pins: column $k needs $span um, its slot has [format %.2f $slot] um"
    }
    set start [nearest_track [expr {$low + ($k - $first + 0.5) * $slot - $span / 2}]]
    lappend south {*}[pack $column $start $column_tracks]
  }
}

foreach {name position} $south {
  if {$position < $margin || $position > $width - $margin || ($position >= $gap_low && $position <= $gap_high)} {
    error "pins: $name at $position um falls outside the south edge's free spans"
  }
  put_pin $name M5 south $position
  lappend placed_names $name
}

# EVERY PORT PLACED
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {$name ni $placed_names} {
    error "pins: port $name has no edge (names follow the partition's port prefixes)"
  }
}

# PIN ACCESS
# M3 and M5 stay empty along the west edge, so that the top's vias onto the M4 pins land outside
# the partition's own wires. The abstract cuts its M3 and M5 obstructions back by the same width.
set tech [[ord::get_db] getTech]
set die [$block getDieArea]
set access [dbu $::env(LG_PIN_ACCESS)]
foreach layer_name {M3 M5} {
  odb::dbObstruction_create $block [$tech findLayer $layer_name] [$die xMin] [$die yMin] \
    [expr {[$die xMin] + $access}] [$die yMax]
}
