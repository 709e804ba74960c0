source $::env(FLOW_COMMON)/query.tcl

# The SI pin reached from a net, directly or through buffers
proc scan_input_below {net {depth 0}} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
      return $iterm
    }
  }
  if {$depth >= 8} {
    return NULL
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[iterm_of $inst Y] getNet]
    if {$output ne "NULL" && [set found [scan_input_below $output [expr {$depth + 1}]]] ne "NULL"} {
      return $found
    }
  }
  return NULL
}

proc reaches {net target {depth 0}} {
  foreach iterm [$net getITerms] {
    if {$iterm eq $target} {
      return 1
    }
  }
  if {$depth >= 8} {
    return 0
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set output [[iterm_of $inst Y] getNet]
      if {$output ne "NULL" && [reaches $output $target [expr {$depth + 1}]]} {
        return 1
      }
    }
  }
  return 0
}

# Buffers below a net that drive nothing any more, with their nets
proc remove_idle_buffers {net} {
  set removed 0
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    set output [[iterm_of $inst Y] getNet]
    if {$output ne "NULL"} {
      incr removed [remove_idle_buffers $output]
      if {[llength [$output getITerms]] > 1 || [llength [$output getBTerms]] > 0} {
        continue
      }
      odb::dbNet_destroy $output
    }
    odb::dbInst_destroy $inst
    incr removed
  }
  return $removed
}

# REORDER BY CLOCK LEAF
# As in the partition, each chain keeps its flops, ends and length, and its flops are regrouped by
# leaf net, so that a chain changes leaf only between groups. At the top, placement repair has
# buffered some scan paths already, and the fanout trees hold others. The walk passes through
# buffers, each SI joins the previous flop's QN net directly, and buffers left without loads are
# removed.
set block [ord::get_db_block]
set report [open $::env(REPORTS_DIR)/scan_chains_tree.txt w]
set removed 0
foreach entry $::env(SCAN_CHAINS) {
  set chain [lindex [split $entry :] 0]
  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  set head ""
  foreach iterm [[$scan_in getNet] getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
      set head [[iterm_of $inst Y] getNet]
    }
  }
  if {$head eq ""} {
    error "scan: chain $chain does not start at a buffer from [$scan_in getName]"
  }
  set tail [iterm_of [[net_driver [$scan_out getNet]] getInst] A]

  set flops {}
  set net $head
  while {[set serial [scan_input_below $net]] ne "NULL"} {
    set inst [$serial getInst]
    lappend flops $inst
    set net [[iterm_of $inst QN] getNet]
    if {[llength $flops] > 100000} {
      error "scan: chain $chain loops"
    }
  }
  if {![reaches $net $tail]} {
    error "scan: chain $chain stops at [$net getName] after [llength $flops] flops, not at the buffer of [$scan_out getName]"
  }

  set leaves [dict create]
  set before 0
  set previous ""
  foreach inst $flops {
    set leaf [[iterm_of $inst CLK] getNet]
    dict lappend leaves [$leaf getName] $inst
    if {$previous ne "" && $leaf ne $previous} {
      incr before
    }
    set previous $leaf
  }
  set order [concat {*}[dict values $leaves]]

  set old_nets [list $head]
  foreach inst $order {
    lappend old_nets [[iterm_of $inst QN] getNet]
    [iterm_of $inst SI] disconnect
  }
  $tail disconnect
  set net $head
  foreach inst $order {
    [iterm_of $inst SI] connect $net
    set net [[iterm_of $inst QN] getNet]
  }
  $tail connect $net
  foreach old $old_nets {
    incr removed [remove_idle_buffers $old]
  }

  set line [format "chain %2d  %5d flops  %3d leaves  leaf changes %4d before, %3d after" \
    $chain [llength $order] [dict size $leaves] $before [expr {[dict size $leaves] - 1}]]
  puts "scan: $line"
  puts $report $line
}
puts $report "buffers left without loads and removed: $removed"
close $report
