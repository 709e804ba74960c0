source [file join [file dirname [info script]] .. common query.tcl]
source [file join [file dirname [info script]] bumps.tcl]
source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]

# SUPPLIES
# VDDA_TS reaches the sensor alone, from its own bump and straps.
set sensor [lindex [insts_of_master vperm_ts] 0]
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
add_global_connection -net VDDA_TS -inst_pattern [$sensor getName] -pin_pattern {^VDDA_TS$} -power
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS -secondary_power VDDA_TS

# TOP ROWS
# Spine, channels and strips get rails and M5 and M6 straps. The partitions' abstracts block M1
# to M6, so these stop at the partition edges. The M9 straps are the block's supply pins.
# The first M5 strap stands half a pitch in from the west edge. At 0.3 um its via stacks to the
# rails blocked the M4 port pins level with them, and the detailed router left about 650
# violations along that edge (run top-09).
define_pdn_grid -name top -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins -nets {VDD VSS}
add_pdn_stripe -grid top -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 2.7 -nets {VDD VSS}
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513 \
    -nets {VDD VSS}

# M7 STRAPS
# One VDD and VSS pair in each gap between the partitions' spine-facing pin columns, and one in
# each strip. The columns carry the outer partitions' crossings on M7 and stay free.
set lg_master [[ord::get_db] findMaster vperm_lg]
set lg_x [[[lindex [insts_of_master vperm_lg] 0] getBBox] xMin]
set column_x {}
foreach mterm [$lg_master getMTerms] {
    if {![regexp {^(xo_|xi_|sq_|st_)} [$mterm getName]]} continue
    set box [$mterm getBBox]
    if {[$box yMin] <= 100} {
        lappend column_x [expr {$lg_x + ([$box xMin] + [$box xMax]) / 2}]
    }
}
set column_x [lsort -integer $column_x]

set m7_width 544
set m7_pair [expr {3 * $m7_width}]
set column_clearance 2000
set die [$block getDieArea]
set gaps [list [list [$die xMin] $lg_x]]
set previous $lg_x
foreach x $column_x {
    if {$x - $previous > 2 * $column_clearance + $m7_pair} {
        lappend gaps [list [expr {$previous + $column_clearance}] [expr {$x - $column_clearance}]]
    }
    set previous $x
}
set lg_x1 [expr {$lg_x + [$lg_master getWidth]}]
if {$lg_x1 - $previous > 2 * $column_clearance + $m7_pair} {
    lappend gaps [list [expr {$previous + $column_clearance}] $lg_x1]
}
lappend gaps [list $lg_x1 [$die xMax]]

# The partitions' supply pins are M6 straps across their full width, and the abstract draws a
# partition's current at their middle. The gap that holds the sensor's x range also holds that
# middle and no pin column, so it gets a band of pairs at the minimum spacing from the middle
# eastwards, VSS first, and then a pair every 5.4 um to its east end. Without the band each pin
# strap fed its middle over 12 to 14 um of itself, about 37 mV of the 65 mV at floorplan.
set pin_middle 0
foreach mterm [$lg_master getMTerms] {
    if {[$mterm getName] eq "VDD"} {
        set pin_middle [expr {$lg_x + ([[$mterm getBBox] xMin] + [[$mterm getBBox] xMax]) / 2}]
    }
}
set m7_spacing 72
set band_pairs 4
set band_pitch [expr {2 * ($m7_width + $m7_spacing)}]
set gap_pitch 5400
set middle_gap {}
foreach gap $gaps {
    lassign $gap gap_x0 gap_x1
    if {$gap_x0 < $pin_middle && $gap_x1 > $pin_middle} {
        set middle_gap $gap
    }
}
if {$middle_gap eq ""} {
    utl::error FLW 913 "No gap between the pin columns holds the pin straps' middle at [microns $pin_middle] um."
}
set gaps [lsearch -all -inline -not -exact $gaps $middle_gap]

# Stripe offsets give the first stripe's centre. Stripes of one call may stand at the minimum
# spacing, while pdngen keeps stripes of separate calls twice that apart.
set band_x [expr {$pin_middle - ($m7_spacing + $m7_width) / 2}]
add_pdn_stripe -grid top -layer M7 -width [microns $m7_width] -spacing [microns $m7_spacing] \
    -pitch [microns $band_pitch] -offset [microns $band_x] -number_of_straps $band_pairs -nets {VSS VDD}
set east_x [expr {$band_x + $band_pairs * $band_pitch - $m7_width - $m7_spacing + $gap_pitch}]
set east_pairs [expr {([lindex $middle_gap 1] - $m7_pair + $m7_width / 2 - $east_x) / $gap_pitch + 1}]
add_pdn_stripe -grid top -layer M7 -width [microns $m7_width] -spacing [microns $m7_width] \
    -pitch [microns $gap_pitch] -offset [microns $east_x] -number_of_straps $east_pairs -nets {VDD VSS}

