source flow/setup.tcl
set out $::env(METAL_BUILD)
set start $::env(METAL_START)
set connections $::env(METAL_CONNECTIONS)
file mkdir $out

# start
# a metal-only change is made on the layout that was taped out, so the start must be release 1.2's
# archive as its record gives it. A development run on another database sets
# METAL_DEVELOPMENT_START=1, which the release target never does, and its result is no release.
if {![file exists $start]} {
  error "metal: no start database $start"
}
set start_sum [lindex [exec sha256sum $start] 0]
set development [expr {[info exists ::env(METAL_DEVELOPMENT_START)] && $::env(METAL_DEVELOPMENT_START) eq "1"}]
if {$development} {
  puts "metal: DEVELOPMENT START $start (SHA-256 $start_sum), not release 1.2's archive, so this result is no release"
} else {
  set record ""
  if {[info exists ::env(METAL_START_SHA256)]} {
    set record $::env(METAL_START_SHA256)
  }
  if {![regexp {^[0-9a-f]{64}$} $record]} {
    error "metal: no SHA-256 of release 1.2's archive was given, so no start is accepted"
  }
  if {$start_sum ne $record} {
    error "metal: $start has SHA-256 $start_sum, release 1.2's record gives $record; refusing to start"
  }
  puts "metal: start $start matches release 1.2's record (SHA-256 $start_sum)"
}

# an archive may be compressed, and may be a DEF
set source $start
if {[regexp {^(.*)\.(xz|gz)$} $start -> plain compression]} {
  set source $out/start[file extension $plain]
  exec [expr {$compression eq "xz" ? "xz" : "gzip"}] -dc $start > $source
}
# the release's routers left wires cut at their worker boundaries on pins, on which a detailed
# route of the database can stop (DRT-1231); flow/eco_join_cuts.py joins them with every shape
# kept, as the release's ECO stage does
if {[file extension $source] eq ".odb"} {
  file mkdir $out/reports
  exec openroad -exit -no_splash -threads 1 -python flow/eco_join_cuts.py $source $out/start_joined.odb \
    $out/reports/metal_cut_pins.txt >@ stdout 2>@ stderr
  set source $out/start_joined.odb
}
set_thread_count $threads
read_corners
if {[file extension $source] eq ".def"} {
  foreach lef $lef_files {
    read_lef $lef
  }
  read_def $source
} else {
  read_db $source
}
set_layers
set_dont_use [get_lib_cells $dont_use]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND} && [$net getWire] ne "NULL"} {
    incr routed
  }
}
if {$routed > 0} {
  set ::clock_tree_built 1
}
read_sdc sdc/tmr_func.sdc
puts "metal: [expr {$routed > 0 ? "routed start, $routed signal nets with wires" : "placed start, no wires"}]"

# what must not change
# every cell keeps its master, place, orientation and status, and the check at the end compares them
proc cell_snapshot {} {
  global block
  set snapshot [dict create]
  foreach inst [$block getInsts] {
    dict set snapshot [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  }
  return $snapshot
}
set cells_before [cell_snapshot]
set wires_before [dict create]
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    dict set wires_before [$net getName] [list [$wire getLength] [$wire count]]
  }
}

# names
# the list writes names as the netlist prints them, and the database keeps brackets escaped
proc find_inst {name} {
  global block
  set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    set inst [$block findInst $name]
  }
  return $inst
}

proc find_iterm {reference} {
  if {![regexp {^(.+)/([^/]+)$} $reference -> inst_name pin_name]} {
    error "metal: $reference is not INSTANCE/PIN"
  }
  set inst [find_inst $inst_name]
  if {$inst eq "NULL"} {
    error "metal: no instance $inst_name"
  }
  set iterm [$inst findITerm $pin_name]
  if {$iterm eq "NULL"} {
    error "metal: $inst_name has no pin $pin_name"
  }
  return $iterm
}

