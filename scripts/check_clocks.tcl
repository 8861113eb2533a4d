source flow/setup.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "$build/checks"}]
set spef $checks/clocks.spef
set modes {func shift}
set corners {slow typical fast}

# every register and SRAM clock pin, at every corner; the tree is built to this at the slow
# corner, which bounds the typical corner's limit of the sign-off command
set clock_pin_slew_limit 60.0

# skew of clk over every register and SRAM clock pin at the slow corner, the release 1.1 target;
# a value can be named for a test of this script
set clock_skew_limit [expr {[info exists ::env(CLOCK_SKEW_LIMIT)] ? $::env(CLOCK_SKEW_LIMIT) : 60.0}]
if {![string is double -strict $clock_skew_limit]} {
  error "check_clocks: CLOCK_SKEW_LIMIT must be in ps, not $clock_skew_limit"
}

# wires come from extraction of the routed layout, or from the placement estimate of the
# clock-tree stage for a database that is not yet routed
set parasitics [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "extracted"}]
if {$parasitics ni {extracted placement}} {
  error "check_clocks: PARASITICS must be extracted or placement, not $parasitics"
}

# the constraints of each mode; a copy can be named for a test of this script
proc mode_sdc {mode} {
  set variable SDC_[string toupper $mode]
  return [expr {[info exists ::env($variable)] ? $::env($variable) : "sdc/tmr_$mode.sdc"}]
}

# one session for each step, since a session reads one corner's libraries
proc session {step log} {
  global database checks parasitics
  set status [catch {
    exec env CLOCK_STEP=$step DATABASE=$database CHECKS=$checks PARASITICS=$parasitics \
      openroad -exit -no_splash -threads 1 scripts/check_clocks.tcl > $log 2>@1
  }]
  set handle [open $log]
  set lines [split [read $handle] "\n"]
  close $handle
  set passed 0
  foreach line $lines {
    if {[regexp {^(check_clocks|Error)} $line]} {
      puts $line
    }
    if {$line eq "check_clocks $step: pass"} {
      set passed 1
    }
  }
  return [expr {!$status && $passed}]
}

