source $::env(FLOW_COMMON)/query.tcl

# PARTITION CLOCK PINS
# With the partitions on the clock net, the tree builder balanced every branch of the spine against
# their insertion delay by delay buffers on that branch alone, so that registers under different
# clock gates shared only the first few cells of their clock path. The partitions' clk pins leave
# the net here and get a branch of their own once the spine's tree is built
# (partition_clock_attach.tcl).
set ::partition_clock_pins {}
foreach inst [block_insts] {
  if {[[$inst getMaster] getName] ne "vperm_lg"} {
    continue
  }
  set iterm [iterm_of $inst clk]
  lappend ::partition_clock_pins $iterm
  $iterm disconnect
}
puts "clock: [llength $::partition_clock_pins] partition clk pins held off the tree"
