source $::env(FLOW_COMMON)/query.tcl

# ARBITER MEMBERS
# The spine is synthesized flat, so only the arbiter's registers keep the u_spine.u_arb prefix.
# Its logic is taken as the fan-in of those registers back to any register, macro or port, without
# the clock and scan pins. A gate that drives mostly other logic stays out, which keeps the shared
# reset and decode gates free.
set block [ord::get_db_block]
set members [dict create]
foreach inst [$block getInsts] {
    if {[string match "u_spine.u_arb.*" [$inst getName]]} {
        dict set members [$inst getName] $inst
    }
}
if {[dict size $members] == 0} {
    utl::error FLW 940 "Arbiter region: no instance named u_spine.u_arb.*."
}

proc is_register {inst} {
    return [expr {[$inst isBlock] || [[$inst getMaster] isSequential]}]
}

# Gates behind (direction input) or ahead of (output) the instances in start, up to the next
# register, macro or port. With a scope, only gates inside it count.
proc logic_cone {start direction {scope ""}} {
    set cone [dict create]
    set front $start
    set away [expr {$direction eq "input" ? "isOutputSignal" : "isInputSignal"}]
    while {[llength $front]} {
        set next {}
        foreach inst $front {
            foreach iterm [$inst getITerms] {
                if {$direction eq "input"} {
                    if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] in {CLK SI SE}} continue
                } elseif {![$iterm isOutputSignal]} {
                    continue
                }
                set net [$iterm getNet]
                if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
                foreach other [$net getITerms] {
                    if {![$other $away]} continue
                    set neighbour [$other getInst]
                    set name [$neighbour getName]
                    if {[dict exists $cone $name] || [is_register $neighbour]} continue
                    if {$scope ne "" && ![dict exists $scope $name]} continue
                    dict set cone $name $neighbour
                    lappend next $neighbour
                }
            }
        }
        set front $next
    }
    return $cone
}

# Share of the signal loads of inst that lie in one of the sets
proc inside_share {inst sets} {
    set inside 0
    set loads 0
    foreach iterm [$inst getITerms] {
        if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
        foreach load [[$iterm getNet] getITerms] {
            if {![$load isInputSignal]} continue
            incr loads
            set name [[$load getInst] getName]
            foreach set $sets {
                if {[dict exists $set $name]} {
                    incr inside
                    break
                }
            }
        }
    }
    return [expr {$loads ? double($inside) / $loads : 0.0}]
}

set cone [dict create]
dict for {name inst} [logic_cone [dict values $members] input] {
    if {[string first . $name] < 0} {
        dict set cone $name $inst
    }
}
dict for {name inst} $cone {
    if {[inside_share $inst [list $members $cone]] >= 0.5} {
        dict set members $name $inst
    }
}

# Registers and clock gates that synthesis left without a name join too when most of their loads
# are members, such as the clock gates of the window entries.
set bare 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string first . $name] >= 0 || [$inst isBlock] || ![[$inst getMaster] isSequential]} continue
    if {[inside_share $inst [list $members]] > 0.5} {
        dict set members $name $inst
        incr bare
    }
}

# GRANT LOOP
# The pending slots, the oldest-first pick and the pick registers close one loop within a cycle.
# Its gates are the members both behind and ahead of those registers.
set loop [dict create]
dict for {name inst} $members {
    if {[string match "u_spine.u_arb.g_lane*.u_lane.slot_*" $name] || [string match "u_spine.u_arb.won*" $name]} {
        dict set loop $name $inst
    }
}
set ahead [logic_cone [dict values $loop] output $members]
dict for {name inst} [logic_cone [dict values $loop] input $members] {
    if {[dict exists $ahead $name]} {
        dict set loop $name $inst
    }
}

