# OBJECT QUERIES
# Hooks run inside ORFS procedures, so every name that other scripts use lives in the global
# namespace.

proc dbu {microns} {
  return [expr {round($microns * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

proc microns {dbu} {
  return [expr {double($dbu) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

# Name of a bus without its index, and the index (-1 for a scalar)
proc bus_name {name} {
  if {[regexp {^(.*)\[(\d+)\]$} $name -> base bit]} {
    return $base
  }
  return $name
}

proc bus_bit {name} {
  if {[regexp {\[(\d+)\]$} $name -> bit]} {
    return $bit
  }
  return -1
}

# Block terminals whose names match a glob, ordered by bus and bit
proc ports_matching {pattern} {
  set found {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    set name [$bterm getName]
    if {[string match $pattern $name]} {
      lappend found [list [bus_name $name] [bus_bit $name] $bterm]
    }
  }
  set ordered {}
  foreach entry [lsort -index 0 [lsort -integer -index 1 $found]] {
    lappend ordered [lindex $entry 2]
  }
  return $ordered
}

# Bus names with a prefix, each with its width
proc buses_with_prefix {prefix} {
  set widths [dict create]
  foreach bterm [ports_matching "${prefix}*"] {
    dict incr widths [bus_name [$bterm getName]]
  }
  return $widths
}

proc insts_of_master {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [[$inst getMaster] getName]]} {
      lappend found $inst
    }
  }
  return $found
}

proc block_insts {} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

proc iterm_of {inst pin} {
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL"} {
    error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
  }
  return $iterm
}

# The instance pin that drives a net, or NULL
proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc inst_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Bits of every bus with one of the prefixes that carries granule k in [W*k +: W]
proc granule_bits {prefixes granule granules} {
  set found {}
  foreach prefix $prefixes {
    dict for {bus bits} [buses_with_prefix $prefix] {
      if {$bits % $granules != 0} {
        continue
      }
      set field [expr {$bits / $granules}]
      for {set i 0} {$i < $field} {incr i} {
        lappend found "$bus\[[expr {$field * $granule + $i}]\]"
      }
    }
  }
  return $found
}

proc per_granule {prefixes granules} {
  set found {}
  foreach prefix $prefixes {
    dict for {bus bits} [buses_with_prefix $prefix] {
      if {$bits % $granules == 0} {
        lappend found $bus
      }
    }
  }
  return $found
}
