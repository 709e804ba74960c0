source $::env(FLOW_COMMON)/scan_swap.tcl
source $::env(TOP_FLOW)/scan_enable.tcl
