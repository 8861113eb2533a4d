set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/4_place.odb"}]
set table [expr {[info exists ::env(REACH_TABLE)] ? $::env(REACH_TABLE) : "eco/reach.tsv"}]
set kinds {inv buf nand2 nand3 nand4 nor2 nor3 nor4 and2 and3 and4 or2 or3 or4 ao21 oa21 aoi22 oai22 xor2 xnor2}
set start [clock milliseconds]
foreach file [list $database $table] {
  if {![file exists $file]} {
    puts "check_spare_reach: FAIL, $file is missing"
    exit 1
  }
}

set db [odb::dbDatabase_create]
odb::read_db $db $database
set block [[$db getChip] getBlock]
set micron [$block getDbUnitsPerMicron]
set reach [expr {20.0 * $micron}]

proc sequential {inst} {
  set master [$inst getMaster]
  return [expr {[$master isBlock] || [$master findMTerm CLK] ne "NULL"}]
}

# cells reached from the nets through combinational cells, forward to the loads or backward to
# the drivers, up to 24 levels
proc cone {nets direction} {
  set cells [dict create]
  set seen [dict create]
  for {set level 0} {$level < 24 && [llength $nets] > 0} {incr level} {
    set next {}
    foreach net $nets {
      if {[dict exists $seen $net] || [$net getSigType] in {POWER GROUND}} continue
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {$direction eq "forward" ? ![$iterm isInputSignal] : ![$iterm isOutputSignal]} continue
        set inst [$iterm getInst]
        if {[sequential $inst] || [dict exists $cells $inst]} continue
        dict set cells $inst 1
        foreach other [$inst getITerms] {
          set onward [expr {$direction eq "forward" ? [$other isOutputSignal] : [$other isInputSignal]}]
          if {$onward && [$other getNet] ne "NULL"} {
            lappend next [$other getNet]
          }
        }
      }
    }
    set nets $next
  }
  return [dict keys $cells]
}

