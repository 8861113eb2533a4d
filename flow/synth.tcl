yosys -import
source flow/setup.tcl

set slow_libs [kit_libraries SS $synth_flavours]
set dont_use_args {}
foreach pattern $dont_use {
  lappend dont_use_args -dont_use $pattern
}

# kit cells and the SRAM stay black boxes
foreach lib [concat $slow_libs [list $sram_lib]] {
  read_liberty -overwrite -setattr liberty_cell -lib $lib
}

read_verilog -sv {*}$::env(FLOW_RTL)
hierarchy -check -top tmr

# register names
# flattening names a merged net after its least nested alias, so each register's own output
# wire is marked to keep the module path in the flop names
yosys proc
setattr -set register 1 {t:$dff} {%co:+[Q]} w:* %i

# fast adders
# the kit's full-adder cells give slow carry chains at this clock, so adders are built
# from plain gates with a Kogge-Stone carry tree
synth -top tmr -flatten -booth -noabc -extra-map $::env(FLOW_HOME)/platforms/common/lcu_kogge_stone.v
opt -purge

splitnets
yosys rename -wire t:*DFF*

# registers
# DFFHQN has the SDFH scan flop as its twin, so every register maps to it
dfflibmap -liberty [lindex [kit_libraries SS LVT] end] {*}$dont_use_args
opt

setundef -zero

# logic
set constraints $build/abc.constr
set handle [open $constraints w]
puts $handle "set_driving_cell BUFx2_ASAP7_75t_L"
puts $handle "set_load 3.898"
close $handle
set liberty_args {}
foreach lib $slow_libs {
  lappend liberty_args -liberty $lib
}
abc {*}$liberty_args {*}$dont_use_args -constr $constraints -D 941 \
  -script "+strash;dch;map -B 0.9;topo;stime -c;buffer -c;upsize -c;dnsize -c"

splitnets
opt_clean -purge
hilomap -singleton -hicell TIEHIx1_ASAP7_75t_L H -locell TIELOx1_ASAP7_75t_L L

# reports
tee -o $build/1_synth_check.txt check
set stat_args {}
foreach lib [concat $slow_libs [list $sram_lib]] {
  lappend stat_args -liberty $lib
}
tee -o $build/1_synth_stat.txt stat {*}$stat_args
check -assert -mapped

write_verilog -noattr -noexpr -nohex -nodec $build/1_synth.v
