proc stop {reason} {
  puts "FAIL  budget measurement: $reason"
  puts "BUDGET MEASUREMENT FAIL"
  exit 1
}

proc setting {name} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    stop "$name is not set"
  }
  return $::env($name)
}

set root [file normalize [file dirname [info script]]/..]
set database [file normalize [setting BUDGET_DB]]
set views [file normalize [setting BUDGET_LG_VIEWS]]
set mode [setting BUDGET_MODE]
set corner [setting BUDGET_CORNER]
set out [file normalize [setting BUDGET_OUT]]
set copies {u_lg0 u_lg1 u_lg2 u_lg3}

# LIBERTY OF ONE CORNER
# One corner a session: with both loaded, the fast view would take the slow corner's arcs.
set platform $::env(FLOW_HOME)/platforms/asap7
switch $corner {
  slow { set kit_corner SS; set sensor_lib $root/views/vperm_ts_ss.lib }
  fast { set kit_corner FF; set sensor_lib $root/views/vperm_ts_ff.lib }
  default { stop "corner $corner is neither slow nor fast" }
}
if {$mode ni {func shift}} {
  stop "mode $mode is neither func nor shift"
}
set libraries $platform/lib/NLDM
set liberty {}
foreach vt {LVT RVT SLVT} {
  foreach family {AO OA SIMPLE} {
    lappend liberty $libraries/asap7sc7p5t_${family}_${vt}_${kit_corner}_nldm_211120.lib.gz
  }
  lappend liberty $libraries/asap7sc7p5t_INVBUF_${vt}_${kit_corner}_nldm_220122.lib.gz
  lappend liberty $libraries/asap7sc7p5t_SEQ_${vt}_${kit_corner}_nldm_220123.lib
}
lappend liberty $views/vperm_lg_$corner.lib $sensor_lib
foreach file [concat $liberty [list $database]] {
  if {![file exists $file]} {
    stop "no file $file"
  }
}
foreach file $liberty {
  read_liberty $file
}

# PLACED TOP
set read_at [clock format [clock seconds] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
set written [clock format [file mtime $database] -format "%Y-%m-%d %H:%M UTC" -gmt 1]
read_db $database
foreach copy $copies {
  set cell [get_cells -quiet $copy]
  if {$cell eq "" || [get_property $cell ref_name] ne "vperm_lg"} {
    stop "no partition copy $copy in the top"
  }
}

# CONSTRAINTS
# The top's SDC in sign-off's mode, with ideal clocks, as the placed top has no tree yet.
set ::env(SIGNOFF_MODE) $mode
cd $root
read_sdc constraints/vperm.sdc

# Uncertainty is taken out, so that a required time at an output stands for the delay outside
# directly. The partition's own constraints add the same clk uncertainty back.
set_clock_uncertainty -setup 0 [get_clocks clk]
set_clock_uncertainty -hold 0 [get_clocks clk]

# OpenSTA passes no clock edge through a clock gate whose SE is held at 1, which would leave the
# spine's gated registers untimed in shift mode. The scan flops get the shift value on their own
# SE pins instead, as in flat timing, and the clock gates' SE pins stay free.
if {$mode eq "shift"} {
  unset_case_analysis [get_ports scan_en]
  set flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
  set_case_analysis 1 [get_pins -of_objects $flops -filter "lib_pin_name == SE"]
  set gates [get_cells -hierarchical -filter "ref_name =~ ICG*"]
  set_false_path -to [get_pins -of_objects $gates -filter "lib_pin_name == SE"]
}

# PARASITICS
set ::env(PLATFORM_DIR) $platform
source $root/flow/common/rc.tcl
estimate_parasitics -placement

# PARTITION PINS
# Inputs give their latest and earliest arrival, outputs their earliest required time for setup
# and their latest for hold, in ps from the clock edge. At placement the clock is ideal, so it
# reaches every copy's clk pin at the edge itself. OpenSTA's arrival property on a clk pin still
# carries the unbuffered clock net's delay (7 ns at SS on the globally placed top), which no path
# uses, so it is not read.
if {[get_property [get_clocks clk] is_propagated]} {
  stop "clk is propagated; this measurement is for the placed top's ideal clock"
}

proc value {pin property} {
  set text [get_property $pin $property]
  if {$text eq "" || ![string is double $text] || abs($text) > 1e20} {
    return ""
  }
  return $text
}

proc pick {function values} {
  set values [lsearch -all -inline -not $values ""]
  if {![llength $values]} {
    return ""
  }
  return [tcl::mathfunc::$function {*}$values]
}

proc figure {time} {
  if {$time eq ""} {
    return -
  }
  return [format %.1f $time]
}

set period [format %.1f [get_property [get_clocks clk] period]]
file mkdir $out
set file $out/pins_${mode}_$corner.txt
set channel [open $file w]
puts $channel "# database $database, written $written, read $read_at"
puts $channel "# mode $mode corner $corner period $period"
puts $channel "# copy pin direction late early: inputs arrival, outputs required time, ps from the clock edge"
set counts [dict create]
foreach copy $copies {
  foreach pin [get_pins $copy/*] {
    # The abstract lists its supplies as input pins.
    set name [string range [get_full_name $pin] [string length $copy/] end]
    if {$name in {clk VDD VSS}} {
      continue
    }
    set direction [get_property $pin direction]
    if {$direction ni {input output}} {
      continue
    }
    set late {}
    set early {}
    foreach edge {rise fall} {
      set arrival_max [value $pin arrival_max_$edge]
      set arrival_min [value $pin arrival_min_$edge]
      if {$direction eq "input"} {
        lappend late $arrival_max
        lappend early $arrival_min
        continue
      }
      set slack_max [value $pin slack_max_$edge]
      set slack_min [value $pin slack_min_$edge]
      if {$arrival_max ne "" && $slack_max ne ""} {
        lappend late [expr {$arrival_max + $slack_max}]
      }
      if {$arrival_min ne "" && $slack_min ne ""} {
        lappend early [expr {$arrival_min - $slack_min}]
      }
    }
    if {$direction eq "input"} {
      set late [pick max $late]
      set early [pick min $early]
    } else {
      set late [pick min $late]
      set early [pick max $early]
    }
    puts $channel "$copy $name $direction [figure $late] [figure $early]"
    dict incr counts [expr {$late eq "" && $early eq "" ? "untimed" : "timed"}]
  }
}
close $channel
puts "budget measurement $mode $corner: [dict get $counts timed] pins timed, [expr {[dict exists $counts untimed] ? [dict get $counts untimed] : 0}] without a path, in $file"
