# ============================================================================
# synth.tcl : Yosys synthesis of one level to kit cells
# ============================================================================

yosys -import
source [file dirname [info script]]/kit.tcl

set top       $::env(DESIGN)
set build     $::env(BUILD_DIR)
set slow_libs [corner_libs slow]
set common    [file dirname [info script]]

set lib_args {}
foreach lib $slow_libs {
  lappend lib_args -liberty $lib
}
set dont_use_args {}
foreach cell $dont_use_cells {
  lappend dont_use_args -dont_use $cell
}

# Cells and macros as black boxes
foreach lib $slow_libs {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

# RTL
set slang_args [list -D SYNTHESIS --ignore-assertions --keep-hierarchy --top $top]
foreach {name value} [flow_setting TOP_PARAMETERS] {
  lappend slang_args -G $name=$value
}
read_slang {*}$slang_args {*}$::env(RTL_FILES)

# Initial values have no place in the kit's flops, which all reset.
setattr -unset init
hierarchy -check -top $top

# Generic synthesis
# Flattening keeps every register's instance path in its name
# (g_lane[0].u_lane.sine_reg), which the floorplan and the reports use to
# find a lane's logic.
synth -top $top -flatten {*}[flow_setting SYNTH_OPTIONS] -run :check
chformal -remove
delete t:\$print
opt_clean -purge

# Registers named after the signal they hold, for equivalence and reports
yosys rename -wire -suffix _reg t:\$_*DFF* t:\$_*DLATCH*
dfflibmap {*}$lib_args {*}$dont_use_args
opt
setundef -zero

# Mapping for delay
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell sg13g2_buf_4"
puts $handle "set_load 6.0"
close $handle
set abc_script $common/[flow_setting ABC_SCRIPT abc_map.script]
log "Mapping with $abc_script"
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $constraints

# ABC's buffers out, so that the count is of logic and repair buffers afresh
techmap -map $common/unbuffer.v
opt_clean -purge
splitnets
opt_clean -purge

# Ties and port feedthroughs
hilomap -singleton -hicell {*}$tie_high -locell {*}$tie_low
insbuf -buf sg13g2_buf_1 A X
opt_clean -purge

# Reports
tee -o $build/synth_check.txt check -assert -mapped
tee -o $build/synth_stat.txt stat {*}$lib_args

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v.partial
