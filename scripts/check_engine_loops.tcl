set script [file normalize [info script]]
source flow/setup.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "$build/checks"}]
set mode [expr {[info exists ::env(LOOP_MODE)] ? $::env(LOOP_MODE) : "func"}]
set engine_count [expr {[info exists ::env(ENGINES)] ? $::env(ENGINES) : 8}]
set margin 50

# the constraints of each mode; a copy can be named for a test of this script
proc mode_sdc {mode} {
  set variable SDC_[string toupper $mode]
  return [expr {[info exists ::env($variable)] ? $::env($variable) : "sdc/tmr_$mode.sdc"}]
}

# wires come from extraction of the routed layout, or from the placement estimate of the
# clock-tree stage for a database that is not yet routed
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
if {$parasitics ni {extracted placement}} {
  error "check_engine_loops: PARASITICS must be extracted or placement, not $parasitics"
}
if {$mode ni {func shift}} {
  error "check_engine_loops: LOOP_MODE must be func or shift, not $mode"
}
if {![string is integer -strict $engine_count] || $engine_count < 1} {
  error "check_engine_loops: ENGINES must be a positive count, not $engine_count"
}

set failures 0
set label [expr {$mode eq "func" ? "check_engine_loops" : "check_engine_loops shift"}]
proc fault {message} {
  global failures label
  puts "$label: $message"
  incr failures
}

# shift constraints first
# the tool holds one set of constraints here, so the shift mode is read in a session of its
# own, and before this one takes its memory
if {$mode eq "func"} {
  foreach file [list $database [mode_sdc func] [mode_sdc shift]] {
    if {![file exists $file]} {
      error "check_engine_loops: $file is missing"
    }
  }
  file mkdir $checks
  set shift_log $checks/engine_loops_shift.log
  set shift_report $checks/engine_loops_shift.txt
  file delete $shift_report
  catch {
    exec env LOOP_MODE=shift DATABASE=$database CHECKS=$checks SDC_SHIFT=[mode_sdc shift] ENGINES=$engine_count \
      openroad -exit -no_splash -threads 1 $script > $shift_log 2>@1
  }
  set handle [open $shift_log]
  set shift_verdict ""
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^check_engine_loops shift: } $line]} {
      puts $line
    }
    if {[regexp {^check_engine_loops shift: (PASS|FAIL, \d+ faults)$} $line -> shift_verdict]} {
      break
    }
  }
  close $handle
  if {$shift_verdict eq "" || ![file exists $shift_report]} {
    fault "the shift constraints were not checked, see $shift_log"
  } elseif {$shift_verdict ne "PASS"} {
    fault "the shift constraints failed, see $shift_log"
  }
}

# slow corner alone
source $platform/liberty_suppressions.tcl
foreach lib [concat [kit_libraries SS $repair_flavours] [list $sram_lib]] {
  read_liberty [timer_view $lib]
}
read_db $database
set_layers
set ::clock_tree_built 1

# exceptions as they are read
# OpenSTA has no command that lists the exceptions of a mode, so each command that can take
# a path out of timing or change its check is wrapped while the SDC is read. The wrapper keeps
# the objects that the command was given and then applies it unchanged. Each kept exception is
# then matched against the loops below by the rules by which the timer applies it.
set constraint_kinds {
  set_false_path path
  set_multicycle_path path
  set_max_delay path
  set_min_delay path
  set_case_analysis constant
  set_logic_zero constant
  set_logic_one constant
  set_logic_dc constant
  set_disable_timing constant
  set_sense constant
  set_clock_sense constant
  set_clock_groups groups
  set_timing_derate setting
  set_clock_uncertainty setting
}
set constraints {}

proc objects_of {list} {
  foreach variable {clocks libcells libports insts ports pins nets edges arcs} {
    set $variable {}
  }
  sta::get_object_args $list clocks libcells libports {} insts ports pins nets edges arcs
  set found [dict create]
  foreach pin [concat $pins $ports] {
    dict set found [get_full_name $pin] $pin
  }
  foreach inst $insts {
    foreach pin [get_pins -of_objects $inst] {
      dict set found [get_full_name $pin] $pin
    }
  }
  foreach net $nets {
    foreach pin [concat [get_pins -quiet -of_objects $net] [get_ports -quiet -of_objects $net]] {
      dict set found [get_full_name $pin] $pin
    }
  }
  set names [concat [lmap clock $clocks {get_name $clock}] [lmap cell $libcells {get_name $cell}] \
    [lmap object [concat $insts $nets $pins $ports] {get_full_name $object}]]
  set shown [expr {[llength $names] > 2 ? "[lindex $names 0] and [expr {[llength $names] - 1}] more" : [join $names ", "]}]
  return [dict create clocks [lmap clock $clocks {get_name $clock}] libcells [lmap cell $libcells {get_name $cell}] \
    pins $found other [expr {[llength $libports] + [llength $edges] + [llength $arcs]}] shown $shown]
}

