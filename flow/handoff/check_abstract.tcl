source [file dirname [info script]]/kit.tcl

set out $::env(HANDOFF_OUT)
set level $::env(HANDOFF_LEVEL)
set corner $::env(HANDOFF_CORNER)
set work $::env(HANDOFF_WORK)
set dir $out/$level

proc fail {reason} {
  puts "FAIL  hand-off abstract $::level $::corner: $reason"
  exit 1
}

# VIEWS
# The block's LEF and its Liberty view of one corner, with the kit's buffers for the input driver
read_lef [lindex $kit_lef 0]
read_lef [lindex $kit_lef 1]
read_lef $dir/$level.lef
read_liberty [lsearch -inline -glob [dict get $kit_liberty $corner] *INVBUF_LVT*]
read_liberty $dir/${level}_$corner.lib

# WRAPPER
# One instance of the block, with the ports of its netlist, so that its constraints apply at the
# wrapper's ports unchanged.
set channel [open $dir/$level.v]
set netlist [read $channel]
close $channel
set declarations [regexp -all -inline -line {^\s*(?:input|output|inout)\s+(?:\[\d+:\d+\]\s+)?[A-Za-z_][A-Za-z0-9_]*\s*;} $netlist]
if {![llength $declarations]} {
  fail "no port declarations in $dir/$level.v"
}
set names {}
foreach declaration $declarations {
  regexp {([A-Za-z_][A-Za-z0-9_]*)\s*;} $declaration -> name
  lappend names $name
}
file mkdir $work
set wrapper $work/${level}_wrapper.v
set channel [open $wrapper w]
puts $channel "module ${level}_wrapper ([join $names {, }]);"
foreach declaration $declarations {
  puts $channel "  [string trim $declaration]"
}
puts $channel "  $level u_block ([join [lmap name $names {string cat .$name ( $name )}] {, }]);"
puts $channel "endmodule"
close $channel
read_verilog $wrapper
link_design ${level}_wrapper

# PINS
# Every signal pin of the LEF has a Liberty port, and every Liberty port a LEF pin. The Liberty
# view lists the supplies as plain pins without arcs.
set master [[ord::get_db] findMaster $level]
if {$master eq "NULL"} {
  fail "no macro $level in $dir/$level.lef"
}
set lef_pins {}
set lef_supplies {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] in {POWER GROUND}} {
    lappend lef_supplies [$mterm getName]
  } else {
    lappend lef_pins [$mterm getName]
  }
}
set lib_pins {}
set ports [[get_lib_cells ${level}_$corner/$level] liberty_port_iterator]
while {[$ports has_next]} {
  set port [$ports next]
  if {[$port is_bus] || [$port is_bundle]} {
    set members [$port member_iterator]
    while {[$members has_next]} {
      lappend lib_pins [get_name [$members next]]
    }
    $members finish
  } else {
    lappend lib_pins [get_name $port]
  }
}
$ports finish
set missing_lib [lmap name $lef_pins {expr {$name in $lib_pins ? [continue] : $name}}]
set missing_lef [lmap name $lib_pins {expr {$name in [concat $lef_pins $lef_supplies] ? [continue] : $name}}]
if {[llength $missing_lib]} {
  fail "[llength $missing_lib] LEF pins without a Liberty port, first [lrange $missing_lib 0 4]"
}
if {[llength $missing_lef]} {
  fail "[llength $missing_lef] Liberty ports without a LEF pin, first [lrange $missing_lef 0 4]"
}
puts "$level $corner: [llength $lef_pins] signal pins in LEF and Liberty"

# CONSTRAINTS
# The block's func SDC at its ports, one command a line: reference pins and commands on inner
# pins or cells name objects that the abstract does not have.
set channel [open $dir/${level}_func.sdc]
set constraints [read $channel]
close $channel
regsub -all {\\\n\s*} $constraints { } constraints
set boundary $work/${level}_boundary.sdc
set channel [open $boundary w]
foreach line [split $constraints \n] {
  regsub {\s-reference_pin \[get_pins \{[^\}]*\}\]} $line {} line
  if {[regexp {get_pins|get_cells|get_nets|get_lib_cells|^current_design} $line]} {
    continue
  }
  puts $channel $line
}
close $channel
read_sdc $boundary

# PATHS
foreach {delay check} {max setup min hold} {
  set paths [find_timing_paths -path_delay $delay -group_path_count 1]
  if {![llength $paths]} {
    fail "no $check path through the Liberty view"
  }
  puts [format "%s %s: worst %s slack %.1f ps at the ports" $level $corner $check [sta::time_sta_ui [[lindex $paths 0] slack]]]
}
report_checks -path_delay min_max -format end
puts "hand-off abstract $level $corner: read back"
