source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

# VIEWS OF ONE CORNER
# Each corner is written in a session of its own: with several corners loaded, the fast view
# takes the slow corner's clock-to-output and hides hold misses at the top.
set corner $::env(CORNERS)
if {[llength $corner] != 1} {
  error "abstract: one corner a session, not $corner"
}
read_db $::env(RESULTS_DIR)/$::env(ABSTRACT_ODB)
set ::env(LG_VIEWS) 1

# Once the tree is built the views are timed with it, so their arcs carry the insertion delay.
# Routed views read the extracted SPEF; earlier ones estimate wires from the placement.
if {$::env(ABSTRACT_CLOCK) eq "propagated"} {
  set ::clock_tree_built 1
}
read_sdc $::env(SDC_FILE)
source $::env(LAYER_PARASITICS_FILE)
set parasitics $::env(ABSTRACT_PARASITICS)
switch -glob $parasitics {
  placement { estimate_parasitics -placement }
  *.spef { read_spef $::env(RESULTS_DIR)/$parasitics }
  default { error "abstract: parasitics $parasitics unknown" }
}
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(ABSTRACT_DIR)
set name $::env(DESIGN_NAME)
write_timing_model -library_name ${name}_$corner $::env(ABSTRACT_DIR)/${name}_$corner.lib
if {$corner eq "slow"} {
  set lef $::env(ABSTRACT_DIR)/$name.lef
  write_abstract_lef -bloat_occupied_layers $lef

  # West pin access
  # The layout keeps M3 and M5 empty along the west edge (pins.tcl), so their obstructions start
  # there. Every rectangle of those layers must be the whole-layer one that bloating writes.
  if {[info exists ::env(LG_PIN_ACCESS)]} {
    set cut $::env(LG_PIN_ACCESS)
    set channel [open $lef]
    set lines [split [read $channel] \n]
    close $channel
    set layer ""
    set in_obs 0
    set cut_count 0
    set edited {}
    foreach line $lines {
      if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
      } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
      } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
      } elseif {$in_obs && $layer in {M3 M5} && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;} $line -> indent x0 y0 x1 y1]} {
        if {$x0 != 0} {
          error "abstract: $layer obstruction starts at x $x0, not at the west edge"
        }
        set line [format "%sRECT %.3f %s %s %s ;" $indent $cut $y0 $x1 $y1]
        incr cut_count
      }
      lappend edited $line
    }
    if {$cut_count != 2} {
      error "abstract: $cut_count M3 and M5 obstructions cut back, expected 2"
    }
    set channel [open $lef w]
    puts -nonewline $channel [join $edited \n]
    close $channel
  }
}