# Registers of the arbiter that mostly feed the loop's gates join the loop, when their names match
# one of TOP_LOOP_FEEDERS. In the arbiter's own region they sat east of the loop, and the loop's
# refills from the window's from_head register were the worst paths at global route (run top-10).
set feeders 0
if {[info exists ::env(TOP_LOOP_FEEDERS)] && [llength $::env(TOP_LOOP_FEEDERS)]} {
    set joining {}
    dict for {name inst} $members {
        if {[dict exists $loop $name] || ![is_register $inst]} continue
        foreach pattern $::env(TOP_LOOP_FEEDERS) {
            if {[string match $pattern $name]} {
                if {[inside_share $inst [list $loop]] > 0.5} {
                    lappend joining $name $inst
                }
                break
            }
        }
    }
    foreach {name inst} $joining {
        dict set loop $name $inst
        incr feeders
    }
    if {$feeders == 0} {
        utl::error FLW 947 "Arbiter region: no register named as in TOP_LOOP_FEEDERS mostly feeds the grant loop."
    }
}
set loop_registers 0
dict for {name inst} $loop {
    if {[is_register $inst]} {
        incr loop_registers
    }
}

# GRANT SELECT
# The grant registers and the select from the pick registers into them, a crossbar from 32 lanes
# to 16 banks, run in the cycle after the pick.
set grant [dict create]
dict for {name inst} $members {
    if {[string match "u_spine.u_arb.gnt_*" $name]} {
        dict set grant $name $inst
    }
}
set grant_registers [dict size $grant]
dict for {name inst} [logic_cone [dict values $grant] input $members] {
    if {![dict exists $loop $name]} {
        dict set grant $name $inst
    }
}

proc cell_area {insts} {
    set area 0
    foreach inst $insts {
        set master [$inst getMaster]
        incr area [expr {[$master getWidth] * [$master getHeight]}]
    }
    return $area
}

set loop_area [cell_area [dict values $loop]]
set grant_area [cell_area [dict values $grant]]
set arbiter_area [expr {[cell_area [dict values $members]] - $loop_area - $grant_area}]

# SPINE ROWS
set north [$block findInst u_lg1]
set south [$block findInst u_lg2]
set partition_west [[$north getBBox] xMin]
set bottom [[$south getBBox] yMax]
set top [[$north getBBox] yMin]
set row_bottom $top
set row_top $bottom
set row_right 0
set row_left [[$block getDieArea] xMax]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $bottom && [$box yMax] <= $top} {
        set row_bottom [expr {min($row_bottom, [$box yMin])}]
        set row_top [expr {max($row_top, [$box yMax])}]
        set row_left [expr {min($row_left, [$box xMin])}]
        set row_right [expr {max($row_right, [$box xMax])}]
    }
}
if {$row_top <= $row_bottom} {
    utl::error FLW 941 "Arbiter region: no rows between u_lg2 and u_lg1."
}

# Free area of a box {x_low y_low x_high y_high} without the keep-outs
proc free_area {box} {
    lassign $box x_low y_low x_high y_high
    set free [expr {double($x_high - $x_low) * ($y_high - $y_low)}]
    foreach blockage [[ord::get_db_block] getBlockages] {
        set blocked [$blockage getBBox]
        set dx [expr {min($x_high, [$blocked xMax]) - max($x_low, [$blocked xMin])}]
        set dy [expr {min($y_high, [$blocked yMax]) - max($y_low, [$blocked yMin])}]
        if {$dx > 0 && $dy > 0} {
            set free [expr {$free - double($dx) * $dy}]
        }
    }
    return $free
}

# Widens a box in rows {x_low y_low x_right y_high} from x_low in steps until area fits at density.
proc fitted_column {rows step area density} {
    lassign $rows x_low row_bottom row_right row_top
    set x_high $x_low
    while {[free_area [list $x_low $row_bottom $x_high $row_top]] * $density < $area} {
        incr x_high $step
        if {$x_high > $row_right} {
            utl::error FLW 942 "Arbiter region: [expr {$area / 1e6}] um2 of cells do not fit the spine at $density."
        }
    }
    return [list $x_low $row_bottom $x_high $row_top]
}

