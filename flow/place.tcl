source flow/setup.tcl
open_stage $build/3_spares.odb

# global placement
# ports stay where the floorplan put them. Cells fill about 57% of the core once scan and
# repair are in, so the target density sits a little above that.
set density 0.62
global_placement -timing_driven -skip_io -density $density

# row stream selects
# each select register fans out to the row multiplexers of one aligner in the channel, a net that
# global placement weighs too lightly to draw the register to it, so the register is moved to the
# centre of its loads, and the wire from the mask gets the register's cycle
set block [ord::get_db_block]
foreach inst [$block getInsts] {
  if {![regexp {read_source\d} [$inst getName]]} continue
  set net [[$inst findITerm QN] getNet]
  set x 0
  set y 0
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal] || [$iterm getInst] eq $inst} continue
    lassign [[$iterm getInst] getLocation] load_x load_y
    incr x $load_x
    incr y $load_y
    incr loads
  }
  if {$loads == 0} {
    error "place: [$inst getName] drives nothing"
  }
  $inst setLocation [expr {$x / $loads}] [expr {$y / $loads}]
  puts [format "place: %s moved to the centre of its %d loads, %.1f %.1f" [$inst getName] $loads \
    [expr {double($x) / $loads / [$block getDbUnitsPerMicron]}] [expr {double($y) / $loads / [$block getDbUnitsPerMicron]}]]
}

source flow/stitch.tcl

# tie cells
# synthesis maps every constant to one tie cell, which in signoff-1 drove 709 pins across the die
# with 11.58 ns of slew; each load now gets a tie cell of its own beside it
foreach {cell port} {TIELOx1_ASAP7_75t_L L TIEHIx1_ASAP7_75t_L H} {
  set library [get_name [get_property [lindex [get_lib_cells $cell] 0] library]]
  repair_tie_fanout -separation 1.0 $library/$cell/$port
}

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
