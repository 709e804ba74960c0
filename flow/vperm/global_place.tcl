source $::env(FLOW_COMMON)/scan_stitch.tcl
set ::scan_enable_by_location 1
source $::env(TOP_FLOW)/scan_enable.tcl
source $::env(FLOW_COMMON)/supplies.tcl
