source $::env(FLOW_COMMON)/query.tcl

read_db $::env(FLOORPLAN_CHECK_ODB)
set block [ord::get_db_block]
set die [$block getDieArea]
set core [$block getCoreArea]
set failures 0

proc verdict {name ok detail} {
  if {$ok} {
    puts "PASS  $name: $detail"
  } else {
    puts "FAIL  $name: $detail"
    incr ::failures
  }
}

proc layer_number {name} {
  return [[[[ord::get_db] getTech] findLayer $name] getRoutingLevel]
}

# UTILIZATION
# Standard cells, taps excluded, over the core left beside the banks.
set cell_area 0
set bank_area 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight]}]
  if {[$master isBlock]} {
    set bank_area [expr {$bank_area + $area}]
  } elseif {![string match TAPCELL* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {double([$core dx]) * [$core dy]}]
set utilization [expr {100.0 * $cell_area / ($core_area - $bank_area)}]
set target $::env(LG_UTILIZATION)
# The tree, repair and routing add about 7.5 points after placement (49.8% placed, 57.3% routed
# in run lg-13), so the placed design must stay under the target and within 10 points of it.
verdict utilization [expr {$utilization <= $target && $utilization >= $target - 10.0}] \
  [format "%.1f%% against %s%% (10 points under it allowed at placement), outline %.3f x %.3f um" $utilization $target [microns [$die dx]] [microns [$die dy]]]

# ROUTING LAYERS
set top [layer_number $::env(MAX_ROUTING_LAYER)]
verdict "routing layers" [expr {$::env(MIN_ROUTING_LAYER) eq "M2" && $::env(MAX_ROUTING_LAYER) eq "M6"}] \
  "signals on $::env(MIN_ROUTING_LAYER) to $::env(MAX_ROUTING_LAYER), cells on M1"
set high {}
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      set layer [$shape getTechLayer]
      if {$layer ne "NULL" && [$layer getType] eq "ROUTING" && [$layer getRoutingLevel] > $top} {
        lappend high [$net getName]
      }
    }
  }
}
verdict "supply layers" [expr {[llength $high] == 0}] "no supply wire above $::env(MAX_ROUTING_LAYER) [lsort -unique $high]"

set supply_pins {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} {
    continue
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend supply_pins [[$box getTechLayer] getName]
    }
  }
}
set supply_pins [lsort -unique $supply_pins]
verdict "supply pins" [expr {$supply_pins eq "M6"}] "supply pins on [join $supply_pins {, }]"

# PIN SIDES
# Each port's edge follows its prefix, and every signal pin lies on M4 (west, east) or M5 (south).
proc expected_edge {name} {
  switch -glob $name {
    op_* - ix_* - scan_* { return west }
    res_* { return east }
    xo_* - xi_* - sq_* - st_* - clk - rst_n - lg_id* { return south }
  }
  return none
}

proc pin_box {bterm} {
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  return [lindex $boxes 0]
}

set wrong {}
set positions [dict create]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set box [pin_box $bterm]
  if {$box eq ""} {
    lappend wrong "$name unplaced"
    continue
  }
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    set edge north
  }
  set layer_wanted [expr {$edge eq "south" ? "M5" : "M4"}]
  if {$edge ne [expected_edge $name] || $layer ne $layer_wanted} {
    lappend wrong "$name on $edge $layer"
  }
  dict set positions $name [list $edge [microns $x] [microns $y]]
}
set clock_x [lindex [dict get $positions clk] 1]
if {abs($clock_x - $::env(LG_CLOCK_X)) > 1.0} {
  lappend wrong "clk at x $clock_x um"
}
verdict "pin sides" [expr {[llength $wrong] == 0}] \
  "[dict size $positions] pins; wrong: [lrange $wrong 0 9][expr {[llength $wrong] > 10 ? " ..." : ""}]"

# SENSOR RANGE
lassign $::env(LG_SENSOR_GAP) gap_low gap_high
set inside {}
dict for {name place} $positions {
  lassign $place edge x y
  if {$edge eq "south" && $x >= $gap_low && $x <= $gap_high} {
    lappend inside $name
  }
}
set centre [expr {($gap_low + $gap_high) / 2.0}]
set wanted [expr {0.6 * [microns [$die dx]]}]
verdict "sensor range" [expr {[llength $inside] == 0 && $gap_high - $gap_low >= 28.0 && abs($centre - $wanted) <= 0.5}] \
  "x $gap_low to $gap_high um, centre [format %.2f $centre] um against [format %.2f $wanted] (60% of the width), free of spine-edge pins; inside: [lrange $inside 0 9]"