# REGIONS
# The sequencer keeps TOP_SEQUENCER_ROOM of the spine beside the partitions' west edge, next to
# the micro-op ports and the partitions' sequencer pins. Without it the placer pushed the
# sequencer into the west strip, stretched over 200 um.
# Bands of TOP_NETWORK_BAND along the spine's north and south edges stay free for the middle
# network stages, whose registers belong under their partitions' pin columns (x of 40 to 155 um).
# Over the full height the arbiter pushed them west of it and east of x 126 um, 60 um and more
# from their pins.
# The grant select takes the west part of the band between, beside the grant pins (x of 23 to
# 28 um), the grant loop the part east of it, and the rest of the arbiter, mostly the lanes' index
# store, the part east of that. Each gets its density of the free rows at its synthesized size.
# The global placer reads a region as its bounding box, so they must not nest, and it reads
# about 24% more cell area for the loop's small gates than the masters' sum, 1% more for the rest.
set site [[lindex [$block getRows] 0] getSite]
set step [$site getWidth]
set band [expr {int(ceil([dbu $::env(TOP_NETWORK_BAND)] / double([$site getHeight]))) * [$site getHeight]}]
# Region edges lie on the rows' sites. Off the sites, the detailed placer left cells across an
# edge and its region check failed (DPL-0033).
set west [expr {$partition_west + [dbu $::env(TOP_SEQUENCER_ROOM)]}]
set west [expr {$row_left + int(ceil(double($west - $row_left) / $step)) * $step}]
set rows [list $west [expr {$row_bottom + $band}] $row_right [expr {$row_top - $band}]]
set grant_box [fitted_column $rows $step $grant_area $::env(TOP_GRANT_DENSITY)]
set rows [lreplace $rows 0 0 [lindex $grant_box 2]]
set loop_box [fitted_column $rows $step $loop_area $::env(TOP_LOOP_DENSITY)]
set rows [lreplace $rows 0 0 [lindex $loop_box 2]]
set arbiter_box [fitted_column $rows $step $arbiter_area $::env(TOP_ARBITER_DENSITY)]

foreach {name box set} [list grant_select $grant_box $grant grant_loop $loop_box $loop] {
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict values $set] {
        $group addInst $inst
    }
}

set region [odb::dbRegion_create $block arbiter]
$region setRegionType EXCLUSIVE
odb::dbBox_create $region {*}$arbiter_box
set group [odb::dbGroup_create $region arbiter]
dict for {name inst} $members {
    if {![dict exists $loop $name] && ![dict exists $grant $name]} {
        $group addInst $inst
    }
}

set arbiter_registers 0
dict for {name inst} $members {
    if {![dict exists $loop $name] && ![dict exists $grant $name] && [is_register $inst]} {
        incr arbiter_registers
    }
}
utl::info FLW 943 [format "Arbiter region: %d registers and clock gates (%d bare-named) and %d gates, %.0f um2, in x %.2f to %.2f um." \
    $arbiter_registers $bare [expr {[dict size $members] - [dict size $loop] - [dict size $grant] - $arbiter_registers}] [expr {$arbiter_area / 1e6}] \
    [microns [lindex $arbiter_box 0]] [microns [lindex $arbiter_box 2]]]
utl::info FLW 945 [format "Grant loop region: %d registers (%d of them feeders) and %d gates, %.0f um2, in x %.2f to %.2f um." \
    $loop_registers $feeders [expr {[dict size $loop] - $loop_registers}] [expr {$loop_area / 1e6}] \
    [microns [lindex $loop_box 0]] [microns [lindex $loop_box 2]]]
utl::info FLW 946 [format "Grant select region: %d registers and %d gates, %.0f um2, in x %.2f to %.2f um." \
    $grant_registers [expr {[dict size $grant] - $grant_registers}] [expr {$grant_area / 1e6}] \
    [microns [lindex $grant_box 0]] [microns [lindex $grant_box 2]]]
