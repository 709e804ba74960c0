yosys -import

# LIBRARIES
# Logic is mapped to the first Vt only, so that the other flavours stay free for timing repair.
set vt $::env(PRIMARY_VT_TAG)
set map_libs {}
foreach lib $::env(LIB_FILES) {
  set name [file tail $lib]
  if {[regexp {_(L|R|SL|SRAM)VT_} $name -> flavour] && $flavour ne $vt} {
    continue
  }
  lappend map_libs $lib
}

set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}

set dont_use_args {}
foreach cell $::env(DONT_USE_CELLS) {
  lappend dont_use_args -dont_use $cell
}

foreach lib $::env(LIB_FILES) {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DESIGN
read_rtlil $::env(RESULTS_DIR)/1_1_yosys_canonicalize.rtlil
hierarchy -check -top $::env(DESIGN_NAME)

# State machines keep their RTL encoding, so that every state flop keeps its RTL name.
set synth_args [concat $::env(SYNTH_ARGS) -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $::env(DESIGN_NAME) -flatten -run :fine {*}$synth_args
synth -top $::env(DESIGN_NAME) -run fine:check {*}$synth_args

chformal -remove
delete t:\$print

# CLOCK GATES
# Each enable that drives enough flops gets a gate. SE is tied low here and moved to scan_en by the
# scan swap after floorplan, together with the gates that the RTL instantiates.
clockgate -pos ICGx1_ASAP7_75t_$vt ENA:CLK:GCLK -tie_lo SE -min_net_size $::env(CLOCK_GATE_MIN_FLOPS)

# FLOP NAMES
splitnets
yosys rename -wire t:*DFF*
opt -purge

# FLOPS
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# GATES
set constraints $::env(OBJECTS_DIR)/abc.constr
set file [open $constraints w]
puts $file "set_driving_cell $::env(ABC_DRIVER_CELL)"
puts $file "set_load $::env(ABC_LOAD_IN_FF)"
close $file

if {$::env(ABC_AREA)} {
  set abc_script $::env(SCRIPTS_DIR)/abc_area.script
} else {
  set abc_script $::env(SCRIPTS_DIR)/abc_speed.script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(ABC_CLOCK_PERIOD_IN_PS)

splitnets
opt_clean -purge

# TIES AND FEEDTHROUGHS
hilomap -singleton -hicell {*}$::env(TIEHI_CELL_AND_PORT) -locell {*}$::env(TIELO_CELL_AND_PORT)
insbuf -buf {*}$::env(MIN_BUF_CELL_AND_PORTS)

# REPORTS
tee -o $::env(REPORTS_DIR)/synth_check.txt check
tee -o $::env(REPORTS_DIR)/synth_stat.txt stat {*}$lib_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $::env(RESULTS_DIR)/1_2_yosys.v
