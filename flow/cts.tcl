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

# SRAM clock pins
# the tree builder would give the SRAMs a macro tree of their own, clocked well ahead of the
# registers, so their clock pins leave the net now and join the register tree once it is built
set srams {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  lappend srams [list $inst [$pin getNet]]
  $pin disconnect
}
puts "cts: [llength $srams] SRAM clock pins set aside"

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

# SRAM clocks on the register tree
# each SRAM gets a leaf buffer of its own beside its clock pin, fed from the net that feeds the
# nearest leaf buffer of ungated registers, so that it is clocked with the registers around it
proc clock_port {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

set leaves [dict create]
foreach inst [$block getInsts] {
  if {![string match BUF* [[$inst getMaster] getName]]} continue
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} continue
  set registers 0
  foreach iterm [$output getITerms] {
    if {[[$iterm getMTerm] getName] eq "CLK" && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      incr registers
    }
  }
  if {$registers > 0} {
    dict lappend leaves [clock_port [[$inst findITerm A] getNet]] $inst
  }
}

foreach entry $srams {
  lassign $entry sram root
  set port [[lindex [$root getBTerms] 0] getName]
  if {![dict exists $leaves $port]} {
    error "cts: no ungated register leaf on $port for [$sram getName]"
  }
  set pin [$sram findITerm clk]
  set pin_box [$pin getBBox]
  set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set pin_y [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
  set nearest ""
  set best 1e12
  foreach leaf [dict get $leaves $port] {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best} {
      set best $distance
      set nearest $leaf
    }
  }
  regsub -all {[^A-Za-z0-9_]+} [$sram getName] _ label
  set buffer [odb::dbInst_create $block [$nearest getMaster] clkbuf_sram_$label]
  set net [odb::dbNet_create $block clknet_sram_$label]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$nearest findITerm A] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net

  # the buffer stands outside the macro's halo, level with the pin
  set macro_box [$sram getBBox]
  set width [[$buffer getMaster] getWidth]
  if {$pin_x < ([$macro_box xMin] + [$macro_box xMax]) / 2} {
    set x [expr {[$macro_box xMin] - round(2.5 * $micron) - $width}]
  } else {
    set x [expr {[$macro_box xMax] + round(2.5 * $micron)}]
  }
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  puts [format "cts: %s on a leaf beside %s, %.1f um away" [$sram getName] [$nearest getName] [expr {double($best) / $micron}]]
}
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