proc pin_nets {insts pin} {
  set nets {}
  foreach inst $insts {
    set net [[$inst findITerm $pin] getNet]
    if {$net ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

# names are matched with the database's escapes taken out
proc registers {pattern} {
  global block
  set found {}
  foreach inst [$block getInsts] {
    if {[regexp $pattern [string map {\\ {}} [$inst getName]]] && [sequential $inst]} {
      lappend found $inst
    }
  }
  return $found
}

# logic that each change touches
# a framing counter: its 16 registers and the incrementer between their outputs and their D
# pins. The identifier word: the read data registers of bits 0 and 1 with the cells that drive
# their D pins, and the cells that decode haddr[11:2]. The word address has no register, since
# it is decoded straight from the port, and the input buffers and repeaters of those bits are
# left out because they run from the south edge, far from the logic.
set logic [dict create]
foreach counter {win_framing tpl_framing} {
  set counter_registers [registers [format {^u_cu_sequencer\.%s\[\d+\]} $counter]]
  set forward [cone [pin_nets $counter_registers QN] forward]
  set backward [cone [pin_nets $counter_registers D] backward]
  set incrementer [lmap inst $forward {expr {$inst in $backward ? $inst : [continue]}}]
  dict set logic $counter [concat $counter_registers $incrementer]
  dict set logic_note $counter "[llength $counter_registers] registers, [llength $incrementer] incrementer cells"
  if {[llength $counter_registers] != 16 || [llength $incrementer] == 0} {
    puts "check_spare_reach: FAIL, $counter has [llength $counter_registers] registers and [llength $incrementer] incrementer cells in $database"
    exit 1
  }
}
set read_registers [registers {^ahb_hrdata\[[01]\]}]
set read_drivers {}
foreach net [pin_nets $read_registers D] {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend read_drivers [$iterm getInst]
    }
  }
}
set address_cells {}
for {set bit 2} {$bit < 12} {incr bit} {
  set nets [list [[$block findBTerm "ahb_haddr\[$bit\]"] getNet]]
  while {[llength $nets] > 0} {
    set next {}
    foreach net $nets {
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        if {[regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend address_cells $inst
        }
      }
    }
    set nets $next
  }
}
set address_cells [lsort -unique $address_cells]
if {[llength $read_registers] != 2 || [llength $read_drivers] != 2 || [llength $address_cells] == 0} {
  puts "check_spare_reach: FAIL, found [llength $read_registers] read data registers, [llength $read_drivers] drivers of their D pins and [llength $address_cells] cells on haddr\[11:2\] in $database"
  exit 1
}
dict set logic id_word [concat $read_registers $read_drivers $address_cells]
dict set logic_note id_word "2 read data registers, 2 drivers of their D pins, [llength $address_cells] cells decoding haddr\[11:2\]"

# spares within reach of each change
# the distance from a spare to the logic is the shortest Manhattan distance between the spare's
# box and a changed cell's box, since a routed wire runs along the axes
proc gap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {max($ax1 - $bx2, 0, $bx1 - $ax2) + max($ay1 - $by2, 0, $by1 - $ay2)}]
}
proc box_of {inst} {
  set box [$inst getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set spares [dict create]
set group_boxes [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} continue
  dict set spares [$inst getName] [dict create group $group kind $kind box [box_of $inst]]
  set box [box_of $inst]
  if {[dict exists $group_boxes $group]} {
    lassign [dict get $group_boxes $group] x1 y1 x2 y2
    set box [list [expr {min($x1, [lindex $box 0])}] [expr {min($y1, [lindex $box 1])}] \
      [expr {max($x2, [lindex $box 2])}] [expr {max($y2, [lindex $box 3])}]]
  }
  dict set group_boxes $group $box
}
if {[dict size $spares] == 0} {
  puts "check_spare_reach: FAIL, no spare cell in $database"
  exit 1
}
set within [dict create]
dict for {change cells} [dict get $logic] {
  set boxes [lmap inst $cells {box_of $inst}]
  set near_groups {}
  dict for {group group_box} $group_boxes {
    foreach box $boxes {
      if {[gap $group_box $box] <= $reach} {
        lappend near_groups $group
        break
      }
    }
  }
  set found [dict create]
  dict for {name spare} $spares {
    if {[dict get $spare group] ni $near_groups} continue
    set nearest 1e12
    foreach box $boxes {
      set nearest [expr {min($nearest, [gap [dict get $spare box] $box])}]
    }
    if {$nearest <= $reach} {
      dict set found $name $nearest
    }
  }
  dict set within $change $found
}

# needs
proc read_needs {file} {
  global kinds logic
  set needs {}
  set handle [open $file]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    if {[string trim $line] eq "" || [string match "#*" $line] || [string match "change\t*" $line]} continue
    set fields [split $line "\t"]
    lassign $fields change alternatives count
    if {[llength $fields] != 3 || ![dict exists $logic $change] || ![string is digit -strict $count]} {
      close $handle
      error "check_spare_reach: $file line $number is not 'change<tab>kinds<tab>count' with a known change: $line"
    }
    foreach kind [split $alternatives |] {
      if {$kind ni $kinds} {
        close $handle
        error "check_spare_reach: $file line $number names the unknown kind $kind"
      }
    }
    lappend needs [list $change [split $alternatives |] $count]
  }
  close $handle
  if {[llength $needs] == 0} {
    error "check_spare_reach: $file holds no need"
  }
  return $needs
}

# a spare serves one need only, so the needs are met when every cell that they ask for can be
# given its own spare within reach: a bipartite matching, grown one cell at a time along
# augmenting paths, nearest spares tried first
proc augment {unit} {
  global choices owner visited
  foreach name [dict get $choices $unit] {
    if {[dict exists $visited $name]} continue
    dict set visited $name 1
    if {![dict exists $owner $name] || [augment [dict get $owner $name]]} {
      dict set owner $name $unit
      return 1
    }
  }
  return 0
}
proc supply {needs} {
  global choices owner visited within spares
  set choices [dict create]
  set units 0
  foreach need $needs {
    lassign $need change alternatives count
    set candidates {}
    dict for {name distance} [dict get $within $change] {
      if {[dict get $spares $name kind] in $alternatives} {
        lappend candidates [list $name $distance]
      }
    }
    set ordered [lmap candidate [lsort -real -index 1 $candidates] {lindex $candidate 0}]
    for {set i 0} {$i < $count} {incr i} {
      dict set choices [incr units] $ordered
    }
  }
  set owner [dict create]
  set met 0
  dict for {unit ordered} $choices {
    set visited [dict create]
    incr met [augment $unit]
  }
  return [list $met $units]
}

