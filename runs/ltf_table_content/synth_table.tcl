yosys -import

set top mudet_ltf_table
set output_dir $::env(OUTPUT_DIR)
set liberty_files $::env(LIBERTY_FILES)
set flow_scripts $::env(FLOW_HOME)/scripts

set liberty_args {}
foreach liberty $liberty_files {
  lappend liberty_args -liberty $liberty
}
set dont_use_args {}
foreach pattern {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*} {
  lappend dont_use_args -dont_use $pattern
}

# cells as blackboxes, then the design
read_liberty -overwrite -setattr liberty_cell -lib {*}$liberty_files
read_liberty -overwrite -setattr liberty_cell -unit_delay -wb -ignore_miss_func -ignore_buses {*}$liberty_files
read_slang -D SYNTHESIS --keep-hierarchy --compat=vcs --ignore-assertions --top $top {*}$::env(SOURCE_FILES)
setattr -unset init
hierarchy -check -top $top

# coarse and fine synthesis as in the flow
set extra_map [list -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v]
synth -run :fine
synth -flatten -run coarse:fine -noabc {*}$extra_map
synth -top $top -run fine: -noabc {*}$extra_map
chformal -remove
delete t:\$print
opt -purge

# registers and cells
dfflibmap {*}$liberty_args {*}$dont_use_args
opt
setundef -zero

set constraints [open $output_dir/abc.constr w]
puts $constraints "set_driving_cell $::env(DRIVER_CELL)"
puts $constraints "set_load 3.898"
close $constraints
abc -script $flow_scripts/abc_speed.script {*}$liberty_args {*}$dont_use_args -constr $output_dir/abc.constr -D 893

splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::env(TIEHI_CELL) -locell {*}$::env(TIELO_CELL)

# reports
check -assert -mapped
tee -o $output_dir/stat.txt stat {*}$liberty_args
tee -o $output_dir/ltp.txt ltp -noff
write_verilog -noattr -nohex -nodec $output_dir/netlist.v
