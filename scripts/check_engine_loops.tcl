source flow/setup.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "$build/checks"}]
set sdc [expr {[info exists ::env(SDC_FUNC)] ? $::env(SDC_FUNC) : "sdc/tmr_func.sdc"}]
foreach file [list $database $sdc] {
  if {![file exists $file]} {
    error "check_engine_loops: $file is missing"
  }
}

# wires come from extraction of the routed layout, or from the placement estimate of the
# clock-tree stage for a database that is not yet routed
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
if {$parasitics ni {extracted placement}} {
  error "check_engine_loops: PARASITICS must be extracted or placement, not $parasitics"
}
file mkdir $checks

# slow corner alone, functional mode
source $platform/liberty_suppressions.tcl
foreach lib [concat [kit_libraries SS $repair_flavours] [list $sram_lib]] {
  read_liberty [timer_view $lib]
}
read_db $database
set_layers
set ::clock_tree_built 1
read_sdc $sdc
if {$parasitics eq "extracted"} {
  set routed 0
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$routed == 0} {
    error "check_engine_loops: $database has no routed wires to extract"
  }
  # extraction alone leaves the timer without parasitics: they reach it through a SPEF
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $checks/engine_loops.spef
  read_spef $checks/engine_loops.spef
} else {
  set_wire_rc -clock -layer M5
  estimate_parasitics -placement
}

# drivers without parasitics
set annotation $checks/engine_loops_annotation.txt
report_parasitic_annotation -report_unannotated > $annotation
set handle [open $annotation]
set unannotated [dict create]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || $line eq ""} continue
  if {![regexp {^ (\S+)$} $line -> pin]} {
    error "check_engine_loops: unparsed line in $annotation: $line"
  }
  dict set unannotated $pin 1
}
close $handle

set failures 0
proc fault {message} {
  global failures
  puts "check_engine_loops: $message"
  incr failures
}

# loop registers
# the accumulator and the stop flag close the loop inside each engine; the best cost that
# the compare reads is the step's center cost, held for the whole step in the step controller
set engines [dict create]
set indices {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[regexp {^gen_engine\[(\d+)\]\.} $name -> index]} {
    lappend indices $index
  }
  if {[regexp {^gen_engine\[(\d+)\]\.u_cost_engine\.(accumulator|stop|\w*best\w*)(\[\d+\])?\$} $name -> index kind]} {
    set kind [expr {[string match *best* $kind] ? "best" : $kind}]
    dict lappend engines "$index $kind" $register
  } elseif {[regexp {^u_step_controller\.gen_machine\[\d+\]\.center_cost} $name]} {
    dict lappend engines "shared best" $register
  }
}
set indices [lsort -unique -integer $indices]
if {[llength $indices] == 0} {
  error "check_engine_loops: no engine registers found"
}

proc pins_of {registers pin} {
  set pins {}
  foreach register $registers {
    lappend pins {*}[get_pins -of_objects $register -filter "name == $pin"]
  }
  return $pins
}

# a path counts only as a register check or an output budget, free of any exception; a
# multicycle path would move its required time by whole periods past the capture latency
set period [get_property [get_clocks clk] period]
proc plain {path_end} {
  global period
  if {[$path_end is_output_delay]} {
    return 1
  }
  if {![$path_end is_check] || [$path_end is_path_delay] || [$path_end is_data_check] || [$path_end is_gated_clock]} {
    return 0
  }
  set required [sta::time_sta_ui [$path_end data_required_time]]
  set latency [sta::time_sta_ui [$path_end target_clk_delay]]
  return [expr {abs($required - $latency - $period) < $period / 2}]
}

