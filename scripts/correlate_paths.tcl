# slack of the worst endpoints under extraction and under the global-route estimate
# PARASITICS=extracted lists the worst endpoints of the routed database with their slack and paths,
# PARASITICS=route routes the repaired database again from scratch and keeps the segments, and
# PARASITICS=estimate gives the listed endpoints' slack on the estimate, once for each layer table
# in RC_TABLES. ROUTES=full takes the new route, ROUTES=stage the routing stage's own guides.
# SPEF=1 also writes each estimate as a SPEF file.
# CORNER is SS or FF, CHECK is setup or hold.
source flow/setup.tcl
set correlation $::env(CORRELATION)
set parasitics $::env(PARASITICS)
set corner [expr {[info exists ::env(CORNER)] ? $::env(CORNER) : "SS"}]
set check [expr {[info exists ::env(CHECK)] ? $::env(CHECK) : "setup"}]
set count 100
set_thread_count $threads
file mkdir $correlation

if {$corner ni {SS FF}} {
  error "correlate_paths: CORNER must be SS or FF"
}
if {$check eq "setup"} {
  set delay max
} elseif {$check eq "hold"} {
  set delay min
} else {
  error "correlate_paths: CHECK must be setup or hold"
}
set case ${check}_$corner

proc read_timing {db} {
  global platform corner repair_flavours sram_lib
  source $platform/liberty_suppressions.tcl
  foreach lib [concat [kit_libraries $corner $repair_flavours] [list $sram_lib]] {
    read_liberty [timer_view $lib]
  }
  read_db $db
  set_layers
  set ::clock_tree_built 1
  read_sdc sdc/tmr_func.sdc
}

# the worst path to each endpoint, for a stage by stage comparison
proc write_paths {pins file} {
  global delay count
  report_checks -to $pins -path_delay $delay -group_path_count $count -endpoint_path_count 1 \
    -fields {slew cap input_pins fanout} -format json > $file
}

# every constrained endpoint with its slack
proc write_slacks {file} {
  global delay
  set target [open $file w]
  set written 0
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_$delay]
    if {[string is double -strict $slack] && abs($slack) < 1e6} {
      puts $target [format "%s %.1f" [get_full_name $pin] $slack]
      incr written
    }
  }
  close $target
  if {$written == 0} {
    error "correlate_paths: no constrained endpoint for $file"
  }
}

proc report_worst {label} {
  global delay
  puts [format "correlate_paths: %s, worst slack %.1f ps, tns %.1f ps" $label \
    [sta::time_sta_ui [sta::worst_slack_cmd $delay]] [sta::time_sta_ui [sta::total_negative_slack_cmd $delay]]]
}

if {$parasitics eq "extracted"} {
  read_timing $build/5_route.odb
  read_spef $build/5_route.spef
  report_worst "extracted $case"

  # endpoints in slack order, one per line
  # the path ends go stale at the next timing query, so only their pins are kept
  set pins {}
  foreach end [find_timing_paths -path_delay $delay -group_path_count $count -endpoint_path_count 1 -sort_by_slack] {
    lappend pins [$end pin]
  }
  set pins [lrange $pins 0 [expr {$count - 1}]]
  set target [open $correlation/extracted_$case.txt w]
  foreach pin $pins {
    puts $target [format "%s %.1f" [get_full_name $pin] [get_property $pin slack_$delay]]
  }
  close $target
  if {[llength $pins] < $count} {
    error "correlate_paths: only [llength $pins] endpoints found"
  }
  write_paths $pins $correlation/extracted_$case.json
  write_slacks $correlation/extracted_${case}_all.txt

  # the routed wires for correlate_rc.py
  write_def $correlation/5_route.def
  puts "correlate_paths: [llength $pins] endpoints written"
} elseif {$parasitics eq "route"} {
  # the libraries only give set_layer_rc its units
  read_timing $build/5_grt.odb

  # the routing stage's settings, with the pin access made again for the repair's cells
  set_global_routing_layer_adjustment M2-M7 0.1
  pin_access
  global_route -congestion_report_file $correlation/full_route_congestion.rpt -verbose
  write_global_route_segments $correlation/full_route.segments
  puts "correlate_paths: full route written"
} elseif {$parasitics eq "estimate"} {
  # without tables, the platform's own
  set tables [expr {[info exists ::env(RC_TABLES)] ? $::env(RC_TABLES) : ""}]
  if {$tables eq ""} {
    set tables [list $platform/setRC.tcl]
  }
  foreach table $tables {
    if {![file readable $table]} {
      error "correlate_paths: no layer table $table"
    }
  }

  set routes [expr {[info exists ::env(ROUTES)] ? $::env(ROUTES) : "full"}]
  if {$routes ni {full stage}} {
    error "correlate_paths: ROUTES must be full or stage"
  }
  read_timing $build/5_grt.odb

  # without segments, the estimate is built from the guides that the routing stage wrote into the
  # database, which are the routes the detailed router followed
  if {$routes eq "full"} {
    read_global_route_segments $correlation/full_route.segments
  }

  set pins {}
  set handle [open $correlation/extracted_$case.txt]
  foreach line [split [string trim [read $handle]] "\n"] {
    set name [lindex $line 0]
    set object [get_pins -quiet $name]
    if {$object eq ""} {
      set object [get_ports -quiet $name]
    }
    if {$object eq ""} {
      error "correlate_paths: endpoint $name is not in the global-route database"
    }
    lappend pins $object
  }
  close $handle

  foreach table $tables {
    set label [file rootname [file tail $table]]_$routes
    source $platform/setRC.tcl
    source $table
    set_wire_rc -clock -layer M5
    if {[info exists ::env(SPEF)]} {
      estimate_parasitics -global_routing -spef_file $correlation/$label.spef
    } else {
      estimate_parasitics -global_routing
    }
    report_worst "$label $case"

    write_slacks $correlation/${label}_${case}_all.txt
    write_paths $pins $correlation/${label}_$case.json
  }
  puts "correlate_paths: [llength $tables] tables estimated"
} else {
  error "correlate_paths: PARASITICS must be extracted, route or estimate"
}
