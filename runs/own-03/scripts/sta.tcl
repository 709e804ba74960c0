source [file dirname [info script]]/sta_setup.tcl

# LOOP
# Loop registers are found by name: the slot registers, the waiting flags and any registered
# order that a candidate adds.
set loop_from {}
foreach pattern $::env(LOOP_FROM) {
  set loop_from [concat $loop_from [get_cells -quiet $pattern]]
}
set loop_to {}
foreach pattern $::env(LOOP_TO) {
  set loop_to [concat $loop_to [get_cells -quiet $pattern]]
}
puts "LOOP_FROM_CELLS [llength $loop_from]"
puts "LOOP_TO_CELLS [llength $loop_to]"

report_checks -path_delay max -from $loop_from -to $loop_to -fields {fanout slew cap} -digits 3
report_checks -path_delay max -fields {fanout slew cap} -digits 3
report_checks -path_delay max -group_count 12 -endpoint_count 1 -unique_paths_to_endpoint -format end
report_wns -digits 3
report_tns -digits 3

# ORDER REGISTERS
# A candidate that registers the pair order gets paths of its own into u_pick from the lanes'
# refill logic.
set order [get_cells -quiet u_pick.*]
if {[llength $order] > 0} {
  report_checks -path_delay max -to $order -fields {fanout slew cap} -digits 3
}
