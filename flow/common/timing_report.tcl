source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)
read_sdc $::env(RESULTS_DIR)/$::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
estimate_parasitics -placement

# Register and port names without bit indices, so one bus or array is one line
proc family {name} {
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$_[A-Z0-9_]+} $name {} name
  regsub {/[A-Z]+$} $name {} name
  return $name
}

set report [open $::env(REPORTS_DIR)/$::env(TIMING_REPORT) w]
puts $report "[file tail $::env(TIMING_ODB)], slow corner, placement parasitics, ideal clock"
puts $report [format "WNS %.0f ps, TNS %.0f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]

# FAILING PATHS BY FAMILY
set families [dict create]
foreach path [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 -slack_max 0 -corner slow] {
  set key "[family [get_full_name [get_property $path startpoint]]] -> [family [get_full_name [get_property $path endpoint]]]"
  set slack [get_property $path slack]
  if {[dict exists $families $key]} {
    lassign [dict get $families $key] worst count
    dict set families $key [list [expr {min($worst, $slack)}] [incr count]]
  } else {
    dict set families $key [list $slack 1]
  }
}
set rows {}
dict for {key value} $families {
  lappend rows [list {*}$value $key]
}
puts $report "\nslack ps  endpoints  start -> end"
foreach row [lsort -real -index 0 $rows] {
  puts $report [format "%8.0f  %9d  %s" {*}$row]
}
close $report

report_checks -path_delay max -group_path_count 3 -fields {fanout} -corner slow -digits 0 >> $::env(REPORTS_DIR)/$::env(TIMING_REPORT)
