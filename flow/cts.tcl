source flow/setup.tcl
open_stage $build/4_place.odb

# clock wires are estimated on M5, the layer that the trunks use, in place of the platform's 51 ohm/um
set_wire_rc -clock -layer M5

# scan enable tree
# the functional SDC holds scan_en by case analysis, so placement left it unbuffered on about
# 12,000 pins. It gets an input buffer at its pin and a repaired tree before the clock tree.
unset_case_analysis [get_ports scan_en]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set scan_pin [[lindex [[$block findBTerm scan_en] getBPins] 0] getBBox]
insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -net scan_en \
  -location [list [expr {double([$scan_pin xMin]) / $micron}] [expr {double([$scan_pin yMax]) / $micron + 1.0}]] \
  -buffer_name scan_en_input -net_name scan_en_buffered
estimate_parasitics -placement
repair_design
detailed_placement
set_case_analysis 0 [get_ports scan_en]

# SRAM clock gates
# each SRAM has a clock gate of its own, enabled by its ce (doc/specification.rst, RTL freeze).
# The gate stands outside the macro's halo level with its clock pin, so that the gated wire to
# the pin is short, and it joins the clk tree as an ordinary sink.
set sram_gates 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  set net [$pin getNet]
  set gate ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] && [string match ICG* [[[$iterm getInst] getMaster] getName]]} {
      set gate [$iterm getInst]
    }
  }
  if {$gate eq ""} {
    error "cts: [$inst getName] has no clock gate on its clock pin"
  }
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set macro_box [$inst getBBox]
  set width [[$gate getMaster] getWidth]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set buffer_x [expr {[$macro_box xMin] - round(2.5 * $micron) - $width}]
    set x [expr {$buffer_x - $width}]
  } else {
    set buffer_x [expr {[$macro_box xMax] + round(2.5 * $micron)}]
    set x [expr {$buffer_x + $width}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
  incr sram_gates

  # the macro's clock pin loads 25 fF, on which the gate alone gave 290 ps of slew at the slow
  # corner (78 ps as ICGx4), so a clock buffer between them drives the pin
  set macro_pin [get_pins -of_objects [get_cells [$inst getName]] -filter "name == clk"]
  insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -load_pins $macro_pin -buffer_name clkbuf_sram_$sram_gates \
    -net_name clknet_sram_$sram_gates -location [list [expr {double($buffer_x) / $micron}] [expr {double($pin_y) / $micron}]]
}
foreach net [$block getNets] {
  if {[string match clknet_sram_* [$net getName]]} {
    $net setSigType CLOCK
  }
}
detailed_placement
puts "cts: $sram_gates SRAM clock gates placed beside their macros' clock pins"

# clock trees for clk and hclk
# with the SRAMs as obstructions, the branch buffers over the wall were pushed east of the template
# SRAM, and the channel registers came 115 ps after the rest. Placed freely and then legalized, the
# branch buffers stay in the channel, and the registers of clk spread over 49 ps at the slow corner.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -no_obstruction_aware \
  -repair_clock_nets

# long leaf wires
# two leaves of the window ingest's gated branch spread their registers over 70 and 78 um along
# the SRAM wall, and their clock pins reached 70 ps at the slow corner on extracted wires, against
# 60 at every corner. The tree builder can also hang a register straight on a branch buffer 60 um
# away. So every register or SRAM clock pin more than 30 um from its buffer, and every leaf whose
# pins spread over more than 30 um, gets a buffer of its own beside it: far pins move to a new
# buffer of the same size at their centre, fed from the same net, and a leaf that is still too
# wide is split along its longer side.
set leaf_reach [expr {round(30.0 * $micron)}]
proc tree_load {iterm} {
  return [regexp {^(BUF|INV|ICG)} [[[$iterm getInst] getMaster] getName]]
}

proc centre {iterms} {
  set x 0
  set y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found pin_x pin_y
    incr x $pin_x
    incr y $pin_y
  }
  return [list [expr {$x / [llength $iterms]}] [expr {$y / [llength $iterms]}]]
}

set splits 0
proc new_leaf {driver iterms} {
  global block splits
  set buffer [odb::dbInst_create $block [$driver getMaster] clkbuf_leaf_reach_$splits]
  set net [odb::dbNet_create $block clknet_leaf_reach_$splits]
  incr splits
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$driver findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  $buffer setLocation {*}[centre $iterms]
  $buffer setPlacementStatus PLACED
  return $buffer
}

