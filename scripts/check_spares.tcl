set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set stages {3_spares 4_place 5_cts 5_route 5_eco 6_final}
set required [expr {[info exists ::env(SPARES_REQUIRED)] ? $::env(SPARES_REQUIRED) : {}}]
set kinds {inv buf nand2 nand3 nand4 nor2 nor3 nor4 and2 and3 and4 or2 or3 or4 ao21 oa21 aoi22 oai22 xor2 xnor2 tielo}

proc kind_of {name} {
  if {[regexp {^spare_g\d+_tielo$} $name]} {
    return tielo
  }
  if {[regexp {^spare_g\d+_([a-z0-9]+)_\d+$} $name -> kind]} {
    return $kind
  }
  return other
}

# spares of one database
# each spare as master, location, orientation, placement status, dont_touch, the net of each input
# and the nets on its outputs; each tie net with its dont_touch; and every cell not named as a
# spare that stands where a spare of the reference stood, with the reference's master, so that
# a renamed spare can be told from a removed one
proc read_spares {file {positions {}}} {
  set db [odb::dbDatabase_create]
  odb::read_db $db $file
  set block [[$db getChip] getBlock]
  set ::micron [$block getDbUnitsPerMicron]
  set spares [dict create]
  set others [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set master [[$inst getMaster] getName]
    set location [$inst getLocation]
    if {[dict exists $positions $location] && [dict get $positions $location master] eq $master
        && [dict get $positions $location name] ne $name} {
      dict set others [dict get $positions $location name] $name
    }
    if {![string match spare_* $name]} continue
    set inputs {}
    set outputs {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      set net_name [expr {$net eq "NULL" ? "" : [$net getName]}]
      if {[$iterm isInputSignal]} {
        lappend inputs [[$iterm getMTerm] getName] $net_name
      } elseif {[$iterm isOutputSignal] && $net_name ne ""} {
        lappend outputs [[$iterm getMTerm] getName] $net_name
      }
    }
    dict set spares $name [dict create master $master location $location orient [$inst getOrient] \
      status [$inst getPlacementStatus] dont_touch [$inst isDoNotTouch] inputs $inputs outputs $outputs]
  }
  set ties [dict create]
  foreach net [$block getNets] {
    if {[string match spare_*_tie [$net getName]]} {
      dict set ties [$net getName] [$net isDoNotTouch]
    }
  }
  odb::dbDatabase_destroy $db
  return [list $spares $ties $others]
}

# differences from the reference
# a spare in used, the spares that a metal-only change connected, may differ in the nets of its
# inputs and outputs, and must differ there, while the rest is held as for every spare
proc compare {reference stage {used {}}} {
  lassign $reference spares ties
  lassign $stage found found_ties others
  set differences {}
  foreach name [dict keys $used] {
    if {![dict exists $spares $name]} {
      lappend differences "$name is listed as used but is no spare of the reference"
    }
  }
  dict for {name want} $spares {
    if {![dict exists $found $name]} {
      if {[dict exists $others $name]} {
        lappend differences "$name renamed to [dict get $others $name]"
      } else {
        lappend differences "$name removed"
      }
      continue
    }
    set have [dict get $found $name]
    if {[dict get $have master] ne [dict get $want master]} {
      lappend differences "$name master [dict get $want master] swapped for [dict get $have master]"
    }
    if {[dict get $have location] ne [dict get $want location]} {
      lappend differences "$name moved from [microns [dict get $want location]] to [microns [dict get $have location]] um"
    }
    if {[dict get $have orient] ne [dict get $want orient]} {
      lappend differences "$name orientation [dict get $want orient] changed to [dict get $have orient]"
    }
    if {[dict get $have status] ne [dict get $want status]} {
      lappend differences "$name placement [dict get $want status] changed to [dict get $have status]"
    }
    if {![dict get $have dont_touch]} {
      lappend differences "$name has lost dont_touch"
    }
    if {[dict exists $used $name]} {
      if {[dict get $have inputs] eq [dict get $want inputs] && [dict get $have outputs] eq [dict get $want outputs]} {
        lappend differences "$name is listed as used but wired as in the reference"
      }
      continue
    }
    dict for {pin net} [dict get $want inputs] {
      set now [expr {[dict exists $have inputs $pin] ? [dict get $have inputs $pin] : "no pin"}]
      if {$now ne $net} {
        lappend differences "$name input $pin moved from $net to [expr {$now eq {} ? {no net} : $now}]"
      }
    }
    dict for {pin net} [dict get $want outputs] {
      if {![dict exists $have outputs $pin]} {
        lappend differences "$name output $pin no longer drives $net"
      }
    }
    dict for {pin net} [dict get $have outputs] {
      if {![dict exists $want outputs $pin] || [dict get $want outputs $pin] ne $net} {
        lappend differences "$name output $pin drives $net"
      }
    }
  }
  dict for {name have} $found {
    if {![dict exists $spares $name] && $name ni [dict values $others]} {
      lappend differences "$name is not in the reference"
    }
  }
  dict for {net dont_touch} $ties {
    if {![dict exists $found_ties $net]} {
      lappend differences "tie net $net removed"
    } elseif {![dict get $found_ties $net]} {
      lappend differences "tie net $net has lost dont_touch"
    }
  }
  return $differences
}

