source flow/setup.tcl

# constraints of one mode, in a session of their own because OpenSTA cannot remove the
# constraints of one mode before the next is read
if {[info exists ::env(CHECK_SDC)]} {
  # every name and pattern in an SDC query must match something
  proc strict_query {real args} {
    set options {}
    set patterns {}
    for {set i 0} {$i < [llength $args]} {incr i} {
      set word [lindex $args $i]
      if {$word in {-of_objects -filter -hsc}} {
        lappend options $word [lindex $args [incr i]]
      } elseif {[string match -* $word]} {
        lappend options $word
      } else {
        lappend patterns {*}$word
      }
    }
    if {"-of_objects" ni $options} {
      foreach pattern $patterns {
        if {[llength [$real {*}$options $pattern]] == 0} {
          error "'[string range $real 5 end] $pattern' matches nothing"
        }
      }
    }
    set found [$real {*}$args]
    if {[llength $found] == 0} {
      error "'[string range $real 5 end] $args' matches nothing"
    }
    return $found
  }
  foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename $command real_$command
    interp alias {} $command {} strict_query real_$command
  }

  set sdc $::env(CHECK_SDC)
  read_corners
  read_db $::env(DATABASE)
  if {[catch {read_sdc $sdc} message]} {
    puts "FAIL $sdc: $message"
    exit 1
  }
  set report [file tempfile report_file]
  close $report
  check_setup -verbose > $report_file
  set handle [open $report_file]
  set text [read $handle]
  close $handle
  file delete $report_file
  set warnings [regexp -all -line {^Warning} $text]
  if {$warnings > 0} {
    puts "FAIL $sdc: check_setup gives $warnings warnings"
    puts $text
    exit 1
  }
  puts "ok   $sdc: every endpoint constrained, check_setup clean"
  exit 0
}

set placed [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/4_place.odb"}]
set floorplan [expr {[info exists ::env(FLOORPLAN)] ? $::env(FLOORPLAN) : "$build/2_floorplan.odb"}]
foreach file [list $placed $floorplan] {
  if {![file exists $file]} {
    error "check_floorplan: $file is missing"
  }
}

# a miss listed under its key in signoff/pending is reported as open and does not fail the check
set listed {}
if {[file exists signoff/pending]} {
  set pending [open signoff/pending]
  foreach line [split [read $pending] "\n"] {
    if {[regexp {^(\S+)\s+\S} $line -> key]} {
      lappend listed $key
    }
  }
  close $pending
}
set planted [info exists ::env(PLANT_FAULTS)]
set failures 0
set open_items 0
proc fail {message {key ""}} {
  global failures open_items listed planted
  if {$key ne "" && !$planted && $key in $listed} {
    puts "OPEN $message (listed as $key in signoff/pending)"
    incr open_items
    return
  }
  puts "FAIL $message"
  incr failures
}
proc pass {message} {
  puts "ok   $message"
}
proc box {object} {
  return [list [$object xMin] [$object yMin] [$object xMax] [$object yMax]]
}
proc overlaps {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc contains {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 <= $bx1 && $ay1 <= $by1 && $ax2 >= $bx2 && $ay2 >= $by2}]
}
proc microns {value} {
  global micron
  return [expr {double($value) / $micron}]
}

