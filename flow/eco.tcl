source flow/setup.tcl
set ::clock_tree_built 1
open_stage $build/5_route.odb
set reports $build/reports
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

# timing on the routing stage's extracted parasitics, as sign-off reads them; extracting here
# would drop the router's patches from the database that this stage writes
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}

proc worst_of {kind {corners {slow fast}}} {
  set values {}
  foreach corner $corners {
    lappend values [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
  }
  return [tcl::mathfunc::min {*}$values]
}

proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $label $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
report_corners "eco: routed"

# the router's leftover markers: the nets named in each marker lose their wires in the ECO's
# second part and are routed again there with its changed nets. The list goes to that part in
# 5_eco_marker_nets.txt; a marker that names no net (one between a cell and a macro alone) would
# need a cell to move, which this stage does not do, so it stops there.
set marker_nets {}
set markers 0
if {[file exists $reports/5_route_drc.rpt]} {
  set handle [open $reports/5_route_drc.rpt]
  set report [read $handle]
  close $handle
  set markers [regexp -all -line {^\s*violation type:} $report]
  foreach line [split $report "\n"] {
    if {![regexp {^\s*srcs:(.*)$} $line -> sources]} continue
    set named 0
    foreach source [regexp -all -inline {\S+} $sources] {
      if {[string match net:* $source]} {
        set name [string range $source 4 end]
        if {[$block findNet $name] eq "NULL"} {
          error "eco: a marker names net $name, which is not in the database"
        }
        if {$name ni $marker_nets} {
          lappend marker_nets $name
        }
        incr named
      }
    }
    if {$named == 0} {
      error "eco: a marker of the router names no net: $line"
    }
  }
  if {$markers > 0 && [llength $marker_nets] == 0} {
    error "eco: the router left $markers markers, and no net could be read from them"
  }
}
set handle [open $build/5_eco_marker_nets.txt w]
foreach name $marker_nets {
  puts $handle $name
}
close $handle
puts "eco: the router left $markers markers on [llength $marker_nets] nets, which the second part routes again[expr {[llength $marker_nets] ? ": [join $marker_nets { }]" : ""}]"

# threshold swaps first
# the three flavours of a cell share one layout, so a swap needs no new wire. Rebuffering on a
# routed database read back stops with RSZ-0074 (eco-1). What the swaps cannot mend (hold short
# of its target, slew and load near their limits) gets a buffer in the ECO's second part,
# flow/eco_cells.tcl, which routes the changed nets again.
proc base_name {master} {
  regsub {_ASAP7_75t_(L|R|SL)$} $master {} base
  return $base
}

proc flavour {inst name} {
  set master [[$inst getMaster] getName]
  regsub {_ASAP7_75t_(L|R|SL)$} $master "_ASAP7_75t_$name" target
  if {$target eq $master || [[ord::get_db] findMaster $target] eq "NULL"} {
    return ""
  }
  return $target
}

# the timer follows a swap made in the database
proc swap {inst target} {
  $inst swapMaster [[ord::get_db] findMaster $target]
}

# the global router watches every master swap once it has routed, and crashes in addDirtyNet
# when it holds no routes. In an incremental session it does not crash but destroys the wires of
# every net on a swapped cell (417 nets in eco-1), so the swaps are only decided here, and made
# below on a second copy of the routed database that no router watches.
global_route -start_incremental

set masters [dict create]
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}

# clock skew on the extracted wires, before any repair reads the arrivals: tree cells are
# swapped to a faster or slower flavour until the spread of clk over every register and SRAM
# clock pin at the slow corner is within 45 ps, 15 ps inside the release's 60 ps, without a
# clock pin over 55 ps of slew (flow/eco_clock.tcl). On route-7 this took 78.3 ps to 46.7 ps with
# 23 swaps (runs/eco-clock-1.rst).
source flow/eco_clock.tcl
if {[balance_clock_flavours clk 45.0 55.0] > 0} {
  # the resizer's own parasitics must follow swaps made outside it (EST-0104 in the clock-tree
  # stage), so the stage's opening reads are made again; the swaps moved no pin
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $build/5_route.spef
  }
}
report_corners "eco: clock balanced"

proc driver_of {inst_name pin_name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $inst_name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $inst_name]
  }
  if {$inst eq "NULL"} {
    return "NULL"
  }
  set net [[$inst findITerm $pin_name] getNet]
  if {$net eq "NULL"} {
    return "NULL"
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return "NULL"
}

