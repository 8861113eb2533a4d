set platform $::env(FLOW_HOME)/platforms/asap7
set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set threads [expr {[info exists ::env(FLOW_THREADS)] ? $::env(FLOW_THREADS) : 8}]

# libraries
set lib_dir $platform/lib/NLDM

proc kit_libraries {corner flavours} {
  global lib_dir
  set files {}
  foreach vt $flavours {
    lappend files $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz
    lappend files $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz
    lappend files $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
  }
  return $files
}

set sram_lib $lib_dir/fakeram7_64x256.lib
set lef_files [list \
  $platform/lef/asap7_tech_1x_201209.lef \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
  $platform/lef/fakeram7_64x256.lef]

# cells left out of mapping and repair
# the weakest drives are barred as in the platform, DFFHQx4 has no scan twin, and scan flops
# and clock gates come only from the scan stage and the RTL
set dont_use {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4* DFFLQ* DFFASRHQN* SDF* DHL* DLL* ICG*}

# synthesis maps to LVT and RVT, and repair may add SLVT
set synth_flavours {LVT RVT}
set repair_flavours {LVT RVT SLVT}
set tap_cell TAPCELL_ASAP7_75t_L
set site asap7sc7p5t

# the kit's clock gates put a condition on ENA and SE on their falling arc, so a gate that
# scan_en holds open passes no rising edge in OpenSTA and its registers go untimed in shift mode.
# The timer reads a copy of each register library without that condition.
proc timer_view {lib} {
  global build
  if {![string match *_SEQ_* $lib]} {
    return $lib
  }
  set copy $build/liberty/[file tail $lib]
  if {![file exists $copy]} {
    file mkdir $build/liberty
    set handle [open $lib]
    set text [read $handle]
    close $handle
    if {![regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]} {
      error "timer_view: no clock gate arc to mend in $lib"
    }
    set part $copy.[pid]
    set handle [open $part w]
    puts -nonewline $handle $text
    close $handle
    file rename -force $part $copy
  }
  return $copy
}

proc read_corners {} {
  global platform repair_flavours sram_lib
  source $platform/liberty_suppressions.tcl
  define_corners slow fast
  foreach lib [kit_libraries SS $repair_flavours] {
    read_liberty -corner slow [timer_view $lib]
  }
  read_liberty -corner slow $sram_lib
  foreach lib [kit_libraries FF $repair_flavours] {
    read_liberty -corner fast [timer_view $lib]
  }
  read_liberty -corner fast $sram_lib
}

# parasitics estimate and layers
proc set_layers {} {
  global platform
  source $platform/setRC.tcl

  # the platform gives the grid's M8 and M9 no resistance, so they take the extraction rules' values
  set_layer_rc -layer M8 -resistance 8.4e-3
  set_layer_rc -layer M9 -resistance 8.9e-3
  set_routing_layers -signal M2-M7 -clock M4-M7
}

proc open_stage {db {sdc sdc/tmr_func.sdc}} {
  global dont_use threads
  set_thread_count $threads
  read_corners
  read_db $db
  set_layers
  set_dont_use [get_lib_cells $dont_use]
  read_sdc $sdc
}
