source /opt/signoff/sdc.tcl

# MODE
# Sign-off names the mode. The flow times func with scan_en left free, so that the shift paths
# between flops are repaired for hold too.
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} else {
  set mode flow
}

proc inputs_named {pattern} {
  return [get_ports -filter "direction == input" $pattern]
}

proc outputs_named {pattern} {
  return [get_ports -filter "direction == output" $pattern]
}

# CLOCK
# Times are in ps and loads in fF, the units of the kit's Liberty files.
if {$mode eq "shift"} {
  set period 10000
} else {
  set period 1000
}
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 30 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# OCV
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late 1.05 -cell_delay -net_delay
# The banks have only a typical Liberty view, so they are derated by 10%.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_128x64]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_128x64]

# TEST MODES
if {$mode eq "func"} {
  # Functional mode holds scan_en low.
  set_case_analysis 0 [get_ports scan_en]
} elseif {$mode eq "shift"} {
  # Shift mode holds scan_en high, which also opens every clock gate.
  set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Spine and strip buffers drive every input, clk included. Crossings to the spine see the first
# stretch of M7 before the top's repeaters; results see the east strip's port buffer. Timing views
# are written without drivers, because write_timing_model would count a driver into every arc.
if {![info exists ::env(LG_VIEWS)]} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 12 [outputs_named xo_*]
set_load 12 [outputs_named st_*]
set_load 4 [outputs_named res_*]
set_load 4 [outputs_named scan_out*]

set outside [at_mean_arrival clk]

# PORT BUDGETS
# The budgets of the functional ports come from the top's timing through the budget table
# (vperm_lg_budgets.csv), and scripts/budget_table.tcl writes them beside this file. The flow
# reads a copy of this file from its results folder, where lg-synth puts the budgets too.
source [file join [file dirname [info script]] vperm_lg_budgets.sdc]

# TIED PORTS
# lg_id is tied at the top and never toggles. It gets the delay of a tie and a short wire in the
# spine, not a crossing's budget.
set_input_delay {*}$outside -max 200 [get_ports lg_id*]
set_input_delay {*}$outside -min 0 [get_ports lg_id*]

# TEST PORTS
# At speed, scan_en and scan_in get half the cycle, and scan_out leaves from the last flop of its
# chain. In shift mode the top's scan ports take 4 ns of the 10 ns cycle, and the top's wires and
# port buffers 0.5 ns more.
if {$mode eq "shift"} {
  set test_budget 4500
} else {
  set test_budget 500
}
set_input_delay {*}$outside -max $test_budget [get_ports {scan_en scan_in*}]
set_input_delay {*}$outside -min 0 [get_ports {scan_en scan_in*}]
set_output_delay {*}$outside -max $test_budget [outputs_named scan_out*]
set_output_delay {*}$outside -min 0 [outputs_named scan_out*]
