source $::env(FLOW_COMMON)/scan_swap.tcl
source $::env(TOP_FLOW)/scan_enable.tcl

# ALARM
# The droop alarm stays one wire from the sensor's pin to its port, with no buffer, because the
# chip takes it as an analog signal. The scan swap above reconnects its synchronizer first.
[[[ord::get_db_block] findBTerm ts_alarm] getNet] setDoNotTouch 1
