source $::env(FLOW_COMMON)/query.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [$block findBTerm scan_en]
if {$scan_enable eq "NULL" || [$scan_enable getNet] eq "NULL"} {
  error "scan: the design has no scan_en port"
}
set scan_enable [$scan_enable getNet]

# SCAN FLOPS
# DFFHQNx* and SDFHx* both drive QN with the inverse of D, so the swap keeps every function.
# The new flop takes the old name; SI stays open until the chains are stitched after placement.
set swapped [dict create]
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[regexp {^(DFFL|DFFASR|DHL|DLL|SDFL|DFFHQx)} $master_name]} {
    error "scan: [$inst getName] is a $master_name, which has no rising-edge scan twin"
  }
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive flavour]} {
    continue
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavour]
  if {$scan_master eq "NULL"} {
    error "scan: SDFHx${drive}_ASAP7_75t_$flavour is not loaded"
  }

  set name [$inst getName]
  set nets [dict create]
  foreach pin {D CLK QN} {
    dict set nets $pin [[iterm_of $inst $pin] getNet]
  }
  $inst rename "${name}_unscanned"
  set scan_inst [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    if {$net ne "NULL"} {
      [iterm_of $scan_inst $pin] connect $net
    }
  }
  [iterm_of $scan_inst SE] connect $scan_enable
  odb::dbInst_destroy $inst
  dict incr swapped "$master_name -> [$scan_master getName]"
}

# CLOCK GATES
# Gates from Yosys come with SE tied low; those from the RTL already have scan_en.
set gates 0
foreach inst [insts_of_master ICG*] {
  set enable [iterm_of $inst SE]
  set net [$enable getNet]
  if {$net eq $scan_enable} {
    continue
  }
  if {$net ne "NULL"} {
    set driver [net_driver $net]
    if {$driver eq "NULL" || ![string match TIELO* [[[$driver getInst] getMaster] getName]]} {
      error "scan: clock gate [$inst getName] has SE on [$net getName], neither scan_en nor a tie"
    }
    $enable disconnect
  }
  $enable connect $scan_enable
  incr gates
}

# UNUSED TIES
foreach inst [insts_of_master TIE*] {
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || ([llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0)} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}

dict for {change count} $swapped {
  puts "scan: $count flops $change"
}
puts "scan: $gates clock gates moved to scan_en"
