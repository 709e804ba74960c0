# BUMP PLAN
# Sizes in nm. Bumps stand 40 um apart along a row and rows 40 um apart, every other row shifted
# by half a pitch, so the bump columns are 20 um apart. Along a row VDD and VSS alternate, except
# that each edge column takes the net opposite to its neighbour's. Without that, the west edge
# had VDD columns only and the east edge VSS only, and the spine's west end drew VSS over 40 um
# of M8 (21.8 mV in our estimate on a placed top). VDDA_TS has one bump of its own over the
# sensor, and regular bumps too close to it are dropped.
global bump_pitch pad_length pad_clearance m9_width
set bump_pitch 40000
set pad_length 16000
set pad_clearance 30000
set m9_width 1600

proc column_net {column} {
    return [expr {($column / 2) % 2 ? "VSS" : "VDD"}]
}

# Returns {net x y} for every bump, and the column of each M9 strap as {net x}. The sensor's bump
# goes at (sensor_x, sensor_y).
proc bump_plan {die_width die_height sensor_x sensor_y} {
    global bump_pitch pad_length pad_clearance

    set column_pitch [expr {$bump_pitch / 2}]
    set columns [expr {($die_width - $pad_length) / $column_pitch + 1}]
    set rows [expr {($die_height - $pad_length) / $bump_pitch + 1}]
    set x0 [expr {($die_width - ($columns - 1) * $column_pitch) / 2}]
    set y0 [expr {($die_height - ($rows - 1) * $bump_pitch) / 2}]

    set bumps [list [list VDDA_TS $sensor_x $sensor_y]]
    set straps {}
    for {set k 0} {$k < $columns} {incr k} {
        set x [expr {$x0 + $k * $column_pitch}]
        set net [column_net $k]
        if {$k == 0 || $k == $columns - 1} {
            set neighbour [column_net [expr {$k == 0 ? 1 : $columns - 2}]]
            set net [expr {$neighbour eq "VDD" ? "VSS" : "VDD"}]
        }
        lappend straps [list $net $x]
        for {set j [expr {$k % 2}]} {$j < $rows} {incr j 2} {
            set y [expr {$y0 + $j * $bump_pitch}]
            if {hypot($x - $sensor_x, $y - $sensor_y) < $pad_clearance} continue
            lappend bumps [list $net $x $y]
        }
    }
    return [list $bumps $straps]
}

# The sensor's bump sits over its middle row, at the point of its span farthest from the M9
# columns, so that its own M9 strap clears theirs.
proc sensor_bump {die_width die_height sensor_x0 sensor_y0 sensor_x1 sensor_y1} {
    lassign [bump_plan $die_width $die_height 0 0] bumps straps
    set best $sensor_x0
    set best_distance -1
    for {set x $sensor_x0} {$x <= $sensor_x1} {incr x 10} {
        set distance [tcl::mathfunc::min {*}[lmap strap $straps {expr {abs($x - [lindex $strap 1])}}]]
        if {$distance > $best_distance} {
            set best $x
            set best_distance $distance
        }
    }
    return [list $best [expr {($sensor_y0 + $sensor_y1) / 2}]]
}

# Sign-off feeds each net at points along 16 um of every M9 strap of the bump's net under its
# pad, which is modelled as 16 um square. strap_x gives each net's strap centres.
proc bump_sources {bumps strap_x} {
    global pad_length
    set sources [dict create]
    foreach bump $bumps {
        lassign $bump net x y
        foreach strap [dict get $strap_x $net] {
            if {abs($strap - $x) > $pad_length / 2} continue
            for {set step -2} {$step <= 2} {incr step} {
                set point_y [expr {$y + $step * $pad_length / 4}]
                dict lappend sources $net [format {["M9", %.3f, %.3f]} [expr {$strap / 1000.0}] [expr {$point_y / 1000.0}]]
            }
        }
    }
    return $sources
}