# starting utilization, from the floorplan before scan and repair
set start_db [odb::dbDatabase_create]
odb::read_db $start_db $floorplan
set start_block [[$start_db getChip] getBlock]
set micron [$start_block getDbUnitsPerMicron]
set start_area 0.0
foreach inst [$start_block getInsts] {
  set master [$inst getMaster]
  if {[string match TAPCELL* [$master getName]]} continue
  set start_area [expr {$start_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set core [$start_block getCoreArea]
set start [expr {100 * $start_area / ([microns [$core dx]] * [microns [$core dy]])}]
if {$start < 52.0 || $start > 56.0} {
  fail [format "starting utilization %.1f%% (54%% planned)" $start]
} else {
  pass [format "starting utilization %.1f%%" $start]
}

# placed design
read_corners
read_db $placed
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# planted faults
# with PLANT_FAULTS set, the check runs on a copy in memory that breaks each kind of rule once,
# so that its own test can see every part fail: the template SRAM turned and moved into the
# keep-out, a result pin moved to the south edge, a tap without VDD, a broken scan chain, a signal
# wire on M8, an SDC
# name that matches nothing and an SDC that leaves the command inputs without a budget
set planted [info exists ::env(PLANT_FAULTS)]
if {$planted} {
  foreach inst [$block getInsts] {
    if {[string match *template_queue*u_macro [$inst getName]]} {
      $inst setPlacementStatus PLACED
      $inst setOrient R0
      set die_box [$block getDieArea]
      $inst setLocation [expr {[$die_box xMax] - 30 * $micron}] [expr {[$die_box yMax] - 30 * $micron}]
      $inst setPlacementStatus FIRM
    }
  }
  set pin [lindex [[$block findBTerm res_valid] getBPins] 0]
  set shape [lindex [$pin getBoxes] 0]
  set layer [$shape getTechLayer]
  odb::dbBox_destroy $shape
  odb::dbBox_create $pin $layer 100000 0 100024 84
  foreach inst [$block getInsts] {
    if {[string match TAPCELL* [[$inst getMaster] getName]]} {
      [$inst findITerm VDD] disconnect
      break
    }
  }
  set first [lindex [[[$block findBTerm "scan_in\[3\]"] getNet] getITerms] 0]
  $first disconnect
  set net [[$block findBTerm cmd_valid] getNet]
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    set wire [odb::dbWire_create $net]
  }
  set encoder [odb::dbWireEncoder]
  $encoder append $wire
  $encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
  $encoder addPoint 40000 40000
  $encoder addPoint 48000 40000
  $encoder end
  file mkdir $build/faults
  set handle [open sdc/tmr_func.sdc]
  set text [read $handle]
  close $handle
  set handle [open $build/faults/unmatched.sdc w]
  puts $handle $text
  puts $handle "set_false_path -from \[get_ports cmd_strobe\]"
  close $handle
  set handle [open $build/faults/open.sdc w]
  puts $handle [join [lsearch -all -inline -not [split $text "\n"] "*cmd_data*"] "\n"]
  close $handle
  set ::env(SDC_FILES) [list $build/faults/unmatched.sdc $build/faults/open.sdc]
}
set die [$block getDieArea]
set core [$block getCoreArea]
set die_width [microns [$die dx]]
set die_height [microns [$die dy]]

# outline
set ratio [expr {max($die_width, $die_height) / min($die_width, $die_height)}]
if {$ratio > 1.25} {
  fail [format "outline %.2f x %.2f um, aspect %.3f above 1.25" $die_width $die_height $ratio]
} else {
  pass [format "outline %.2f x %.2f um, aspect %.3f" $die_width $die_height $ratio]
}
# the outline frozen with the RTL (specification, RTL freeze)
set frozen {227.66 231.12}
if {$planted} {
  set frozen {228.66 231.12}
}
if {[format "%.2f %.2f" $die_width $die_height] ne [format "%.2f %.2f" {*}$frozen]} {
  fail [format "outline %.2f x %.2f um differs from the frozen %.2f x %.2f um" $die_width $die_height {*}$frozen]
} else {
  pass [format "outline equals the frozen outline"]
}
if {[microns [$core dy]] < 195.0} {
  fail [format "core height %.2f um, under 195" [microns [$core dy]]]
} else {
  pass [format "core height %.2f um" [microns [$core dy]]]
}

# placed utilization
# fill cells of a finished layout are not counted
set area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match FILLER* [$master getName]]} continue
  set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
}
set utilization [expr {100 * $area / ([microns [$core dx]] * [microns [$core dy]])}]
if {$utilization > 72.0} {
  fail [format "placed utilization %.1f%%, above 72%%" $utilization]
} else {
  pass [format "placed utilization %.1f%%" $utilization]
}

