source $::env(FLOW_COMMON)/scan_stitch.tcl
source $::env(FLOW_COMMON)/supplies.tcl
