read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}]

# single cells are below a pixel at this size, so the cells show as placement density
# beside the macros and the keep-out, without the grid
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
if {[string match *6_final* $::env(DATABASE)]} {
  # the routed design shows its signal wires instead, M2 to M7, over the cells
  gui::set_display_controls "Instances/Physical/*" visible false
} else {
  gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -area $area -width 800 $::env(IMAGE)
exit
