source $::env(FLOW_COMMON)/query.tcl

# SCAN ENABLE TREE
# scan_en reaches every flop and clock gate of the spine, about 13,000 pins. On one net that size
# every delay update of the resizer takes seconds, so the net is built as a tree: groups of 32
# loads under one buffer, and the same again for those buffers, until the port drives a few.
# After the floorplan the groups follow instance names, which keeps registers together. After
# global placement the tree is built again from the placed loads.
set block [ord::get_db_block]
set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_L]
set group_size 32
set port_net [[$block findBTerm scan_en] getNet]
set by_location [expr {[info exists ::scan_enable_by_location] && $::scan_enable_by_location}]

# Splits a list of {x y object} in two at the median of its longer side until each part is small.
proc split_groups {points limit} {
    if {[llength $points] <= $limit} {
        return [list $points]
    }
    set xs [lmap point $points {lindex $point 0}]
    set ys [lmap point $points {lindex $point 1}]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$width >= $height ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set half [expr {[llength $sorted] / 2}]
    return [concat [split_groups [lrange $sorted 0 [expr {$half - 1}]] $limit] \
        [split_groups [lrange $sorted $half end] $limit]]
}

# An earlier tree goes first, and its loads return to the port's net.
proc tree_loads {net buffers_name nets_name} {
    upvar $buffers_name buffers $nets_name nets
    set found {}
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[string match scan_en_buffer_* [$inst getName]]} {
            set output [[iterm_of $inst Y] getNet]
            lappend buffers $inst
            lappend nets $output
            set found [concat $found [tree_loads $output buffers nets]]
        } else {
            lappend found $iterm
        }
    }
    return $found
}

set old_buffers {}
set old_nets {}
foreach iterm [tree_loads $port_net old_buffers old_nets] {
    if {[$iterm getNet] ne $port_net} {
        $iterm disconnect
        $iterm connect $port_net
    }
}
foreach inst $old_buffers {
    odb::dbInst_destroy $inst
}
foreach net $old_nets {
    odb::dbNet_destroy $net
}

set loads {}
foreach iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {$by_location} {
        lassign [inst_center $inst] x y
    } else {
        set x 0
        set y 0
    }
    lappend loads [list $x $y $iterm [$inst getName]]
}

set level 0
while {[llength $loads] > $group_size} {
    incr level
    if {$by_location} {
        set groups [split_groups $loads $group_size]
    } else {
        set groups {}
        set sorted [lsort -dictionary -index 3 $loads]
        for {set first 0} {$first < [llength $sorted]} {incr first $group_size} {
            lappend groups [lrange $sorted $first [expr {$first + $group_size - 1}]]
        }
    }
    set drivers {}
    set index 0
    foreach group $groups {
        set net [odb::dbNet_create $block "scan_en_tree_${level}_$index"]
        set buffer [odb::dbInst_create $block $buffer_master "scan_en_buffer_${level}_$index"]
        foreach load $group {
            set iterm [lindex $load 2]
            $iterm disconnect
            $iterm connect $net
        }
        [iterm_of $buffer Y] connect $net
        [iterm_of $buffer A] connect $port_net
        set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 0}]] / double([llength $group]))}]
        set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
        if {$by_location} {
            $buffer setLocation $x $y
            $buffer setPlacementStatus PLACED
        }
        lappend drivers [list $x $y [iterm_of $buffer A] [$buffer getName]]
        incr index
    }
    puts "scan enable: level $level, $index buffers"
    set loads $drivers
}
