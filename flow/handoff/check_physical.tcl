source [file dirname [info script]]/kit.tcl

set out $::env(HANDOFF_OUT)
set level $::env(HANDOFF_LEVEL)
set dir $out/$level

proc fail {reason} {
  puts "FAIL  hand-off physical netlist $::level: $reason"
  exit 1
}

# MASTERS
# The top's partitions and sensor are placed by their hand-off LEF.
foreach file $kit_lef {
  read_lef $file
}
if {$level eq "vperm"} {
  read_lef $out/vperm_lg/vperm_lg.lef
  read_lef $out/vperm_ts/vperm_ts.lef
}

# NETLIST
read_verilog $dir/${level}_physical.v
link_design $level
set block [ord::get_db_block]
set physical 0
foreach inst [$block getInsts] {
  if {[regexp {^(FILLER|TAPCELL|DECAP)} [[$inst getMaster] getName]]} {
    incr physical
  }
}
if {$physical == 0} {
  fail "no fill, tap or decap cells"
}
set supplies {}
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL" || [llength [$net getITerms]] == 0} {
    fail "no cell is connected to $name"
  }
  lappend supplies "$name [llength [$net getITerms]] pins"
}
puts "hand-off physical netlist $level: [llength [$block getInsts]] instances, $physical fill, tap and decap cells, [join $supplies {, }]: read back"