proc keep_constraint {command arguments} {
  global constraints constraint_kinds
  set kind [dict get $constraint_kinds $command]
  set object_keys {-from -rise_from -fall_from -to -rise_to -fall_to -through -rise_through -fall_through -group -clocks}
  set text_keys {-comment -name -pulse -type}
  if {$command eq "set_disable_timing"} {
    set object_keys {}
    lappend text_keys -from -to
  }
  set entry [dict create command $command kind $kind flags {} values {} throughs {} objects {}]
  set words [list $command]
  for {set index 0} {$index < [llength $arguments]} {incr index} {
    set word [lindex $arguments $index]
    if {$word in $object_keys} {
      incr index
      set objects [objects_of [lindex $arguments $index]]
      lappend words $word [dict get $objects shown]
      switch -glob -- $word {
        *from { dict set entry from $objects }
        *to { dict set entry to $objects }
        *through { dict lappend entry throughs $objects }
        default { dict lappend entry groups $objects }
      }
    } elseif {$word in $text_keys} {
      incr index
      lappend words $word [lindex $arguments $index]
    } elseif {[string match -* $word] && ![string is double -strict $word]} {
      dict lappend entry flags $word
      lappend words $word
    } elseif {[string is double -strict $word] || $word in {zero one rise rising fall falling}} {
      dict lappend entry values $word
      lappend words $word
    } else {
      set objects [objects_of $word]
      dict set entry objects $objects
      lappend words [dict get $objects shown]
    }
  }
  dict set entry text [join $words]
  lappend constraints $entry
}

namespace eval wrapped {}
dict for {command kind} $constraint_kinds {
  if {[info commands ::$command] eq ""} {
    error "check_engine_loops: the timer has no command $command"
  }
  rename ::$command ::wrapped::$command
  proc ::$command {args} "keep_constraint $command \$args\nuplevel 1 \[list ::wrapped::$command\] \$args"
}
read_sdc [mode_sdc $mode]

# loop registers
# the accumulator and the stop flag close the loops inside each engine; the best cost that the
# compare reads is the step's center cost, held for the whole step in the step controller
set registers [dict create]
set found_engines {}
foreach register [all_registers -cells] {
  set name [get_full_name $register]
  if {[regexp {^gen_engine\[(\d+)\]\.u_cost_engine\.} $name -> index]} {
    lappend found_engines $index
  }
  if {[regexp {^gen_engine\[(\d+)\]\.u_cost_engine\.accumulator\[\d+\]\$} $name -> index]} {
    dict lappend registers "$index accumulator" $register
  } elseif {[regexp {^gen_engine\[(\d+)\]\.u_cost_engine\.stop\$} $name -> index]} {
    dict lappend registers "$index stop" $register
  } elseif {[regexp {^u_step_controller\.gen_machine\[\d+\]\.center_cost\[\d+\]\$} $name]} {
    dict lappend registers best $register
  }
}
foreach index [lsort -unique -integer $found_engines] {
  if {$index >= $engine_count} {
    fault "engine $index is not one of the $engine_count engines"
  }
}

proc pins_of {registers {filter ""}} {
  set pins {}
  foreach register $registers {
    if {$filter eq ""} {
      lappend pins {*}[get_pins -of_objects $register]
    } else {
      lappend pins {*}[get_pins -of_objects $register -filter $filter]
    }
  }
  return $pins
}

proc name_set {pins} {
  set names [dict create]
  foreach pin $pins {
    dict set names [get_full_name $pin] $pin
  }
  return $names
}

