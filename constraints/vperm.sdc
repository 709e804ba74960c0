source /opt/signoff/sdc.tcl

# Sign-off sets SIGNOFF_MODE. The flow leaves scan_en free, so that shift paths get hold repair.
set mode flow
if {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
}

# CLOCKS
set clk_period 1000
set rp_clk_period 4000
if {$mode eq "shift"} {
    set clk_period 10000
    set rp_clk_period 10000
}

create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -hold 8 [get_clocks clk]
set_clock_uncertainty -setup 30 [get_clocks clk]

create_clock -name rp_clk -period $rp_clk_period [get_ports rp_clk]
set_clock_uncertainty -hold 8 [get_clocks rp_clk]
set_clock_uncertainty -setup 30 [get_clocks rp_clk]

# OCV
set_timing_derate -early 0.95
set_timing_derate -late 1.05

# MODES
# Functional mode holds the scan enable low, so the scan muxes pass functional data only.
if {$mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}
# Shift mode holds the scan enable high, so every chain is one shift register.
if {$mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# DRIVERS AND LOADS
# Timing views are written without the driver (env LG_VIEWS, as in the partition), because
# write_timing_model would count it into every arc.
if {![info exists ::env(LG_VIEWS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# WEST EDGE
set clk_outside [at_mean_arrival clk]

set operand_in [get_ports {op_valid op_data[*]}]
set_input_delay {*}$clk_outside -max 400 $operand_in
set_input_delay {*}$clk_outside -min 0 $operand_in
set_output_delay {*}$clk_outside -max 400 [get_ports op_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports op_ready]

set index_in [get_ports {ix_valid ix_index[*] ix_mask[*]}]
set_input_delay {*}$clk_outside -max 450 $index_in
set_input_delay {*}$clk_outside -min 0 $index_in
set_output_delay {*}$clk_outside -max 450 [get_ports ix_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports ix_ready]

set uop_in [get_ports {uop_valid uop_data[*]}]
set_input_delay {*}$clk_outside -max 500 $uop_in
set_input_delay {*}$clk_outside -min 0 $uop_in
set_output_delay {*}$clk_outside -max 500 [get_ports uop_ready]
set_output_delay {*}$clk_outside -min 0 [get_ports uop_ready]

# EAST EDGE
set result_out [get_ports {res_valid res_data[*] res_we[*] res_beat[*] res_last}]
set_output_delay {*}$clk_outside -max 400 $result_out
set_output_delay {*}$clk_outside -min 0 $result_out

set reduction_out [get_ports {red_valid red_data[*]}]
set_output_delay {*}$clk_outside -max 550 $reduction_out
set_output_delay {*}$clk_outside -min 0 $reduction_out

# REGISTER PORT
set rp_clk_outside [at_mean_arrival rp_clk]

set register_in [get_ports {rp_req rp_we rp_addr[*] rp_wdata[*]}]
set_input_delay {*}$rp_clk_outside -max 2000 $register_in
set_input_delay {*}$rp_clk_outside -min 0 $register_in
set register_out [get_ports {rp_ack rp_rdata[*]}]
set_output_delay {*}$rp_clk_outside -max 2000 $register_out
set_output_delay {*}$rp_clk_outside -min 0 $register_out

# SCAN
# Chains 0 to 35 shift on clk and chain 36 on rp_clk. Scan ports get 40% of their clock's period.
set clk_scan_in [get_ports scan_en]
set clk_scan_out {}
for {set chain 0} {$chain < 36} {incr chain} {
    lappend clk_scan_in [get_ports "scan_in\[$chain\]"]
    lappend clk_scan_out [get_ports "scan_out\[$chain\]"]
}
set_input_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_scan_in
set_input_delay {*}$clk_outside -min 0 $clk_scan_in
set_output_delay {*}$clk_outside -max [expr {0.4 * $clk_period}] $clk_scan_out
set_output_delay {*}$clk_outside -min 0 $clk_scan_out

set_input_delay {*}$rp_clk_outside -max [expr {0.4 * $rp_clk_period}] [get_ports {scan_in[36]}]
set_input_delay {*}$rp_clk_outside -min 0 [get_ports {scan_in[36]}]
set_output_delay {*}$rp_clk_outside -max [expr {0.4 * $rp_clk_period}] [get_ports {scan_out[36]}]
set_output_delay {*}$rp_clk_outside -min 0 [get_ports {scan_out[36]}]

# RESETS
# Both resets are asynchronous at the port and meet a two-flop synchronizer at the west end of the
# spine. The input delay only makes each port a start point. The bound keeps the wire to the
# first stage short, and the hold check is void there. The input delay names the clock without a
# reference pin, because -ignore_clock_latency does not take the reference pin's arrival out of
# the bound, which then failed by the tree's insertion delay.
set_input_delay -clock clk 0 [get_ports rst_n]
set_max_delay 500 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_input_delay -clock rp_clk 0 [get_ports rp_rst_n]
set_max_delay 2000 -ignore_clock_latency -from [get_ports rp_rst_n]
set_false_path -hold -from [get_ports rp_rst_n]

# CROSSINGS BETWEEN CLK AND RP_CLK
# The register port crosses by a request and acknowledge handshake with two-flop synchronizers.
# Address, write flag and data are held while the request is pending, so one clk period bounds
# every crossing path and no hold check applies to them.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks rp_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks rp_clk] -to [get_clocks clk]
# The acknowledge and the read data return the same way, and the read data are held until the
# next access.
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks rp_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks rp_clk]

# SENSOR
set sensor [get_full_name [get_cells -hierarchical -filter "ref_name == vperm_ts"]]
set alarm [get_pins $sensor/alarm]

# The droop alarm leaves the sensor with no clock. Its wire to the block pin must stay under
# 200 ps, because the chip's clock stretcher acts on it within a cycle. The output delay only
# makes the port an end point, and the bound replaces its clocked check.
set_output_delay {*}$clk_outside 0 [get_ports ts_alarm]
set_max_delay 200 -from $alarm -to [get_ports ts_alarm]
# The alarm also enters a two-flop synchronizer on rp_clk for the TS_DATA register.
set_max_delay 1000 -ignore_clock_latency -from $alarm
set_false_path -hold -from $alarm
