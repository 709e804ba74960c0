source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

read_db $::env(RESULTS_DIR)/6_final.odb
set name $::env(DESIGN_NAME)
set out $::env(HANDOFF_DIR)
set mode $::env(HANDOFF_MODE)
file mkdir $out

# NETLISTS
# The logical netlist leaves out fill, taps and decaps, as the flow's own final netlist does. The
# physical one keeps every cell and the supply connections, for LVS and power-aware simulation.
if {$mode eq "func"} {
  write_verilog -remove_cells [find_physical_only_masters] $out/$name.v
  write_verilog -include_pwr_gnd $out/${name}_physical.v
}

# CONSTRAINTS
# The committed SDC is resolved for one mode on the routed layout, so that port delays name the
# register nearest the mean clock arrival as sign-off reads them.
read_spef $::env(RESULTS_DIR)/6_final.spef
set ::env(SIGNOFF_MODE) $mode
set ::clock_tree_built 1
read_sdc $::env(SDC_FILE)
write_sdc -no_timestamp $out/${name}_$mode.sdc