# the clock tree behind a set of clock pins, with the enables of its clock gates
# traced over every arc, since a case value on an enable would hide the tree behind the gate
proc clock_network {pins} {
  set found [name_set $pins]
  set drivers {}
  foreach pin $pins {
    set net [$pin net]
    if {$net eq "NULL" || $net eq ""} continue
    lappend drivers {*}[get_pins -quiet -of_objects $net -filter {direction == output}]
    lappend drivers {*}[get_ports -quiet -of_objects $net]
  }
  if {[llength $drivers] == 0} {
    return $found
  }
  foreach pin [get_fanin -to [lsort -unique $drivers] -flat -trace_arcs all] {
    dict set found [get_full_name $pin] $pin
    if {[$pin is_top_level_port]} continue
    foreach input [get_pins -of_objects [$pin instance] -filter {direction == input}] {
      dict set found [get_full_name $input] $input
    }
  }
  return $found
}

# loops of each engine: start registers, end pins, and the pins in between
#   accumulate  accumulator to accumulator
#   compare     center cost and accumulator to the stop flag
#   terminate   stop flag to itself and to the step controller's pass end and least cost
set loop_names {accumulate compare terminate}
set loops [dict create]
set clocked [dict create]
set best [expr {[dict exists $registers best] ? [dict get $registers best] : {}}]
if {[llength $best] == 0} {
  fault "no center-cost register of the step controller"
}
for {set engine 0} {$engine < $engine_count} {incr engine} {
  set missing 0
  foreach kind {accumulator stop} {
    if {![dict exists $registers "$engine $kind"]} {
      fault "engine $engine: no $kind register"
      set missing 1
    }
  }
  if {$missing || [llength $best] == 0} continue
  set accumulator [dict get $registers "$engine accumulator"]
  set stop [dict get $registers "$engine stop"]
  set stop_ends {}
  foreach pin [get_fanout -from [pins_of $stop {direction == output}] -flat -endpoints_only -trace_arcs all] {
    if {[string match */D [get_full_name $pin]] || [$pin is_top_level_port]} {
      lappend stop_ends $pin
    }
  }
  set loop_ends [dict create \
    accumulate [list $accumulator [pins_of $accumulator {name == D}]] \
    compare [list [concat $best $accumulator] [pins_of $stop {name == D}]] \
    terminate [list $stop $stop_ends]]

  foreach loop $loop_names {
    lassign [dict get $loop_ends $loop] starts ends
    if {[llength $ends] == 0} {
      fault "engine $engine: the $loop loop has no end"
      continue
    }
    set start_pins [name_set [pins_of $starts]]
    set end_pins [dict create]
    foreach pin $ends {
      set end_pins [dict merge $end_pins [name_set [get_pins -of_objects [$pin instance]]]]
    }

    set clock_pins {}
    foreach pin [concat [dict values $start_pins] [dict values $end_pins]] {
      if {[get_property $pin name] ne "CLK"} continue
      lappend clock_pins $pin
      set name [get_full_name $pin]
      if {[dict exists $clocked $name]} continue
      dict set clocked $name 1
      set clocks [lmap clock [get_property $pin clocks] {get_name $clock}]
      if {$clocks ne "clk"} {
        fault "engine $engine: $name is clocked by [expr {$clocks eq "" ? "no clock" : $clocks}], not clk alone"
      }
    }
    set clock_tree [clock_network $clock_pins]
    set fanin [name_set [get_fanin -to $ends -flat -trace_arcs all]]
    set cone [dict create]
    foreach pin [get_fanout -from [pins_of $starts {direction == output}] -flat -trace_arcs all] {
      set name [get_full_name $pin]
      if {[dict exists $fanin $name]} {
        dict set cone $name $pin
      }
    }
    set sources [name_set [get_fanin -to $ends -flat -startpoints_only -trace_arcs all]]
    set interior [dict create]
    dict for {name pin} $cone {
      if {![dict exists $start_pins $name] && ![dict exists $end_pins $name]} {
        dict set interior $name $pin
      }
    }
    dict set loops "$engine $loop" [dict create starts $starts ends $ends start_pins $start_pins end_pins $end_pins \
      cone $cone interior $interior clock_tree $clock_tree sources $sources]
  }
}

# exceptions against the loops
# A path exception applies to a loop path only if its -from names clk, a start register or a
# pin between the registers, its -to names clk, an end register or a pin between the registers,
# and every -through names a pin of a start register, a pin between the registers or a pin of
# their clock tree. A net or an instance stands for its pins. A case value, a disabled arc or a
# clock sense can change a loop path only if the pin it is set on, or its fanout, reaches the
# loop's registers, the pins in between or their clock tree. Clock groups relate different
# clocks, and every loop register is clocked by clk alone. The tests over-approximate, so a
# match is reported even where no single path meets every point.
proc any_in {names sets} {
  foreach name $names {
    foreach set $sets {
      if {[dict exists $set $name]} {
        return 1
      }
    }
  }
  return 0
}