proc microns {point} {
  return [format "(%.3f, %.3f)" {*}[lmap value $point {expr {double($value) / $::micron}}]]
}

proc count_kinds {spares} {
  set counts [dict create]
  foreach name [dict keys $spares] {
    dict incr counts [kind_of $name]
  }
  return $counts
}

# reference
# the spare stage's database, or with SPARES_REFERENCE any database with the spares as placed,
# such as the released layout that a metal-only change starts from
set reference_file [expr {[info exists ::env(SPARES_REFERENCE)] ? $::env(SPARES_REFERENCE) : "$build/3_spares.odb"}]
set reference_name [expr {[info exists ::env(SPARES_REFERENCE)] ? $reference_file : "3_spares"}]
if {![file exists $reference_file]} {
  puts "check_spares: FAIL, $reference_file is missing"
  exit 1
}
set start [clock milliseconds]
set reference [read_spares $reference_file]
set reference_spares [lindex $reference 0]
if {[dict size $reference_spares] == 0} {
  puts "check_spares: FAIL, no spare in $reference_file"
  exit 1
}
set positions [dict create]
dict for {name want} $reference_spares {
  dict set positions [dict get $want location] [dict create name $name master [dict get $want master]]
}
set failures 0

# spares used by a metal-only change
# SPARES_USED names the list that the metal-only stage writes, one spare a line
set used [dict create]
if {[info exists ::env(SPARES_USED)]} {
  set used_file $::env(SPARES_USED)
  if {![file exists $used_file]} {
    puts "check_spares: FAIL, $used_file is missing"
    exit 1
  }
  set handle [open $used_file]
  set number 0
  foreach line [split [read $handle] "\n"] {
    incr number
    set name [string trim $line]
    if {$name eq ""} continue
    if {![regexp {^spare_g\d+_[a-z0-9]+_\d+$} $name] || [dict exists $used $name]} {
      puts "check_spares: FAIL, line $number of $used_file names no spare or one named before: $line"
      exit 1
    }
    dict set used $name 1
  }
  close $handle
  puts "check_spares: [dict size $used] spares listed as used in $used_file"
}

# spare connected as the metal-only stage connects one, every input off its tie net and the
# output on a new net
proc connect_spare {block inst output} {
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  set tie_net [$block findNet ${group}_tie]
  $tie_net setDoNotTouch 0
  $inst setDoNotTouch 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      $iterm disconnect
      $iterm connect [[$block findBTerm scan_en] getNet]
    }
  }
  [$inst findITerm Y] connect [odb::dbNet_create $block $output]
  $inst setDoNotTouch 1
  $tie_net setDoNotTouch 1
}

