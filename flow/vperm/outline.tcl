# COLUMN PLAN
# Sizes in nm. The flow sources this file inside a procedure, so the sizes are declared global.
# The partition slot is its outline rounded up to whole sites and rows, and the die grows from
# it by the strips, the channels and the spine. The spine holds the top's own logic, which came
# to 4,950 um2 at the first synthesis. With 15% more for scan flops and repair, at 65%
# utilization across the 169.5 um die, and the sensor's 28 x 24 um keep-out, that is 56 um.
global site_width row_height strip_width channel_height spine_height sensor_keepout core_margin
set site_width 54
set row_height 270
set strip_width 9720            ;# 180 sites, west and east
set channel_height 8100         ;# 30 rows, between outer and inner partitions
set spine_height 56160          ;# 208 rows, see below
set sensor_keepout 4000
set core_margin 270              ;# one row, so the outer rails keep their vias inside the die

proc column_plan {lg_width lg_height} {
    global site_width row_height strip_width channel_height spine_height core_margin

    set slot_width [expr {(($lg_width + $site_width - 1) / $site_width) * $site_width}]
    set slot_height [expr {(($lg_height + $row_height - 1) / $row_height) * $row_height}]
    set die_width [expr {$slot_width + 2 * $strip_width}]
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

# Called from make with the partition's LEF and "die" or "core", it prints that area in um.
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    set lef [open [lindex $argv 0]]
    set lines [split [read $lef] "\n"]
    close $lef
    set macro [lsearch -regexp $lines {^\s*MACRO\s+vperm_lg\s*$}]
    set size [lsearch -regexp -start [expr {max($macro, 0)}] $lines {^\s*SIZE\s}]
    if {$macro < 0 || $size < 0} {
        puts stderr "outline.tcl: no SIZE for vperm_lg in [lindex $argv 0]"
        exit 1
    }
    lassign [lindex $lines $size] keyword width by height
    set plan [column_plan [expr {round($width * 1000)}] [expr {round($height * 1000)}]]
    puts [lmap value [dict get $plan [lindex $argv 1]] {format %.3f [expr {$value / 1000.0}]}]
}
