source flow/setup.tcl
set ::clock_tree_built 1
open_stage $build/5_eco_joined.odb
set reports $build/reports
file mkdir $reports
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# the second part of the ECO: what threshold swaps cannot mend gets a buffer, and the nets that
# change are routed again. The swaps keep every wire, so the routing stage's SPEF still holds
# for every net that this part does not touch; a changed net is estimated from placement.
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
report_corners "eco cells: swapped"

# targets
# slew and capacitance are brought under 90% of their Liberty limits, which covers the change
# from this stage's estimate of a new net to extraction. Hold is mended to 6 ps at both corners
# in both modes, which the chip's flat timing takes back (doc/integration.rst). This session
# reads port hold up to 6 ps lower than sign-off, since its budgets count from the register
# nearest the mean of both corners together, so a port path may get a buffer that sign-off
# would not ask for.
# The endpoints are read here on the routing stage's extraction, before the changed nets are
# routed again, and the new wires move the clock arrivals nearby: in release-1.1 the template
# SRAM's addr_in[2] read 6.72 ps at the fast corner here and 5.68 ps on the final extraction,
# as the SRAM's clock pin arrived 0.83 ps later and the launching register 0.18 ps earlier, with
# the data path unchanged (eco-6). So hold is mended here to the target plus a guard of 1.5 ps,
# the shift seen there and half as much again.
set limit_share 0.9
set hold_target 6.0
set hold_guard 1.5
set hold_buffer BUFx2_ASAP7_75t_R
set split_buffer BUFx4f_ASAP7_75t_R

proc pin_xy {pin} {
  global block
  set name [get_full_name $pin]
  set slash [string last / $name]
  set inst [sta::sta_to_db_inst [get_cells [string range $name 0 [expr {$slash - 1}]]]]
  set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc centre {pins} {
  global micron
  set x 0.0
  set y 0.0
  foreach pin $pins {
    lassign [pin_xy $pin] px py
    set x [expr {$x + $px}]
    set y [expr {$y + $py}]
  }
  set n [llength $pins]
  return [list [expr {$x / $n / $micron}] [expr {$y / $n / $micron}]]
}

# pins at more than the given share of their limit, from the worst 2,000 of the check
proc near_limit {kind share} {
  utl::redirectStringBegin
  report_check_types -$kind -max_count 2000
  set text [utl::redirectStringEnd]
  set found {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+/\S+)\s+([-\d.]+)\s+([-\d.]+)\s+[-\d.]+ \((VIOLATED|MET)\)} $line -> pin limit value]
        && $value > $share * $limit} {
      lappend found [list $pin $limit $value]
    }
  }
  if {[llength $found] >= 2000} {
    error "eco cells: 2,000 or more pins near their $kind limit"
  }
  return $found
}

proc loads_of {net} {
  return [get_pins -quiet -of_objects $net -filter "direction==input"]
}

set added 0
set counter 0
proc add_buffer {cell net loads why {location {}}} {
  global added counter
  if {$location eq ""} {
    set location [centre $loads]
  }
  lassign $location x y
  incr counter
  insert_buffer -buffer_cell $cell -net $net -load_pins $loads -location [list $x $y] \
    -buffer_name eco_buffer_$counter -net_name eco_net_$counter
  incr added
  puts [format "eco cells: %s on %s for %d loads at (%.1f, %.1f), %s" $cell \
    [get_full_name $net] [llength $loads] $x $y $why]
}

# the least setup slack at the slow corner over some pins, in ps
proc least_setup {pins} {
  set least 1e9
  foreach pin $pins {
    set slack [get_property $pin slack_max]
    if {[string is double -strict $slack] && $slack < $least} {
      set least $slack
    }
  }
  return $least
}

proc slack_text {slack} {
  if {$slack >= 1e8} {
    return "no setup check"
  }
  return [format "%.1f ps" $slack]
}

# a split buffer stands at the centre of the loads it takes, or halfway to them from the driver
# when they lie more than 20 um away: on a long wire to one load, a buffer beside the load
# leaves the driver with the whole wire and adds its own delay on top (eco-4, first attempt)
proc split_location {net loads} {
  global micron
  lassign [centre $loads] x y
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    lassign [pin_xy $pin] dx dy
    set dx [expr {double($dx) / $micron}]
    set dy [expr {double($dy) / $micron}]
    if {abs($dx - $x) + abs($dy - $y) > 20.0} {
      return [list [expr {($dx + $x) / 2}] [expr {($dy + $y) / 2}]]
    }
  }
  return [list $x $y]
}

# a net only near its limit is split only where the loads that move have 60 ps of setup slack,
# so that the split cannot cost a path its slack; a net over its limit is split in any case
set split_setup 60.0

