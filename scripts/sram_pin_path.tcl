# the worst path into one SRAM input pin at one corner, in a session with only that corner's
# libraries loaded, as the sign-off command times it, so that the setup or hold time used at the
# pin can be read with its derate. DATABASE, SPEF (written by extraction when it is missing),
# CORNER (SS, TT or FF), SDC, PIN and KIND (min for hold, max for setup) come from the environment.
source flow/setup.tcl
foreach name {DATABASE SPEF CORNER SDC PIN KIND} {
  if {![info exists ::env($name)]} {
    error "sram_pin_path: $name is not set"
  }
}
set corner $::env(CORNER)
if {$corner ni {SS TT FF}} {
  error "sram_pin_path: CORNER must be SS, TT or FF, not $corner"
}
if {$::env(KIND) ni {min max}} {
  error "sram_pin_path: KIND must be min or max, not $::env(KIND)"
}
set ::clock_tree_built 1
source $platform/liberty_suppressions.tcl
foreach lib [kit_libraries $corner $repair_flavours] {
  read_liberty [timer_view $lib]
}
read_liberty $sram_lib
read_db $::env(DATABASE)
set_layers
if {![file exists $::env(SPEF)]} {
  # extraction drops the router's patches from the database in memory, which is not written here
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $::env(SPEF)
}
read_spef $::env(SPEF)
read_sdc $::env(SDC)
set pin [get_pins $::env(PIN)]
if {[llength $pin] != 1} {
  error "sram_pin_path: $::env(PIN) names [llength $pin] pins"
}
set paths [find_timing_paths -to $pin -path_delay $::env(KIND)]
if {[llength $paths] == 0} {
  error "sram_pin_path: no $::env(KIND) path ends at $::env(PIN)"
}
puts [format "sram_pin_path: %s %s at %s with %s: slack %.2f ps" $::env(PIN) \
  [expr {$::env(KIND) eq "min" ? "hold" : "setup"}] $corner $::env(SDC) [sta::time_sta_ui [[lindex $paths 0] slack]]]
report_checks -to $pin -path_delay $::env(KIND) -format full_clock_expanded -digits 2