# keep-out at the north-east corner
set keepout [list [expr {[$die xMax] - 20 * $micron}] [expr {[$die yMax] - 20 * $micron}] [$die xMax] [$die yMax]]
set core_box [box $core]
set covered 0
foreach blockage [$block getBlockages] {
  if {[contains [box [$blockage getBBox]] [list {*}[lrange $keepout 0 1] [$core xMax] [$core yMax]]]} {
    set covered 1
  }
}
if {!$covered} {
  fail "keep-out has no placement blockage"
}
set blocked {}
foreach obstruction [$block getObstructions] {
  if {[contains [box [$obstruction getBBox]] $keepout]} {
    lappend blocked [[[$obstruction getBBox] getTechLayer] getName]
  }
}
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getName] ni $blocked} {
    fail "keep-out is open on [$layer getName]"
    set covered 0
  }
}
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box [$inst getBBox]] $keepout]} {
    lappend intruders "cell [$inst getName]"
  }
}
foreach row [$block getRows] {
  if {[overlaps [box [$row getBBox]] $keepout]} {
    lappend intruders "row [$row getName]"
  }
}
foreach net [$block getNets] {
  foreach special [$net getSWires] {
    foreach wire [$special getWires] {
      if {[overlaps [box $wire] $keepout]} {
        lappend intruders "[$net getName] shape at [box $wire]"
      }
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach shape [$bpin getBoxes] {
      if {[overlaps [box $shape] $keepout]} {
        lappend intruders "pin [$bterm getName] at [box $shape]"
      }
    }
  }
}
if {[llength $intruders] > 0} {
  fail "keep-out holds [llength $intruders] objects: [lrange $intruders 0 4]"
} elseif {$covered} {
  pass "keep-out 20 x 20 um blocked for placement, routing and the grid"
}

# pin sides
proc side_of {bterm} {
  global die
  set box [[lindex [$bterm getBPins] 0] getBBox]
  if {[$box xMin] == [$die xMin]} {return west}
  if {[$box xMax] == [$die xMax]} {return east}
  if {[$box yMin] == [$die yMin]} {return south}
  if {[$box yMax] == [$die yMax]} {return north}
  return inside
}
set wanted {
  win_* west tpl_* west res_* east cmd_* south ahb_* south hresetn south
  clk south hclk south rst_n south scan_* south
}
set misplaced 0
set signal_pins 0
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  incr signal_pins
  set name [$bterm getName]
  set side ""
  foreach {pattern place} $wanted {
    if {[string match $pattern $name]} {
      set side $place
      break
    }
  }
  if {[llength [$bterm getBPins]] == 0} {
    fail "pin $name is not placed"
    incr misplaced
    continue
  }
  if {$side eq "" || [side_of $bterm] ne $side} {
    fail "pin $name is on the [side_of $bterm] side, wanted '$side'"
    incr misplaced
  }
  if {$side eq "east" && [[[lindex [$bterm getBPins] 0] getBBox] yMax] > [lindex $keepout 1]} {
    fail "pin $name lies beside the keep-out"
    incr misplaced
  }
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getRoutingLevel] > 7} {
        fail "pin $name is on [[$box getTechLayer] getName], above M7"
        incr misplaced
      }
    }
  }
}
if {$misplaced == 0} {
  pass "$signal_pins signal pins on their sides"
}

# macros
set window {}
set template {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {[string match *window_store*u_macro [$inst getName]]} {
    lappend window $inst
  } elseif {[string match *template_queue*u_macro [$inst getName]]} {
    lappend template $inst
  } else {
    fail "macro [$inst getName] has no place in the floorplan"
  }
}
if {[llength $window] != 8 || [llength $template] != 1} {
  fail "found [llength $window] window and [llength $template] template SRAMs, wanted 8 and 1"
}
set macros [concat $window $template]
set illegal 0
foreach inst $macros {
  set place [box [$inst getBBox]]
  if {![contains $core_box $place]} {
    fail "macro [$inst getName] lies outside the core"
    incr illegal
  }
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    incr illegal
  }
  if {[lindex $place 1] % 48 != 0} {
    fail "macro [$inst getName] is off the M4 track grid"
    incr illegal
  }
  if {[overlaps $place $keepout]} {
    fail "macro [$inst getName] overlaps the keep-out"
    incr illegal
  }
  foreach other $macros {
    if {$other ne $inst && [overlaps $place [box [$other getBBox]]]} {
      fail "macro [$inst getName] overlaps [$other getName]"
      incr illegal
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      fail "macro [$inst getName] pin [[$iterm getMTerm] getName] has no supply"
      incr illegal
    }
  }
}
if {$illegal == 0} {
  pass "[llength $macros] macros inside the core, fixed, on track and apart"
}