# the router tracks every net that changes from here on
global_route -start_incremental
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] 1
}

# the clock tree keeps its balance: a clock net near a limit is reported and left as it is
proc is_clock_net {net} {
  return [expr {[[sta::sta_to_db_net $net] getSigType] eq "CLOCK"}]
}

# the loads with the most setup slack, half of them
proc slack_half {net} {
  set ranked {}
  foreach load [loads_of $net] {
    set slack [get_property $load slack_max]
    if {![string is double -strict $slack]} {
      set slack 1e9
    }
    lappend ranked [list $slack $load]
  }
  set ranked [lsort -real -decreasing -index 0 $ranked]
  return [lmap entry [lrange $ranked 0 [expr {max(0, [llength $ranked] / 2 - 1)}]] {lindex $entry 1}]
}

# slew: the loads of a net whose slew is over 90% of the lowest limit near it go behind one
# buffer at their centre; where only the driver's own pin is near its limit, half the loads do.
# The scan-enable leaves of signoff-3 are wide RC trees of 73 loads, whose far pins read 334 ps
# at the fast corner from a driver edge of 27 ps.
set nets {}
foreach item [near_limit max_slew $limit_share] {
  lassign $item pin limit value
  set net [get_nets -of_objects [get_pins $pin]]
  set name [get_full_name $net]
  if {![dict exists $nets $name] || $limit < [dict get $nets $name]} {
    dict set nets $name $limit
  }
}
dict for {name limit} $nets {
  set net [get_nets $name]
  if {[is_clock_net $net]} {
    puts "eco cells: clock net $name near its slew limit, left as it is"
    continue
  }
  set over 0
  set far {}
  foreach pin [get_pins -quiet -of_objects $net] {
    set slew [get_property $pin slew_max]
    if {![string is double -strict $slew]} continue
    if {$slew > $limit} {
      set over 1
    }
    if {$slew > $limit_share * $limit && [get_property $pin direction] eq "input"} {
      lappend far $pin
    }
  }
  if {[llength $far] == 0} {
    set far [slack_half $net]
  }
  set least [least_setup $far]
  if {!$over && $least < $split_setup} {
    puts [format "eco cells: %s near its slew limit, left as it is: its far loads have %.1f ps of setup slack" $name $least]
    continue
  }
  add_buffer $split_buffer $net $far [format "slew over %.0f ps, setup slack of the loads %s" \
    [expr {$limit_share * $limit}] [slack_text $least]] \
    [split_location $net $far]
}

# capacitance: every load goes behind one buffer halfway between the driver and the loads, so
# that the driver keeps half the wire. On route-6 the load over its limit was a wire of 64 um
# to two loads, and a buffer beside one of them left the driver's load as it was (eco-4).
proc halfway {net loads} {
  global micron
  lassign [centre $loads] x y
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==output"] {
    lassign [pin_xy $pin] dx dy
    return [list [expr {(double($dx) / $micron + $x) / 2}] [expr {(double($dy) / $micron + $y) / 2}]]
  }
  return [list $x $y]
}
foreach item [near_limit max_capacitance $limit_share] {
  lassign $item pin limit value
  set net [get_nets -of_objects [get_pins $pin]]
  if {[is_clock_net $net]} {
    puts "eco cells: clock net [get_full_name $net] near its capacitance limit, left as it is"
    continue
  }
  set loads [loads_of $net]
  set least [least_setup $loads]
  if {$value <= $limit && $least < $split_setup} {
    puts [format "eco cells: %s near its capacitance limit, left as it is: its loads have %.1f ps of setup slack" [get_full_name $net] $least]
    continue
  }
  add_buffer $split_buffer $net $loads [format "%.2f fF against a limit of %.2f, setup slack of the loads %s" \
    $value $limit [slack_text $least]] [halfway $net $loads]
}

# hold: a buffer in front of each endpoint under the target and its guard, at most three deep, only where the
# endpoint has 50 ps of setup slack at the slow corner, which a buffer of about 20 ps and its
# wire leave positive
proc hold_ends {} {
  global hold_target hold_guard
  set ends [dict create]
  foreach corner {slow fast} {
    foreach path [find_timing_paths -path_delay min -scenes $corner -group_path_count 1000 \
        -endpoint_path_count 1 -slack_max [expr {$hold_target + $hold_guard}]] {
      set pin [get_property $path endpoint]
      set slack [get_property $path slack]
      set name [get_full_name $pin]
      if {![dict exists $ends $name] || $slack < [dict get $ends $name]} {
        dict set ends $name $slack
      }
    }
  }
  return $ends
}

