source flow/setup.tcl
set ::clock_tree_built 1
open_stage $build/5_route.odb
set reports $build/reports
set block [ord::get_db_block]
set rules $platform/rcx_patterns.rules

proc report_corners {label} {
  set worst {}
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [sta::time_sta_ui [sta::worst_slack_scene $scene max]]
    set hold [sta::time_sta_ui [sta::worst_slack_scene $scene min]]
    puts [format "%s %s: setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $label $corner \
      $setup [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
      $hold [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
    lappend worst $setup $hold
  }
  return [tcl::mathfunc::min {*}$worst]
}

# nets that the router left with markers
proc marker_nets {report} {
  set nets {}
  if {![file exists $report]} {
    return $nets
  }
  set handle [open $report]
  foreach line [split [read $handle] "\n"] {
    if {![regexp {^\s*srcs:} $line]} continue
    foreach {-> name} [regexp -all -inline {net:(\S+)} $line] {
      set name [string map {\\ {}} $name]
      if {$name ni {VDD VSS} && $name ni $nets} {
        lappend nets $name
      }
    }
  }
  close $handle
  return $nets
}

# timing on the routed stage's extracted parasitics, as sign-off reads them; extracting here
# would drop the router's patches from the database that this stage writes
# nets that the repair changes are estimated from placement, since this session has no global
# routes for the rebuffering moves to follow
estimate_parasitics -placement
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
set worst [report_corners "eco: routed"]

# the router's leftovers and the nets of every cell that the repair adds, resizes or moves
# lose their wires and are routed again
set markers [marker_nets $reports/5_route_drc.rpt]
puts "eco: [llength $markers] nets with markers"
set placed [dict create]
foreach inst [$block getInsts] {
  dict set placed [$inst getName] [list [$inst getLocation] [[$inst getMaster] getName]]
}

if {$worst >= 0 && [llength $markers] == 0} {
  puts "eco: nothing to mend"
} else {
  set_global_routing_layer_adjustment M2-M7 0.1
  global_route -start_incremental
  if {$worst < 0} {
    # sizing and threshold swaps only: rebuffering needs the global routes of every net and
    # stops with RSZ-0074 on a routed database read back
    repair_timing -setup -setup_margin 10 -sequence "sizeup,vt_swap,swap" -skip_buffering -skip_gate_cloning \
      -max_utilization 72 -verbose
    repair_timing -hold -hold_margin 5 -max_utilization 72 -verbose
    set_case_analysis 1 [get_ports scan_en]
    repair_timing -hold -hold_margin 5 -max_utilization 72 -verbose
    set_case_analysis 0 [get_ports scan_en]
    detailed_placement
  }

  set touched {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $placed $name] && [dict get $placed $name] eq [list [$inst getLocation] [[$inst getMaster] getName]]} continue
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set touched [$net getName] 1
      }
    }
  }
  foreach name $markers {
    dict set touched $name 1
  }
  set rerouted 0
  foreach name [dict keys $touched] {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr rerouted
    }
  }
  puts "eco: [expr {[llength [$block getInsts]] - [dict size $placed]}] cells added, $rerouted nets to route again"
  global_route -end_incremental -congestion_report_file $reports/5_eco_congestion.rpt
  check_placement

  detailed_route \
    -output_drc $reports/5_eco_drc.rpt \
    -droute_end_iter 15 \
    -verbose 1
  check_antennas -report_file $reports/5_eco_antennas.txt

  set violations 0
  if {[file exists $reports/5_eco_drc.rpt]} {
    set handle [open $reports/5_eco_drc.rpt]
    set violations [regexp -all -line {^\s*violation type:} [read $handle]]
    close $handle
  }
  puts "eco: $violations violations after detailed routing"
}

# the database is written before extraction, which drops the router's patches
write_db $build/5_eco.odb
extract_parasitics -ext_model_file $rules
report_corners "eco: after"