if {![info exists ::env(CLOCK_STEP)]} {
  foreach file [concat [list $database] [lmap mode $modes {mode_sdc $mode}]] {
    if {![file exists $file]} {
      error "check_clocks: $file is missing"
    }
  }
  file mkdir $checks
  file delete $spef
  if {$parasitics eq "extracted" && ![session extract $checks/clocks_extract.txt]} {
    error "check_clocks: FAIL, no parasitics, see $checks/clocks_extract.txt"
  }

  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      if {![session "$mode $corner" $checks/clocks_${mode}_$corner.txt]} {
        lappend failed "$mode $corner"
      }
    }
  }
  if {[llength $failed] > 0} {
    error "check_clocks: FAIL in [join $failed {, }], see $checks/clocks_*.txt"
  }
  puts "check_clocks: PASS"
} elseif {$::env(CLOCK_STEP) eq "extract"} {
  # extraction once for every session
  set label "check_clocks extract"
  read_db $database
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  if {![file exists $spef] || [file size $spef] == 0} {
    error "$label: nothing was extracted, so the database has no routed wires"
  }
  puts "$label: pass"
} else {
  set step $::env(CLOCK_STEP)
  set label "check_clocks $step"

  lassign $step mode corner
  if {$mode ni $modes || $corner ni $corners} {
    error "$label: no such mode and corner"
  }
  source $platform/liberty_suppressions.tcl
  foreach lib [concat [kit_libraries [dict get {slow SS typical TT fast FF} $corner] $repair_flavours] [list $sram_lib]] {
    read_liberty [timer_view $lib]
  }
  read_db $database
  set_layers

  # clock-path slew limits as the SDC sets them
  set ::clock_slew_limits [dict create]
  rename ::set_max_transition ::check_clocks_set_max_transition
  proc ::set_max_transition {args} {
    if {"-clock_path" in $args} {
      set value ""
      foreach word [lrange $args 0 end-1] {
        if {[string is double -strict $word]} {
          set value $word
        }
      }
      if {$value eq ""} {
        error "check_clocks: no value in set_max_transition $args"
      }
      foreach clock [lindex $args end] {
        dict set ::clock_slew_limits [get_name $clock] $value
      }
    }
    uplevel 1 [list ::check_clocks_set_max_transition {*}$args]
  }
  set ::clock_tree_built 1
  read_sdc [mode_sdc $mode]

  if {$parasitics eq "extracted"} {
    read_spef $spef
  } else {
    # clock wires on M5, as the clock-tree stage estimates them
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
  }

  # drivers without parasitics
  set annotation $checks/clocks_${mode}_${corner}_annotation.txt
  report_parasitic_annotation -report_unannotated > $annotation
  set handle [open $annotation]
  set unannotated [dict create]
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Found \d+ (partially )?unannotated drivers\.$} $line] || $line eq ""} continue
    if {![regexp {^ (\S+)$} $line -> pin]} {
      error "$label: unparsed line in $annotation: $line"
    }
    dict set unannotated $pin 1
  }
  close $handle

  set failures 0
  set clocks [all_clocks]
  if {[llength $clocks] == 0} {
    error "$label: the constraints define no clock"
  }
  set summary {}
  foreach clock $clocks {
    set name [get_name $clock]
    set limit [expr {[dict exists $::clock_slew_limits $name] ? [dict get $::clock_slew_limits $name] : ""}]

    # every pin of the tree, from the source through buffers, inverters and clock gates
    set tree {}
    set sinks {}
    set nets {}
    foreach source [get_property $clock sources] {
      lappend tree $source
      set bterm [[ord::get_db_block] findBTerm [get_full_name $source]]
      if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
        error "$label: $name comes from [get_full_name $source], not from a connected port"
      }
      lappend nets [list [get_nets [[$bterm getNet] getName]] 0]
    }
    set drivers [lmap source [get_property $clock sources] {get_full_name $source}]
    set seen [dict create]
    set gated_sinks [dict create]
    while {[llength $nets] > 0} {
      lassign [lindex $nets 0] net gated
      set nets [lrange $nets 1 end]
      set key [get_full_name $net]
      if {[dict exists $seen $key]} continue
      dict set seen $key 1
      foreach pin [get_pins -quiet -of_objects $net -filter "direction == input"] {
        lappend tree $pin
        set cell [get_cells -of_objects $pin]
        set master [get_property $cell ref_name]
        if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master]} {
          foreach output [get_pins -of_objects $cell -filter "direction == output"] {
            lappend tree $output
            # the tree builder's dummy loads drive no net
            foreach next [get_nets -quiet -of_objects $output] {
              if {$next ne "NULL"} {
                lappend nets [list $next [expr {$gated || [string match ICG* $master]}]]
                lappend drivers [get_full_name $output]
              }
            }
          }
        } elseif {[get_property $pin is_register_clock]} {
          lappend sinks $pin
          if {$gated} {
            dict set gated_sinks [get_full_name $pin] 1
          }
        } else {
          puts "$label: $name reaches [get_full_name $pin] of a $master, not a clock pin"
          incr failures
        }
      }
    }
    if {[llength $sinks] == 0} {
      error "$label: $name reaches no clock pin"
    }
    foreach driver $drivers {
      if {[dict exists $unannotated $driver]} {
        puts "$label: the net of $driver has no parasitics"
        incr failures
      }
    }

    # every register that the timer clocks by it is a sink of the tree
    set reached [dict create]
    foreach pin $sinks {
      dict set reached [get_full_name $pin] 1
    }
    set registers [all_registers -clock_pins -clock $name]
    foreach pin $registers {
      if {![dict exists $reached [get_full_name $pin]]} {
        puts "$label: [get_full_name $pin] is clocked by $name but was not reached through the tree"
        incr failures
      }
    }

    # slew at every pin
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} {
        puts "$label: [get_full_name $pin] has no slew"
        incr failures
        continue
      }
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        if {[incr over] <= 10} {
          puts [format "$label: %s slew %.1f ps over the limit of %s ps" [get_full_name $pin] $slew $limit]
        }
      }
    }
    incr failures $over

    # slew at the register and SRAM clock pins
    set pin_worst 0.0
    set pin_worst_name ""
    set pin_over 0
    foreach pin $sinks {
      set slew [get_property $pin slew_max]
      if {![string is double -strict $slew]} continue
      if {$slew > $pin_worst} {
        set pin_worst $slew
        set pin_worst_name [get_full_name $pin]
      }
      if {$slew > $clock_pin_slew_limit} {
        if {[incr pin_over] <= 10} {
          puts [format "$label: clock pin %s slew %.1f ps over %.1f ps" [get_full_name $pin] $slew $clock_pin_slew_limit]
        }
      }
    }
    puts [format "$label: %s clock-pin slew worst %.1f ps at %s, %d of %d pins over %.1f ps" \
      $name $pin_worst $pin_worst_name $pin_over [llength $sinks] $clock_pin_slew_limit]
    incr failures $pin_over

    # insertion delay and its spread over the registers and SRAMs
    set late {}
    set early {}
    set groups [dict create]
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {![string is double -strict $arrival] || $arrival <= 0.0} {
        puts "$label: [get_full_name $pin] has no propagated clock arrival"
        incr failures
        continue
      }
      lappend late $arrival
      lappend early [get_property $pin arrival_min_rise]

      # groups by unit, with SRAM clock pins and registers behind a clock gate apart
      set cell [get_cells -of_objects $pin]
      set unit [lindex [split [get_full_name $cell] .] 0]
      if {$unit eq [get_full_name $cell]} {
        set unit "top level"
      }
      regsub {\[\d+\]$} $unit {[*]} unit
      if {[string match fakeram* [get_property $cell ref_name]]} {
        set group "$unit SRAM"
      } elseif {[dict exists $gated_sinks [get_full_name $pin]]} {
        set group "$unit gated"
      } else {
        set group $unit
      }
      dict lappend groups $group $arrival
    }
    foreach group [lsort [dict keys $groups]] {
      set values [dict get $groups $group]
      puts [format "$label: %s insertion of %s, %d pins, %.1f to %.1f ps (mean %.1f)" $name $group [llength $values] \
        [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]]
    }
    if {[llength $late] == 0} {
      error "$label: $name has no propagated arrival at any clock pin"
    }
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    puts [format "$label: %s, %d tree pins, %d clock pins, insertion %.1f to %.1f ps (mean %.1f, early mean %.1f), skew %.1f ps, slew worst %.1f ps at %s, limit %s" \
      $name [llength $tree] [llength $sinks] $late_min $late_max $late_mean $early_mean \
      [expr {$late_max - $late_min}] $worst $worst_pin [expr {$limit eq "" ? "none in the SDC" : "$limit ps"}]]
    if {$over > 0} {
      puts "$label: $name has $over tree pins over the slew limit"
    }
    if {$name eq "clk" && $corner eq "slow" && $late_max - $late_min > $clock_skew_limit} {
      puts [format "$label: clk skew %.1f ps over every clock pin is over the limit of %.1f ps" \
        [expr {$late_max - $late_min}] $clock_skew_limit]
      incr failures
    }
  }

  # the timer's skew between launch and capture, with uncertainty and the clock gates' checks
  set skew_report $checks/clocks_${mode}_${corner}_skew.txt
  report_clock_skew -setup -digits 1 > $skew_report
  report_clock_skew -hold -digits 1 >> $skew_report
  set handle [open $skew_report]
  set clock ""
  set found 0
  foreach line [split [read $handle] "\n"] {
    if {[regexp {^Clock (\S+)$} $line -> clock]} continue
    if {[regexp {^\s*(-?[\d.]+) (setup|hold) skew$} $line -> value check]} {
      puts "$label: $clock $check skew of the timer $value ps"
      incr found
    }
  }
  close $handle
  if {$found == 0} {
    error "$label: no skew in $skew_report"
  }

  if {$failures > 0} {
    error "$label: FAIL, $failures faults"
  }
  puts "$label: pass"
}