set queue {}
foreach inst [$block getInsts] {
  if {[string match clkbuf* [$inst getName]]} {
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set inst [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set sinks {}
  set branches 0
  foreach iterm [$output getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[tree_load $iterm]} {
      incr branches
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] == 0} continue

  # pins beyond reach of their buffer
  lassign [[$inst findITerm Y] getAvgXY] found driver_x driver_y
  set far {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > $leaf_reach} {
      lappend far $iterm
    }
  }
  if {[llength $far] > 0 && ($branches > 0 || [llength $far] < [llength $sinks])} {
    lappend queue [new_leaf $inst $far]
    continue
  }
  if {[llength $far] > 0} {
    # a leaf with every pin out of reach moves to their centre
    $inst setLocation {*}[centre $sinks]
  }

  # a leaf whose pins spread too far is split in two
  if {$branches > 0 || [llength $sinks] < 2} continue
  set points {}
  foreach iterm $sinks {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set xs [lsort -integer [lmap point $points {lindex $point 0}]]
  set ys [lsort -integer [lmap point $points {lindex $point 1}]]
  set width [expr {[lindex $xs end] - [lindex $xs 0]}]
  set height [expr {[lindex $ys end] - [lindex $ys 0]}]
  if {max($width, $height) <= $leaf_reach} continue
  set points [lsort -integer -index [expr {$width > $height ? 0 : 1}] $points]
  set half [expr {[llength $points] / 2}]
  set near [lmap point [lrange $points 0 [expr {$half - 1}]] {lindex $point 2}]
  set far [lmap point [lrange $points $half end] {lindex $point 2}]
  set buffer [new_leaf $inst $far]
  $inst setLocation {*}[centre $near]
  lappend queue $inst $buffer
}
puts "cts: $splits leaf buffers added to keep every clock pin within 30 um of its buffer"

global_connect
estimate_parasitics -placement
detailed_placement

# constraints again, now with propagated clocks and port delays from the mean register arrival
set ::clock_tree_built 1
read_sdc sdc/tmr_func.sdc
estimate_parasitics -placement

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
# clock balance
# the builder clocks the clock gates from a tree of their own and balances it against the
# register tree on average only, which left the clk pins spread over 84 ps at the slow corner.
# Leaves that drive the latest pins become SLVT first. Then every subtree whose pins all arrive
# more than the window below the latest pin gets delay buffers at its root, and so does every
# such clock pin that hangs on a branch net, the fewest BUFx12 and BUFx4 that keep its latest
# pin under the latest of the block, with their delays measured again after each round.
set balance_window 40.0
set balance_delays {BUFx12_ASAP7_75t_L 28.0 BUFx4_ASAP7_75t_L 30.0}
set balance_count 0

proc clock_arrivals {} {
  set arrivals [dict create]
  foreach pin [all_registers -clock_pins -clock clk] {
    dict set arrivals [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
  return $arrivals
}

proc tree_output {inst} {
  set master [[$inst getMaster] getName]
  if {[string match ICG* $master]} {
    return [[$inst findITerm GCLK] getNet]
  }
  if {[regexp {^(BUF|INV)} $master]} {
    return [[$inst findITerm Y] getNet]
  }
  return ""
}

# earliest and latest clock pin under each tree cell, and the cells that drive clock pins only
proc subtree_range {net} {
  global arrivals ranges leaves
  set low 1e9
  set high -1e9
  set branches 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    if {[dict exists $arrivals $iterm]} {
      set range [list [dict get $arrivals $iterm] [dict get $arrivals $iterm]]
    } else {
      set output [tree_output [$iterm getInst]]
      if {$output eq "" || $output eq "NULL" || [[$iterm getMTerm] getName] ni {A CLK}} continue
      set range [subtree_range $output]
      dict set ranges $iterm $range
      incr branches
    }
    set low [expr {min($low, [lindex $range 0])}]
    set high [expr {max($high, [lindex $range 1])}]
  }
  if {$branches == 0} {
    dict set leaves $net [list $low $high]
  }
  return [list $low $high]
}

proc measure_tree {} {
  global arrivals ranges leaves clock_root
  set arrivals [clock_arrivals]
  set ranges [dict create]
  set leaves [dict create]
  return [subtree_range $clock_root]
}

# the fewest delay buffers whose delay lies between the shift wanted and the room left
proc delay_chain {wanted room} {
  global balance_delays
  lassign $balance_delays fast fast_delay slow slow_delay
  set best ""
  for {set slow_count 0} {$slow_count <= 4} {incr slow_count} {
    for {set fast_count 0} {$fast_count <= 4} {incr fast_count} {
      set delay [expr {$slow_count * $slow_delay + $fast_count * $fast_delay}]
      if {$delay == 0 || $delay > $room || $delay < 0.6 * $wanted} continue
      set cost [list [expr {$slow_count + $fast_count}] [expr {abs($wanted - $delay)}]]
      if {$best eq "" || [lindex $cost 0] < [lindex $best 0] || ([lindex $cost 0] == [lindex $best 0] && [lindex $cost 1] < [lindex $best 1])} {
        set best [list {*}$cost $slow_count $fast_count]
      }
    }
  }
  if {$best eq ""} {
    return {}
  }
  return [concat [lrepeat [lindex $best 2] $slow] [lrepeat [lindex $best 3] $fast]]
}

proc balance_net {net floor ceiling} {
  global ranges arrivals balance_count
  foreach iterm [$net getITerms] {
    if {[dict exists $arrivals $iterm]} {
      # a clock pin hung on a branch net beside other branches
      set low [dict get $arrivals $iterm]
      set high $low
    } elseif {[dict exists $ranges $iterm]} {
      lassign [dict get $ranges $iterm] low high
    } else {
      continue
    }
    if {$low >= $floor} continue
    set chain [delay_chain [expr {$floor - $low + 5.0}] [expr {$ceiling - $high}]]
    if {[llength $chain] == 0} {
      if {[dict exists $ranges $iterm]} {
        balance_net [tree_output [$iterm getInst]] $floor $ceiling
      }
      continue
    }
    puts [format "cts: delay buffers %s before %s, clock pins at %.1f to %.1f ps" [join $chain {, }] \
      [[$iterm getInst] getName] $low $high]
    set pin [get_pins -of_objects [get_cells [[$iterm getInst] getName]] -filter "name == [[$iterm getMTerm] getName]"]
    lassign [[$iterm getInst] getLocation] x y
    foreach cell $chain {
      insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name clkbuf_balance_$balance_count \
        -net_name clknet_balance_$balance_count -location [list [expr {double($x) / $::micron}] [expr {double($y) / $::micron}]]
      incr balance_count
    }
  }
}

set clock_root [[lindex [[$block findBTerm clk] getBPins] 0] getBTerm]
set clock_root [$clock_root getNet]

# late leaves
set fast_leaves 0
for {set round 1} {$round <= 2} {incr round} {
  lassign [measure_tree] earliest latest
  set swapped 0
  dict for {net range} $leaves {
    if {[lindex $range 1] < $latest - 6.0} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set master [[[$iterm getInst] getMaster] getName]
      if {[regsub {^(BUF.*_ASAP7_75t)_L$} $master {\1_SL} faster]} {
        [$iterm getInst] swapMaster [[ord::get_db] findMaster $faster]
        incr swapped
      }
    }
  }
  incr fast_leaves $swapped
  if {$swapped == 0} break

  # the estimate must follow swaps made outside the resizer (EST-0104)
  estimate_parasitics -placement
}
puts "cts: $fast_leaves leaves of the latest clock pins made SLVT"

# delay of each buffer type as inserted, from the arrivals at its input and output
proc calibrate {} {
  global balance_delays block
  set sums [dict create]
  foreach inst [$block getInsts] {
    if {![string match clkbuf_balance_* [$inst getName]]} continue
    set master [[$inst getMaster] getName]
    set input [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == A"] arrival_max_rise]
    set output [get_property [get_pins -of_objects [get_cells [$inst getName]] -filter "name == Y"] arrival_max_rise]
    dict lappend sums $master [expr {$output - $input}]
  }
  set table {}
  foreach {master delay} $balance_delays {
    if {[dict exists $sums $master]} {
      set values [dict get $sums $master]
      set delay [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
    }
    lappend table $master $delay
  }
  set balance_delays $table
}

# early subtrees
# the ceiling is the latest pin before the first buffer; a subtree keeps 3 ps below it, since a
# buffer also loads its parent net and so delays the subtree's siblings a little
for {set round 1} {$round <= 6} {incr round} {
  lassign [measure_tree] earliest latest
  if {$round == 1} {
    set ceiling $latest
  }
  puts [format "cts: balance round %d, clk pins %.1f to %.1f ps at the slow corner, %d buffers so far, delays %s" \
    $round $earliest $latest $balance_count $balance_delays]
  if {$latest - $earliest <= $balance_window} break
  set before $balance_count
  balance_net $clock_root [expr {$ceiling - $balance_window}] [expr {$ceiling - 3.0}]
  if {$balance_count == $before} break
  foreach net [$block getNets] {
    if {[string match clknet_balance_* [$net getName]]} {
      $net setSigType CLOCK
    }
  }
  detailed_placement
  estimate_parasitics -placement
  calibrate
}
lassign [measure_tree] earliest latest
puts [format "cts: balanced with %d buffers, clk pins %.1f to %.1f ps (%.1f ps) at the slow corner" \
  $balance_count $earliest $latest [expr {$latest - $earliest}]]

report_corners "cts: before repair"
report_clock_skew
report_clock_latency

# setup and hold repair at the slow and fast corners together
repair_timing -setup -hold -setup_margin 10 -hold_margin 10 -max_utilization 72 -verbose

# hold along the chains
# with scan_en at 1 the scan inputs are timed in place of the data inputs, so the same
# session repairs the shift paths' hold; their setup has the whole 10 ns shift period
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 10 -max_utilization 72 -verbose
report_corners "cts: scan_en at 1"
set_case_analysis 0 [get_ports scan_en]

detailed_placement
check_placement
estimate_parasitics -placement
report_corners "cts: after repair"
report_clock_skew
report_clock_latency

# worst clock-pin slew over the slow and fast corners; the clock check that the make rule runs
# after this stage gives each corner, the typical one too
set worst 0.0
set worst_pin ""
foreach pin [all_registers -clock_pins] {
  set slew [get_property $pin slew_max]
  if {[string is double -strict $slew] && $slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
puts [format "cts: worst clock-pin slew %.1f ps at %s" $worst $worst_pin]

write_db $build/5_cts.odb
source flow/report.tcl
report_stage 5_cts