# one table of needs judged: the spares by kind within reach, whether the needs are met, and
# for each need how far it could rise with the others held
proc judge {file} {
  global kinds within owner spares database
  set needs [read_needs $file]
  set changes [dict keys $within]
  puts "spares within 20 um of each change in $database, needs from $file"
  set line [format "%-8s" kind]
  foreach change $changes {
    append line [format " %12s" $change]
  }
  puts $line
  foreach kind $kinds {
    set line [format "%-8s" $kind]
    foreach change $changes {
      set count 0
      dict for {name distance} [dict get $within $change] {
        if {[dict get $spares $name kind] eq $kind} {
          incr count
        }
      }
      append line [format " %12d" $count]
    }
    puts $line
  }
  set line [format "%-8s" groups]
  foreach change $changes {
    set groups [lsort -unique [lmap name [dict keys [dict get $within $change]] {dict get $spares $name group}]]
    append line [format " %12d" [llength $groups]]
  }
  puts $line

  lassign [supply $needs] met units
  set failures 0
  puts [format "%-12s %-10s %5s %7s %9s" change kinds need reach "headroom"]
  set index 0
  foreach need $needs {
    lassign $need change alternatives count
    set reachable 0
    dict for {name distance} [dict get $within $change] {
      if {[dict get $spares $name kind] in $alternatives} {
        incr reachable
      }
    }
    set headroom "-"
    if {$met == $units} {
      set headroom 0
      while {1} {
        set raised [lreplace $needs $index $index [list $change $alternatives [expr {$count + $headroom + 1}]]]
        lassign [supply $raised] raised_met raised_units
        if {$raised_met < $raised_units} break
        incr headroom
      }
    }
    puts [format "%-12s %-10s %5d %7d %9s" $change [join $alternatives |] $count $reachable $headroom]
    incr index
  }
  lassign [supply $needs] met units
  if {$met < $units} {
    puts "FAIL the spares within 20 um supply $met of the $units cells that the needs ask for"
    incr failures
  } else {
    set used [dict create]
    dict for {name unit} $owner {
      dict lappend used [dict get $spares $name group] [dict get $spares $name kind]
    }
    puts "ok   the needs' $units cells come from spares within 20 um, for example from [dict size $used] groups:"
    foreach group [lsort -dictionary [dict keys $used]] {
      puts "       $group: [join [lsort [dict get $used $group]] {, }]"
    }
  }
  return $failures
}

dict for {change note} $logic_note {
  set boxes [lmap inst [dict get $logic $change] {box_of $inst}]
  set area [format "(%.1f, %.1f) to (%.1f, %.1f) um" \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]] / $micron}] \
    [expr {[tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]] / $micron}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]] / $micron}] \
    [expr {[tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]] / $micron}]]
  set groups [lsort -unique -dictionary [lmap name [dict keys [dict get $within $change]] {dict get $spares $name group}]]
  puts "$change: $note, within $area; groups in reach: [join $groups {, }]"
}

# raised needs
# with REACH_SELFTEST set to a folder, each need in turn is raised one past its headroom in a
# copy of the table written there, and each copy must fail
if {[info exists ::env(REACH_SELFTEST)]} {
  set folder $::env(REACH_SELFTEST)
  file mkdir $folder
  if {[judge $table] > 0} {
    puts "check_spare_reach: self-test FAILED, the table fails before any need is raised"
    exit 1
  }
  set handle [open $table]
  set lines [split [string trimright [read $handle] "\n"] "\n"]
  close $handle
  set caught 0
  set missed 0
  set index 0
  foreach line $lines {
    set fields [split $line "\t"]
    if {[llength $fields] != 3 || ![string is digit -strict [lindex $fields 2]]} continue
    set needs [read_needs $table]
    set raise 1
    while {1} {
      set raised [lreplace $needs $index $index [lreplace [lindex $needs $index] 2 2 [expr {[lindex $fields 2] + $raise}]]]
      lassign [supply $raised] met units
      if {$met < $units} break
      incr raise
    }
    set copy $folder/raised_[incr index].tsv
    set handle [open $copy w]
    foreach other $lines {
      puts $handle [expr {$other eq $line ? [join [lreplace $fields 2 2 [expr {[lindex $fields 2] + $raise}]] "\t"] : $other}]
    }
    close $handle
    puts "raised: [lindex $fields 0] [lindex $fields 1] from [lindex $fields 2] to [expr {[lindex $fields 2] + $raise}] in $copy"
    if {[judge $copy] > 0} {
      incr caught
    } else {
      puts "FAIL the raised need in $copy passed"
      incr missed
    }
  }
  puts [format "check_spare_reach: self-test %s, %d of %d raised needs failed, %.0f s" \
    [expr {$missed == 0 && $caught > 0 ? "passed" : "FAILED"}] $caught [expr {$caught + $missed}] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
  exit [expr {$missed == 0 && $caught > 0 ? 0 : 1}]
}

set failures [judge $table]
set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$failures > 0} {
  puts [format "check_spare_reach: FAIL, %.0f s" $seconds]
  exit 1
}
puts [format "check_spare_reach: pass, %.0f s" $seconds]
