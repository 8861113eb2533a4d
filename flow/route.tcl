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
# extraction of release-1.0 gave the long wires in the channel and the aligners' buses 20% to 60%
# more capacitance per micron than the platform's table, since they run beside each other over
# their whole length, while their resistance agreed. M2 keeps the table's value, because it
# carries most of the short nets, which the estimate already overstates (runs/correlation-2.rst).
set capacitance_factors {M2 1.0 M3 1.3 M4 1.2 M5 1.35 M6 1.3 M7 1.55}
set handle [open $platform/setRC.tcl]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^set_layer_rc -layer (M[2-7]) -resistance (\S+) -capacitance (\S+)} $line -> layer resistance capacitance]} {
    set_layer_rc -layer $layer -resistance $resistance -capacitance [expr {$capacitance * [dict get $capacitance_factors $layer]}]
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
# on release-1.0's layout the estimate was at most 19 ps optimistic on the 100 worst extracted
# endpoints (runs/correlation-2.rst), and slews went over the limit on 325 pins in signoff-1, so
# setup and slew keep a margin. Hold
# at the fast corner lost 2.4 ps from global route to sign-off in route-2, and the block keeps
# 6 ps for the chip's flat timing, so hold is repaired to 15 ps here. A margin of 25 ps asked
# for a buffer on 11,454 endpoints, nearly every scan input (route-4).
# The repaired design is then routed globally again from the start and judged on that route.
# On release-1.0's layout the incremental route after repair read +11.4 ps at the slow corner and
# a full route of the same design -114.0 ps, with detours on the aligners' nets that the
# incremental route did not take (correlation-2). Repair and full route alternate twice, and
# where the full route still misses the margins the repair runs once more on it; the detailed
# router follows the route that the stage ends with. In the first try of route-7 three full
# routes read -96.7, -93.7 and -25.8 ps at SS, each on a handful of endpoints whose nets the
# route before had not detoured. scan_en itself is repaired for hold with every path to the SE
# pins timed, which the shift mode signs off (scan-en-1).
proc worst {kind corner} {
  return [sta::time_sta_ui [sta::worst_slack_scene [sta::find_scene $corner] $kind]]
}

proc repair_round {label} {
  global reports
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 25 -max_utilization 72 -verbose
  repair_timing -hold -hold_margin 15 -max_utilization 72 -verbose
  set_case_analysis 1 [get_ports scan_en]
  repair_timing -hold -hold_margin 15 -max_utilization 72 -verbose
  unset_case_analysis [get_ports scan_en]
  repair_timing -hold -hold_margin 15 -max_utilization 72 -verbose
  set_case_analysis 0 [get_ports scan_en]

  # repair buffers on wires over the template SRAM and the inner column's top lie up to 33 um from
  # the nearest row, past the default reach of 500 sites and 100 rows (DPL-0036 in route-5)
  detailed_placement -max_displacement {1500 300}
  global_route -end_incremental -congestion_report_file $reports/5_route_congestion_repair.rpt
  check_placement
  estimate_parasitics -global_routing
  report_corners "route: global, repaired $label"
}

proc meets_margins {} {
  return [expr {[worst max slow] >= 15.0 && [worst min slow] >= 10.0 && [worst min fast] >= 10.0}]
}

for {set round 1} {$round <= 2} {incr round} {
  repair_round $round
  global_route -congestion_report_file $reports/5_route_congestion_full.rpt -verbose
  estimate_parasitics -global_routing
  report_corners "route: global, full $round"
  if {[meets_margins]} break
}
if {![meets_margins]} {
  repair_round last
}

# the detailed route starts only from a global route that meets hold and nearly meets setup.
# On route-7 the stage's table was 10.2 ps pessimistic on the 100 worst extracted endpoints
# (runs/correlation-3.rst) and the detailed route read 18.0 ps above the stage's last figure,
# and the ECO's swaps aim at +25 ps on the extraction, so setup may miss here by up to 10 ps
# on a total of at most 50 ps. The first try of the release run of 1.1 ended its last repair at
# -5.4 ps on one endpoint and stopped here when the bound was 0.
set setup_floor -10.0
set setup_tns_floor -50.0
set setup_tns [sta::time_sta_ui [sta::total_negative_slack_scene_cmd [sta::find_scene slow] max]]
if {[worst max slow] < $setup_floor || $setup_tns < $setup_tns_floor || [worst min slow] < 0.0 || [worst min fast] < 0.0} {
  error "route: the global route misses timing, so the detailed route does not start"
}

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