# wall: outer column mirrored with pins east, inner column with pins west, the channel between
set outer {}
set inner {}
foreach inst $window {
  switch [$inst getOrient] {
    MY {lappend outer $inst}
    R0 {lappend inner $inst}
    default {fail "window SRAM [$inst getName] is [$inst getOrient]"}
  }
}
if {[llength $outer] == 4 && [llength $inner] == 4} {
  set outer_right [tcl::mathfunc::max {*}[lmap inst $outer {[$inst getBBox] xMax}]]
  set inner_left [tcl::mathfunc::min {*}[lmap inst $inner {[$inst getBBox] xMin}]]
  set columns [lsort -unique [concat [lmap inst $outer {[$inst getBBox] xMin}] [lmap inst $inner {[$inst getBBox] xMin}]]]
  set channel [microns [expr {$inner_left - $outer_right}]]
  if {[llength $columns] != 2 || $channel < 23.0 || $channel > 27.0} {
    fail [format "wall: %d column positions, channel %.2f um (about 25 wanted)" [llength $columns] $channel]
  } else {
    pass [format "wall of two columns, outer mirrored, channel %.2f um" $channel]
  }
} else {
  fail "wall has [llength $outer] mirrored and [llength $inner] upright SRAMs, wanted 4 and 4"
}
foreach inst $template {
  set box [$inst getBBox]
  if {[$inst getOrient] ne "MY" || [$core yMax] - [$box yMax] > 0.5 * $micron
      || ([llength $inner] > 0 && [$box xMin] < [[[lindex $inner 0] getBBox] xMax])} {
    fail "template SRAM is [$inst getOrient] at [microns [$box xMin]], [microns [$box yMin]], wanted MY at the north edge east of the wall"
  } else {
    pass "template SRAM at the north edge, pins east"
  }
}

# supplies
set unconnected 0
set crossed 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set kind [$iterm getSigType]
    if {$kind ni {POWER GROUND}} continue
    if {[$iterm getNet] eq "NULL"} {
      incr unconnected
    } elseif {[[$iterm getNet] getSigType] ne $kind} {
      incr crossed
    }
  }
}
if {$unconnected > 0 || $crossed > 0} {
  fail "$unconnected supply pins unconnected and $crossed on a net of the other kind"
} else {
  pass "every supply pin on a supply net of its kind"
}
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net} message]} {
    fail "grid of $net: $message"
  }
  set layers {}
  foreach bpin [[$block findBTerm $net] getBPins] {
    foreach box [$bpin getBoxes] {
      lappend layers [[$box getTechLayer] getName]
    }
  }
  if {[lsort -unique $layers] ne "M9"} {
    fail "$net pins on [lsort -unique $layers], wanted M9"
  } else {
    pass "$net grid connected, pins on M9"
  }
}

# routing layers, as the flow left them in the database
if {[$block getMaxRoutingLayer] != 7} {
  fail "signal routing reaches level [$block getMaxRoutingLayer]"
} else {
  pass "signal routing from level [$block getMinRoutingLayer] to M7"
}
set high 0
set decoder [odb::dbWireDecoder]
set segments [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
  $odb::dbWireDecoder_VWIRE $odb::dbWireDecoder_RECT]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  foreach special [$net getSWires] {
    incr high
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
    if {$opcode in $segments && [[$decoder getLayer] getRoutingLevel] > 7} {
      incr high
    }
  }
}
if {$high > 0} {
  fail "$high signal shapes above M7 or special"
} else {
  pass "no signal wire above M7"
}

# legal placement
if {[catch {check_placement} message]} {
  fail "placement: $message"
} else {
  pass "placement legal"
}

# scan chains
proc clock_port {net} {
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        foreach input [[$iterm getInst] getITerms] {
          if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK}} {
            set next [$input getNet]
          }
        }
      }
    }
    set net $next
  }
  return unknown
}
set flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set flops $inst 0
  }
}

