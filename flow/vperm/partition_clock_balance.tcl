# PARTITION CLOCK BALANCE
# The partition branch (partition_clock_attach.tcl) gives each partition its own buffer at its clk
# pin behind one buffer at the clk port, and the outer partitions' wires are 80 to 90 um longer.
# On the routed and extracted top of run top-14 the four clk pins were reached at 127.2, 106.9,
# 94.2 and 113.4 ps at the fast corner (u_lg0 to u_lg3), and the hold misses of the top's inputs
# into u_lg0 came from the 33 ps between u_lg0 and u_lg2; flat timing at the fast corner found
# u_lg2 meeting hold both ways (inbound +4.6 ps, outbound +15.2 ps). Delay cells between each
# earlier partition's buffer and its clk pin bring the pin to the latest one, and delay cells in
# front of the spine's tree delay the spine by the latest pin's lead over the earliest one, so
# that each partition stands to the spine as the earliest one stood. Arrivals are read at the
# fast corner, where hold binds; the spine's shift is measured at the first pin of its tree.
# The cells go on the short nets at the ends of the branch: a changed net is timed from the
# placement until it is routed again, and on the long net to u_lg0 that estimate read 21 ps less
# than the extracted wire.

source $::env(FLOW_COMMON)/query.tcl

namespace eval partition_clock_balance {
  variable delay_cell BUFx4_ASAP7_75t_L
  variable most_cells 12
  # A delay cell's step at the fast corner, before one has been measured: 21.5 ps on the placed
  # top of run top-18. A pin is delayed only while it lies more than half a step early.
  variable first_step 20.0
}

proc partition_clock_balance::fast_arrival {pin} {
  sta::worst_slack -min
  return [get_property $pin arrival_min_rise]
}

# One delay cell in front of the load pins, placed at the given instance
proc partition_clock_balance::delay {block loads beside name} {
  variable delay_cell
  set location [$beside getLocation]
  insert_buffer -buffer_cell $delay_cell -load_pins $loads \
    -location [list [microns [lindex $location 0]] [microns [lindex $location 1]]] \
    -buffer_name $name -net_name ${name}_net
}

proc partition_clock_balance::run {block} {
  variable most_cells
  set partitions {}
  foreach inst [block_insts] {
    if {[[$inst getMaster] getName] eq "vperm_lg"} {
      lappend partitions [$inst getName]
    }
  }
  if {[llength $partitions] != 4} {
    error "partition_clock_balance: [llength $partitions] partitions, not 4"
  }
  set root [[$block findBTerm clk] getNet]

  # The partition branch's first cell on the root net; every other load of the root net leads
  # to the spine's tree.
  set branch [$block findInst clkbuf_partitions]
  if {$branch eq "NULL"} {
    error "partition_clock_balance: no clkbuf_partitions"
  }
  set entry $branch
  while {[[iterm_of $entry A] getNet] ne $root} {
    set entry [[[[iterm_of $entry A] getNet] getFirstOutput] getInst]
    if {$entry eq "NULL"} {
      error "partition_clock_balance: the partition branch does not reach the clk port"
    }
  }
  set spine_loads {}
  foreach iterm [$root getITerms] {
    if {[$iterm isInputSignal] && [$iterm getInst] ne $entry} {
      lappend spine_loads [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"]
    }
  }
  if {[llength $spine_loads] != 1} {
    error "partition_clock_balance: [llength $spine_loads] spine loads on the clk port's net, not 1"
  }
  set spine_pin [lindex $spine_loads 0]
  set spine_inst [$block findInst [get_full_name [get_cells -of_objects $spine_pin]]]

  set before {}
  foreach name $partitions {
    lappend before [fast_arrival [get_pins $name/clk]]
  }
  set target [tcl::mathfunc::max {*}$before]
  set spine_before [fast_arrival $spine_pin]
  puts [format "clock balance: partition clk pins at %s ps, spine tree at %.1f ps, fast corner, before" \
    [lmap t $before {format %.1f $t}] $spine_before]

  variable first_step
  set cells 0
  foreach name $partitions {
    set buffer [$block findInst clkbuf_partition_$name]
    if {$buffer eq "NULL"} {
      error "partition_clock_balance: no clkbuf_partition_$name"
    }
    set pin [get_pins $name/clk]
    set step $first_step
    set arrival [fast_arrival $pin]
    while {$arrival + $step / 2.0 < $target} {
      if {[incr cells] > $most_cells} {
        error "partition_clock_balance: more than $most_cells delay cells"
      }
      delay $block $pin $buffer clkbal_$name
      set now [fast_arrival $pin]
      set step [expr {$now - $arrival}]
      if {$step <= 0} {
        error "partition_clock_balance: a delay cell in front of $name did not delay its clk pin"
      }
      set arrival $now
    }
  }
  set after [lmap name $partitions {fast_arrival [get_pins $name/clk]}]
  set shift [expr {$target - [tcl::mathfunc::min {*}$before]}]

  set step $first_step
  set arrival $spine_before
  while {$arrival - $spine_before + $step / 2.0 < $shift} {
    if {[incr cells] > $most_cells} {
      error "partition_clock_balance: more than $most_cells delay cells"
    }
    delay $block $spine_pin $spine_inst clkbal_spine
    set now [fast_arrival $spine_pin]
    set step [expr {$now - $arrival}]
    set arrival $now
  }
  puts [format "clock balance: partition clk pins at %s ps, spine tree at %.1f ps (shift %.1f ps), fast corner, %d delay cells" \
    [lmap t $after {format %.1f $t}] $arrival $shift $cells]
  return $cells
}
