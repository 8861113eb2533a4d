source flow/setup.tcl
set database $::env(METAL_DATABASE)
set mode $::env(METAL_MODE)
set used_list [expr {[info exists ::env(METAL_USED)] ? $::env(METAL_USED) : ""}]

# a routed database is timed on its extraction with the built tree, a placed one on placement
# parasitics with ideal clocks
if {[info exists ::env(METAL_SPEF)]} {
  set ::clock_tree_built 1
}
open_stage $database sdc/tmr_$mode.sdc
if {[info exists ::env(METAL_SPEF)]} {
  estimate_parasitics -placement
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(METAL_SPEF)
  }
} else {
  estimate_parasitics -placement
}

foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "metal timing %s %s: design setup %.1f ps, tns %.1f ps, hold %.1f ps, hold tns %.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene min]]]
}
if {$used_list ne ""} {
  # the worst path through each connected spare: setup at the slow corner, hold at the fast one
  proc path_slack {pin kind corner} {
    set paths [find_timing_paths -through $pin -path_delay $kind -corner $corner -group_path_count 1]
    if {[llength $paths] == 0} {
      return ""
    }
    set path [lindex $paths 0]
    return [list [sta::time_sta_ui [$path slack]] [get_full_name [$path pin]]]
  }

  set handle [open $used_list]
  set spares [split [string trim [read $handle]] "\n"]
  close $handle
  set outputs [lmap spare $spares {get_pins $spare/Y}]
  puts [format "%-22s %-12s %-36s %-12s %s" spare "setup slow" "endpoint" "hold fast" "endpoint"]
  foreach spare $spares pin $outputs {
    lassign [path_slack $pin max slow] setup setup_end
    lassign [path_slack $pin min fast] hold hold_end
    puts [format "metal timing %s: %-22s %-12s %-36s %-12s %s" $mode $spare \
      [expr {$setup eq "" ? "no path" : [format "%.1f ps" $setup]}] $setup_end \
      [expr {$hold eq "" ? "no path" : [format "%.1f ps" $hold]}] $hold_end]
  }

  report_checks -through $outputs -path_delay max -corner slow -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
  report_checks -through $outputs -path_delay min -corner fast -format full_clock_expanded -fields {slew cap input_pins fanout} -digits 1
}
