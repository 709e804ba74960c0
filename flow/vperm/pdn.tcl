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

# Stripe offsets give the first stripe's centre.
foreach gap $gaps {
    lassign $gap gap_x0 gap_x1
    set offset [expr {($gap_x0 + $gap_x1) / 2 - $m7_width}]
    add_pdn_stripe -grid top -layer M7 -width [microns $m7_width] -spacing [microns $m7_width] \
        -pitch [microns [$die dx]] -offset [microns $offset] -number_of_straps 1 -nets {VDD VSS}
}

# M8 AND M9 FROM THE BUMPS
# M9 straps follow the bump columns, and M8 ties them across the die every 10.8 um.
set m8_pitch 10800
set m8_width 1600
set m8_offset 2000
set sensor_box [$sensor getBBox]

# The sensor's own M8 straps continue this pattern (SENSOR below), so all three must fit in its
# height. Where they would not, the pattern starts 2 um above the sensor's south edge instead.
set m8_sensor_span [expr {5 * $m8_width}]
if {($m8_offset - [$sensor_box yMin]) % $m8_pitch + $m8_sensor_span > [$sensor_box getDY]} {
    set m8_offset [expr {([$sensor_box yMin] + 2000) % $m8_pitch}]
}
lassign [sensor_bump [$die dx] [$die dy] [$sensor_box xMin] [$sensor_box yMin] \
    [$sensor_box xMax] [$sensor_box yMax]] sensor_x sensor_y
lassign [bump_plan [$die dx] [$die dy] $sensor_x $sensor_y] bumps straps

add_pdn_stripe -grid top -layer M8 -width [microns $m8_width] -spacing [microns $m8_width] \
    -pitch [microns $m8_pitch] -offset [microns $m8_offset] -nets {VDD VSS}
foreach strap $straps {
    lassign $strap net x
    add_pdn_stripe -grid top -layer M9 -width [microns $m9_width] -pitch [microns [$die dx]] \
        -offset [microns $x] -number_of_straps 1 -nets $net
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
# pins up to M8. There its M8 straps continue the top's VDD and VSS pattern, with VDDA_TS in the
# free third of each pitch. The VDDA_TS strap on M9, under its bump, is added after the grid.
set m8_sensor_offset [expr {($m8_offset - [$sensor_box yMin]) % $m8_pitch}]
define_pdn_grid -name sensor -macro -instances [$sensor getName] -voltage_domains CORE \
    -halo [lrepeat 4 [microns $sensor_keepout]] -grid_over_boundary
add_pdn_stripe -grid sensor -layer M6 -width 0.288 -spacing 0.096 -pitch 1.152 -offset 0.5 \
    -nets {VDD VSS VDDA_TS}
add_pdn_stripe -grid sensor -layer M7 -width 0.544 -spacing 0.544 -pitch 3.264 -offset 0.5 \
    -nets {VDD VSS VDDA_TS}
add_pdn_stripe -grid sensor -layer M8 -width [microns $m8_width] -spacing [microns $m8_width] \
    -pitch [microns $m8_pitch] -offset [microns $m8_sensor_offset] -nets {VDD VSS VDDA_TS}
add_pdn_connect -grid sensor -layers {M5 M6}
add_pdn_connect -grid sensor -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sensor -layers {M7 M8} -cut_pitch 0.078
