source [file join [file dirname [info script]] .. common query.tcl]
source [file join [file dirname [info script]] bumps.tcl]

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# SENSOR BUMP STRAP
# 16 um of M9 over the sensor, under the VDDA_TS bump, joined to the sensor's VDDA_TS M8 strap
# by the same via that the grid uses between M8 and M9.
set sensor [lindex [insts_of_master vperm_ts] 0]
set sensor_box [$sensor getBBox]
set die [$block getDieArea]
lassign [sensor_bump [$die dx] [$die dy] [$sensor_box xMin] [$sensor_box yMin] \
    [$sensor_box xMax] [$sensor_box yMax]] bump_x bump_y

set m8_via NULL
foreach swire [[$block findNet VDD] getSWires] {
    foreach box [$swire getWires] {
        if {[$box isVia] && [$box getBlockVia] ne "NULL" &&
            [[[$box getBlockVia] getBottomLayer] getName] eq "M8"} {
            set m8_via [$box getBlockVia]
            break
        }
    }
}
if {$m8_via eq "NULL"} {
    utl::error FLW 911 "The grid has no via between M8 and M9 to copy for VDDA_TS."
}

set vdda [$block findNet VDDA_TS]
set strap_x0 [expr {$bump_x - $m9_width / 2}]
set strap_y0 [expr {$bump_y - $pad_length / 2}]
set strap_x1 [expr {$bump_x + $m9_width / 2}]
set strap_y1 [expr {$bump_y + $pad_length / 2}]
set swire [odb::dbSWire_create $vdda ROUTED]
odb::dbSBox_create $swire [$tech findLayer M9] $strap_x0 $strap_y0 $strap_x1 $strap_y1 STRIPE

# The strap is also VDDA_TS's block pin, as the M9 straps are for VDD and VSS.
set pin [odb::dbBTerm_create $vdda VDDA_TS]
$pin setSigType POWER
$pin setIoType INOUT
set pin_shape [odb::dbBPin_create $pin]
odb::dbBox_create $pin_shape [$tech findLayer M9] $strap_x0 $strap_y0 $strap_x1 $strap_y1
$pin_shape setPlacementStatus FIRM

set joined 0
foreach other [$vdda getSWires] {
    foreach box [$other getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} continue
        if {[$box xMin] > $strap_x0 || [$box xMax] < $strap_x1} continue
        odb::dbSBox_create $swire $m8_via $bump_x [expr {([$box yMin] + [$box yMax]) / 2}] STRIPE
        incr joined
    }
}
if {!$joined} {
    utl::error FLW 912 "No VDDA_TS M8 strap under the sensor's bump at [microns $bump_x] um."
}
