# Yosys synthesis of one level: LEVEL names the top, SYNTH_FILES its sources
yosys -import
source flow/lib/kit.tcl

set top $::env(LEVEL)
set out_dir build/$top
if {[info exists ::env(OUT_DIR)]} {
  set out_dir $::env(OUT_DIR)
}
set period_ps $::env(PERIOD_PS)
file mkdir $out_dir

# Kit cells instantiated in the RTL
foreach lib [kit_liberty SS {LVT RVT SLVT}] {
  read_liberty -lib -ignore_miss_dir -setattr blackbox $lib
}

# Sources
set slang_args [list -D SYNTHESIS --ignore-assertions --top $top]
if {[info exists ::env(SYNTH_BLACKBOXES)]} {
  foreach module $::env(SYNTH_BLACKBOXES) {
    lappend slang_args --blackboxed-module $module
  }
}
read_slang {*}$slang_args {*}$::env(SYNTH_FILES)
setattr -unset init
hierarchy -check -top $top

# SYNTH_KEEP_REGISTERS=1 (the top) keeps every register of the RTL through generic synthesis,
# where equal registers are otherwise merged: column_after[0] with column_before[0] in each
# window unit (both the inverse of start_column[0]), and height with height_rows[18:3] in the
# sequencer. The sign-off comparison with the RTL then found no partner for the dropped
# names, and every register that they feed differed. Keeping them costs 28 flops.
set keep_registers [expr {[info exists ::env(SYNTH_KEEP_REGISTERS)] && $::env(SYNTH_KEEP_REGISTERS)}]
if {$keep_registers} {
  yosys proc
  setattr -set keep 1 t:\$dff t:\$dffe t:\$adff t:\$adffe t:\$sdff t:\$sdffe t:\$sdffce t:\$aldff t:\$dffsr
}

# Generic synthesis, flat
synth -top $top -flatten -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
chformal -remove
delete t:\$print

# Registers take the name of the signal they drive, so equivalence can match them
yosys rename -wire t:*DFF*
# SYNTH_REGISTER_NETS=1 (the top) also keeps each register's own signal as the name of the net
# that it drives. Otherwise an alias can win, such as u_sequencer.height[7] for
# height_rows[10], and the sign-off comparison with the RTL, which matches registers by those
# names, finds no partner for the register. An attribute of its own on those signals makes the
# clean-up prefer their names. The keep attribute did too, but it also kept signals that were
# aliases of a port or a constant, each behind a BUFx2 (95 BUFx2 in the netlist against 5).
if {[info exists ::env(SYNTH_REGISTER_NETS)] && $::env(SYNTH_REGISTER_NETS)} {
  setattr -set register_net 1 t:*DFF* %x:+\[Q\] t:*DFF* %d
}
opt -purge
# The keep is lifted before mapping, so that registers that are constant or read by nothing
# still go
if {$keep_registers} {
  setattr -unset keep t:*DFF*
  opt_dff
  opt_clean -purge
}

# Flops: DFFHQN only, swapped for SDFH in the floorplan
set dont_use_args {}
foreach pattern $::kit_dont_use {
  lappend dont_use_args -dont_use $pattern
}
# SYNTH_MAPPING=area (the top, whose logic is shallow) stores each register
# inverted and maps logic for area, since the QN inverters alone were a sixth
# of its cells.
set mapping delay
if {[info exists ::env(SYNTH_MAPPING)]} {
  set mapping $::env(SYNTH_MAPPING)
}
if {$mapping eq "area"} {
  dfflegalize -cell \$_DFF_P_ x
  techmap -max_iter 1 -map flow/lib/dff_polarity.v
  simplemap
  opt_expr
}
dfflibmap -liberty [lindex [kit_liberty SS LVT] end] {*}$dont_use_args
opt
setundef -zero

# Logic on LVT and RVT. SLVT is left to timing repair, which counts it against its share.
set abc_constraints $out_dir/abc.constr
set channel [open $abc_constraints w]
puts $channel "set_driving_cell BUFx2_ASAP7_75t_L"
puts $channel "set_load 3.898"
close $channel
set lib_args {}
foreach lib [kit_liberty SS {LVT RVT}] {
  lappend lib_args -liberty $lib
}
set abc_script flow/lib/abc.script
if {$mapping eq "area"} {
  set abc_script flow/lib/abc_area.script
}
abc -script $abc_script {*}$lib_args {*}$dont_use_args -constr $abc_constraints -D $period_ps

# Netlist clean-up
splitnets
opt_clean -purge
hilomap -singleton -hicell {*}$::kit_tie_high -locell {*}$::kit_tie_low
insbuf -buf BUFx2_ASAP7_75t_L A Y
opt_clean -purge
check -assert -mapped

# Reports
set stat_args {}
foreach lib [kit_liberty SS {LVT RVT SLVT}] {
  lappend stat_args -liberty $lib
}
tee -o $out_dir/synth_stat.txt stat {*}$stat_args

# The make rule gives the netlist its name once it is whole
write_verilog -noattr -noexpr -nohex -nodec $out_dir/synth.v.part
