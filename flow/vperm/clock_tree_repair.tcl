source $::env(SCRIPTS_DIR)/load.tcl
erase_non_stage_variables cts
load_design 4_1_cts.odb 4_cts.sdc
source $::env(FLOW_COMMON)/query.tcl

# OPEN CLOCK GATES
# The tree builder left the clock pin of one of the 35 clock gates unconnected, and its 360
# registers unclocked. Such a gate is hung on the tree net of the nearest clock gate, which sits
# at the same depth of the tree.
set gates [insts_of_master ICG*]
foreach gate $gates {
    set pin [iterm_of $gate CLK]
    if {[$pin getNet] ne "NULL"} {
        continue
    }
    lassign [inst_center $gate] x y
    set nearest NULL
    set best 0
    foreach other $gates {
        set net [[iterm_of $other CLK] getNet]
        if {$net eq "NULL"} {
            continue
        }
        lassign [inst_center $other] other_x other_y
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$nearest eq "NULL" || $distance < $best} {
            set nearest $net
            set best $distance
        }
    }
    $pin connect $nearest
    utl::warn FLW 932 "Clock gate [$gate getName] had an open clock pin, now on [$nearest getName]."
}

# SCAN CHAINS
source $::env(TOP_FLOW)/scan_regroup.tcl

# CONSTRAINTS AFTER THE TREE
# The port delays count from the registers' mean clock arrival, which at_mean_arrival finds only
# once the tree is built, so the SDC is read again. The flow has unset SDC_FILE by now. The SDC
# takes its mode from SIGNOFF_MODE, and the SDC written here carries the mode into routing.
set ::clock_tree_built 1
set ::env(SIGNOFF_MODE) $::env(TOP_REPAIR_MODE)
read_sdc $::env(TOP_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# PARTITION BALANCE AND STRAY SINKS
# The four partitions' clk pins are brought to one arrival, and registers far from their leaf
# buffer move to a nearer leaf of their own tree, before hold is repaired, so that the repair
# sees the tree that is routed. The routed ECO runs both steps again on the extracted wires.
set block [ord::get_db_block]
source $::env(TOP_FLOW)/partition_clock_balance.tcl
partition_clock_balance::run $block
source $::env(FLOW_COMMON)/clock_strays.tcl
clock_strays::run $block $::env(TOP_CTS_STRAY_UM)
detailed_placement
estimate_parasitics -placement

# BALANCE
# With the partitions' internal latency from their views, the skew between a partition's
# registers and the spine's shows whether the tree hung the partitions where it should. Each
# corner is reported alone, because with both loaded the latency report gives the fast corner's
# earliest register against the slow corner's latest.
set report [file join $::env(REPORTS_DIR) 4_clock_balance.rpt]
set file [open $report w]
close $file
foreach scene {slow fast} {
  tee -append -file $report "report_clock_latency -clocks clk -scenes $scene -include_internal_latency -digits 1"
  tee -append -file $report "report_clock_skew -setup -scenes $scene -include_internal_latency -digits 1"
  tee -append -file $report "report_clock_skew -hold -scenes $scene -include_internal_latency -digits 1"
}
set file [open $report a]
foreach inst [block_insts] {
    set pin [get_pins [$inst getName]/clk]
    puts $file [format "%s/clk arrival %.1f ps rise, %.1f ps fall" [$inst getName] \
        [get_property $pin arrival_max_rise] [get_property $pin arrival_max_fall]]
}
close $file

# REPAIR
# Setup repair is bounded by TOP_SETUP_MOVES, because the worst paths are the RTL's. Hold is
# repaired in full at both corners unless TOP_HOLD_REPAIR is 0.
set_dont_use $::env(DONT_USE_CELLS)
if {$::env(TOP_SETUP_MOVES) > 0} {
    repair_timing_helper -setup -max_iterations $::env(TOP_SETUP_MOVES)
}
if {$::env(TOP_HOLD_REPAIR)} {
    repair_timing_helper -hold
}
detailed_placement
optimize_mirroring
utl::info FLW 931 "Placement violations after repair: [check_placement -verbose]."
source $::env(FLOW_COMMON)/supplies.tcl

estimate_parasitics -placement
tee -append -file $report {report_worst_slack -max -digits 1}
tee -append -file $report {report_tns -digits 1}
tee -append -file $report {report_worst_slack -min -digits 1}
tee -append -file $report {report_tns -min -digits 1}
set file [open $report a]
puts $file "setup violations [sta::endpoint_violation_count max], hold violations [sta::endpoint_violation_count min]"
close $file
tee -append -file $report {report_design_area}

orfs_write_db $::env(RESULTS_DIR)/4_cts.odb
orfs_write_sdc $::env(RESULTS_DIR)/4_cts.sdc
