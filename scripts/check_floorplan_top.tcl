source [file join [file dirname [info script]] .. flow vperm outline.tcl]

set failures 0
proc miss {text} {
    global failures
    puts "MISS $text"
    incr failures
}
proc hold {text} {
    puts "ok   $text"
}
proc um {dbu} {
    return [format %.3f [expr {$dbu / 1000.0}]]
}

if {![info exists ::env(TOP_DB)] || ![file exists $::env(TOP_DB)]} {
    puts "MISS no database: set TOP_DB to a floorplanned or placed odb of vperm"
    exit 1
}
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# The spine's planned height follows the synthesized area of the top's own cells.
if {![info exists ::env(TOP_SYNTH_REPORT)] || [catch {planned_spine_height $::env(TOP_SYNTH_REPORT) \
        [[ord::get_db] findMaster vperm_lg] [[ord::get_db] findMaster vperm_ts]} spine_height]} {
    puts "MISS no planned spine: set TOP_SYNTH_REPORT to the top's synthesis statistics"
    puts "FLOORPLAN CHECK FAILED (1)"
    exit 1
}

# FLOW SETTINGS
set config [open [file join [file dirname [info script]] .. flow vperm config.mk]]
set settings [read $config]
close $config
foreach {name wanted} {MIN_ROUTING_LAYER M2 MAX_ROUTING_LAYER M7} {
    if {[regexp -line "^export $name = (\\S+)\\s*$" $settings -> value] && $value eq $wanted} {
        hold "$name is $wanted in flow/vperm/config.mk"
    } else {
        miss "$name must be $wanted in flow/vperm/config.mk"
    }
}

# PARTITIONS
# North to south, R0 above the spine and MX below it, all at one x and fixed in place.
set expected {u_lg0 R0 u_lg1 R0 u_lg2 MX u_lg3 MX}
set boxes {}
foreach {name orient} $expected {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne "vperm_lg"} {
        miss "$name: no vperm_lg instance"
        continue
    }
    if {[$inst getOrient] ne $orient} {
        miss "$name: orientation [$inst getOrient], expected $orient"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        miss "$name: placement status [$inst getPlacementStatus], expected fixed"
    }
    dict set boxes $name [$inst getBBox]
}
if {[dict size $boxes] != 4} {
    puts "FLOORPLAN CHECK FAILED ($failures)"
    exit 1
}

set x0 [[dict get $boxes u_lg0] xMin]
foreach name {u_lg1 u_lg2 u_lg3} {
    if {[[dict get $boxes $name] xMin] != $x0} {
        miss "$name is at x [um [[dict get $boxes $name] xMin]], u_lg0 at [um $x0]"
    }
}

# SPINE, CHANNELS AND STRIPS
proc gap {south north} {
    return [expr {[$north yMin] - [$south yMax]}]
}
set north_channel [gap [dict get $boxes u_lg1] [dict get $boxes u_lg0]]
set spine [gap [dict get $boxes u_lg2] [dict get $boxes u_lg1]]
set south_channel [gap [dict get $boxes u_lg3] [dict get $boxes u_lg2]]
set west_strip [expr {$x0 - [$die xMin]}]
set east_strip [expr {[$die xMax] - [[dict get $boxes u_lg0] xMax]}]
foreach {what width} [list "north channel" $north_channel "south channel" $south_channel \
        "west strip" $west_strip "east strip" $east_strip] {
    if {$width <= 0 || $width > 12000} {
        miss "$what is [um $width] um wide, allowed above 0 and at most 12"
    } else {
        hold "$what [um $width] um"
    }
}
if {abs($spine - $spine_height) > 1000} {
    miss "spine is [um $spine] um tall, planned [um $spine_height] within 1"
} else {
    hold "spine [um $spine] um"
}

# The top's own cells may fill the spine's rows to the planned utilization. Before placement
# only the port buffers count.
set spine_rows 0
foreach row [$block getRows] {
    set rbox [$row getBBox]
    if {[$rbox yMin] >= [[dict get $boxes u_lg2] yMax] && [$rbox yMax] <= [[dict get $boxes u_lg1] yMin]} {
        set spine_rows [expr {$spine_rows + double([$rbox dx]) * [$rbox dy]}]
    }
}
set cell_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_WELLTAP ENDCAP} || ![$inst isPlaced]} continue
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight]}]
}
set filled [expr {$spine_rows > 0 ? $cell_area / $spine_rows : 1.0}]
if {$filled > $spine_utilization + 0.02} {
    miss "the top's cells fill [format %.1f [expr {100 * $filled}]]% of the spine's rows, planned at\
        most [format %.0f [expr {100 * $spine_utilization}]]%"
} else {
    hold "the top's cells fill [format %.1f [expr {100 * $filled}]]% of the spine's rows"
}
if {[[dict get $boxes u_lg0] yMax] > [$die yMax] - $core_margin ||
    [[dict get $boxes u_lg3] yMin] < [$die yMin] + $core_margin} {
    miss "outer partitions leave the core"
}