proc mend_hold {label {check_setup 1}} {
  global hold_buffer
  set skipped {}
  for {set round 1} {$round <= 3} {incr round} {
    set ends [hold_ends]
    # a few endpoints are expected; hundreds would mean a fault upstream, not work for an ECO
    if {[dict size $ends] > 200} {
      error "eco cells: $label, [dict size $ends] endpoints under the hold target"
    }
    set count 0
    dict for {name slack} $ends {
      if {$name in $skipped} continue
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {$check_setup && [string is double -strict $setup] && $setup < 50.0} {
        lappend skipped $name
        puts [format "eco cells: %s, %s left at hold %.1f ps, setup %.1f ps" $label $name $slack $setup]
        continue
      }
      add_buffer $hold_buffer [get_nets -of_objects $pin] [list $pin] [format "%s hold %.1f ps" $label $slack]
      incr count
    }
    if {$count == 0} break
  }
}

mend_hold func
set_case_analysis 1 [get_ports scan_en]
mend_hold shift
set_case_analysis 0 [get_ports scan_en]

# scan_en itself, which the shift mode times to every SE pin; every other repair holds it at 0 or
# 1, and in scan-en-1 sixteen SE pins beside its input buffer missed hold by up to 6.2 ps at SS.
# The setup that this session reads at an SE pin is the functional budget's (about -460 ps in the
# release run of 1.1, which therefore left three SE pins at up to -7.9 ps of hold), while scan_en
# is constant in functional operation and the shift mode bounds it by 10 ns from the port, with
# over 2 ns to spare (scan-en-1). A buffer on an SE pin delays only scan_en's own path, so this
# pass does not weigh setup.
unset_case_analysis [get_ports scan_en]
mend_hold "scan enable" 0
set_case_analysis 0 [get_ports scan_en]

# input ports at the fast corner, read as the sign-off command reads them. The SDC times each
# input from a register at the clock's mean arrival (at_mean_arrival), which this session, with
# both corners loaded, picks as the register nearest the mean at both corners together; the
# command loads one corner at a time and picks the register nearest that corner's mean. In
# release 1.2's run the two registers differed by 18.8 ps at FF, so this session read
# scan_in[1] into a scan input at +17.7 ps of hold where the command read -1.1 ps. Each input
# path's hold at the fast corner is therefore taken less the difference between the two
# registers' arrivals there, and mended to the same target.
proc port_offsets {} {
  set offsets [dict create]
  foreach clock {clk hclk} {
    lassign [::clock_arrival::measure $clock] name pins means
    if {![dict exists $means fast]} {
      error "eco cells: no mean arrival of $clock at the fast corner (corners: [dict keys $means])"
    }
    set mean [dict get $means fast]
    set chosen ""
    foreach key [array names ::clock_arrival::chosen $name,*] {
      set chosen $::clock_arrival::chosen($key)
    }
    if {$chosen eq "" || ![dict exists $pins $chosen fast]} {
      error "eco cells: the register that the SDC took for $clock's input delays is not known"
    }
    set best ""
    set best_off 0
    dict for {pin corners} $pins {
      if {![dict exists $corners fast]} continue
      set off [expr {abs([dict get $corners fast] - $mean)}]
      if {$best eq "" || $off < $best_off} {
        set best $pin
        set best_off $off
      }
    }
    # the arrivals come in seconds
    set offset [expr {1e12 * ([dict get $pins $chosen fast] - [dict get $pins $best fast])}]
    if {abs($offset) > 500.0} {
      error "eco cells: $name's two input references differ by $offset ps at the fast corner, not a time in seconds"
    }
    dict set offsets $name $offset
    puts [format "eco cells: %s input reference %s at the fast corner, %.1f ps after %s, the register nearest the fast mean" \
      $name [sta::get_full_name $chosen] $offset [sta::get_full_name $best]]
  }
  return $offsets
}