proc endpoint_matches {entry key registers loop} {
  if {![dict exists $entry $key]} {
    return 1
  }
  set objects [dict get $entry $key]
  return [expr {"clk" in [dict get $objects clocks] || [any_in [dict keys [dict get $objects pins]] [list $registers [dict get $loop interior]]]}]
}

proc reach {entry} {
  set pins [dict get $entry objects pins]
  if {[dict size $pins] == 0} {
    return {}
  }
  return [concat [dict keys $pins] [lmap pin [get_fanout -from [dict values $pins] -flat -trace_arcs all] {get_full_name $pin}]]
}

proc touches {entry loop} {
  switch [dict get $entry kind] {
    path {
      if {![endpoint_matches $entry from [dict get $loop start_pins] $loop]} {
        return 0
      }
      if {![endpoint_matches $entry to [dict get $loop end_pins] $loop]} {
        return 0
      }
      foreach through [dict get $entry throughs] {
        set along [list [dict get $loop start_pins] [dict get $loop cone] [dict get $loop clock_tree]]
        if {![any_in [dict keys [dict get $through pins]] $along]} {
          return 0
        }
      }
      return 1
    }
    constant {
      set guarded [list [dict get $loop cone] [dict get $loop start_pins] [dict get $loop end_pins] [dict get $loop clock_tree]]
      if {[dict get $entry objects other] > 0} {
        return 1
      }
      if {[any_in [dict get $entry reach] $guarded]} {
        return 1
      }
      set cells [dict get $entry objects libcells]
      if {[llength $cells] > 0} {
        foreach set $guarded {
          foreach pin [dict values $set] {
            if {![$pin is_top_level_port] && [get_property [$pin instance] ref_name] in $cells} {
              return 1
            }
          }
        }
      }
      return 0
    }
  }
  return 0
}

set exception_lines {}
foreach entry $constraints {
  set kind [dict get $entry kind]
  if {$kind eq "setting"} continue
  set text [dict get $entry text]
  if {$kind eq "groups"} {
    lappend exception_lines "$text: no loop path, clock groups relate different clocks"
    continue
  }
  if {[dict get $entry command] eq "set_case_analysis" && [dict keys [dict get $entry objects pins]] eq "scan_en"} {
    lappend exception_lines "$text: scan enable"
    continue
  }
  if {$kind eq "constant"} {
    if {[dict size [dict get $entry objects pins]] == 0 && [dict get $entry objects libcells] eq "" && [dict get $entry objects other] == 0} {
      fault "$text names no object that can be placed"
    }
    dict set entry reach [reach $entry]
  }
  set hits [dict create]
  dict for {key loop} $loops {
    if {[touches $entry $loop]} {
      lassign $key engine name
      dict lappend hits $name $engine
      fault "engine $engine: $mode exception touches the $name loop: [string range $text 0 200]"
    }
  }
  set touched [lmap {name engines} $hits {format "%s of engine %s" $name [join $engines ,]}]
  lappend exception_lines "$text: [expr {[llength $touched] == 0 ? "no loop path" : "touches [join $touched {, }]"}]"
}

proc write_lines {file lines} {
  set handle [open $file w]
  foreach line $lines {
    puts $handle $line
  }
  close $handle
}

set exception_section [concat [list "" "exceptions of mode $mode ([mode_sdc $mode])"] $exception_lines]
if {[llength $exception_lines] == 0} {
  lappend exception_section "none"
}

if {$mode eq "shift"} {
  write_lines $checks/engine_loops_shift.txt $exception_section
  puts [expr {$failures > 0 ? "$label: FAIL, $failures faults" : "$label: PASS"}]
  exit
}

