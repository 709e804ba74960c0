yosys -import

# LIBRARIES
# Logic maps to LVT only, as in the project's synthesis, so SLVT stays for repair.
set lib_dir $::env(FLOW_HOME)/platforms/asap7/lib/NLDM
set map_libs {}
foreach group {AO INVBUF OA SIMPLE} {
  lappend map_libs [glob $lib_dir/asap7sc7p5t_${group}_LVT_SS_nldm_2*.lib.gz]
}
lappend map_libs $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib

set lib_args {}
foreach lib $map_libs {
  lappend lib_args -liberty $lib
}

set dont_use_args {}
foreach cell {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG*} {
  lappend dont_use_args -dont_use $cell
}

foreach lib $map_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# DESIGN
set top $::env(BENCH_TOP)
set out $::env(BENCH_OUT)
read_slang --top $top {*}$::env(BENCH_FILES)
hierarchy -check -top $top

set synth_args [list -noabc -nofsm -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -top $top -flatten -run :fine {*}$synth_args
synth -top $top -run fine:check {*}$synth_args
chformal -remove
delete t:\$print

# CLOCK GATES
clockgate -pos ICGx1_ASAP7_75t_L ENA:CLK:GCLK -tie_lo SE -min_net_size 8

# FLOPS
splitnets
yosys rename -wire t:*DFF*
opt -purge
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# GATES
set constraints $out.abc.constr
set file [open $constraints w]
puts $file "set_driving_cell BUFx2_ASAP7_75t_L"
puts $file "set_load 3.898"
close $file
abc -script $::env(FLOW_HOME)/scripts/abc_speed.script {*}$lib_args {*}$dont_use_args -constr $constraints -D $::env(BENCH_ABC_DELAY)
splitnets
opt_clean -purge

hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L
insbuf -buf BUFx2_ASAP7_75t_L A Y

# REPORTS
tee -o $out.stat.txt stat {*}$lib_args
check -assert -mapped
write_verilog -noattr -noexpr -nohex -nodec $out.v
