source flow/setup.tcl
open_stage $build/3_scan.odb

# global placement
# ports stay where the floorplan put them. Cells fill about 57% of the core once scan and
# repair are in, so the target density sits a little above that.
set density 0.62
global_placement -timing_driven -skip_io -density $density

source flow/stitch.tcl

# electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement
estimate_parasitics -placement

# setup repair
# repair aims 10 ps past the clock because the clock tree and routing take some of it back
repair_timing -setup -setup_margin 10 -max_utilization 70
detailed_placement
check_placement
estimate_parasitics -placement

# supplies of the repair buffers
global_connect

write_db $build/4_place.odb
source flow/report.tcl
report_stage 4_place