# nets that a net reaches through repair buffers
proc buffered {net} {
  set found [list $net]
  for {set i 0} {$i < [llength $found]} {incr i} {
    foreach iterm [[lindex $found $i] getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL" && $output ni $found} {
          lappend found $output
        }
      }
    }
  }
  return $found
}
set chained 0
set core_lengths {}
# the plan's limit of a chain, lowered for the planted faults so that the full chains break it
set chain_limit [expr {$planted ? 1000 : 1500}]
for {set index 0} {$index < 9} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set out [[$block findBTerm "scan_out\[$index\]"] getNet]
  set length 0
  set clocks {}
  set last ""
  set ends 0
  while {$net ne "NULL"} {
    set nets [buffered $net]
    set ends [expr {$out in $nets}]
    set next ""
    foreach reached $nets {
      foreach iterm [$reached getITerms] {
        if {[[$iterm getMTerm] getName] eq "SI"} {
          set next [$iterm getInst]
        }
      }
    }
    if {$next eq ""} break
    if {![dict exists $flops $next] || [dict get $flops $next]} {
      fail "chain $index runs into [$next getName] twice or through a non-scan cell"
      break
    }
    dict set flops $next 1
    lappend clocks [clock_port [[$next findITerm CLK] getNet]]
    set last $next
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set clocks [lsort -unique $clocks]
  set clock [expr {$index < 8 ? "clk" : "hclk"}]
  if {$length == 0 || !$ends} {
    fail "chain $index does not reach scan_out\[$index\] ($length flops)"
  } elseif {$length > $chain_limit} {
    fail "chain $index has $length flops, above $chain_limit" scan_chain_length
  } elseif {$clocks ne $clock} {
    fail "chain $index is clocked by $clocks, wanted $clock"
  } elseif {[string match *first_stage* [$last getName]]} {
    fail "chain $index ends on the synchronizer stage [$last getName]"
  } else {
    pass "chain $index: $length flops on $clock"
  }
  incr chained $length
  if {$index < 8} {
    lappend core_lengths $length
  }
}

# the eight clk chains share the shift time, so they differ by a few flops at most
set spread [expr {[tcl::mathfunc::max {*}$core_lengths] - [tcl::mathfunc::min {*}$core_lengths]}]
if {$spread > 8} {
  fail "clk chains range from [tcl::mathfunc::min {*}$core_lengths] to [tcl::mathfunc::max {*}$core_lengths] flops, more than 8 apart" scan_chain_length
} else {
  pass "clk chains within $spread flops of each other"
}
if {$chained != [dict size $flops]} {
  fail "[expr {[dict size $flops] - $chained}] scan flops are on no chain"
}

# spare groups
# every group holds this mix of RVT cells, each input on the group's own tie net and each output open
set spare_mix {
  inv INVx1 2 buf BUFx2 2
  nand2 NAND2x1 1 nand3 NAND3x1 1 nand4 NAND4xp75 1
  nor2 NOR2x1 1 nor3 NOR3x1 1 nor4 NOR4xp75 1
  and2 AND2x2 1 and3 AND3x1 1 and4 AND4x1 1
  or2 OR2x2 1 or3 OR3x1 1 or4 OR4x1 1
  ao21 AO21x1 1 oa21 OA21x2 1 aoi22 AOI22x1 1 oai22 OAI22x1 1
  xor2 XOR2x2 1 xnor2 XNOR2x2 1
}
proc spare_groups {} {
  global block
  set groups [dict create]
  foreach inst [$block getInsts] {
    if {[regexp {^(spare_g\d+)_} [$inst getName] -> group]} {
      dict lappend groups $group $inst
    }
  }
  return $groups
}
set spare_cells [spare_groups]

# spares used by a metal-only change
# SPARES_USED names a file with one spare instance a line, as the metal-only stage writes it. A
# listed spare may have its inputs off the tie net and must drive a net from its output, while
# its master and group are held as before. A group counts for the reach while one of its cells
# other than the tie cell is unused.
set spares_used [dict create]
set spare_faults {}
set used_given [expr {[info exists ::env(SPARES_USED)] || $planted}]
if {[info exists ::env(SPARES_USED)]} {
  set used_file $::env(SPARES_USED)
  if {![file exists $used_file]} {
    error "check_floorplan: $used_file is missing"
  }
  set handle [open $used_file]
  foreach line [split [read $handle] "\n"] {
    set name [string trim $line]
    if {$name eq ""} continue
    if {![regexp {^spare_g\d+_[a-z0-9]+_\d+$} $name]} {
      lappend spare_faults "$used_file: line '$line' names no spare cell"
    } elseif {[dict exists $spares_used $name]} {
      lappend spare_faults "$used_file names $name twice"
    } else {
      dict set spares_used $name 0
    }
  }
  close $handle
}