# WEST PIN ACCESS
# West pins at least four M4 tracks apart, and M3 and M5 obstructed along the edge's outer strip.
set west_y {}
dict for {name place} $positions {
  lassign $place edge x y
  if {$edge eq "west"} {
    lappend west_y $y
  }
}
set west_y [lsort -real $west_y]
set closest ""
for {set i 1} {$i < [llength $west_y]} {incr i} {
  set gap [expr {[lindex $west_y $i] - [lindex $west_y [expr {$i - 1}]]}]
  if {$closest eq "" || $gap < $closest} {
    set closest $gap
  }
}
set access [dbu $::env(LG_PIN_ACCESS)]
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  set layer_name [[$box getTechLayer] getName]
  if {$layer_name in {M3 M5} && [$box xMin] == [$die xMin] && [$box xMax] == [$die xMin] + $access &&
      [$box yMin] == [$die yMin] && [$box yMax] == [$die yMax]} {
    lappend obstructed $layer_name
  }
}
verdict "west pin access" [expr {$closest ne "" && $closest >= 0.19 && [lsort $obstructed] eq {M3 M5}}] \
  "[llength $west_y] west pins, closest [format %.3f [expr {$closest eq "" ? 0 : $closest}]] um apart; edge obstructions of $::env(LG_PIN_ACCESS) um on [lsort $obstructed]"

# GRANULE COLUMNS
# Column k holds granule k's outbound bits, then its inbound bits, and no other pin.
set granules $::env(LG_GRANULES)
set columns {}
set problems {}
for {set k 0} {$k < $granules} {incr k} {
  set order {}
  foreach prefix {xo_ xi_} {
    dict for {bus bits} [buses_with_prefix $prefix] {
      if {$bits % $granules} {
        continue
      }
      set field [expr {$bits / $granules}]
      for {set i 0} {$i < $field} {incr i} {
        set name "$bus\[[expr {$field * $k + $i}]\]"
        lappend order [list [lindex [dict get $positions $name] 1] $prefix $name]
      }
    }
  }
  set sorted [lsort -real -index 0 $order]
  set low [lindex $sorted 0 0]
  set high [lindex $sorted end 0]
  lappend columns [list $k $low $high]
  set kinds {}
  foreach entry $sorted {
    lappend kinds [lindex $entry 1]
  }
  set switches 0
  for {set i 1} {$i < [llength $kinds]} {incr i} {
    if {[lindex $kinds $i] ne [lindex $kinds [expr {$i - 1}]]} {
      incr switches
    }
  }
  if {$switches > 1} {
    lappend problems "column $k interleaves outbound and inbound pins"
  }
  dict for {name place} $positions {
    lassign $place edge x y
    if {$edge eq "south" && $x >= $low && $x <= $high && [lsearch -exact -index 2 $order $name] < 0} {
      lappend problems "$name stands in column $k"
    }
  }
}
for {set k 1} {$k < $granules} {incr k} {
  if {[lindex $columns $k 1] <= [lindex $columns [expr {$k - 1}] 2]} {
    lappend problems "column $k does not lie east of column [expr {$k - 1}]"
  }
}
set spans {}
foreach column $columns {
  lappend spans [format "%d: %.2f-%.2f" {*}$column]
}
verdict "granule columns" [expr {[llength $problems] == 0}] "[join $spans {, }] um [lrange $problems 0 5]"