proc mend_port_hold {label offsets} {
  global hold_target hold_guard hold_buffer
  set worst_offset [tcl::mathfunc::max 0 {*}[dict values $offsets]]
  set skipped {}
  for {set round 1} {$round <= 3} {incr round} {
    set ends [dict create]
    foreach port [all_inputs] {
      if {[get_full_name $port] in {clk hclk}} continue
      foreach path [find_timing_paths -from $port -path_delay min -scenes fast -group_path_count 1000 \
          -endpoint_path_count 1 -slack_max [expr {$hold_target + $hold_guard + $worst_offset}]] {
        set clock [get_property [get_property $path startpoint_clock] name]
        if {![dict exists $offsets $clock]} continue
        set slack [expr {[get_property $path slack] - [dict get $offsets $clock]}]
        set name [get_full_name [get_property $path endpoint]]
        if {$slack < $hold_target + $hold_guard && (![dict exists $ends $name] || $slack < [dict get $ends $name])} {
          dict set ends $name $slack
        }
      }
    }
    if {[dict size $ends] > 200} {
      error "eco cells: $label, [dict size $ends] input endpoints under the hold target"
    }
    if {[dict size $ends] == 0} break
    set count 0
    dict for {name slack} $ends {
      if {$name in $skipped} continue
      set pin [get_pins $name]
      set setup [get_property $pin slack_max]
      if {[string is double -strict $setup] && $setup < 50.0} {
        lappend skipped $name
        puts [format "eco cells: %s, %s left at hold %.1f ps as the command reads it, setup %.1f ps" $label $name $slack $setup]
        continue
      }
      add_buffer $hold_buffer [get_nets -of_objects $pin] [list $pin] [format "%s hold %.1f ps as the command reads it" $label $slack]
      incr count
    }
    if {$count == 0} break
  }
}

set offsets [port_offsets]
mend_port_hold "func input" $offsets
set_case_analysis 1 [get_ports scan_en]
mend_port_hold "shift input" $offsets
set_case_analysis 0 [get_ports scan_en]

puts [format "eco cells: %d buffers added, %d pins over 90%% of the slew limit, %d over 90%% of the capacitance limit" \
  $added [llength [near_limit max_slew $limit_share]] [llength [near_limit max_capacitance $limit_share]]]
report_corners "eco cells: buffered, estimated"

# the new buffers are legalised with every other cell held where it is
set new {}
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $before [$inst getName]]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  } else {
    lappend new $inst
  }
}
if {[llength $new] > 0} {
  detailed_placement
}
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement

# the nets on the new buffers lose their wires and are routed again
set touched {}
foreach inst $new {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND} && $net ni $touched} {
      lappend touched $net
    }
  }
}
# and the nets of the routing stage's leftover markers, which the ECO's first part listed
set handle [open $build/5_eco_marker_nets.txt]
set marker_names [split [string trim [read $handle]] "\n"]
close $handle
set marker_count 0
foreach name $marker_names {
  if {$name eq ""} continue
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco cells: the marker net $name is not in the database"
  }
  incr marker_count
  if {$net ni $touched} {
    lappend touched $net
  }
}
foreach net $touched {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
puts "eco cells: [llength $touched] nets to route again, $marker_count of them for the routing stage's markers"
global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt

# detailed route of what changed. A pin without an access point (DRT-1231) stops the router on a
# net that no change touched (eco-1), where the routing stage's router left the net's wire cut at
# a worker boundary on the pin's shape (runs/release-1.2a.rst). flow/eco_join_cuts.py joins those
# cuts ahead of this part and lists in reports/5_eco_cut_pins.txt any pin that it could not mend.
# Should the router still stop so, that net loses its wire too and the route is tried again.
# The error returns only its code, so the pins are read from the router's own messages, which
# are teed for that into a string as they are printed. In spares-1 the router stopped on three SE
# pins in turn, each on a scan_en net that no change touched and each passed once its own net had
# lost its wire. Routing the whole scan_en tree again at the first stop brought its 12,593 pins to
# the router, which stopped on a scan input and then left 497 markers in the channel, so only the
# named pins' nets are routed again. Workers run in parallel, so one attempt can name two pins
# before it stops (spares-1, second try): every pin named loses its net's wire, for up to twelve
# attempts.
if {[llength $touched] > 0} {
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $reports/5_eco_drc.rpt \
        -output_maze $build/5_eco_maze.log \
        -drc_report_iter_step 10 \
        -droute_end_iter 25 \
        -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pin_names [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} "$message\n$output"]]
    if {$attempt >= 12 || [llength $pin_names] == 0} {
      error "eco cells: detailed routing stopped: $message"
    }
    foreach line $pin_names {
      regexp {Pin (\S+) does not} $line -> pin_name
      set slash [string last / $pin_name]
      set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        set inst [$block findInst [string map {\\ {}} $inst_name]]
      }
      if {$inst eq "NULL"} {
        error "eco cells: detailed routing stopped at $pin_name, whose instance is not in the database"
      }
      set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
      puts "eco cells: attempt $attempt stopped at $pin_name, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
}

set markers 0
if {[file exists $reports/5_eco_drc.rpt]} {
  set handle [open $reports/5_eco_drc.rpt]
  set markers [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
set unrouted 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] > 1 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
puts "eco cells: $markers markers and $unrouted unrouted nets after detailed routing"
if {$markers > 0 || $unrouted > 0} {
  error "eco cells: the routed ECO is not clean"
}
write_db $build/5_eco.odb