# SENSOR
# In the spine, east of the middle, alarm pin facing east, with its 4 um keep-out: a hard
# placement blockage, M1 to M3 obstructions, no rows and no cells.
set sensors {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vperm_ts"} {
        lappend sensors $inst
    }
}
if {[llength $sensors] != 1} {
    miss "expected one vperm_ts, found [llength $sensors]"
} else {
    set sensor [lindex $sensors 0]
    set box [$sensor getBBox]
    if {[$box yMin] < [[dict get $boxes u_lg2] yMax] || [$box yMax] > [[dict get $boxes u_lg1] yMin]} {
        miss "sensor is outside the spine"
    }
    if {[$box xMin] + [$box xMax] <= [$die xMin] + [$die xMax]} {
        miss "sensor is not east of the middle"
    }
    set sensor_failures $failures
    set alarm [[$sensor findITerm alarm] getBBox]
    if {[$alarm xMax] != [$box xMax]} {
        miss "sensor alarm pin does not face east"
    } else {
        hold "sensor at ([um [$box xMin]], [um [$box yMin]]) [$sensor getOrient], alarm east"
    }

    set kx0 [expr {[$box xMin] - $sensor_keepout}]
    set ky0 [expr {[$box yMin] - $sensor_keepout}]
    set kx1 [expr {[$box xMax] + $sensor_keepout}]
    set ky1 [expr {[$box yMax] + $sensor_keepout}]
    proc covers {outer} {
        upvar kx0 kx0 ky0 ky0 kx1 kx1 ky1 ky1
        return [expr {[$outer xMin] <= $kx0 && [$outer yMin] <= $ky0 && [$outer xMax] >= $kx1 && [$outer yMax] >= $ky1}]
    }
    set hard 0
    foreach blockage [$block getBlockages] {
        if {![$blockage isSoft] && [$blockage getMaxDensity] == 0 && [covers [$blockage getBBox]]} {
            set hard 1
        }
    }
    if {!$hard} {
        miss "no hard placement blockage covers the sensor and 4 um around it"
    }
    foreach layer_name {M1 M2 M3} {
        set found 0
        foreach obstruction [$block getObstructions] {
            set obox [$obstruction getBBox]
            if {[[$obox getTechLayer] getName] eq $layer_name && [covers $obox]} {
                set found 1
            }
        }
        if {!$found} {
            miss "no $layer_name obstruction covers the sensor's keep-out"
        }
    }
    foreach row [$block getRows] {
        set rbox [$row getBBox]
        if {[$rbox xMax] > $kx0 && [$rbox xMin] < $kx1 && [$rbox yMax] > $ky0 && [$rbox yMin] < $ky1} {
            miss "row [$row getName] enters the sensor's keep-out"
        }
    }
    foreach inst [$block getInsts] {
        if {$inst eq $sensor || ![$inst isPlaced]} continue
        set ibox [$inst getBBox]
        if {[$ibox xMax] > $kx0 && [$ibox xMin] < $kx1 && [$ibox yMax] > $ky0 && [$ibox yMin] < $ky1} {
            miss "[$inst getName] lies in the sensor's keep-out"
        }
    }
    if {$failures == $sensor_failures} {
        hold "sensor keep-out [um $sensor_keepout] um clear"
    }
}

# PINS
# West: operands, indices, micro-ops, register port, clock, resets and scan. East: results,
# reductions and the alarm. Slices of op_data and res_data sit beside their partition, and
# the register port, clk, rst_n and ts_alarm at the spine.
set spine_y0 [[dict get $boxes u_lg2] yMax]
set spine_y1 [[dict get $boxes u_lg1] yMin]
set pin_misses [dict create]
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    incr signal_pins
    set pins [$bterm getBPins]
    if {[llength $pins] != 1 || [[lindex $pins 0] getPlacementStatus] in {NONE UNPLACED}} {
        dict lappend pin_misses "not placed" $name
        continue
    }
    set pbox [lindex [[lindex $pins 0] getBoxes] 0]
    set layer [$pbox getTechLayer]
    if {[$layer getRoutingLevel] > [[$tech findLayer M7] getRoutingLevel]} {
        dict lappend pin_misses "above M7" $name
    }
    set east [regexp {^(res_|red_|ts_alarm)} $name]
    if {$east && [$pbox xMax] != [$die xMax] || !$east && [$pbox xMin] != [$die xMin]} {
        dict lappend pin_misses "off their edge" $name
    }
    set y [expr {([$pbox yMin] + [$pbox yMax]) / 2}]
    if {[regexp {^(op_data|res_data)\[(\d+)\]$} $name -> bus bit]} {
        set partition [dict get $boxes u_lg[expr {$bit / 256}]]
        if {$y < [$partition yMin] || $y > [$partition yMax]} {
            dict lappend pin_misses "not beside their partition" $name
        }
    }
    if {[regexp {^(rp_|clk$|rst_n$|ts_alarm$)} $name] && ($y < $spine_y0 || $y > $spine_y1)} {
        dict lappend pin_misses "not at the spine" $name
    }
}
dict for {what names} $pin_misses {
    set shown [join [lrange [lsort -dictionary $names] 0 4] ", "]
    miss "[llength $names] pins $what: $shown[expr {[llength $names] > 5 ? " ..." : ""}]"
}
if {![dict size $pin_misses]} {
    hold "$signal_pins signal pins on their edges and layers"
}

