source [file dirname [info script]]/kit.tcl

set out $::env(HANDOFF_OUT)
set level $::env(HANDOFF_LEVEL)
set mode $::env(HANDOFF_MODE)
set dir $out/$level

proc fail {reason} {
  puts "FAIL  hand-off timing $::level $::mode: $reason"
  exit 1
}

# LIBRARIES
# The top times each partition copy by the partition's hand-off Liberty and the sensor by its own.
define_corners slow typical fast
foreach corner {slow typical fast} {
  set files [dict get $kit_liberty $corner]
  if {$level eq "vperm"} {
    lappend files $out/vperm_lg/vperm_lg_$corner.lib $out/vperm_ts/[dict get $sensor_liberty $corner]
  }
  foreach file $files {
    read_liberty -corner $corner $file
  }
}

# NETLIST
read_verilog $dir/$level.v
link_design $level
set bare {}
set iterator [sta::leaf_instance_iterator]
while {[$iterator has_next]} {
  set instance [$iterator next]
  if {[$instance liberty_cell] eq "NULL"} {
    lappend bare [get_full_name $instance]
  }
}
$iterator finish
if {[llength $bare]} {
  fail "[llength $bare] cells without a Liberty view, first [lrange $bare 0 4]"
}

# CONSTRAINTS AND PARASITICS
# The kit has one extraction model, so the one SPEF serves every corner and is read once for all
# of them. Read once per corner, the top's SPEF left no setup path of clk.
read_sdc $dir/${level}_$mode.sdc
read_spef $dir/$level.spef

# A driver without extracted wires passes only where nothing loads it (the tree builder's dummy
# loads, unused inputs).
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
if {![regexp {Found (\d+) unannotated drivers} $annotation -> unannotated]} {
  fail "no annotation report: $annotation"
}
set loaded {}
foreach line [split $annotation \n] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name]} {
    continue
  }
  set pin [get_pins -quiet $name]
  if {$pin eq ""} {
    set net [get_nets -quiet $name]
  } else {
    set net [get_nets -quiet -of_objects $pin]
  }
  if {$net ne "" && [llength [get_pins -quiet -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
    lappend loaded $name
  }
}
if {[llength $loaded]} {
  fail "[llength $loaded] loaded drivers without parasitics, first [lrange $loaded 0 4]"
}
puts "$level $mode: $unannotated unannotated drivers, none loaded"

# PATHS
# Every clock has setup and hold paths at every corner.
foreach corner {slow typical fast} {
  foreach clock [all_clocks] {
    set name [get_name $clock]
    foreach {delay check} {max setup min hold} {
      set paths [find_timing_paths -path_delay $delay -corner $corner -path_group $name -group_path_count 1]
      if {![llength $paths]} {
        fail "no $check path of $name at $corner"
      }
      puts [format "%s %s %s: worst %s slack of %s %.1f ps" $level $mode $corner $check $name \
        [sta::time_sta_ui [[lindex $paths 0] slack]]]
    }
  }
}
report_checks -path_delay min_max -corner slow -format end
puts "hand-off timing $level $mode: read back"