# setup: the repair's threshold swaps, with any cell that it resized put back, in up to three rounds
# the detailed router's result varies between builds by about 5 ps of setup (release-1.0 against a
# rebuild of the same commit), and the buffers of the second part cost a little more, so the swaps
# aim at 25 ps to keep the signed-off setup at or above release-1.0's +17.0 ps
set setup_target 25.0
set swaps 0
for {set round 1} {$round <= 3 && [worst_of max slow] < $setup_target} {incr round} {
  repair_timing -setup -setup_margin $setup_target -sequence "vt_swap" -skip_buffering -skip_gate_cloning \
    -skip_pin_swap -skip_size_down -skip_last_gasp -max_utilization 72 -verbose
  set restored 0
  set swaps 0
  foreach inst [$block getInsts] {
    if {![dict exists $masters [$inst getName]]} continue
    set original [dict get $masters [$inst getName]]
    set master [[$inst getMaster] getName]
    if {$master eq $original} continue
    if {[base_name $master] ne [base_name $original]} {
      swap $inst $original
      incr restored
    } else {
      incr swaps
    }
  }
  puts [format "eco: round %d, %d threshold swaps for setup, %d resized cells put back, setup %.1f ps" \
    $round $swaps $restored [worst_of max slow]]
}

# clock-pin slew, after the setup repair, which stops with EST-0104 once a swap has been made
# outside it
# the tree is built to 60 ps at the slow corner, which keeps the typical corner under sign-off's
# limit of 60. Only where a clock pin is still over 60 ps at the slow corner do the leaf
# buffers of the pins within 12% of the worst slew become SLVT, since a swap moves the clock
# arrival of every register on the leaf.
set clock_pins [all_registers -clock_pins]
set worst_clock_slew 0.0
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $worst_clock_slew} {
    set worst_clock_slew $slew
  }
}
set leaves {}
foreach pin $clock_pins {
  set slew [get_property $pin slew_max]
  if {$worst_clock_slew <= 60.0} break
  if {![string is double -strict $slew] || $slew < 0.88 * $worst_clock_slew} continue
  set name [get_full_name $pin]
  set slash [string last / $name]
  set leaf [driver_of [string range $name 0 [expr {$slash - 1}]] [string range $name [expr {$slash + 1}] end]]
  if {$leaf ne "NULL" && $leaf ni $leaves && [flavour $leaf SL] ne ""} {
    lappend leaves $leaf
  }
}
foreach leaf $leaves {
  swap $leaf [flavour $leaf SL]
}
puts [format "eco: worst register clock-pin slew %.1f ps at the slow corner, %d leaf buffers made SLVT" $worst_clock_slew [llength $leaves]]

# data slew over the Liberty limit at the slow corner: each driver becomes SLVT; tie cells,
# which drive constants, are left as they are
utl::redirectStringBegin
report_check_types -max_slew -violators
set text [utl::redirectStringEnd]
set drivers {}
foreach line [split $text "\n"] {
  if {![regexp {^(\S+)/(\S+)\s+[-\d.]+\s+[-\d.]+\s+-[\d.]+ \(VIOLATED\)} $line -> inst_name pin_name]} continue
  set driver [driver_of $inst_name $pin_name]
  if {$driver eq "NULL" || $driver in $drivers || [string match TIE* [[$driver getMaster] getName]]} continue
  if {[flavour $driver SL] ne ""} {
    lappend drivers $driver
  }
}
foreach driver $drivers {
  swap $driver [flavour $driver SL]
}
utl::redirectStringBegin
report_check_types -max_slew -violators
set text [utl::redirectStringEnd]
puts [format "eco: %d drivers of pins over their slew limit made SLVT, %d pins still over at the slow corner" \
  [llength $drivers] [regexp -all -line {\(VIOLATED\)\s*$} $text]]

# hold: cells of each failing path swapped to the slowest flavour, one at a time, from the
# endpoint back, as long as the endpoint gains and setup stays met
proc path_instances {args} {
  global block
  utl::redirectStringBegin
  report_checks {*}$args -format full
  set text [utl::redirectStringEnd]
  set names {}
  foreach line [split $text "\n"] {
    if {[string match "*data arrival time*" $line]} break
    if {[regexp {\s(\S+)/(\S+) \((\S+)\)\s*$} $line -> name pin cell]} {
      lappend names $name
    }
  }
  set instances {}
  foreach name [lreverse [lrange $names 0 end-1]] {
    set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
    if {$inst eq "NULL"} {
      set inst [$block findInst $name]
    }
    if {$inst ne "NULL" && $inst ni $instances} {
      lappend instances $inst
    }
  }
  return $instances
}

# hold is mended to 6 ps at both corners, which the chip's flat timing, a few picoseconds worse
# than the block's own, takes back
set hold_target 6.0

proc worst_hold_corner {} {
  set slow [worst_of min slow]
  set fast [worst_of min fast]
  return [expr {$slow < $fast ? "slow" : "fast"}]
}

proc mend_hold {label} {
  global hold_target
  set gained 0
  for {set round 0} {$round < 80 && [worst_of min] < $hold_target} {incr round} {
    set before [worst_of min]
    set changed 0
    foreach inst [path_instances -path_delay min -scenes [worst_hold_corner]] {
      set target [flavour $inst R]
      if {$target eq ""} continue
      set original [[$inst getMaster] getName]
      swap $inst $target
      if {[worst_of min] > $before && [worst_of max slow] >= 0} {
        incr gained
        set changed 1
        break
      }
      swap $inst $original
    }
    if {!$changed} break
  }
  puts [format "eco: %s, %d cells slowed for hold, hold %.1f ps fast, %.1f ps slow" $label $gained \
    [worst_of min fast] [worst_of min slow]]
  return $gained
}

