source [file dirname [info script]]/sta_setup.tcl
set from [get_cells $::env(FROM_CELLS)]
report_checks -path_delay max -from $from -fields {fanout} -digits 3