# derating and uncertainty of the func constraints
set settings {}
set late 0
set early 0
set uncertainty 0
foreach entry $constraints {
  if {[dict get $entry kind] ne "setting"} continue
  lappend settings [dict get $entry text]
  set global [expr {[dict get $entry objects] eq ""}]
  set value [lindex [dict get $entry values] 0]
  if {[dict get $entry command] eq "set_timing_derate" && $global} {
    if {"-late" in [dict get $entry flags] && $value > 1.0} {
      set late 1
    }
    if {"-early" in [dict get $entry flags] && $value < 1.0} {
      set early 1
    }
  }
  if {[dict get $entry command] eq "set_clock_uncertainty" && "-setup" in [dict get $entry flags] && $value > 0
      && !$global && "clk" in [dict get $entry objects clocks]} {
    set uncertainty 1
  }
}
if {!$late || !$early} {
  fault "[mode_sdc func] sets no global late and early derating (OCV)"
}
if {!$uncertainty} {
  fault "[mode_sdc func] sets no setup uncertainty on clk"
}

# parasitics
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

# a loop path counts only as a setup check of clk one period after its launch; a multicycle
# path would move the required time by whole periods past the capture clock latency
set period [get_property [get_clocks clk] period]
proc plain {path_end} {
  global period
  if {![$path_end is_check] || [$path_end is_path_delay] || [$path_end is_data_check] || [$path_end is_gated_clock]} {
    return 0
  }
  if {[get_name [$path_end target_clk]] ne "clk"} {
    return 0
  }
  set required [sta::time_sta_ui [$path_end data_required_time]]
  set latency [sta::time_sta_ui [$path_end target_clk_delay]]
  return [expr {abs($required - $latency - $period) < $period / 2}]
}

# the worst path of every pair of start and end registers
# one search from each start register, so that a pair is counted once at its own worst path
set rows {}
set worst_of_loop [dict create]
dict for {key loop} $loops {
  lassign $key engine name
  set pairs 0
  set below 0
  set worst ""
  foreach start [pins_of [dict get $loop starts] {name == CLK}] {
    set start_name [get_full_name $start]
    if {![dict exists $loop sources $start_name]} continue
    set path_ends [find_timing_paths -from $start -to [dict get $loop ends] -path_delay max \
      -group_path_count 1000000 -endpoint_path_count 1]
    if {[llength $path_ends] == 0} {
      fault "engine $engine: $start_name reaches the $name loop but no path from it is timed"
    }
    foreach path_end $path_ends {
      incr pairs
      set slack [sta::time_sta_ui [$path_end slack]]
      set ends "[get_full_name [[[$path_end path] start_path] pin]] -> [get_full_name [$path_end pin]]"
      if {![plain $path_end]} {
        fault "engine $engine: $ends is not a plain single-cycle check"
      }
      if {$slack <= 0.0} {
        fault [format "engine %s: %s has a slack of %.1f ps" $engine $ends $slack]
      }
      if {$slack < $margin} {
        incr below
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
  }
  if {$pairs == 0} {
    fault "engine $engine: no timed path in the $name loop"
    lappend rows [format "%-7s %-11s %6d %12s %9s" $engine $name 0 - none]
    continue
  }
  lappend rows [format "%-7s %-11s %6d %12d %9.1f  %s" $engine $name $pairs $below {*}$worst]
  if {![dict exists $worst_of_loop $name] || [lindex $worst 0] < [lindex [dict get $worst_of_loop $name] 0]} {
    dict set worst_of_loop $name [concat $worst [list $engine]]
  }
}

# report
set header [list \
  "engine loops of $database" \
  "slow corner (SS), mode func, setup, $parasitics parasitics" \
  "constraints: [join $settings {; }]" \
  "pairs: start and end registers joined by a timed path, each at its worst path" \
  "below $margin ps: pairs with less slack" \
  "" \
  [format "%-7s %-11s %6s %12s %9s  %s" engine loop pairs "below $margin ps" "slack ps" "worst path"]]
set shift_section {}
if {[info exists shift_report] && [file exists $shift_report]} {
  set handle [open $shift_report]
  set shift_section [split [string trimright [read $handle]] "\n"]
  close $handle
}
write_lines $checks/engine_loops.txt [concat $header $rows $exception_section $shift_section]

# one line at a time, since the tool's output mangles long strings
foreach line [concat $rows $exception_section $shift_section] {
  puts $line
}
puts "$label: $engine_count engines, report in $checks/engine_loops.txt"
dict for {name worst} $worst_of_loop {
  lassign $worst slack ends engine
  puts [format "%s: %s worst slack %.1f ps, engine %s, %s" $label $name $slack $engine $ends]
}

if {$failures > 0} {
  error "check_engine_loops: FAIL, $failures faults"
}
puts "check_engine_loops: PASS"