# CROSSING TRACKS
# No M7 supply strap may cover a spine-facing pin column of a partition, because the outer
# partitions cross the inner ones there.
set lg_master [[ord::get_db] findMaster vperm_lg]
set columns {}
foreach mterm [$lg_master getMTerms] {
    if {![regexp {^(xo_|xi_|sq_|st_)} [$mterm getName]]} continue
    set mbox [$mterm getBBox]
    if {[$mbox yMin] <= 100} {
        lappend columns [expr {$x0 + [$mbox xMin]}] [expr {$x0 + [$mbox xMax]}]
    }
}
set blocked 0
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    foreach swire [$net getSWires] {
        foreach sbox [$swire getWires] {
            if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne "M7"} continue
            if {[$sbox yMax] <= $spine_y1} continue
            foreach {px0 px1} $columns {
                if {[$sbox xMax] > $px0 && [$sbox xMin] < $px1} {
                    incr blocked
                    break
                }
            }
        }
    }
}
if {$blocked} {
    miss "$blocked M7 supply straps lie over spine-facing partition pins"
} else {
    hold "M7 above the spine-facing pin columns is free of supply straps"
}

# BUMP SOURCES
# Sign-off feeds each rail at the points of the generated bump sources file (make top-bumps).
# Each point must lie on a wire of its own net on its layer, or sign-off's drop analysis reads a
# point on no wire; every rail needs points, and a line of the lists that does not parse fails.
set bumps_file [expr {[info exists ::env(TOP_BUMPS)] ? $::env(TOP_BUMPS) : "signoff/vperm.bumps.toml"}]
if {![file exists $bumps_file]} {
    miss "no bump sources file $bumps_file"
} else {
    set file [open $bumps_file]
    set lines [split [read $file] "\n"]
    close $file
    set rail ""
    set points [dict create VDD 0 VSS 0 VDDA_TS 0]
    set off 0
    set unparsed 0
    foreach line $lines {
        if {[regexp {^sources\.(\S+) = \[$} $line -> rail]} {
            if {![dict exists $points $rail] || [$block findNet $rail] eq "NULL"} {
                miss "bump sources name the rail $rail, which the top does not have"
                set rail ""
            }
            continue
        }
        if {$line eq "\]"} {
            set rail ""
            continue
        }
        if {$rail eq ""} continue
        if {![regexp {^    \["(M[0-9])", ([0-9]+\.[0-9]+), ([0-9]+\.[0-9]+)\],$} $line -> layer x y]} {
            incr unparsed
            continue
        }
        dict incr points $rail
        set xd [expr {round($x * 1000)}]
        set yd [expr {round($y * 1000)}]
        set on 0
        foreach swire [[$block findNet $rail] getSWires] {
            foreach sbox [$swire getWires] {
                if {[$sbox isVia] || [[$sbox getTechLayer] getName] ne $layer} continue
                if {$xd >= [$sbox xMin] && $xd <= [$sbox xMax] && $yd >= [$sbox yMin] && $yd <= [$sbox yMax]} {
                    set on 1
                    break
                }
            }
            if {$on} break
        }
        if {!$on} {
            incr off
            if {$off <= 5} {
                puts "     $rail point $layer $x $y lies on no $rail wire of $layer"
            }
        }
    }
    if {$unparsed} {
        miss "$unparsed lines of the bump sources lists do not parse"
    }
    set empty 0
    dict for {rail count} $points {
        if {!$count} {
            miss "no bump source point for $rail"
            incr empty
        }
    }
    if {$off} {
        miss "$off bump source points lie on no wire of their rail"
    } elseif {!$empty} {
        hold "[join [lmap {rail count} $points {string cat "$count $rail"}] {, }] bump source points on their rails' wires"
    }
}

if {$failures} {
    puts "FLOORPLAN CHECK FAILED ($failures)"
    exit 1
}
puts "FLOORPLAN CHECK PASSED"
