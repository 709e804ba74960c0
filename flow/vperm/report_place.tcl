source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
estimate_parasitics -placement

set report [file join $::env(REPORTS_DIR) place_timing.rpt]
tee -file $report {report_worst_slack -max}
tee -append -file $report {report_tns}
tee -append -file $report {report_worst_slack -min}
foreach group {clk rp_clk {path delay}} {
    tee -append -file $report [list report_checks -path_delay max -path_group $group -group_path_count 30 \
        -format end]
}
tee -append -file $report {report_checks -path_delay max -group_path_count 5 -fields {slew cap fanout} -digits 1}
puts "placed timing written to $report"