foreach gap $gaps {
    lassign $gap gap_x0 gap_x1
    set offset [expr {($gap_x0 + $gap_x1) / 2 - $m7_width}]
    add_pdn_stripe -grid top -layer M7 -width [microns $m7_width] -spacing [microns $m7_width] \
        -pitch [microns [$die dx]] -offset [microns $offset] -number_of_straps 1 -nets {VDD VSS}
}

# M8 AND M9 FROM THE BUMPS
# M8 carries the current across the die, a VDD and VSS pair every 5.4 um. The kit allows M8 and
# M9 at most 2 um wide with 1 um between long edges, so two 1.7 um straps fill the pitch.
set m8_pitch 5400
set m8_width 1700
set m8_spacing 1000
set m8_offset 2000
set sensor_box [$sensor getBBox]
lassign [sensor_bump [$die dx] [$die dy] [$sensor_box xMin] [$sensor_box yMin] \
    [$sensor_box xMax] [$sensor_box yMax]] sensor_x sensor_y
lassign [bump_plan [$die dx] [$die dy] $sensor_x $sensor_y] bumps straps

add_pdn_stripe -grid top -layer M8 -width [microns $m8_width] -spacing [microns $m8_spacing] \
    -pitch [microns $m8_pitch] -offset [microns $m8_offset] -nets {VDD VSS}

# M9 fills each run of bump columns of one net with 2 um straps at a 3 um pitch, so that every
# strap under a pad takes its bump's current (bump_sources). Runs of the two nets stand 2.5 um
# apart, and straps that would come within 1 um of the VDDA_TS strap are left out.
set m9_strap_width 2000
set m9_pitch 3000
set run_spacing 2500
set ts_clearance [expr {$m9_strap_width / 2 + 1000 + $m9_width / 2}]
set runs {}
foreach strap $straps {
    lassign $strap net x
    if {[llength $runs] && [lindex $runs end 0] eq $net} {
        lset runs end 2 $x
    } else {
        lappend runs [list $net $x $x]
    }
}
for {set k 0} {$k < [llength $runs]} {incr k} {
    lassign [lindex $runs $k] net run_x0 run_x1
    if {$k == 0} {
        set low [expr {[$die xMin] + $m9_strap_width}]
    } else {
        set low [expr {($run_x0 + [lindex $runs $k-1 2] + $run_spacing) / 2}]
    }
    if {$k == [llength $runs] - 1} {
        set high [expr {[$die xMax] - $m9_strap_width}]
    } else {
        set high [expr {($run_x1 + [lindex $runs $k+1 1] - $run_spacing) / 2}]
    }
    set count [expr {($high - $low + $m9_pitch - $m9_strap_width) / $m9_pitch}]
    set first [expr {($low + $high - ($count - 1) * $m9_pitch) / 2}]
    set part {}
    for {set i 0} {$i <= $count} {incr i} {
        set x [expr {$first + $i * $m9_pitch}]
        if {$i < $count && abs($x - $sensor_x) >= $ts_clearance} {
            lappend part $x
            continue
        }
        if {[llength $part]} {
            add_pdn_stripe -grid top -layer M9 -width [microns $m9_strap_width] \
                -spacing [microns [expr {$m9_pitch - $m9_strap_width}]] -pitch [microns $m9_pitch] \
                -offset [microns [lindex $part 0]] -number_of_straps [llength $part] -nets $net
        }
        set part {}
    }
}

add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# PARTITIONS
# Their supply pins are M6 straps, which meet the M7 straps above them.
define_pdn_grid -name partitions -macro -cells vperm_lg -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch 0.078

# SENSOR
# The top grid stops at the keep-out, so the sensor's own grid carries all three nets from its
# pins up to M8, where its straps take VDD, VSS and VDDA_TS in turn and the M9 straps above
# reach them. pdngen cuts the top's M8 back from them. The VDDA_TS strap on M9, under its bump,
# is added after the grid.
define_pdn_grid -name sensor -macro -instances [$sensor getName] -voltage_domains CORE \
    -halo [lrepeat 4 [microns $sensor_keepout]] -grid_over_boundary
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.096 -pitch 1.152 -offset 0.5 \
    -nets {VDD VSS VDDA_TS}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.544 -pitch 3.264 -offset 0.5 \
    -nets {VDD VSS VDDA_TS}
add_pdn_stripe -grid sensor -layer M8 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 1.0 \
    -nets {VDD VSS VDDA_TS}
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8} -cut_pitch 0.078