# damaged copies
# with SPARES_DAMAGE set to a folder, copies of the latest stage's database, each damaged once,
# are written there and judged instead, and each must be caught at its own spare. The last four
# are judged with spares listed as used, each connected in the copy unless the damage is that it
# is not: a listed spare that must pass, a listed spare moved, a connected spare left off the
# list and a listed spare left unconnected. A listed spare must never be reported for its
# connections.
if {[info exists ::env(SPARES_DAMAGE)]} {
  set folder $::env(SPARES_DAMAGE)
  file mkdir $folder
  set base ""
  foreach stage $stages {
    if {[file exists $build/$stage.odb]} {
      set base $build/$stage.odb
    }
  }
  set damages {
    removed spare_g10_inv_1 "removed" {}
    moved spare_g11_nand2_0 "moved from" {}
    turned spare_g12_nor3_0 "orientation" {}
    swapped spare_g13_inv_0 "swapped for INVx1_ASAP7_75t_L" {}
    resized spare_g14_nand2_0 "swapped for NAND2x2_ASAP7_75t_R" {}
    reconnected spare_g15_and3_0 "input B moved from" {}
    renamed spare_g16_xor2_0 "renamed to" {}
    untouched spare_g17_or2_0 "has lost dont_touch" {}
    used spare_g18_nand2_0 "" {spare_g18_nand2_0}
    used_moved spare_g19_nand2_0 "moved from" {spare_g19_nand2_0}
    unlisted spare_g20_nand2_0 "input A moved from" {spare_g18_nand2_0}
    listed_unused spare_g21_nand2_0 "listed as used but wired as in the reference" {spare_g21_nand2_0}
  }
  puts "check_spares: damaged copies of $base in $folder, judged against $reference_file"
  set missed 0
  set caught 0
  foreach {damage name expected listed} $damages {
    set db [odb::dbDatabase_create]
    odb::read_db $db $base
    set block [[$db getChip] getBlock]
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      puts "FAIL damage $damage: $name is not in $base"
      incr missed
      odb::dbDatabase_destroy $db
      continue
    }
    # dont_touch refuses every edit, so it is cleared for the edit and set again after it
    regexp {^(spare_g\d+)_} $name -> group
    set tie_net [$block findNet ${group}_tie]
    set copy_used $used
    foreach spare $listed {
      dict set copy_used $spare 1
      if {$damage ne "listed_unused"} {
        connect_spare $block [$block findInst $spare] damage_${damage}_output
      }
    }
    $tie_net setDoNotTouch 0
    $inst setDoNotTouch 0
    lassign [$inst getLocation] x y
    switch $damage {
      removed {
        odb::dbInst_destroy $inst
      }
      moved - used_moved {
        $inst setPlacementStatus PLACED
        set site [[lindex [$block getRows] 0] getSite]
        $inst setLocation [expr {$x + 2 * [$site getWidth]}] $y
        $inst setPlacementStatus FIRM
      }
      turned {
        $inst setPlacementStatus PLACED
        $inst setOrient [expr {[$inst getOrient] eq "R0" ? "MX" : "R0"}]
        $inst setPlacementStatus FIRM
      }
      swapped {
        $inst swapMaster [$db findMaster INVx1_ASAP7_75t_L]
      }
      resized {
        $inst swapMaster [$db findMaster NAND2x2_ASAP7_75t_R]
      }
      reconnected {
        set iterm [$inst findITerm B]
        $iterm disconnect
        $iterm connect [[$block findBTerm scan_en] getNet]
      }
      renamed {
        $inst rename spare_damage_xor2
      }
      unlisted {
        connect_spare $block $inst damage_unlisted_own_output
      }
    }
    $tie_net setDoNotTouch 1
    if {$damage ni {removed untouched}} {
      $inst setDoNotTouch 1
    }
    set copy $folder/$damage.odb
    odb::write_db $db $copy
    odb::dbDatabase_destroy $db
    set differences [compare $reference [read_spares $copy $positions] $copy_used]
    file delete $copy
    set hits [lsearch -all -inline -glob $differences "$name *$expected*"]
    set stray {}
    foreach spare $listed {
      lappend stray {*}[lsearch -all -inline -regexp $differences "^$spare (input|output) "]
    }
    if {$expected eq ""} {
      if {[llength $differences] == 0} {
        puts "ok   damage $damage passed as it must: $name connected and listed as used"
        incr caught
      } else {
        puts "FAIL damage $damage: $name connected and listed as used, differences: [lrange $differences 0 4]"
        incr missed
      }
    } elseif {[llength $hits] > 0 && [llength $stray] == 0} {
      puts "ok   damage $damage caught: [lindex $hits 0]"
      incr caught
    } elseif {[llength $stray] > 0} {
      puts "FAIL damage $damage: a listed spare differs in its connections: [lindex $stray 0]"
      incr missed
    } else {
      puts "FAIL damage $damage of $name not caught, differences: [lrange $differences 0 4]"
      incr missed
    }
  }
  puts [format "check_spares: self-test %s, %d of %d damages caught, %.0f s" \
    [expr {$missed == 0 ? "passed" : "FAILED"}] $caught [expr {$caught + $missed}] \
    [expr {([clock milliseconds] - $start) / 1000.0}]]
  exit [expr {$missed == 0 ? 0 : 1}]
}

