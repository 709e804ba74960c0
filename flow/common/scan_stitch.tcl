source $::env(FLOW_COMMON)/query.tcl

set db [ord::get_db]
set block [ord::get_db_block]
lassign $::env(SCAN_PORT_BUFFER) ::buffer_cell ::buffer_in ::buffer_out
set ::buffer_master [$db findMaster $::buffer_cell]
set die [$block getDieArea]

# Clock port behind a register's clock pin, through buffers, inverters and clock gates
proc clock_root {inst} {
  set iterm [iterm_of $inst CLK]
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      error "scan: clock pin of [$inst getName] is open"
    }
    set driver [net_driver $net]
    if {$driver eq "NULL"} {
      set ports [$net getBTerms]
      if {[llength $ports] != 1} {
        error "scan: clock of [$inst getName] has no driver"
      }
      return [[lindex $ports 0] getName]
    }
    set gate [$driver getInst]
    set master [[$gate getMaster] getName]
    switch -glob $master {
      ICG* { set iterm [iterm_of $gate CLK] }
      BUF* - INV* - CKINV* - HB* { set iterm [iterm_of $gate A] }
      default { error "scan: clock of [$inst getName] passes through $master [$gate getName]" }
    }
  }
  error "scan: clock of [$inst getName] is too deep"
}

proc new_net {name} {
  set block [ord::get_db_block]
  set net [odb::dbNet_create $block $name]
  if {$net eq "NULL"} {
    error "scan: net $name exists already"
  }
  return $net
}

proc port_point {bterm} {
  set box [$bterm getBBox]
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax] - 1000)}]
  set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax] - 1000)}]
  return [list $x $y]
}

proc add_buffer {name input output point} {
  set inst [odb::dbInst_create [ord::get_db_block] $::buffer_master $name]
  [iterm_of $inst $::buffer_in] connect $input
  [iterm_of $inst $::buffer_out] connect $output
  $inst setLocation {*}$point
  $inst setPlacementStatus PLACED
  return $inst
}

# A tie and its net go once nothing else reads them
proc release_constant {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  set driver [net_driver $net]
  set loads [expr {[llength [$net getITerms]] - ($driver eq "NULL" ? 0 : 1)}]
  if {$loads > 0} {
    return
  }
  if {$driver ne "NULL"} {
    set inst [$driver getInst]
    if {![string match TIE* [[$inst getMaster] getName]]} {
      return
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
}

# CHAINS BY CLOCK
# SCAN_CHAINS pairs each chain index with the clock port of its registers, so no chain mixes clocks.
set chain_clock [dict create]
foreach entry $::env(SCAN_CHAINS) {
  lassign [split $entry :] chain clock
  dict set chain_clock $chain $clock
}

set flops_by_clock [dict create]
foreach inst [insts_of_master SDFH*] {
  set clock [clock_root $inst]
  lassign [inst_center $inst] x y
  dict lappend flops_by_clock $clock [list $x $y $inst]
}
dict for {clock flops} $flops_by_clock {
  if {$clock ni [dict values $chain_clock]} {
    error "scan: [llength $flops] scan flops on $clock, which no chain in SCAN_CHAINS takes"
  }
}

# BANDS
# A clock's flops are cut into bands of equal count from south to north, one band for each of its
# chains, and the chains take the bands in the order of their scan_in pins. Within its band a chain
# runs away from its pins along the upper half and returns along the lower half.
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
dict for {clock flops} $flops_by_clock {
  set chains {}
  dict for {chain chain_clock_name} $chain_clock {
    if {$chain_clock_name eq $clock} {
      set scan_in [$block findBTerm "scan_in\[$chain\]"]
      set scan_out [$block findBTerm "scan_out\[$chain\]"]
      if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
        error "scan: chain $chain has no scan_in\[$chain\] or scan_out\[$chain\] port"
      }
      lappend chains [list $chain [lindex [port_point $scan_in] 1]]
    }
  }
  set chains [lsort -integer -index 1 $chains]
  set flops [lsort -integer -index 1 $flops]
  set count [llength $flops]
  set bands [llength $chains]

  for {set band 0} {$band < $bands} {incr band} {
    set chain [lindex $chains $band 0]
    set first [expr {$band * $count / $bands}]
    set last [expr {($band + 1) * $count / $bands - 1}]
    set members [lrange $flops $first $last]
    set middle [expr {[llength $members] / 2}]
    set lower [lrange $members 0 [expr {$middle - 1}]]
    set upper [lrange $members $middle end]

    set scan_in [$block findBTerm "scan_in\[$chain\]"]
    set scan_out [$block findBTerm "scan_out\[$chain\]"]
    set start [port_point $scan_in]
    if {[lindex $start 0] < ([$die xMin] + [$die xMax]) / 2} {
      set order [concat [lsort -integer -index 0 $upper] [lsort -integer -decreasing -index 0 $lower]]
    } else {
      set order [concat [lsort -integer -decreasing -index 0 $upper] [lsort -integer -index 0 $lower]]
    }

    # Input side: scan_in through a port buffer to the first SI
    set port_net [$scan_in getNet]
    set net [new_net "scan_in_${chain}_buffered"]
    add_buffer "scan_in_${chain}_buffer" $port_net $net $start

    foreach entry $order {
      set inst [lindex $entry 2]
      set serial [iterm_of $inst SI]
      if {[$serial getNet] ne "NULL"} {
        $serial disconnect
      }
      $serial connect $net
      set output [iterm_of $inst QN]
      set net [$output getNet]
      if {$net eq "NULL"} {
        set net [new_net "[$inst getName]_scan_qn"]
        $output connect $net
      }
    }

    # Output side: the last QN through a port buffer to scan_out, in place of the RTL's tie
    set port_net [$scan_out getNet]
    set driver [net_driver $port_net]
    set feed ""
    if {$driver ne "NULL"} {
      set driver_inst [$driver getInst]
      set driver_master [[$driver_inst getMaster] getName]
      if {[string match TIE* $driver_master]} {
        set constant $port_net
        set port_net [new_net "scan_out_${chain}_port"]
        $scan_out connect $port_net
        release_constant $constant
      } elseif {[string match BUF* $driver_master]} {
        set feed [iterm_of $driver_inst A]
      } else {
        error "scan: scan_out\[$chain\] is driven by $driver_master, not a tie or a buffer"
      }
    }
    if {$feed ne ""} {
      set constant [$feed getNet]
      $feed disconnect
      release_constant $constant
      $feed connect $net
    } else {
      add_buffer "scan_out_${chain}_buffer" $net $port_net [port_point $scan_out]
    }

    set head [lindex $order 0 2]
    set tail [lindex $order end 2]
    puts $report [format "chain %2d  clock %-8s  %5d flops  %s ... %s" $chain $clock [llength $order] [$head getName] [$tail getName]]
    puts [format "scan: chain %d on %s, %d flops" $chain $clock [llength $order]]
  }
}
close $report
