source flow/setup.tcl
open_stage $build/3_scan.odb

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]

# group mix
# combinational cells only, since a spare flop would be an unclocked register for the timer.
# The mix covers small control fixes: all-ones and zero detects from the four-input gates, either
# polarity of a flop's output, and an enable or a read-data bit patched by the AND-OR cells.
set spare_mix {
  inv INVx1 inv INVx1 buf BUFx2 buf BUFx2
  nand2 NAND2x1 nand3 NAND3x1 nand4 NAND4xp75
  nor2 NOR2x1 nor3 NOR3x1 nor4 NOR4xp75
  and2 AND2x2 and3 AND3x1 and4 AND4x1
  or2 OR2x2 or3 OR3x1 or4 OR4x1
  ao21 AO21x1 oa21 OA21x2 aoi22 AOI22x1 oai22 OAI22x1
  xor2 XOR2x2 xnor2 XNOR2x2
}
set tie_master [$db findMaster TIELOx1_ASAP7_75t_R]

# rows and what already stands in them
# taps, endcaps and macros are placed by now, the logic is not
set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  lappend rows [list [$box yMin] [$box xMin] [$box xMax] [$row getOrient] [$row getSpacing]]
}
set rows [lsort -integer -index 0 $rows]
set row_height [expr {[lindex $rows 1 0] - [lindex $rows 0 0]}]

set taken [dict create]
proc take {y x_min x_max} {
  global taken
  dict lappend taken $y [list $x_min $x_max]
}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] in {NONE UNPLACED}} continue
  set box [$inst getBBox]
  foreach row $rows {
    set y [lindex $row 0]
    if {$y >= [$box yMin] && $y < [$box yMax]} {
      take $y [$box xMin] [$box xMax]
    }
  }
}

proc is_free {y x_min x_max} {
  global taken
  if {![dict exists $taken $y]} {
    return 1
  }
  foreach span [dict get $taken $y] {
    if {$x_min < [lindex $span 1] && $x_max > [lindex $span 0]} {
      return 0
    }
  }
  return 1
}

# one group
# the cells go left to right into the row segments nearest the anchor, each cell on the first
# free sites, in at most three neighbouring rows of about 5 um each that start within 1 um of
# one another, so that no group reaches across a macro; a group that finds no room within 10 um
# of where it starts is not made
set group_span [expr {round(5.0 * $micron)}]
set search_span [expr {round(10.0 * $micron)}]

proc fit_group {anchor_x anchor_y widths} {
  global rows row_height group_span search_span
  set order {}
  set index 0
  foreach row $rows {
    lassign $row y row_min row_max
    set dx [expr {max($row_min - $anchor_x, 0, $anchor_x - $row_max)}]
    set dy [expr {abs($y - $anchor_y)}]
    lappend order [list [expr {hypot($dx, $dy)}] $index]
    incr index
  }
  set places {}
  set pending $widths
  set first_y ""
  foreach entry [lsort -real -index 0 $order] {
    if {[llength $pending] == 0} break
    lassign [lindex $rows [lindex $entry 1]] y row_min row_max orient site
    if {$first_y ne "" && abs($y - $first_y) > 2 * $row_height} continue
    set start [expr {max($row_min, min($anchor_x, $row_max - $group_span))}]
    if {$first_y ne "" && abs($start - $anchor_x) > $site * 20} continue
    set x [expr {$row_min + ($start - $row_min) / $site * $site}]
    set first ""
    while {[llength $pending] > 0} {
      set width [lindex $pending 0]
      if {$x + $width > $row_max} break
      if {$first eq "" && $x - $start > $search_span} break
      if {$first ne "" && $x + $width - $first > $group_span} break
      if {[is_free $y $x [expr {$x + $width}]]} {
        lappend places [list $x $y $orient]
        if {$first eq ""} {
          set first $x
        }
        if {$first_y eq ""} {
          set first_y $y
          set anchor_x $x
        }
        incr x $width
        set pending [lrange $pending 1 end]
      } else {
        incr x $site
      }
    }
  }
  if {[llength $pending] > 0} {
    return {}
  }
  return $places
}

set widths {}
foreach {kind cell} $spare_mix {
  lappend widths [[$db findMaster ${cell}_ASAP7_75t_R] getWidth]
}
lappend widths [$tie_master getWidth]