# every stage built so far
set counts [dict create]
foreach stage $stages {
  set file $build/$stage.odb
  if {![file exists $file]} {
    if {$stage in $required} {
      puts "FAIL $stage: $file is missing"
      incr failures
    }
    dict set counts $stage {}
    continue
  }
  set found [read_spares $file $positions]
  set differences [compare $reference $found $used]
  dict set counts $stage [count_kinds [lindex $found 0]]
  if {[file mtime $file] < [file mtime $reference_file]} {
    puts "note $stage: $file is older than $reference_file"
  }
  set shown 0
  foreach difference $differences {
    if {[incr shown] <= 20} {
      puts "FAIL $stage: $difference"
    }
  }
  if {$shown > 20} {
    puts "FAIL $stage: [expr {$shown - 20}] more differences"
  }
  if {[llength $differences] == 0 && [dict size $used] == 0} {
    puts "ok   $stage: every spare as in $reference_name, by name, master, place, orientation, tie net and dont_touch"
  } elseif {[llength $differences] == 0} {
    puts "ok   $stage: every spare as in $reference_name, by name, master, place, orientation, tie net and dont_touch, and the [dict size $used] listed as used differ only in their connections"
  }
  incr failures [llength $differences]
}

# table by type and stage
set line [format "%-8s" kind]
foreach stage $stages {
  append line [format " %9s" $stage]
}
puts $line
foreach kind [concat $kinds other total] {
  set line [format "%-8s" $kind]
  set used 0
  foreach stage $stages {
    set stage_counts [dict get $counts $stage]
    if {[llength $stage_counts] == 0 && ![file exists $build/$stage.odb]} {
      append line [format " %9s" "-"]
      continue
    }
    if {$kind eq "total"} {
      set value [tcl::mathop::+ 0 {*}[dict values $stage_counts]]
    } else {
      set value [expr {[dict exists $stage_counts $kind] ? [dict get $stage_counts $kind] : 0}]
    }
    incr used $value
    append line [format " %9d" $value]
  }
  if {$kind ne "other" || $used > 0} {
    puts $line
  }
}
set missing {}
foreach stage $stages {
  if {![file exists $build/$stage.odb]} {
    lappend missing $stage
  }
}
if {[llength $missing] > 0} {
  puts "not built, so not checked: [join $missing {, }]"
}

set seconds [expr {([clock milliseconds] - $start) / 1000.0}]
if {$failures > 0} {
  puts [format "check_spares: FAIL, %d differences, %.0f s" $failures $seconds]
  exit 1
}
puts [format "check_spares: pass, %d spares at %d stages as placed, %.0f s" [dict size $reference_spares] \
  [expr {[llength $stages] - [llength $missing]}] $seconds]