# connection list
set handle [open $connections]
set rows {}
foreach line [split [read $handle] "\n"] {
  if {[string trim $line] eq "" || [string index $line 0] eq "#"} continue
  set fields [split $line "\t"]
  if {[llength $fields] != 6} {
    error "metal: not six fields in: $line"
  }
  lappend rows $fields
}
close $handle

set kinds [dict create]
set outputs [dict create]
foreach row $rows {
  lassign $row name kind inputs output leaves moved
  if {[dict exists $outputs $output] || [$block findNet $output] ne "NULL"} {
    error "metal: net $output is made twice or exists already"
  }
  dict set outputs $output $name
  dict set kinds $name $kind
}

# every reference is resolved before anything changes, since a moved pin changes what its name reaches
set input_nets [dict create]
set moved_pins [dict create]
foreach row $rows {
  lassign $row name kind inputs output leaves moved
  foreach input $inputs {
    if {![regexp {^([A-Z0-9]+)=(.+)$} $input -> pin reference]} {
      error "metal: $name: input $input is not PIN=REFERENCE"
    }
    if {[dict exists $outputs $reference]} {
      dict set input_nets $name $pin [list new $reference]
    } else {
      set net [[find_iterm $reference] getNet]
      if {$net eq "NULL"} {
        error "metal: $name: $reference is on no net"
      }
      dict set input_nets $name $pin [list old $net]
    }
  }
  set pins {}
  if {$moved ne "-"} {
    set from [[find_iterm $leaves] getNet]
    foreach reference $moved {
      set iterm [find_iterm $reference]
      if {[$iterm getNet] ne $from} {
        error "metal: $name: $reference is on [[$iterm getNet] getName], not on [$from getName] as the list expects"
      }
      if {![$iterm isInputSignal]} {
        error "metal: $name: $reference is no input"
      }
      lappend pins $iterm
    }
  }
  dict set moved_pins $name $pins
}

# spares
# a spare is unused while every input is on its group's tie net
set spares [dict create]
foreach inst [$block getInsts] {
  if {![regexp {^(spare_g\d+)_([a-z0-9]+)_\d+$} [$inst getName] -> group kind]} continue
  set tie [$block findNet ${group}_tie]
  set unused 1
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne $tie} {
      set unused 0
    }
  }
  if {$unused} {
    dict lappend spares $kind $inst
  }
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

proc pin_point {iterm} {
  lassign [$iterm getAvgXY] found x y
  if {$found} {
    return [list $x $y]
  }
  return [centre [$iterm getInst]]
}

proc distance {a b} {
  return [expr {hypot([lindex $a 0] - [lindex $b 0], [lindex $a 1] - [lindex $b 1])}]
}

proc star_length {place points} {
  set length 0.0
  foreach entry $points {
    lassign $entry point weight
    set length [expr {$length + $weight * (abs([lindex $point 0] - [lindex $place 0]) + abs([lindex $point 1] - [lindex $place 1]))}]
  }
  return $length
}

proc mean {points} {
  set x 0.0
  set y 0.0
  foreach point $points {
    set x [expr {$x + [lindex $point 0]}]
    set y [expr {$y + [lindex $point 1]}]
  }
  return [list [expr {$x / [llength $points]}] [expr {$y / [llength $points]}]]
}

