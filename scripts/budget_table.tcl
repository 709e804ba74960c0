set root [file normalize [file dirname [info script]]/..]
set table constraints/vperm_lg_budgets.csv
set sdc_file constraints/vperm_lg_budgets.sdc
set toml_file signoff/vperm_lg.budgets.toml
set action [lindex $argv 0]
if {$action eq ""} {
  set action write
}
set failures {}

proc fail {reason} {
  lappend ::failures $reason
  puts "FAIL  budget table: $reason"
}

proc stop {} {
  puts "BUDGET TABLE FAIL ([llength $::failures] failures)"
  exit 1
}

proc read_file {name} {
  set path [file join $::root $name]
  if {![file exists $path]} {
    fail "no file $name"
    return ""
  }
  set channel [open $path]
  set text [read $channel]
  close $channel
  return $text
}

if {$action ni {write check measured}} {
  fail "action $action is none of write, check and measured"
  stop
}

# PARTITION PORTS
# From the module header of the RTL. Every line there that declares a port must be read.
# The clock, the tied lg_id and the test ports keep their budgets in vperm_lg.sdc.
set elsewhere {clk lg_id scan_en scan_in scan_out}
set ports {}
set inside 0
set number 0
foreach line [split [read_file rtl/vperm_lg.sv] \n] {
  incr number
  if {[regexp {^module vperm_lg\M} $line]} {
    set inside 1
    continue
  }
  if {!$inside} {
    continue
  }
  if {[regexp {^\s*\);} $line]} {
    break
  }
  if {![regexp {^\s*(input|output|inout)\M} $line]} {
    continue
  }
  if {![regexp {^\s*(input|output)\s+logic\s*(\[[^\]]+\])?\s*([A-Za-z_][A-Za-z0-9_]*)\s*,?\s*(//.*)?$} $line -> direction range name]} {
    fail "rtl/vperm_lg.sv line $number is not read: [string trim $line]"
    continue
  }
  dict set ports $name [list $direction [expr {$range ne ""}]]
}
if {![dict size $ports]} {
  fail "no ports of vperm_lg in rtl/vperm_lg.sv"
}
foreach name $elsewhere {
  if {![dict exists $ports $name]} {
    fail "port $name, budgeted in vperm_lg.sdc, is not in the RTL"
  }
}
if {[llength $failures]} {
  stop
}

# TABLE
set header {group direction mode max_ps min_ps margin_ps hold_margin_ps run}
set rows {}
set lines {}
set preamble {}
set seen_header 0
set number 0
set table_lines [split [read_file $table] \n]
foreach line $table_lines {
  incr number
  if {[string trim $line] eq "" || [string match #* $line]} {
    continue
  }
  set fields [split $line ,]
  if {!$seen_header} {
    if {$fields ne $header} {
      fail "$table line $number: header is not [join $header ,]"
    }
    set seen_header 1
    set preamble [lrange $table_lines 0 [expr {$number - 1}]]
    continue
  }
  if {[llength $fields] != [llength $header]} {
    fail "$table line $number is not parsed: $line"
    continue
  }
  lassign $fields group direction mode max min margin hold_margin run
  if {![regexp {^[a-z_][a-z0-9_*]*$} $group] || $direction ni {input output} || $mode ni {all func shift} ||
      ![string is double -strict $max] || ![string is double -strict $min] ||
      ![string is double -strict $margin] || $margin < 0 || ![string is double -strict $hold_margin] ||
      $hold_margin < 0 || ![regexp {^[A-Za-z0-9_.:-]+$} $run]} {
    fail "$table line $number is not parsed: $line"
    continue
  }
  if {[dict exists $rows [list $group $mode]]} {
    fail "$table line $number: group $group has a second row for mode $mode"
    continue
  }
  # Budgets in whole ps, rounded outward, so that a measured figure stays inside its budget.
  set high [expr {int(ceil($max + $margin - 1e-6))}]
  set low [expr {int(floor($min - $hold_margin + 1e-6))}]
  if {$high < $low} {
    fail "$table line $number: group $group has a -max budget of $high ps under its -min of $low ps"
  }
  dict set rows [list $group $mode] [list $direction $high $low]
  dict set lines [list $group $mode] $line
}
if {!$seen_header} {
  fail "$table has no header line"
  stop
}
if {![dict size $rows]} {
  fail "$table has no groups"
  stop
}

# COVERAGE
# Each port outside the list above is in exactly one group, and a group has either one row for
# all modes or one for func and one for shift.
set groups [lsort -unique [lmap key [dict keys $rows] {lindex $key 0}]]
set members [dict create]
foreach group $groups {
  set modes [lmap key [dict keys $rows] {expr {[lindex $key 0] eq $group ? [lindex $key 1] : [continue]}}]
  if {[lsort $modes] ni {all {func shift}}} {
    fail "group $group has rows for modes [join [lsort $modes] {, }], not all or both func and shift"
  }
  set direction [lindex [dict get $rows [list $group [lindex $modes 0]]] 0]
  dict set members $group {}
  dict for {name port} $ports {
    if {![string match $group $name]} {
      continue
    }
    if {$name in $elsewhere} {
      fail "group $group covers $name, whose budget stays in vperm_lg.sdc"
    } elseif {[lindex $port 0] ne $direction} {
      fail "group $group is $direction, but port $name is [lindex $port 0]"
    }
    dict lappend members $group $name
  }
  if {![llength [dict get $members $group]]} {
    fail "group $group matches no port of vperm_lg"
  }
}
dict for {name port} $ports {
  if {$name in $elsewhere} {
    continue
  }
  set covering [lmap group $groups {expr {$name in [dict get $members $group] ? $group : [continue]}}]
  if {![llength $covering]} {
    fail "no group covers port $name"
  } elseif {[llength $covering] > 1} {
    fail "port $name is in groups [join $covering {, }]"
  }
}

# HAND-SET DELAYS LEFT IN THE PARTITION'S CONSTRAINTS
set number 0
set sourced 0
foreach line [split [read_file constraints/vperm_lg.sdc] \n] {
  incr number
  if {[regexp {^\s*source\s.*vperm_lg_budgets\.sdc} $line]} {
    incr sourced
  }
  if {[regexp {^\s*set_(input|output)_delay\M} $line] && ![regexp {lg_id|scan_} $line]} {
    fail "constraints/vperm_lg.sdc line $number sets a port delay that the table owns: [string trim $line]"
  }
}
if {$sourced != 1} {
  fail "constraints/vperm_lg.sdc sources vperm_lg_budgets.sdc $sourced times, not once"
}
if {![regexp -line {^include\s*=.*"signoff/vperm_lg\.budgets\.toml"} [read_file signoff/vperm_lg.toml]]} {
  fail "signoff/vperm_lg.toml does not include signoff/vperm_lg.budgets.toml"
}
if {[llength $failures]} {
  stop
}

# MEASURED FIGURES
# measured FOLDER RUN MARGIN HOLD_MARGIN takes the pin tables that scripts/measure_budgets.tcl wrote for both
# modes at both corners, keeps the worst over the four copies for each group, and writes it into
# the table with the run's name and the margins. A group gets one row for all modes unless shift
# would move its func figure by more than 10 ps, and a group with no path in func keeps its row.
if {$action eq "measured"} {
  lassign [lrange $argv 1 end] folder run margin hold_margin
  if {[llength $argv] != 5 || ![file isdirectory $folder] || ![regexp {^[A-Za-z0-9_.:-]+$} $run] ||
      ![string is double -strict $margin] || $margin < 0 || ![string is double -strict $hold_margin] || $hold_margin < 0} {
    fail "measured needs a folder of pin tables, a run name and the setup and hold margins in ps"
    stop
  }
  set copies {u_lg0 u_lg1 u_lg2 u_lg3}
  set group_of [dict create]
  dict for {group names} $members {
    foreach name $names {
      dict set group_of $name $group
    }
  }
  proc harder {side time than} {
    return [expr {$side eq "max" ? $time > $than : $time < $than}]
  }

  set worst [dict create]
  set per_copy [dict create]
  foreach mode {func shift} {
    foreach corner {slow fast} {
      set file [file normalize $folder/pins_${mode}_$corner.txt]
      set text [read_file $file]
      if {$text eq ""} {
        continue
      }
      if {![regexp -line "^# mode $mode corner $corner period (\[0-9.\]+)\$" $text -> period]} {
        fail "$file names no period for mode $mode at $corner"
        continue
      }
      set side [expr {$corner eq "slow" ? "max" : "min"}]
      set found [dict create]
      set number 0
      foreach line [split $text \n] {
        incr number
        if {[string trim $line] eq "" || [string match #* $line]} {
          continue
        }
        if {[llength $line] != 5} {
          fail "$file line $number is not parsed: $line"
          continue
        }
        lassign $line copy pin direction late early
        regsub {\[[0-9]+\]$} $pin {} name
        if {![dict exists $ports $name] || [lindex [dict get $ports $name] 0] ne $direction || $copy ni $copies} {
          fail "$file line $number names no port of a partition copy: $line"
          continue
        }
        if {$name in $elsewhere} {
          continue
        }
        dict set found [list $copy $name] 1
        set time [expr {$side eq "max" ? $late : $early}]
        if {$time eq "-"} {
          continue
        }
        if {![string is double -strict $time]} {
          fail "$file line $number is not parsed: $line"
          continue
        }
        # An output's required time becomes the delay outside that it stands for.
        if {$direction eq "output"} {
          set time [expr {$side eq "max" ? $period - $time : -$time}]
        }
        set group [dict get $group_of $name]
        set key [list $mode $group $side]
        if {![dict exists $worst $key] || [harder $side $time [lindex [dict get $worst $key] 0]]} {
          dict set worst $key [list $time $copy $pin]
        }
        set key [list $mode $group $side $copy]
        if {![dict exists $per_copy $key] || [harder $side $time [dict get $per_copy $key]]} {
          dict set per_copy $key $time
        }
      }
      foreach copy $copies {
        dict for {name group} $group_of {
          if {![dict exists $found [list $copy $name]]} {
            fail "$file has no pin of $copy/$name"
          }
        }
      }
    }
  }
  if {[llength $failures]} {
    stop
  }

  proc figure {key} {
    return [expr {[dict exists $::worst $key] ? [lindex [dict get $::worst $key] 0] : ""}]
  }

  set report [open $folder/groups.txt w]
  puts $report "Worst figure of each group over the four copies, ps from the clk pin; outputs as the delay outside"
  puts $report [format "%-20s %-6s %-5s %-3s %8s  %-24s %8s %8s %8s %8s" group dir mode side worst "at" {*}$copies]
  set table_rows {}
  set kept {}
  foreach key [dict keys $rows] {
    lassign $key group
    if {[lsearch -exact $kept $group] >= 0} {
      continue
    }
    lappend kept $group
    set direction [lindex [dict get $rows $key] 0]
    foreach mode {func shift} {
      foreach side {max min} {
        if {![dict exists $worst [list $mode $group $side]]} {
          puts $report [format "%-20s %-6s %-5s %-3s %8s" $group [string range $direction 0 2] $mode $side -]
          continue
        }
        lassign [dict get $worst [list $mode $group $side]] time copy pin
        set cells [lmap each $copies {expr {[dict exists $per_copy [list $mode $group $side $each]] ? [format %.1f [dict get $per_copy [list $mode $group $side $each]]] : "-"}}]
        puts $report [format "%-20s %-6s %-5s %-3s %8.1f  %-24s %8s %8s %8s %8s" $group [string range $direction 0 2] $mode $side $time "$copy/$pin" {*}$cells]
      }
    }
    set func_max [figure [list func $group max]]
    set func_min [figure [list func $group min]]
    if {$func_max eq "" || $func_min eq ""} {
      puts "budget table: $group has no path in func on one side, its rows stay as they are"
      dict for {row_key line} $lines {
        if {[lindex $row_key 0] eq $group} {
          lappend table_rows $line
        }
      }
      continue
    }
    set shift_max [figure [list shift $group max]]
    set shift_min [figure [list shift $group min]]
    if {$shift_max eq ""} {
      set shift_max $func_max
    }
    if {$shift_min eq ""} {
      set shift_min $func_min
    }
    set all_max [expr {max($func_max, $shift_max)}]
    set all_min [expr {min($func_min, $shift_min)}]
    if {$all_max - $func_max <= 10 && $func_min - $all_min <= 10} {
      lappend table_rows [format "%s,%s,all,%.1f,%.1f,%s,%s,%s" $group $direction $all_max $all_min $margin $hold_margin $run]
    } else {
      lappend table_rows [format "%s,%s,func,%.1f,%.1f,%s,%s,%s" $group $direction $func_max $func_min $margin $hold_margin $run]
      lappend table_rows [format "%s,%s,shift,%.1f,%.1f,%s,%s,%s" $group $direction $shift_max $shift_min $margin $hold_margin $run]
    }
  }
  close $report
  set channel [open [file join $root $table] w]
  puts $channel [join [concat $preamble $table_rows] \n]
  close $channel
  puts "budget table: [llength $table_rows] rows of run $run written to $table, groups in $folder/groups.txt"
  puts [exec [info nameofexecutable] [info script] write]
  exit 0
}

# GENERATED FILES
set banner "Generated by scripts/budget_table.tcl from $table. Edit the table, not this file."

proc objects {names} {
  set words [lmap name $names {expr {[lindex [dict get $::ports $name] 1] ? "$name\[*\]" : $name}}]
  set text [join $words]
  if {[llength $words] > 1 || [string first \[ $text] >= 0} {
    set text "{$text}"
  }
  return "\[get_ports $text\]"
}

proc sdc_lines {mode indent} {
  set lines {}
  dict for {key row} $::rows {
    lassign $key group row_mode
    if {$row_mode ne $mode} {
      continue
    }
    lassign $row direction high low
    set object [objects [dict get $::members $group]]
    foreach {side delay} [list max $high min $low] {
      lappend lines "${indent}set_${direction}_delay {*}\$outside -$side $delay $object"
    }
  }
  return $lines
}

set sdc [list "# $banner" "# vperm_lg.sdc sources it once mode and outside are set." ""]
lappend sdc {*}[sdc_lines all ""]
set func [sdc_lines func "  "]
if {[llength $func]} {
  lappend sdc "" "if \{\$mode eq \"shift\"\} \{" {*}[sdc_lines shift "  "] "\} else \{" {*}$func "\}"
}
set sdc_text [join $sdc \n]\n

proc ns {ps} {
  return [format %.3f [expr {$ps / 1000.0}]]
}

set toml [list "# $banner"]
dict for {key row} $rows {
  lassign $key group mode
  lassign $row direction high low
  lappend toml "" {[[timing.port]]} "name = \[\"$group\"\]"
  if {$mode ne "all"} {
    lappend toml "modes = \[\"$mode\"\]"
  }
  lappend toml "${direction}_ns = \[[ns $low], [ns $high]\]"
}
set toml_text [join $toml \n]\n

# WRITE OR COMPARE
set count [llength [concat {*}[dict values $members]]]
if {$action eq "write"} {
  foreach {name text} [list $sdc_file $sdc_text $toml_file $toml_text] {
    set channel [open [file join $root $name] w]
    puts -nonewline $channel $text
    close $channel
  }
  puts "budget table: [llength $groups] groups over $count ports, wrote $sdc_file and $toml_file"
  exit 0
}
foreach {name text} [list $sdc_file $sdc_text $toml_file $toml_text] {
  set path [file join $root $name]
  if {![file exists $path]} {
    fail "no generated file $name"
  } elseif {[read_file $name] ne $text} {
    fail "$name differs from what $table gives; run tclsh scripts/budget_table.tcl"
  }
}
if {[llength $failures]} {
  stop
}
puts "BUDGET TABLE PASS: [llength $groups] groups over $count ports, $sdc_file and $toml_file match $table"
