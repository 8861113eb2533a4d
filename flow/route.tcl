source flow/setup.tcl
set ::clock_tree_built 1
open_stage $build/5_cts.odb
set reports $build/reports
file mkdir $reports

# signals stay on M2 to M7, since M1 holds the cells' pins and the rails, and M8 and M9 carry power only
set_routing_layers -signal M2-M7 -clock M4-M7

# the platform's derating of 0.25 left 209 overflows on M2, M4 and M6 at the pin walls of the
# window SRAMs, with 28% of the whole capacity used; 0.1 routes without overflow
set_global_routing_layer_adjustment M2-M7 0.1
set_wire_rc -clock -layer M5

# global-route estimate
# extraction of route-3 gave each layer the platform's resistance and capacitance per micron
# within a few percent, but the estimate still read 24 ps less delay than extraction on the 100
# worst paths, from the router's detours and vias. With resistance 15% and capacitance 5%
# higher, the two agree on average (runs/correlation.rst).
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance [expr {$resistance * 1.15}] -capacitance [expr {$capacitance * 1.05}]
  }
}
close $handle

# global route
# an overflow stops the stage here, before detailed routing, with the congested cells in the report
pin_access
global_route -congestion_report_file $reports/5_route_congestion.rpt -verbose
estimate_parasitics -global_routing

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
report_corners "route: global"

# repair on global-route parasitics, then hold along the scan chains with scan_en at 1
# the correlated estimate still spreads about 25 ps either side of extraction on the worst paths,
# and slews went over the limit on 325 pins in signoff-1, so setup and slew keep a margin. Hold
# at the fast corner lost 2.4 ps from global route to sign-off in route-2, and the block keeps
# 6 ps for the chip's flat timing, so hold is repaired to 15 ps here. A margin of 25 ps asked
# for a buffer on 11,454 endpoints, nearly every scan input (route-4).
global_route -start_incremental
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -hold -setup_margin 25 -hold_margin 15 -max_utilization 72 -verbose
set_case_analysis 1 [get_ports scan_en]
repair_timing -hold -hold_margin 15 -max_utilization 72 -verbose
set_case_analysis 0 [get_ports scan_en]

# repair buffers on wires over the template SRAM and the inner column's top lie up to 33 um from
# the nearest row, past the default reach of 500 sites and 100 rows (DPL-0036 in route-5)
detailed_placement -max_displacement {1500 300}
global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
check_placement
estimate_parasitics -global_routing
report_corners "route: global, repaired"

# antennas
# the technology LEF of ASAP7 has no antenna rules, so this normally finds nothing
if {[check_antennas -report_file $reports/5_route_antennas_global.txt] > 0} {
  repair_antennas -iterations 5 -ratio_margin 30
  check_placement
}
write_guides $build/5_route.guide
write_db $build/5_grt.odb

# detailed route
# route-detail-1 reached 9 markers by its 21st pass and spent two more hours on them without change,
# so the router stops after 25 passes and what is left goes to the ECO stage
detailed_route \
  -output_drc $reports/5_route_drc.rpt \
  -output_maze $build/5_route_maze.log \
  -drc_report_iter_step 10 \
  -droute_end_iter 25 \
  -verbose 1
check_antennas -report_file $reports/5_route_antennas.txt

set violations 0
if {[file exists $reports/5_route_drc.rpt]} {
  set handle [open $reports/5_route_drc.rpt]
  set violations [regexp -all -line {^\s*violation type:} [read $handle]]
  close $handle
}
puts "route: $violations violations after detailed routing"

write_db $build/5_route.odb

# extracted parasitics for the ECO stage, written after the database, since extraction drops
# the router's patches. Extraction alone does not reach the timer, so the report reads the SPEF.
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/5_route.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/5_route.spef
}
report_corners "route: detailed, extracted"

