source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/$::env(TIMING_ODB)
read_sdc $::env(RESULTS_DIR)/$::env(TIMING_SDC)
source $::env(LAYER_PARASITICS_FILE)
set parasitics [expr {[info exists ::env(TIMING_PARASITICS)] ? $::env(TIMING_PARASITICS) : "placement"}]
switch $parasitics {
  placement { estimate_parasitics -placement }
  global_routing { estimate_parasitics -global_routing }
  default { error "timing report: parasitics $parasitics unknown" }
}
set clock [expr {[llength [all_clocks]] && [get_property [lindex [all_clocks] 0] is_propagated] ? "propagated" : "ideal"}]

# Register and port names without bit indices, so one bus or array is one line
proc family {name} {
  regsub -all {\[[0-9]+\]} $name {[]} name
  regsub {\$_[A-Z0-9_]+} $name {} name
  regsub {/[A-Z]+$} $name {} name
  return $name
}

# Worst slack and endpoint count of each failing family, and the totals
proc failing_families {} {
  set families [dict create]
  set endpoints 0
  foreach path [find_timing_paths -path_delay max -group_path_count 50000 -endpoint_path_count 1 -slack_max 0 -corner slow] {
    set key "[family [get_full_name [get_property $path startpoint]]] -> [family [get_full_name [get_property $path endpoint]]]"
    set slack [get_property $path slack]
    incr endpoints
    if {[dict exists $families $key]} {
      lassign [dict get $families $key] worst count
      dict set families $key [list [expr {min($worst, $slack)}] [incr count]]
    } else {
      dict set families $key [list $slack 1]
    }
  }
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  return [list $worst $total $endpoints $families]
}

# MODES
# The flow leaves scan_en free, so that the shift paths get hold repair, and then times shift
# paths at the functional clock. Sign-off's func mode holds scan_en low, as the SDC does for
# that mode, and its figure is the one that counts.
lassign [failing_families] flow_worst flow_total flow_endpoints flow_families
set scan_enable [get_ports -quiet scan_en]
if {[llength $scan_enable] != 1} {
  error "timing report: no scan_en port to hold for the func mode"
}
set_case_analysis 0 $scan_enable
lassign [failing_families] func_worst func_total func_endpoints func_families

set report [open $::env(REPORTS_DIR)/$::env(TIMING_REPORT) w]
puts $report "[file tail $::env(TIMING_ODB)], slow corner, [string map {_ " "} $parasitics] parasitics, $clock clock"
puts $report [format "func (scan_en low, as sign-off): WNS %.0f ps, TNS %.0f ps, %d failing endpoints" $func_worst $func_total $func_endpoints]
puts $report [format "flow (scan_en free):             WNS %.0f ps, TNS %.0f ps, %d failing endpoints" $flow_worst $flow_total $flow_endpoints]

# FAILING PATHS BY FAMILY
# Families fail in func, in the flow's mode, or in both. A dash marks a mode where they pass.
set rows {}
foreach key [lsort -unique [concat [dict keys $func_families] [dict keys $flow_families]]] {
  set func_cells {- -}
  set flow_cells {- -}
  set order 0.0
  if {[dict exists $func_families $key]} {
    lassign [dict get $func_families $key] slack count
    set func_cells [list [format %.0f $slack] $count]
    set order $slack
  }
  if {[dict exists $flow_families $key]} {
    lassign [dict get $flow_families $key] slack count
    set flow_cells [list [format %.0f $slack] $count]
    if {![dict exists $func_families $key]} {
      set order [expr {1e6 + $slack}]
    }
  }
  lappend rows [list $order {*}$func_cells {*}$flow_cells $key]
}
puts $report "\n    func slack ps  endpoints    flow slack ps  endpoints  start -> end"
foreach row [lsort -real -index 0 $rows] {
  puts $report [format "%17s  %9s  %15s  %9s  %s" {*}[lrange $row 1 end]]
}
puts $report "\nWorst paths in func"
close $report

report_checks -path_delay max -group_path_count 3 -fields {fanout} -corner slow -digits 0 >> $::env(REPORTS_DIR)/$::env(TIMING_REPORT)
