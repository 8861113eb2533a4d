read_db $::env(DATABASE)
set block [ord::get_db_block]
set die [$block getDieArea]
set micron [$block getDbUnitsPerMicron]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {expr {double($value) / $micron}}]

# the spare groups highlighted over the macros and the keep-out, without cells or wires
gui::set_display_controls "Nets/*" visible false
gui::set_display_controls "Instances/StdCells/*" visible false
gui::set_display_controls "Instances/Physical/*" visible false
select -type Inst -name spare_* -highlight 0
save_image -area $area -width 800 $::env(IMAGE)
exit