# BANKS
# Four banks in one row at the outer (north) core edge, inside the bank region, as two mirrored
# pairs: bank 2p is MY with its pins east, bank 2p+1 is R0 with its pins west, and the pair faces
# one channel above granule columns 4p to 4p+3. A bank's top may stand up to one M4 pitch below
# the core top, so that every signal pin is centred on an M4 track.
set m4 [[[ord::get_db] getTech] findLayer M4]
set m4_pitch [$m4 getPitch]
set m4_tracks [dict create]
foreach track [[$block findTrackGrid $m4] getGridY] {
  dict set m4_tracks $track 1
}
set banks {}
foreach inst [insts_of_master fakeregfile_128x64] {
  lappend banks [list [regexp -all -inline {\d+} [$inst getName]] $inst]
}
set problems {}
if {[llength $banks] != 4} {
  lappend problems "[llength $banks] banks"
} else {
  set banks [lsort -dictionary -index 0 $banks]
  set region [dbu $::env(LG_BANK_REGION)]
  for {set pair 0} {$pair < 2} {incr pair} {
    set west [lindex $banks [expr {2 * $pair}] 1]
    set east [lindex $banks [expr {2 * $pair + 1}] 1]
    if {[$west getOrient] ne "MY" || [$east getOrient] ne "R0"} {
      lappend problems "pair $pair is [$west getOrient] and [$east getOrient], not MY and R0"
    }
    set channel [microns [expr {[[$east getBBox] xMin] - [[$west getBBox] xMax]}]]
    if {abs($channel - $::env(LG_BANK_CHANNEL)) > 0.06} {
      lappend problems "pair $pair channel $channel um"
    }
    set middle [microns [expr {([[$west getBBox] xMax] + [[$east getBBox] xMin]) / 2}]]
    set first [lindex $columns [expr {4 * $pair}] 1]
    set last [lindex $columns [expr {4 * $pair + 3}] 2]
    if {$middle < $first || $middle > $last} {
      lappend problems "pair $pair channel at $middle um, outside its columns ($first to $last)"
    }
    foreach inst [list $west $east] {
      set box [$inst getBBox]
      set gap [expr {[$core yMax] - [$box yMax]}]
      if {$gap < 0 || $gap >= $m4_pitch || [$box yMin] < [$core yMax] - $region} {
        lappend problems "[$inst getName] top [microns $gap] um below the core top, or outside the bank region"
      }
      set off_track 0
      foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND}} {
          continue
        }
        set pin [$iterm getBBox]
        if {![dict exists $m4_tracks [expr {([$pin yMin] + [$pin yMax]) / 2}]]} {
          incr off_track
        }
      }
      if {$off_track} {
        lappend problems "[$inst getName] has $off_track signal pins off the M4 tracks"
      }
      if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend problems "[$inst getName] is not fixed"
      }
    }
  }
}
verdict banks [expr {[llength $problems] == 0}] "MY/R0 pairs at the north edge, pins on M4 tracks [join $problems {; }]"

# SCAN CHAINS
# Each chain runs from scan_in[k] to scan_out[k] through buffers, every scan flop is on exactly
# one chain, every flop's clock comes from one port, and SE of every flop and gate is on scan_en.
proc source_port {inst pin} {
  set iterm [iterm_of $inst $pin]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return open
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      return [lindex [lmap bterm [$net getBTerms] {$bterm getName}] 0]
    }
    set gate [$driver getInst]
    switch -glob [[$gate getMaster] getName] {
      ICG* { set iterm [iterm_of $gate CLK] }
      BUF* - INV* - HB* { set iterm [iterm_of $gate A] }
      default { return "[[$gate getMaster] getName]" }
    }
  }
  return deep
}

# Scan inputs and ports reached from a net through buffers
proc reached {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match BUF* $master] && $pin eq "A"} {
        set output [[iterm_of $inst Y] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      } elseif {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      }
    }
  }
  return $found
}

set scan_flops [insts_of_master SDFH*]
set on_chain [dict create]
set problems {}
set lengths {}
set chains [llength [ports_matching scan_in*]]
for {set k 0} {$k < $chains} {incr k} {
  set net [[$block findBTerm "scan_in\[$k\]"] getNet]
  set length 0
  set clocks {}
  while {1} {
    set next [reached $net]
    set flops [lsearch -all -inline -index 0 $next flop]
    set ports [lsearch -all -inline -index 0 $next port]
    if {[llength $flops] == 0} {
      if {[lsearch -exact -index 1 $ports "scan_out\[$k\]"] < 0} {
        lappend problems "chain $k ends after $length flops without scan_out\[$k\]"
      }
      break
    }
    if {[llength $flops] > 1} {
      lappend problems "chain $k forks after $length flops"
      break
    }
    set inst [lindex $flops 0 1]
    if {[dict exists $on_chain [$inst getName]]} {
      lappend problems "chain $k meets [$inst getName] again"
      break
    }
    dict set on_chain [$inst getName] $k
    lappend clocks [source_port $inst CLK]
    incr length
    set net [[iterm_of $inst QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  if {[llength $clocks] != 1 || $clocks ne "clk"} {
    lappend problems "chain $k has clocks [join $clocks {, }]"
  }
  lappend lengths $length
}
set off [expr {[llength $scan_flops] - [dict size $on_chain]}]
if {$off} {
  lappend problems "$off scan flops on no chain"
}
set plain [llength [insts_of_master DFF*]]
if {$plain} {
  lappend problems "$plain flops without scan"
}
foreach inst [concat $scan_flops [insts_of_master ICG*]] {
  if {[source_port $inst SE] ne "scan_en"} {
    lappend problems "[$inst getName] has SE off scan_en"
    break
  }
}
verdict "scan chains" [expr {[llength $problems] == 0 && $chains == [llength $::env(SCAN_CHAINS)]}] \
  "$chains chains of [join $lengths {, }] flops on clk [lrange $problems 0 5]"

if {$failures} {
  error "floorplan check: $failures failed"
}
puts "floorplan check: all passed"