# constrained paths from and to a group of pins, the worst one for each endpoint
set report [open $checks/engine_loops.txt w]
puts $report [format "%-7s %-18s %6s %9s  %s" engine paths count "slack ps" "worst path"]
set worst_of_kind [dict create]
proc judge {engine label paths} {
  global report worst_of_kind unannotated
  if {[llength $paths] == 0} {
    fault "engine $engine: no $label path"
    puts $report [format "%-7s %-18s %6d %9s" $engine $label 0 none]
    return
  }
  set worst ""
  foreach path_end $paths {
    set slack [sta::time_sta_ui [$path_end slack]]
    set ends "[get_full_name [[[$path_end path] start_path] pin]] -> [get_full_name [$path_end pin]]"
    if {![plain $path_end]} {
      fault "engine $engine: $ends is not a plain single-cycle check"
    }
    if {$slack <= 0.0} {
      fault [format "engine %s: %s has a slack of %.1f ps" $engine $ends $slack]
    }
    foreach pin [[$path_end path] pins] {
      if {[dict exists $unannotated [get_full_name $pin]]} {
        fault "engine $engine: $ends is timed without the parasitics of [get_full_name $pin]"
      }
    }
    if {$worst eq "" || $slack < [lindex $worst 0]} {
      set worst [list $slack $ends]
    }
  }
  puts $report [format "%-7s %-18s %6d %9.1f  %s" $engine $label [llength $paths] {*}$worst]
  if {![dict exists $worst_of_kind $label] || [lindex $worst 0] < [lindex [dict get $worst_of_kind $label] 0]} {
    dict set worst_of_kind $label [concat $worst [list $engine]]
  }
}

proc paths {args} {
  return [find_timing_paths {*}$args -path_delay max -group_path_count 100000 -endpoint_path_count 1]
}

set shared_best [expr {[dict exists $engines "shared best"] ? [dict get $engines "shared best"] : {}}]
foreach engine $indices {
  set registers [dict create]
  foreach kind {accumulator stop best} {
    dict set registers $kind [expr {[dict exists $engines "$engine $kind"] ? [dict get $engines "$engine $kind"] : {}}]
  }
  set missing 0
  foreach kind {accumulator stop} {
    if {[llength [dict get $registers $kind]] == 0} {
      fault "engine $engine: no $kind register"
      set missing 1
    }
  }
  set best [concat $shared_best [dict get $registers best]]
  if {[llength $best] == 0} {
    fault "engine $engine: no best-cost register"
    set missing 1
  }
  if {$missing} continue
  set accumulator [dict get $registers accumulator]
  set stop [dict get $registers stop]
  set loop_ends [pins_of [concat $accumulator $stop] D]

  judge $engine "accumulate" [paths -from [pins_of $accumulator CLK] -to $loop_ends]
  judge $engine "compare" [paths -from [pins_of $best CLK] -to $loop_ends]
  judge $engine "terminate" [paths -from [pins_of $stop CLK] -to $loop_ends]
  judge $engine "into the loop" [paths -to $loop_ends]
  judge $engine "out of the loop" [paths -from [pins_of $accumulator CLK]]
  if {[llength [dict get $registers best]] > 0} {
    judge $engine "to the best cost" [paths -to [pins_of [dict get $registers best] D]]
  }

  # every loop register has a constrained path of its own at its data pin and clock pin
  foreach pin $loop_ends {
    if {[llength [find_timing_paths -to $pin -path_delay max]] == 0} {
      fault "engine $engine: no constrained path to [get_full_name $pin]"
    }
  }
  foreach pin [pins_of $accumulator CLK] {
    if {[llength [find_timing_paths -from $pin -path_delay max]] == 0} {
      fault "engine $engine: no constrained path from [get_full_name $pin]"
    }
  }
}
close $report

# one line at a time, since the tool's output mangles long strings
set handle [open $checks/engine_loops.txt]
foreach line [split [string trimright [read $handle]] "\n"] {
  puts $line
}
close $handle
puts "check_engine_loops: [llength $indices] engines"
dict for {label worst} $worst_of_kind {
  lassign $worst slack ends engine
  puts [format "check_engine_loops: %s worst slack %.1f ps, engine %s, %s" $label $slack $engine $ends]
}

# no exception of the constraints names a loop register
set written $checks/engine_loops.sdc
write_sdc $written
set handle [open $written]
foreach line [split [regsub -all {\\\n\s*} [read $handle] " "] "\n"] {
  if {[regexp {^\s*set_(false_path|multicycle_path|max_delay|min_delay|disable_timing|case_analysis)} $line]
      && [regexp {u_cost_engine|center_cost} $line]} {
    fault "an exception names a loop register: [string range $line 0 160]"
  }
}
close $handle

if {$failures > 0} {
  error "check_engine_loops: FAIL, $failures faults"
}
puts "check_engine_loops: PASS"