incr swaps [mend_hold "func"]
set_case_analysis 1 [get_ports scan_en]
incr swaps [mend_hold "shift"]
set_case_analysis 0 [get_ports scan_en]
set hold_before_recovery [worst_of min]

# threshold recovery
# LVT data cells with 60 ps of setup slack or more go back to RVT, which leaks less. They are
# taken in chunks of 1000 from the most slack down. After each chunk the cells of the worst path
# and the loads of its nets get their LVT back until the setup target holds again, and a chunk
# that still breaks it goes back whole. Clock tree cells, clock gates and flops keep their
# flavour, since a swap there moves clock arrivals or setup times. Slower data cells only add
# hold slack.
set slacks {}
foreach cell [sta::network_leaf_instances] {
  set inst [sta::sta_to_db_inst $cell]
  set master [[$inst getMaster] getName]
  if {![string match *_ASAP7_75t_L $master] || [regexp {^(TAP|FILL|DECAP|TIE|ICG|SDF|DFF)} $master]} continue
  if {[flavour $inst R] eq ""} continue
  set worst 1e9
  set clock 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
      set clock 1
    }
  }
  if {$clock} continue
  foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack]} {
      set worst [expr {min($worst, $slack)}]
    }
  }
  if {$worst < 1e9} {
    lappend slacks [list $inst $worst]
  }
}
set slacks [lsort -real -decreasing -index 1 $slacks]
set recovery_floor [expr {min($setup_target, [worst_of max slow])}]
puts [format "eco: %d LVT data cells may go back to RVT, setup %.1f ps" [llength $slacks] [worst_of max slow]]

# cells of the worst path and the loads of its nets, which a swap also slows through their pins
proc path_neighbours {} {
  set cells [path_instances -path_delay max -scenes slow]
  set found $cells
  foreach inst $cells {
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach load [[$iterm getNet] getITerms] {
        if {![$load isOutputSignal]} {
          lappend found [$load getInst]
        }
      }
    }
  }
  return $found
}

set recovered 0
set returned 0
set chunk 1000
for {set first 0} {$first < [llength $slacks]} {incr first $chunk} {
  set part [lrange $slacks $first [expr {$first + $chunk - 1}]]
  if {[lindex $part 0 1] < 60.0} break
  set swapped [dict create]
  foreach entry $part {
    lassign $entry inst slack
    if {$slack < 60.0} break
    swap $inst [flavour $inst R]
    dict set swapped $inst 1
  }
  for {set tries 0} {$tries < 100 && [worst_of max slow] < $recovery_floor} {incr tries} {
    set back 0
    foreach inst [path_neighbours] {
      if {[dict exists $swapped $inst] && [string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
        swap $inst [flavour $inst L]
        incr back
      }
    }
    incr returned $back
    if {$back == 0} break
  }
  if {[worst_of max slow] < $recovery_floor} {
    foreach inst [dict keys $swapped] {
      if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
        swap $inst [flavour $inst L]
        incr returned
      }
    }
  }
  foreach inst [dict keys $swapped] {
    if {[string match *_ASAP7_75t_R [[$inst getMaster] getName]]} {
      incr recovered
    }
  }
}
puts [format "eco: threshold recovery, %d LVT cells now RVT, %d put back, setup %.1f ps, hold %.1f ps" \
  $recovered $returned [worst_of max slow] [worst_of min]]
if {[worst_of min] < $hold_target && [worst_of min] < $hold_before_recovery} {
  error "eco: threshold recovery took hold below its target"
}
incr swaps $recovered

# no cell may have moved, grown or been added
set changed 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name] || [base_name [dict get $masters $name]] ne [base_name [[$inst getMaster] getName]]} {
    incr changed
  }
}
if {$changed > 0 || [llength [$block getInsts]] != [dict size $masters]} {
  error "eco: $changed cells changed their layout"
}
report_corners "eco: after"

# the swaps on a fresh copy of the routed database, whose wires stay as they are; the second
# part reads it
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/5_route.odb
set target_block [[$routed getChip] getBlock]
set applied 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq [dict get $masters [$inst getName]]} continue
  set copy [$target_block findInst [$inst getName]]
  set new_master [$routed findMaster $master]
  if {$copy eq "NULL" || $new_master eq "NULL"} {
    error "eco: cannot swap [$inst getName] to $master in the routed database"
  }
  $copy swapMaster $new_master
  incr applied
}
set unrouted 0
foreach net [$target_block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "eco: $unrouted signal nets lost their wires"
}
puts "eco: $applied threshold swaps made in the routed database, every wire kept"
odb::write_db $routed $build/5_eco_swaps.odb