# planted spare faults
# the group nearest the core's south-west corner removed, which leaves the corner's sites beyond
# reach, and in four other groups a cell removed, an input moved to another net, an output
# connected and the tie cell removed. The list of used spares then names a NAND2 connected as
# the metal-only stage connects one, which must pass, an unconnected NAND2 and a spare that the
# layout lacks, and the NAND2 of another group is connected without being listed.
if {$planted && [dict size $spare_cells] > 8} {
  set nearest ""
  set nearest_distance 1e12
  dict for {group cells} $spare_cells {
    set box [[lindex $cells 0] getBBox]
    set distance [expr {hypot([$box xMin] - [$core xMin], [$box yMin] - [$core yMin])}]
    if {$distance < $nearest_distance} {
      set nearest $group
      set nearest_distance $distance
    }
  }

  # dont_touch would refuse every edit below
  foreach cells [dict values $spare_cells] {
    foreach inst $cells {
      $inst setDoNotTouch 0
    }
  }
  foreach net [$block getNets] {
    if {[string match spare_* [$net getName]]} {
      $net setDoNotTouch 0
    }
  }
  foreach inst [dict get $spare_cells $nearest] {
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy [$block findNet ${nearest}_tie]
  dict unset spare_cells $nearest
  lassign [lsort -dictionary [dict keys $spare_cells]] short moved loaded untied used unused unlisted
  odb::dbInst_destroy [$block findInst ${short}_xnor2_0]
  set input [[$block findInst ${moved}_nand3_0] findITerm B]
  $input disconnect
  $input connect [$block findNet ${short}_tie]
  [[$block findInst ${loaded}_and2_0] findITerm Y] connect [odb::dbNet_create $block planted_spare_load]
  odb::dbInst_destroy [$block findInst ${untied}_tielo]
  foreach {group label} [list $used used $unlisted unlisted] {
    set inst [$block findInst ${group}_nand2_0]
    foreach pin {A B} {
      set input [$inst findITerm $pin]
      $input disconnect
      $input connect [[$block findBTerm scan_en] getNet]
    }
    [$inst findITerm Y] connect [odb::dbNet_create $block planted_${label}_output]
  }
  foreach name [list ${used}_nand2_0 ${unused}_nand2_0 spare_g999_inv_0] {
    dict set spares_used $name 0
  }
  set spare_cells [spare_groups]
}

# mix and ties of each group
set group_boxes {}
set numbers {}
set unlisted_note [expr {$used_given ? " (not listed as used)" : ""}]
set connected_unlisted {}
set full_groups {}
foreach group [lsort -dictionary [dict keys $spare_cells]] {
  lappend numbers [scan [string range $group 7 end] %d]
  set tie_net [$block findNet ${group}_tie]
  set found [dict create]
  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  set tie_cell 0
  set unused_cells 0
  foreach inst [dict get $spare_cells $group] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set box [$inst getBBox]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
    if {$name eq "${group}_tielo"} {
      set output [$inst findITerm L]
      if {$master eq "TIELOx1_ASAP7_75t_R" && $output ne "NULL" && $tie_net ne "NULL" && [$output getNet] eq $tie_net} {
        set tie_cell 1
      }
      continue
    }
    if {![regexp "^${group}_(\[a-z0-9\]+)_\\d+\$" $name -> kind]} {
      lappend spare_faults "$name is not named as a spare of its group"
      continue
    }
    dict lappend found $kind $master
    if {[dict exists $spares_used $name]} {
      dict set spares_used $name 1
      set untied 0
      set driven {}
      set open_pin ""
      foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        if {[$iterm isInputSignal]} {
          if {$net eq "NULL"} {
            lappend spare_faults "$name input $pin on no net"
          } elseif {$net ne $tie_net} {
            incr untied
          }
        }
        if {[$iterm isOutputSignal]} {
          if {$net eq "NULL"} {
            set open_pin $pin
          } elseif {[string match spare_g*_tie [$net getName]]} {
            lappend spare_faults "$name output $pin drives the tie net [$net getName]"
          } else {
            lappend driven $pin
          }
        }
      }
      if {$untied == 0 && [llength $driven] == 0} {
        lappend spare_faults "$name is listed as used but unused, every input on the tie net and its output open"
      } elseif {[llength $driven] == 0} {
        lappend spare_faults "$name is listed as used but its output $open_pin is open"
      }
      continue
    }
    incr unused_cells
    set connected 0
    foreach iterm [$inst getITerms] {
      set pin [[$iterm getMTerm] getName]
      set net [$iterm getNet]
      if {[$iterm isInputSignal] && ($net eq "NULL" || $net ne $tie_net)} {
        set net_name [expr {$net eq "NULL" ? "no net" : "net [$net getName]"}]
        lappend spare_faults "$name input $pin on $net_name, not the group's tie net$unlisted_note"
        set connected 1
      }
      if {[$iterm isOutputSignal] && $net ne "NULL"} {
        lappend spare_faults "$name output $pin drives net [$net getName]$unlisted_note"
        set connected 1
      }
    }
    if {$connected} {
      lappend connected_unlisted $name
    }
  }
  if {!$tie_cell} {
    lappend spare_faults "spare group $group has no tie cell TIELOx1_ASAP7_75t_R driving ${group}_tie"
  }
  foreach {kind cell wanted} $spare_mix {
    set have [expr {[dict exists $found $kind] ? [llength [lsearch -all -exact [dict get $found $kind] ${cell}_ASAP7_75t_R]] : 0}]
    if {$have < $wanted} {
      lappend spare_faults "spare group $group short of $kind ($have of $wanted ${cell}_ASAP7_75t_R)"
    }
  }
  if {$unused_cells > 0} {
    lappend group_boxes [list $x_min $y_min $x_max $y_max]
  } else {
    lappend full_groups $group
  }
}
dict for {name seen} $spares_used {
  if {!$seen} {
    lappend spare_faults "$name is listed as used but not in the layout"
  }
}