# the pin of a net nearest a point, among those that stay on it
proc tap_point {net target leaving} {
  set best ""
  set points {}
  foreach iterm [$net getITerms] {
    if {$iterm in $leaving || [string match spare_* [[$iterm getInst] getName]]} continue
    lappend points [pin_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  foreach point $points {
    if {$best eq "" || [distance $point $target] < [distance $best $target]} {
      set best $point
    }
  }
  return $best
}

# choice of spares
# cells are chosen from the pins they drive back to their inputs, and the list's order gives the
# turn, so the counters' cells, which are timed at the core clock, choose first. Each takes the
# unused spare of its kind with the shortest star of wires to the mean of the pins that it drives
# (moved pins, or spares already chosen) and to the nearest pin of each net that it reads.
set consumers [dict create]
foreach row $rows {
  lassign $row name
  foreach {pin entry} [dict get $input_nets $name] {
    if {[lindex $entry 0] eq "new"} {
      dict lappend consumers [dict get $outputs [lindex $entry 1]] $name
    }
  }
}
set all_moved {}
dict for {name pins} $moved_pins {
  lappend all_moved {*}$pins
}

set chosen [dict create]
set placed_points [dict create]
set estimates [dict create]
set pending [lmap row $rows {lindex $row 0}]
while {[llength $pending] > 0} {
  set name ""
  foreach candidate $pending {
    set ready 1
    if {[dict exists $consumers $candidate]} {
      foreach user [dict get $consumers $candidate] {
        if {![dict exists $chosen $user]} {
          set ready 0
        }
      }
    }
    if {$ready} {
      set name $candidate
      break
    }
  }
  if {$name eq ""} {
    error "metal: the list has a loop among [join $pending {, }]"
  }

  set targets [lmap iterm [dict get $moved_pins $name] {pin_point $iterm}]
  if {[dict exists $consumers $name]} {
    foreach user [dict get $consumers $name] {
      lappend targets [dict get $placed_points $user]
    }
  }
  if {[llength $targets] == 0} {
    error "metal: $name drives nothing"
  }
  set target [mean $targets]

  # the cell's wires are estimated as a star from the cell to each point. An input from another
  # spare will come from near this cell, so it weighs on the target.
  set points [list [list $target 1]]
  foreach {pin entry} [dict get $input_nets $name] {
    if {[lindex $entry 0] eq "old"} {
      lappend points [list [tap_point [lindex $entry 1] $target $all_moved] 1]
    } else {
      lappend points [list $target 1]
    }
  }

  # among spares within a micron of the shortest star, the one nearest the points' mean wins, which
  # puts a cell with one input from afar halfway along its wire
  set kind [dict get $kinds $name]
  set candidates [expr {[dict exists $spares $kind] ? [dict get $spares $kind] : {}}]
  if {[llength $candidates] == 0} {
    error "metal: no unused spare of kind $kind is left for $name"
  }
  set best_cost [tcl::mathfunc::min {*}[lmap spare $candidates {star_length [centre $spare] $points}]]
  set middle [mean [lmap entry $points {lindex $entry 0}]]
  set best ""
  foreach spare $candidates {
    if {[star_length [centre $spare] $points] > $best_cost + $micron} continue
    if {$best eq "" || [distance [centre $spare] $middle] < [distance [centre $best] $middle]} {
      set best $spare
    }
  }
  set best_cost [star_length [centre $best] $points]
  dict set spares $kind [lsearch -all -inline -not -exact [dict get $spares $kind] $best]
  dict set chosen $name $best
  dict set placed_points $name [centre $best]
  dict set estimates $name [list $target $best_cost]
  set pending [lsearch -all -inline -not -exact $pending $name]
}

# the router follows every connection made from here on, so that only the changed nets are
# routed again
if {$routed > 0} {
  set_global_routing_layer_adjustment M2-M7 0.1
  global_route -start_incremental
}

# connections
# a spare and its tie net are dont_touch, which the database enforces on every connection, so
# the mark is lifted for the change and set again
set changed_nets {}
proc note_net {net} {
  global changed_nets
  if {$net ni $changed_nets} {
    lappend changed_nets $net
  }
}

set new_nets [dict create]
foreach row $rows {
  lassign $row name kind inputs output
  set net [odb::dbNet_create $block $output]
  $net setSigType SIGNAL
  dict set new_nets $output $net
  note_net $net
}

foreach row $rows {
  lassign $row name kind inputs output
  set inst [dict get $chosen $name]
  regexp {^(spare_g\d+)_} [$inst getName] -> group
  set tie [$block findNet ${group}_tie]
  note_net $tie
  $inst setDoNotTouch 0
  $tie setDoNotTouch 0
  set connected {}
  foreach {pin entry} [dict get $input_nets $name] {
    lassign $entry origin net
    if {$origin eq "new"} {
      set net [dict get $new_nets $net]
    }
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || ![$iterm isInputSignal]} {
      error "metal: $name: [[$inst getMaster] getName] has no input $pin"
    }
    $iterm disconnect
    $iterm connect $net
    note_net $net
    lappend connected $pin
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ni $connected} {
      error "metal: $name: input [[$iterm getMTerm] getName] of [$inst getName] is left on the tie net"
    }
  }
  set output_iterm [$inst findITerm Y]
  $output_iterm connect [dict get $new_nets $output]
  foreach iterm [dict get $moved_pins $name] {
    note_net [$iterm getNet]
    $iterm disconnect
    $iterm connect [dict get $new_nets $output]
  }
  $inst setDoNotTouch 1
  $tie setDoNotTouch 1
}