set groups {}
proc make_group {anchor_x anchor_y} {
  global rows widths block db spare_mix tie_master groups
  set count [llength $groups]

  set places [fit_group $anchor_x $anchor_y $widths]
  if {[llength $places] == 0} {
    return 0
  }

  set name [format "spare_g%02d" $count]
  set tie [odb::dbInst_create $block $tie_master ${name}_tielo]
  set tie_net [odb::dbNet_create $block ${name}_tie]
  [$tie findITerm L] connect $tie_net
  set cells {}
  set serial [dict create]
  foreach {kind cell} $spare_mix {
    dict incr serial $kind
    set inst [odb::dbInst_create $block [$db findMaster ${cell}_ASAP7_75t_R] ${name}_${kind}_[expr {[dict get $serial $kind] - 1}]]
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        $iterm connect $tie_net
      }
    }
    lappend cells $inst
  }
  lappend cells $tie

  set x_min 1e12
  set y_min 1e12
  set x_max -1e12
  set y_max -1e12
  foreach inst $cells place $places {
    lassign $place x y orient
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    take $y [$box xMin] [$box xMax]
    set x_min [expr {min($x_min, [$box xMin])}]
    set y_min [expr {min($y_min, [$box yMin])}]
    set x_max [expr {max($x_max, [$box xMax])}]
    set y_max [expr {max($y_max, [$box yMax])}]
  }
  lappend groups [list $name $x_min $y_min $x_max $y_max]
  return 1
}

# distance from a point to the nearest group, in database units
proc group_distance {x y} {
  global groups
  set best 1e12
  foreach group $groups {
    lassign $group name x_min y_min x_max y_max
    set dx [expr {max($x_min - $x, 0, $x - $x_max)}]
    set dy [expr {max($y_min - $y, 0, $y - $y_max)}]
    set best [expr {min($best, hypot($dx, $dy))}]
  }
  return $best
}

# grid
# eleven columns and eleven rows of anchors over the core, about 20 um apart. An anchor on a
# macro, its halo or the keep-out is dropped, and the rows around it are reached by the groups
# added below.
set core [$block getCoreArea]
set columns 11
set pitch_x [expr {double([$core dx]) / $columns}]
set pitch_y [expr {double([$core dy]) / $columns}]
set dropped 0
for {set j 0} {$j < $columns} {incr j} {
  for {set i 0} {$i < $columns} {incr i} {
    set x [expr {round([$core xMin] + ($i + 0.5) * $pitch_x)}]
    set y [expr {round([$core yMin] + ($j + 0.5) * $pitch_y)}]
    set on_row 0
    foreach row $rows {
      lassign $row row_y row_min row_max
      if {$y >= $row_y && $y < $row_y + $row_height && $x >= $row_min && $x < $row_max} {
        set on_row 1
      }
    }
    if {!$on_row || ![make_group $x $y]} {
      incr dropped
    }
  }
}
set from_grid [llength $groups]

# sites still far from a group
# the rows are sampled every 2 um along every fourth row, and a group is added at the farthest
# sample until none lies more than 14 um from a group, which leaves the floorplan check's 15 um
# some room for the samples between
set samples {}
set step [expr {round(2.0 * $micron)}]
set index 0
foreach row $rows {
  lassign $row y row_min row_max
  if {[incr index] % 4 == 0} {
    for {set x $row_min} {$x <= $row_max} {incr x $step} {
      lappend samples [list $x [expr {$y + $row_height / 2}] [group_distance $x [expr {$y + $row_height / 2}]]]
    }
  }
}
set added 0
while {1} {
  set worst 0.0
  set worst_point {}
  foreach sample $samples {
    if {[lindex $sample 2] > $worst} {
      set worst [lindex $sample 2]
      set worst_point [lrange $sample 0 1]
    }
  }
  if {$worst <= 14.0 * $micron} break
  if {![make_group {*}$worst_point]} {
    error "spares: no room for a group near [lmap value $worst_point {expr {double($value) / $micron}}]"
  }
  incr added
  lassign [lindex $groups end] name x_min y_min x_max y_max
  set samples [lmap sample $samples {
    lassign $sample x y distance
    set dx [expr {max($x_min - $x, 0, $x - $x_max)}]
    set dy [expr {max($y_min - $y, 0, $y - $y_max)}]
    list $x $y [expr {min($distance, hypot($dx, $dy))}]
  }]
}

# supplies first, since global_connect skips a dont_touch instance (ODB-0383)
global_connect
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_g*_tie [$net getName]]} {
    $net setDoNotTouch 1
  }
}

set area 0.0
foreach inst [$block getInsts] {
  if {[string match spare_* [$inst getName]]} {
    set master [$inst getMaster]
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  }
}
puts [format "spares: %d groups, %d from the grid, %d anchors dropped, %d added for reach, %d cells, %.1f um2, farthest site %.1f um" \
  [llength $groups] $from_grid $dropped $added [expr {[llength $groups] * ([llength $spare_mix] / 2 + 1)}] $area \
  [expr {$worst / $micron}]]

write_db $build/3_spares.odb
