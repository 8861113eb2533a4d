source flow/setup.tcl
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "$build/checks"}]
set spef $checks/clocks.spef
set modes {func shift}
set corners {slow fast}

# the constraints of each mode; a copy can be named for a test of this script
proc mode_sdc {mode} {
  set variable SDC_[string toupper $mode]
  return [expr {[info exists ::env($variable)] ? $::env($variable) : "sdc/tmr_$mode.sdc"}]
}

# first session: extract once, then one session for each mode and corner, as sign-off reads them
if {![info exists ::env(CLOCK_MODE)]} {
  foreach file [concat [list $database] [lmap mode $modes {mode_sdc $mode}]] {
    if {![file exists $file]} {
      error "check_clocks: $file is missing"
    }
  }
  file mkdir $checks
  read_db $database
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef

  set failed {}
  foreach mode $modes {
    foreach corner $corners {
      set log $checks/clocks_${mode}_$corner.txt
      set status [catch {
        exec env CLOCK_MODE=$mode CLOCK_CORNER=$corner DATABASE=$database CHECKS=$checks \
          openroad -exit -no_splash -threads 1 scripts/check_clocks.tcl > $log 2>@1
      }]
      set handle [open $log]
      foreach line [split [read $handle] "\n"] {
        if {[string match "check_clocks*" $line]} {
          puts $line
        }
      }
      close $handle
      if {$status} {
        lappend failed "$mode/$corner"
      }
    }
  }
  if {[llength $failed] > 0} {
    error "check_clocks: FAIL in [join $failed {, }], see $checks/clocks_*.txt"
  }
  puts "check_clocks: PASS"
} else {
  set mode $::env(CLOCK_MODE)
  set corner $::env(CLOCK_CORNER)
  set label "check_clocks $mode $corner"

  source $platform/liberty_suppressions.tcl
  foreach lib [concat [kit_libraries [dict get {slow SS fast FF} $corner] $repair_flavours] [list $sram_lib]] {
    read_liberty $lib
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
      foreach clock [lindex $args end] {
        dict set ::clock_slew_limits [get_name $clock] $value
      }
    }
    uplevel 1 [list ::check_clocks_set_max_transition {*}$args]
  }
  set ::clock_tree_built 1
  read_sdc [mode_sdc $mode]
  read_spef $spef

  set failures 0
  set clocks [all_clocks]
  if {[llength $clocks] == 0} {
    error "$label: the constraints define no clock"
  }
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
      lappend nets [get_nets [[$bterm getNet] getName]]
    }
    set seen [dict create]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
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
            lappend nets {*}[get_nets -quiet -of_objects $output]
          }
        } elseif {[get_property $pin is_clock]} {
          lappend sinks $pin
        } else {
          puts "$label: $name reaches [get_full_name $pin] of a $master, not a clock pin"
          incr failures
        }
      }
    }
    if {[llength $sinks] == 0} {
      error "$label: $name reaches no clock pin"
    }

    # slew at every pin
    set worst 0.0
    set worst_pin ""
    set over 0
    foreach pin $tree {
      set slew [get_property $pin slew_max]
      if {$slew > $worst} {
        set worst $slew
        set worst_pin [get_full_name $pin]
      }
      if {$limit ne "" && $slew > $limit} {
        puts [format "$label: %s slew %.1f ps over the limit of %s ps" [get_full_name $pin] $slew $limit]
        incr over
      }
    }
    incr failures $over

    # insertion delay and spread at the registers and SRAMs
    set late {}
    set early {}
    foreach pin $sinks {
      set arrival [get_property $pin arrival_max_rise]
      if {$arrival eq "" || $arrival <= 0.0} {
        puts "$label: [get_full_name $pin] has no propagated clock arrival"
        incr failures
        continue
      }
      lappend late $arrival
      lappend early [get_property $pin arrival_min_rise]
    }
    if {[llength $late] == 0} {
      error "$label: $name has no propagated arrival at any clock pin"
    }
    set late_mean [expr {[tcl::mathop::+ {*}$late] / [llength $late]}]
    set early_mean [expr {[tcl::mathop::+ {*}$early] / [llength $early]}]
    set late_min [tcl::mathfunc::min {*}$late]
    set late_max [tcl::mathfunc::max {*}$late]
    puts [format "$label: %s, %d tree pins, %d clock pins, insertion late %.1f to %.1f (mean %.1f) ps, early mean %.1f ps, spread %.1f ps, slew worst %.1f ps at %s, limit %s" \
      $name [llength $tree] [llength $sinks] $late_min $late_max $late_mean $early_mean \
      [expr {$late_max - $late_min}] $worst $worst_pin [expr {$limit eq "" ? "none in the SDC" : "$limit ps"}]]
  }
  report_clock_skew -setup -digits 1
  report_clock_skew -hold -digits 1
  if {$failures > 0} {
    error "$label: FAIL, $failures faults"
  }
  puts "$label: pass"
}
