# COLUMN PLAN
# Sizes in nm. The flow sources this file inside a procedure, so the sizes are declared global.
# The partition slot is its outline rounded up to whole sites and rows, and the die grows from
# it by the strips, the channels and the spine.
global site_width row_height strip_width channel_height sensor_keepout rows_halo core_margin
global spine_utilization placed_growth
set site_width 54
set row_height 270
set strip_width 9720            ;# 180 sites, west and east
set channel_height 8100         ;# 30 rows, between outer and inner partitions
set sensor_keepout 4000
set rows_halo 540               ;# MACRO_ROWS_HALO_Y, no rows this close to a partition
set core_margin 270              ;# one row, so the outer rails keep their vias inside the die

# SPINE
# The spine takes all of the top's own cells at 42% of its rows, beside the sensor and its
# keep-out. The grant loop's region meets the rest of the arbiter in the spine's middle, and about
# 5,700 nets cross that line from west to east, against 2,200 to 3,200 at x 30 to 60 and 100 um. The
# global route after the tree and hold repair counted about 34,000 horizontal overflows after 10
# rounds at 60% of the rows (spine 121.77 um), 2,145 after 20 rounds at 50% (144.18 um), all of
# them within 8 um of that line, and none after 11 rounds at 42% (170.64 um). The global placer
# works to the same density, so the strips and channels are not needed for logic and stay free
# for the clock tree, port buffers, crossing repeaters and hold buffers. Placement adds scan
# flops, port buffers and setup repair to the synthesized cells: 8,674 um2 from synthesis were
# 10,520 um2 after the placement repair at commit c778f16.
set spine_utilization 0.42
set placed_growth 1.213

# Area in um2 of the kit's cells in a Yosys statistics report; macros are left out. Every cell
# line must parse, so the counts must add up to the report's total.
proc synthesized_cell_area {report} {
    set file [open $report]
    set lines [split [read $file] "\n"]
    close $file

    set total -1
    set counted 0
    set area 0.0
    foreach line $lines {
        if {[regexp {^\s*(\d+)\s+\S+\s+cells$} $line -> count]} {
            set total $count
        } elseif {$total >= 0 && [regexp {^\s*(\d+)\s+([0-9.]+(?:E[+-]\d+)?)\s+(\S+)$} $line -> count cells_area name]} {
            incr counted $count
            if {[string match *_ASAP7_75t_* $name]} {
                set area [expr {$area + $cells_area}]
            }
        }
    }
    if {$total < 0 || $counted != $total || $area <= 0} {
        error "outline: $report lists $total cells, of which $counted parsed"
    }
    return $area
}

# Spine height in nm for a cell area in um2, rounded up to whole rows. The rows stop short of
# the partitions on both sides.
proc spine_height {cell_area die_width keepout_width keepout_height} {
    global row_height rows_halo spine_utilization placed_growth
    set rows_area [expr {$cell_area * 1e6 * $placed_growth / $spine_utilization
        + double($keepout_width) * $keepout_height}]
    set height [expr {$rows_area / $die_width + 2 * $rows_halo}]
    return [expr {int(ceil($height / $row_height)) * $row_height}]
}

proc slot_size {lg_width lg_height} {
    global site_width row_height
    set slot_width [expr {(($lg_width + $site_width - 1) / $site_width) * $site_width}]
    set slot_height [expr {(($lg_height + $row_height - 1) / $row_height) * $row_height}]
    return [list $slot_width $slot_height]
}

proc die_width {lg_width lg_height} {
    global strip_width
    lassign [slot_size $lg_width $lg_height] slot_width
    return [expr {$slot_width + 2 * $strip_width}]
}

proc column_plan {lg_width lg_height spine_height} {
    global strip_width channel_height core_margin

    lassign [slot_size $lg_width $lg_height] slot_width slot_height
    set die_width [die_width $lg_width $lg_height]
    set core_height [expr {4 * $slot_height + 2 * $channel_height + $spine_height}]
    set die_height [expr {$core_height + 2 * $core_margin}]

    set x $strip_width
    set y_lg3 $core_margin
    set y_lg2 [expr {$slot_height + $channel_height}]
    set y_spine [expr {$y_lg2 + $slot_height}]
    set y_lg1 [expr {$y_spine + $spine_height}]
    set y_lg0 [expr {$y_lg1 + $slot_height + $channel_height}]

    dict set plan die [list 0 0 $die_width $die_height]
    dict set plan core [list 0 $core_margin $die_width [expr {$core_margin + $core_height}]]
    dict set plan spine [list 0 $y_spine $die_width $y_lg1]
    dict set plan u_lg0 [list $x $y_lg0 R0]
    dict set plan u_lg1 [list $x $y_lg1 R0]
    dict set plan u_lg2 [list $x $y_lg2 MX]
    dict set plan u_lg3 [list $x $y_lg3 MX]
    return $plan
}

# The spine of a floorplan whose partition and sensor masters are loaded, from its synthesis
# report
proc planned_spine_height {report lg_master sensor_master} {
    global sensor_keepout
    return [spine_height [synthesized_cell_area $report] \
        [die_width [$lg_master getWidth] [$lg_master getHeight]] \
        [expr {[$sensor_master getWidth] + 2 * $sensor_keepout}] \
        [expr {[$sensor_master getHeight] + 2 * $sensor_keepout}]]
}

proc lef_size {lef_file macro_name} {
    set lef [open $lef_file]
    set lines [split [read $lef] "\n"]
    close $lef
    set macro [lsearch -regexp $lines "^\\s*MACRO\\s+$macro_name\\s*$"]
    set size [lsearch -regexp -start [expr {max($macro, 0)}] $lines {^\s*SIZE\s}]
    if {$macro < 0 || $size < 0} {
        error "outline: no SIZE for $macro_name in $lef_file"
    }
    lassign [lindex $lines $size] keyword width by height
    return [list [expr {round($width * 1000)}] [expr {round($height * 1000)}]]
}

# Called from make as: tclsh outline.tcl die|core|spine PARTITION_LEF SENSOR_LEF SYNTH_REPORT.
# It prints that area, or the spine's height, in um.
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    lassign $argv what lg_lef ts_lef report
    if {[catch {
        lassign [lef_size $lg_lef vperm_lg] lg_width lg_height
        lassign [lef_size $ts_lef vperm_ts] ts_width ts_height
        set spine [spine_height [synthesized_cell_area $report] [die_width $lg_width $lg_height] \
            [expr {$ts_width + 2 * $sensor_keepout}] [expr {$ts_height + 2 * $sensor_keepout}]]
    } message]} {
        puts stderr $message
        exit 1
    }
    if {$what eq "spine"} {
        puts [format %.3f [expr {$spine / 1000.0}]]
    } else {
        set plan [column_plan $lg_width $lg_height $spine]
        puts [lmap value [dict get $plan $what] {format %.3f [expr {$value / 1000.0}]}]
    }
}
