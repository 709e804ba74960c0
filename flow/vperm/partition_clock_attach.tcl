source $::env(FLOW_COMMON)/query.tcl

if {![info exists ::partition_clock_pins]} {
  error "clock: partition_clock_detach.tcl did not run before the tree"
}

# Registers clocked from a net through buffers, inverters and clock gates
proc clock_registers {net} {
  set found {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|ICG)} $master]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend queue [$output getNet]
          }
        }
      } elseif {[string match *DF* $master] && [[$iterm getMTerm] getName] eq "CLK"} {
        lappend found $inst
      }
    }
  }
  return $found
}

proc mean_arrival {pins} {
  set total 0.0
  foreach pin $pins {
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$total / [llength $pins]}]
}

proc partition_pins {} {
  return [lmap iterm $::partition_clock_pins {get_pins "[[$iterm getInst] getName]/clk"}]
}

set block [ord::get_db_block]
set root [[$block findBTerm clk] getNet]
set tree_master [[ord::get_db] findMaster [lindex $::env(CTS_BUF_LIST) 0]]
set delay_cell BUFx4_ASAP7_75t_L
set core [$block getCoreArea]
set entry_x [expr {[$core xMin] + [dbu 1.0]}]
set port_box [[lindex [[$block findBTerm clk] getBPins] 0] getBBox]
set entry_y [$port_box yMin]

# PARTITION BRANCH
# One buffer beside the clk port and one at each partition's clk pin; the resizer buffers the
# long wires to the outer partitions.
set branch [odb::dbNet_create $block clknet_partitions]
$branch setSigType CLOCK
set branch_root [odb::dbInst_create $block $tree_master clkbuf_partitions]
[iterm_of $branch_root A] connect $root
[iterm_of $branch_root Y] connect $branch
$branch_root setLocation $entry_x $entry_y
$branch_root setPlacementStatus PLACED
foreach iterm $::partition_clock_pins {
  set name [[$iterm getInst] getName]
  set buffer [odb::dbInst_create $block $tree_master clkbuf_partition_$name]
  set net [odb::dbNet_create $block clknet_partition_$name]
  $net setSigType CLOCK
  [iterm_of $buffer A] connect $branch
  [iterm_of $buffer Y] connect $net
  $iterm connect $net
  set box [$iterm getBBox]
  $buffer setLocation [expr {max([$core xMin], [$box xMin])}] [$box yMin]
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
repair_clock_nets
detailed_placement
estimate_parasitics -placement

# Pin properties are read only after a full timing update.
sta::worst_slack -max
set spine_pins [lmap inst [clock_registers $root] {get_pins "[$inst getName]/CLK"}]

# SPINE DELAY
# The spine's registers are timed against the partitions' registers, which the tree views place
# between the earliest and the latest clock tree path of the partition. The spine's mean arrival
# is brought to the middle of that range by delay cells at the root of its tree, which every
# spine register shares, so that the delay adds no skew between them.
set lib [lsearch -inline $::env(ADDITIONAL_LIBS) *vperm_lg_slow.lib]
set channel [open $lib]
set text [read $channel]
close $channel
set text [string range $text [string first {pin("clk")} $text] end]
if {![regexp {min_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> earliest] ||
    ![regexp {max_clock_tree_path;.*?cell_rise\(scalar\) \{\s*values\("([0-9.]+)"\)} $text -> latest]} {
  error "clock: no clock tree path on the clk pin of $lib"
}
set inside [expr {($earliest + $latest) / 2.0}]
set spine_loads {}
foreach iterm [$root getITerms] {
  if {[$iterm isInputSignal] && [$iterm getInst] ne $branch_root} {
    lappend spine_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
  }
}
set mean [mean_arrival $spine_pins]
# Buffers and their nets take different names: with one name for both, insert_buffer gave a buffer
# and its net the same numbered name (clkdly_partitions8686 on run top-12), one identifier twice
# in the written Verilog, which the scan shift simulation's compiler rejected.
set step 0.0
set cells 0
while {$cells < 40 && $mean + $step / 2.0 < [mean_arrival [partition_pins]] + $inside} {
  insert_buffer -buffer_cell $delay_cell -load_pins $spine_loads \
    -location [list [microns $entry_x] [microns $entry_y]] -buffer_name clkdly_spine -net_name clkdly_spine_net
  estimate_parasitics -placement
  set step [expr {[mean_arrival $spine_pins] - $mean}]
  set mean [expr {$mean + $step}]
  incr cells
}

# A spine later than the partitions' registers delays the partition branch instead.
set step 0.0
while {$cells < 40 && [mean_arrival [partition_pins]] + $inside + $step / 2.0 < $mean} {
  set before [mean_arrival [partition_pins]]
  insert_buffer -buffer_cell $delay_cell -load_pins [get_pins clkbuf_partitions/A] \
    -location [list [microns $entry_x] [microns $entry_y]] -buffer_name clkdly_partitions -net_name clkdly_partitions_net
  estimate_parasitics -placement
  set step [expr {[mean_arrival [partition_pins]] - $before}]
  incr cells
}
puts [format "clock: spine registers at %.1f ps, partition clk pins at %s ps, partition registers %.1f to %.1f ps behind them" \
  $mean [lmap pin [partition_pins] {format %.1f [get_property $pin arrival_max_rise]}] $earliest $latest]

detailed_placement
estimate_parasitics -placement
