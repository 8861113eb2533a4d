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

write_db $build/5_cts.odb
source flow/report.tcl
report_stage 5_cts