# spare groups are numbered from 0 in the order they were made, so a gap is a removed group
set skipped {}
if {[llength $numbers] > 0} {
  for {set number 0} {$number <= [tcl::mathfunc::max {*}$numbers]} {incr number} {
    if {$number ni $numbers} {
      lappend skipped [format spare_g%02d $number]
    }
  }
}
if {[llength $skipped] > 0} {
  lappend spare_faults "spare group numbers skip [join $skipped {, }]"
}
set shown 0
foreach fault $spare_faults {
  if {[incr shown] <= 20} {
    fail $fault
  }
}
if {$shown > 20} {
  fail "[expr {$shown - 20}] more spare faults"
}
if {[llength $connected_unlisted] > 0} {
  puts "     [llength $connected_unlisted] spares connected and not listed as used: [join $connected_unlisted {, }]"
}
if {[llength $full_groups] > 0} {
  puts "     groups with every cell used, left out of the reach: [join $full_groups {, }]"
}
set spare_count [tcl::mathop::+ 0 {*}[lmap cells [dict values $spare_cells] {llength $cells}]]
set used_text [expr {$used_given ? ", but for [dict size $spares_used] listed as used and connected" : ""}]
if {[dict size $spare_cells] == 0} {
  fail "no spare group found"
} elseif {[llength $spare_faults] == 0} {
  pass "[dict size $spare_cells] spare groups, $spare_count cells, each group with its full mix, inputs tied and outputs open$used_text"
} else {
  puts "     [dict size $spare_cells] spare groups, $spare_count cells"
}
set mix_text {}
foreach {kind cell wanted} $spare_mix {
  lappend mix_text "$wanted $cell"
}
puts "     mix of a group: [join $mix_text {, }], 1 TIELOx1, all _ASAP7_75t_R"

