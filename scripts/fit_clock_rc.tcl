# clk arrival at every register and SRAM clock pin at SS, for fitting the clock-tree stage's
# clock-wire estimate to a routed layout's extraction
# DATABASE is the routed database, OUT the file to write (pin and late rise arrival in ps).
# SPEF=file reads the extraction; GUIDES=file reads a global route's guides for its estimate; otherwise CLOCK_RC="resistance capacitance" (kohm/um, fF/um)
# or CLOCK_RC=M5 sets the clock-wire estimate, and the placement estimate is used.
source flow/setup.tcl
set label "fit_clock_rc"
set out $::env(OUT)
source $platform/liberty_suppressions.tcl
foreach lib [concat [kit_libraries SS $repair_flavours] [list $sram_lib]] {
  read_liberty [timer_view $lib]
}
read_db $::env(DATABASE)
set_layers
set ::clock_tree_built 1
read_sdc sdc/tmr_func.sdc
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  read_spef $::env(SPEF)
} elseif {[info exists ::env(GUIDES)] && $::env(GUIDES) ne ""} {
  # the global route's estimate, with the routing stage's layer table
  set_routing_layers -signal M2-M7 -clock M4-M7
  read_guides $::env(GUIDES)
  estimate_parasitics -global_routing
} else {
  set rc $::env(CLOCK_RC)
  if {$rc eq "M5"} {
    set_wire_rc -clock -layer M5
  } elseif {[llength $rc] == 2 && [string is double -strict [lindex $rc 0]] && [string is double -strict [lindex $rc 1]]} {
    set_wire_rc -clock -resistance [lindex $rc 0] -capacitance [lindex $rc 1]
  } else {
    error "$label: CLOCK_RC must be M5 or two numbers, not $rc"
  }
  estimate_parasitics -placement
}
set handle [open $out w]
set written 0
foreach pin [all_registers -clock_pins -clock clk] {
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "$label: [get_full_name $pin] has no arrival"
  }
  puts $handle [format "%s %.2f" [get_full_name $pin] $arrival]
  incr written
}
close $handle
if {$written == 0} {
  error "$label: no clock pin of clk"
}
puts "$label: $written clock pins written to $out"
