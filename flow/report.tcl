# stage reports at the slow corner in functional mode
proc report_stage {stage} {
  global build
  set reports $build/reports
  file mkdir $reports
  set block [ord::get_db_block]

  # size
  set cells 0
  set cell_area 0.0
  set slvt 0
  set micron [$block getDbUnitsPerMicron]
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [string match TAPCELL* [$master getName]]} continue
    incr cells
    set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $micron / $micron}]

  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set summary [format "%s: cells %d, cell area %.1f um2, slvt %.1f%%, worst setup slack %.1f ps, tns %.1f ps, worst hold slack %.1f ps" \
    $stage $cells $cell_area [expr {100.0 * $slvt / $cells}] $worst $total $hold]
  puts $summary

  report_checks -path_delay max -scenes slow -group_path_count 50 -format end > $reports/${stage}_endpoints.txt
  report_checks -path_delay max -scenes slow -group_path_count 5 -fields {fanout capacitance slew} \
    -digits 1 > $reports/${stage}_paths.txt
  report_checks -path_delay min -scenes fast -group_path_count 20 -format end > $reports/${stage}_hold.txt
  report_design_area > $reports/${stage}_area.txt

  # engine loops
  # the accumulate, compare and terminate loop ends on each engine's accumulator and stop
  # registers, and the worst path of the whole engine is listed beside it
  set engines [dict create]
  set loops [dict create]
  foreach register [all_registers -cells] {
    set name [get_full_name $register]
    if {[regexp {^gen_engine\[(\d+)\]\.} $name -> index]} {
      dict lappend engines $index $register
      if {[regexp {u_cost_engine\.(accumulator|stop)(\[|\$)} $name]} {
        dict lappend loops $index $register
      }
    }
  }
  set handle [open $reports/${stage}_engines.txt w]
  puts $handle [format "%-7s %-5s %9s  %-58s %s" engine paths "slack ps" startpoint endpoint]
  foreach index [lsort -integer [dict keys $engines]] {
    set registers [dict get $engines $index]
    foreach kind {loop engine} {
      set ends [expr {$kind eq "loop" && [dict exists $loops $index] ? [dict get $loops $index] : $registers}]
      set path [lindex [find_timing_paths -from $registers -to $ends -path_delay max -scenes slow] 0]
      if {$path eq ""} {
        puts $handle [format "%-7s %-5s %9s" $index $kind "none"]
        continue
      }
      puts $handle [format "%-7s %-5s %9.1f  %-58s %s" $index $kind [sta::time_sta_ui [$path slack]] \
        [get_full_name [[[$path path] start_path] pin]] [get_full_name [$path pin]]]
    }
  }
  close $handle
  puts "engine loops:"
  puts [exec cat $reports/${stage}_engines.txt]
  puts [exec head -40 $reports/${stage}_endpoints.txt]

  set handle [open $reports/${stage}_summary.txt w]
  puts $handle $summary
  puts $handle [format "core area %.1f um2" $core_area]
  close $handle
}