# report
proc hpwl {net} {
  set points {}
  foreach iterm [$net getITerms] {
    lappend points [pin_point $iterm]
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    lappend points [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
  }
  if {[llength $points] < 2} {
    return 0.0
  }
  set xs [lmap point $points {lindex $point 0}]
  set ys [lmap point $points {lindex $point 1}]
  return [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

set report [open $out/metal_spares.txt w]
puts $report [format "%-20s %-6s %-20s %-14s %-11s %-9s %s" cell kind spare "place (um)" "load (um)" "star (um)" output]
foreach row $rows {
  lassign $row name kind inputs output
  set inst [dict get $chosen $name]
  lassign [centre $inst] x y
  lassign [dict get $estimates $name] target cost
  set line [format "%-20s %-6s %-20s %-14s %-11.1f %-9.1f %s" $name $kind [$inst getName] \
    [format "%.1f, %.1f" [expr {double($x) / $micron}] [expr {double($y) / $micron}]] \
    [expr {[distance [centre $inst] $target] / $micron}] [expr {double($cost) / $micron}] $output]
  puts $report $line
  puts "metal: $line"
}
puts $report ""
puts $report [format "%-28s %-5s %s" net pins "HPWL (um)"]
set total 0.0
foreach net $changed_nets {
  set length [expr {double([hpwl $net]) / $micron}]
  set total [expr {$total + $length}]
  set line [format "%-28s %-5d %.1f" [$net getName] [expr {[llength [$net getITerms]] + [llength [$net getBTerms]]}] $length]
  puts $report $line
  puts "metal: net $line"
}
close $report
set groups [lsort -unique [lmap {name inst} $chosen {regsub {_[a-z0-9]+_\d+$} [$inst getName] {}}]]
puts [format "metal: %d spare cells from %d groups (%s), %d nets new or changed, %.1f um HPWL in all" \
  [dict size $chosen] [llength $groups] [join $groups ", "] [llength $changed_nets] $total]
set handle [open $out/metal_used.txt w]
puts $handle [join [lsort [lmap {name inst} $chosen {$inst getName}]] "\n"]
close $handle

# a frozen except list in the sign-off configuration must name exactly the spares used
set handle [open signoff/tmr-eco.toml]
set configuration [read $handle]
close $handle
if {[regexp {\nexcept\s*=\s*\[([^\]]*)\]} $configuration -> listed]} {
  set listed [lsort [regexp -all -inline {spare_[A-Za-z0-9_]+} $listed]]
  set used [lsort [lmap {name inst} $chosen {$inst getName}]]
  if {$listed ne $used} {
    set message "metal: the spares used differ from those that signoff/tmr-eco.toml excepts: used $used, listed $listed"
    if {!$development} {
      error $message
    }
    puts "$message (development start, not stopped)"
  }
}

# cells untouched
set cells_after [cell_snapshot]
if {[dict size $cells_after] != [dict size $cells_before]} {
  error "metal: the cell count changed from [dict size $cells_before] to [dict size $cells_after]"
}
dict for {name record} $cells_before {
  if {![dict exists $cells_after $name] || [dict get $cells_after $name] ne $record} {
    error "metal: cell $name changed: $record"
  }
}
puts "metal: [dict size $cells_after] cells, none added, removed, moved or resized"

# route
# the changed nets lose their wires and only they are routed again. A pin without an access
# point (DRT-1231) can stop the detailed router on a net that no change touched; that net loses
# its wire too and the route is tried again.
set base [expr {$routed > 0 ? "6_final" : "4_place"}]
if {$routed > 0} {
  set reports $out/reports
  file mkdir $reports
  foreach net $changed_nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/metal_congestion.rpt
  # the router's error returns only its code, so the pins are read from its messages, teed into a
  # string as they are printed; every pin named in an attempt loses its net's wire
  for {set attempt 1} {1} {incr attempt} {
    utl::teeStringBegin
    set failed [catch {
      detailed_route \
        -output_drc $reports/metal_drc.rpt \
        -output_maze $out/metal_maze.log \
        -drc_report_iter_step 10 \
        -droute_end_iter 25 \
        -verbose 1
    } message]
    set output [utl::teeStringEnd]
    if {!$failed} break
    set pin_lines [lsort -unique [regexp -all -inline {Pin \S+ does not have access point} "$message\n$output"]]
    if {$attempt >= 3 || [llength $pin_lines] == 0} {
      error "metal: detailed routing stopped: $message"
    }
    foreach line $pin_lines {
      regexp {Pin (\S+) does not} $line -> pin_name
      regsub -all {\\} $pin_name {} pin_name
      set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $pin_name]]]
      puts "metal: attempt $attempt stopped at $pin_name, net [$net getName] routed again"
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      note_net $net
    }
  }

  set markers 0
  if {[file exists $reports/metal_drc.rpt]} {
    set handle [open $reports/metal_drc.rpt]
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
  set rerouted {}
  dict for {name signature} $wires_before {
    set net [$block findNet $name]
    if {$net in $changed_nets} continue
    set wire [$net getWire]
    if {$wire eq "NULL" || [list [$wire getLength] [$wire count]] ne $signature} {
      lappend rerouted $name
    }
  }
  puts "metal: $markers markers and $unrouted unrouted nets after detailed routing; [llength $rerouted] nets that the change did not touch have other wires ([join [lrange $rerouted 0 19] {, }])"
  if {$markers > 0 || $unrouted > 0} {
    error "metal: the routed change is not clean"
  }

  # the archive holds the release's fill, and no cell moved, so fill is added only to a start without it
  set fillers 0
  foreach inst [$block getInsts] {
    if {[string match FILLER* [[$inst getMaster] getName]]} {
      incr fillers
    }
  }
  if {$fillers == 0} {
    filler_placement [concat {*}[lmap flavour {L R SL} {list FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour}]]
    global_connect
    puts "metal: the start had no fill, fill added"
  } else {
    puts "metal: the start holds $fillers fill cells, kept as they are"
  }
  check_placement -verbose
  set antennas [check_antennas -report_file $reports/metal_antennas.txt]
  puts "metal: $antennas antenna violations"
}

# database, DEF and netlist
write_db $out/$base.odb
write_verilog $out/$base.v
if {$routed > 0} {
  write_def $out/$base.def

  # GDS, as the flow's finishing stage streams it
  set lyt $out/$base.lyt
  exec python3 $::env(FLOW_HOME)/util/generate_klayout_tech.py \
    --template $platform/KLayout/asap7.lyt \
    --output $lyt \
    --lef-files {*}$lef_files \
    --reference-dir $out >@ stdout 2>@ stderr
  set cell_gds [lmap flavour {L R SL} {string cat $platform/gds/asap7sc7p5t_28_ $flavour _220121a.gds}]
  set ::env(GDS_ALLOW_EMPTY) {fakeram.*}
  exec klayout -zz \
    -rd design_name=tmr \
    -rd in_def=$out/$base.def \
    -rd in_files=[join $cell_gds " "] \
    -rd seal_file= \
    -rd out_file=$out/$base.gds \
    -rd tech_file=$lyt \
    -rd layer_map= \
    -r $::env(FLOW_HOME)/util/def2stream.py >@ stdout 2>@ stderr

  # timing on extracted parasitics
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $out/$base.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $out/$base.spef
  }
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "metal %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $corner \
      [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
      [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
  }
}
