# slack of the worst endpoints under extraction and under the global-route estimate
# PARASITICS=extracted writes the worst endpoints of the routed database with their slack;
# PARASITICS=estimate reads that list and gives each endpoint's slack on the global-route
# estimate of the same netlist, with the layer table in RC_TABLE if one is named
source flow/setup.tcl
set correlation $::env(CORRELATION)
set parasitics $::env(PARASITICS)
set count 100
file mkdir $correlation

source $platform/liberty_suppressions.tcl
foreach lib [concat [kit_libraries SS $repair_flavours] [list $sram_lib]] {
  read_liberty [timer_view $lib]
}

if {$parasitics eq "extracted"} {
  read_db $build/5_route.odb
  set_layers
  set ::clock_tree_built 1
  read_sdc sdc/tmr_func.sdc
  read_spef $build/5_route.spef
  report_checks -path_delay max -path_group clk -group_path_count $count -endpoint_path_count 1 -format end \
    > $correlation/extracted_end.txt

  # endpoints in slack order, one per line
  set handle [open $correlation/extracted_end.txt]
  set target [open $correlation/extracted.txt w]
  set listed 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^(\S+)\s+(?:\(\S+\)\s+)?(-?[0-9.]+)\s+(-?[0-9.]+)\s+(-?[0-9.]+)\s+\((MET|VIOLATED)\)$} $line -> pin required arrival slack]} {
      puts $target "$pin $slack"
      incr listed
    }
  }
  close $handle
  close $target
  if {$listed == 0} {
    error "correlate_paths: no endpoint parsed from $correlation/extracted_end.txt"
  }
  puts "correlate_paths: $listed endpoints written"
} elseif {$parasitics eq "estimate"} {
  read_db $build/5_grt.odb
  set_layers
  if {[info exists ::env(RC_TABLE)]} {
    source $::env(RC_TABLE)
  }
  set_wire_rc -clock -layer M5
  set ::clock_tree_built 1
  read_sdc sdc/tmr_func.sdc
  # global routing again as the routing stage runs it; guides read back from a file gave the
  # timer no wires
  set_routing_layers -signal M2-M7 -clock M4-M7
  set_global_routing_layer_adjustment M2-M7 0.1
  global_route
  estimate_parasitics -global_routing

  set label [expr {[info exists ::env(LABEL)] ? $::env(LABEL) : "estimate"}]
  set handle [open $correlation/extracted.txt]
  set target [open $correlation/$label.txt w]
  foreach line [split [string trim [read $handle]] "\n"] {
    lassign $line pin extracted
    set object [get_pins -quiet $pin]
    if {$object eq ""} {
      set object [get_ports -quiet $pin]
    }
    if {$object eq ""} {
      error "correlate_paths: endpoint $pin is not in the global-route database"
    }
    set slack [get_property $object slack_max]
    puts $target [format "%s %s %s %.1f" $pin $extracted $slack [expr {$slack - $extracted}]]
  }
  close $handle
  close $target
  puts "correlate_paths: $label written"
} else {
  error "correlate_paths: PARASITICS must be extracted or estimate"
}