# distance from every site to the nearest group
# the farthest site is found by bisection on the distance: at a trial distance each group covers
# a run of sites on each row, and the trial holds when the runs cover every site of every row.
# Distances run from each site's centre to the group's bounding box. Groups more than 30 um from
# a row are left out, so a figure above 30 um is reported as such.
set spare_reach 15.0
set reach_cap [expr {30.0 * $micron}]
set site_rows {}
set site_count 0
foreach row [$block getRows] {
  set row_site [$row getSite]
  set origin [$row getOrigin]
  set y [expr {[lindex $origin 1] + [$row_site getHeight] / 2.0}]
  set first [expr {[lindex $origin 0] + [$row_site getWidth] / 2.0}]
  set near {}
  foreach box $group_boxes {
    lassign $box x1 y1 x2 y2
    set dy [expr {max($y1 - $y, 0, $y - $y2)}]
    if {$dy <= $reach_cap} {
      lappend near [list $dy $x1 $x2]
    }
  }
  lappend site_rows [list $first [$row getSpacing] [$row getSiteCount] $y $near]
  incr site_count [$row getSiteCount]
}
proc uncovered_site {distance} {
  global site_rows
  foreach row $site_rows {
    lassign $row first pitch count y near
    set runs {}
    foreach entry $near {
      lassign $entry dy x1 x2
      if {$dy > $distance} continue
      set span [expr {sqrt($distance * $distance - $dy * $dy)}]
      set low [expr {max(0, int(ceil(($x1 - $span - $first) / $pitch)))}]
      set high [expr {min($count - 1, int(floor(($x2 + $span - $first) / $pitch)))}]
      if {$low <= $high} {
        lappend runs [list $low $high]
      }
    }
    set next 0
    foreach run [lsort -integer -index 0 $runs] {
      lassign $run low high
      if {$low > $next} break
      set next [expr {max($next, $high + 1)}]
    }
    if {$next < $count} {
      return [list [expr {$first + $next * $pitch}] $y]
    }
  }
  return {}
}
if {[llength $group_boxes] > 0} {
  set far_site [uncovered_site $reach_cap]
  if {[llength $far_site] > 0} {
    fail [format "farthest site more than %.0f um from a spare group, at (%.2f, %.2f), above %.0f um" \
      [microns $reach_cap] [microns [lindex $far_site 0]] [microns [lindex $far_site 1]] $spare_reach]
  } else {
    set low 0.0
    set high $reach_cap
    while {$high - $low > 1.0} {
      set middle [expr {($low + $high) / 2}]
      if {[llength [uncovered_site $middle]] > 0} {
        set low $middle
      } else {
        set high $middle
      }
    }
    set far_site [uncovered_site $low]
    lassign $far_site far_x far_y
    set far_distance 1e12
    foreach box $group_boxes {
      lassign $box x1 y1 x2 y2
      set dx [expr {max($x1 - $far_x, 0, $far_x - $x2)}]
      set dy [expr {max($y1 - $far_y, 0, $far_y - $y2)}]
      set far_distance [expr {min($far_distance, hypot($dx, $dy))}]
    }
    set figure [format "farthest site %.2f um from a spare group, at (%.2f, %.2f), of %d sites in %d rows" \
      [microns $far_distance] [microns $far_x] [microns $far_y] $site_count [llength $site_rows]]
    if {[microns $far_distance] > $spare_reach} {
      fail "$figure, above $spare_reach um"
    } else {
      pass "$figure, $spare_reach um allowed"
    }
  }
}

# constraints in both modes
# constraints of each mode
set sdc_files [expr {[info exists ::env(SDC_FILES)] ? $::env(SDC_FILES) : {sdc/tmr_func.sdc sdc/tmr_shift.sdc}}]
foreach sdc $sdc_files {
  if {![file exists $sdc]} {
    error "check_floorplan: $sdc is missing"
  }
  catch {exec env CHECK_SDC=$sdc DATABASE=$placed openroad -exit -no_splash -threads $threads [info script] 2>@1} output
  set verdicts [regexp -all -inline -line {^(?:ok|FAIL) .*$} $output]
  if {[llength $verdicts] == 0} {
    fail "$sdc: the constraint check did not run"
    puts $output
  }
  foreach line $verdicts {
    if {[string match FAIL* $line]} {
      fail [string range $line 5 end]
      puts [join [lrange [split $output "\n"] end-40 end] "\n"]
    } else {
      puts $line
    }
  }
}

if {$failures > 0} {
  puts "check_floorplan: $failures failures, $open_items open and listed"
  exit 1
}
if {$open_items > 0} {
  puts "check_floorplan: no failure, $open_items open and listed"
  exit 0
}
puts "check_floorplan: all passed"
