# STRAY CLOCK SINKS
# A few registers of the spine hang on a leaf net whose other sinks lie far away: on the routed
# ECO of run top-16, u_spine.xi_age[49] stood 134 um from its leaf buffer (the net's other seven
# sinks within 25 um of it) and its clock pin's slew read 174.9 ps at the typical corner against
# 60, with g_butterfly[2].first01 at 108.6 um (96.1 ps); the same nets were on the base route. The
# ECO moves each register that stands more than TOP_ECO_STRAY_UM from its leaf buffer to the
# nearest leaf buffer of the same tree: the same clock gate or port at the root, through the same
# number of inverters, so that the register's clock is unchanged, when that buffer is at most half
# as far. Repair then times it on its new leaf.

namespace eval clock_strays {
  # The cell at the root of the tree above a net (the first cell on the way up that is not a
  # buffer or an inverter) and the number of inverters on the way; {} for a net without driver.
  proc root_of {net} {
    set inverters 0
    for {set depth 0} {$depth < 64} {incr depth} {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver $iterm
          break
        }
      }
      if {$driver eq ""} {
        if {[llength [$net getBTerms]]} {
          return [list port:[[lindex [$net getBTerms] 0] getName] $inverters]
        }
        return {}
      }
      set inst [$driver getInst]
      set master [[$inst getMaster] getName]
      if {![regexp {^(BUF|INV)} $master kind]} {
        return [list [$inst getName] $inverters]
      }
      if {$kind eq "INV"} {
        incr inverters
      }
      set input [$inst findITerm A]
      if {$input eq "NULL" || [$input getNet] eq "NULL"} {
        return {}
      }
      set net [$input getNet]
    }
    error "clock_strays: no root within 64 cells above [$net getName]"
  }

  proc center {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }

  proc run {block limit_um} {
    set dbu [[$block getTech] getDbUnitsPerMicron]
    set limit [expr {$limit_um * $dbu}]
    # Registers by the CLK pin of a cell whose name is not a clock gate's, with their leaf net
    set registers {}
    set leaves [dict create]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [string match ICG* [$master getName]]} {
        continue
      }
      set clk [$inst findITerm CLK]
      if {$clk eq "NULL" || [$clk getNet] eq "NULL"} {
        continue
      }
      set net [$clk getNet]
      lappend registers [list $inst $clk $net]
      dict set leaves [$net getName] $net
    }
    # Each leaf net whose driver is a buffer, by its tree
    set by_root [dict create]
    set driver_of [dict create]
    dict for {name net} $leaves {
      set driver ""
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
          set driver [$iterm getInst]
          break
        }
      }
      if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
        continue
      }
      set root [root_of $net]
      if {$root eq ""} {
        continue
      }
      dict set driver_of $name $driver
      dict lappend by_root $root [list $net $driver]
    }
    set moved 0
    foreach entry $registers {
      lassign $entry inst clk net
      set name [$net getName]
      if {![dict exists $driver_of $name]} {
        continue
      }
      lassign [center $inst] x y
      lassign [center [dict get $driver_of $name]] dx dy
      set distance [expr {abs($dx - $x) + abs($dy - $y)}]
      if {$distance <= $limit} {
        continue
      }
      set best ""
      set best_distance $distance
      foreach leaf [dict get $by_root [root_of $net]] {
        lassign $leaf other driver
        lassign [center $driver] ox oy
        set d [expr {abs($ox - $x) + abs($oy - $y)}]
        if {$d < $best_distance} {
          set best $other
          set best_distance $d
        }
      }
      if {$best eq "" || $best_distance > $distance / 2} {
        puts [format "clock strays: %s stays on %s, %.1f um from its buffer, no leaf of its tree at half that" \
          [$inst getName] $name [expr {double($distance) / $dbu}]]
        continue
      }
      $clk disconnect
      $clk connect $best
      incr moved
      puts [format "clock strays: %s from %s (%.1f um) to %s (%.1f um)" [$inst getName] $name \
        [expr {double($distance) / $dbu}] [$best getName] [expr {double($best_distance) / $dbu}]]
    }
    puts "clock strays: [llength $registers] registers, $moved moved to a nearer leaf of their tree"
    return $moved
  }
}
