source flow/setup.tcl
set_thread_count $threads
read_corners
foreach lef $lef_files {
  read_lef $lef
}
read_verilog $build/1_synth.v
link_design tmr
read_sdc sdc/tmr_func.sdc

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# areas of the synthesized netlist
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# grid arithmetic in nanometres, so that exact multiples stay where they are
proc snap_up {value grid} {
  set v [expr {round($value * 1000)}]
  set g [expr {round($grid * 1000)}]
  return [expr {($v + $g - 1) / $g * $g / 1000.0}]
}
proc snap_down {value grid} {
  set v [expr {round($value * 1000)}]
  set g [expr {round($grid * 1000)}]
  return [expr {$v / $g * $g / 1000.0}]
}

# outline
# fixed at RTL freeze: the core was sized then for 54% utilization of the synthesized netlist,
# with the height rounded up to 2.16 (8 rows, 45 M4 tracks) and the width to 0.432 (8 sites,
# 9 M5 tracks), and it stays so whatever later synthesis gives
set pitch 0.432
set core_width 223.344
set core_height 226.80
set margin 2.16
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]
initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
set_layers

set core [$block getCoreArea]
set core_left [expr {[$core xMin] / double($micron)}]
set core_bottom [expr {[$core yMin] / double($micron)}]
set core_right [expr {[$core xMax] / double($micron)}]
set core_top [expr {[$core yMax] / double($micron)}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, core %.2f x %.2f um, utilization %.1f%%" \
  $cell_area $macro_area [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}] \
  [expr {100 * ($cell_area + $macro_area) / (($core_right - $core_left) * ($core_top - $core_bottom))}]]

# macros
# window SRAMs: list 0 in the outer column, mirrored so that both columns face the channel,
# list 1 in the inner column, banks and halves from north to south
set sram_width 33.25
set sram_height 46.8
set columns [dict create 0 {} 1 {}]
set template_srams {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![[$inst getMaster] isBlock]} continue
  if {[regexp {window_store.*gen_list\\?\[(\d)\\?\]\.gen_bank\\?\[(\d)\\?\]\.gen_half\\?\[(\d)\\?\].*u_macro$} $name -> list bank half]} {
    dict lappend columns $list [list [expr {2 * $bank + $half}] $name]
  } elseif {[string match *template_queue*u_macro $name]} {
    lappend template_srams $name
  } else {
    error "floorplan: macro $name has no place"
  }
}
if {[llength [dict get $columns 0]] != 4 || [llength [dict get $columns 1]] != 4 || [llength $template_srams] != 1} {
  error "floorplan: expected four window SRAMs per list and one template SRAM"
}

# the west strip holds the stream ports' registers, and the channel the SRAM pins' registers
set strip 10.8
set channel 25.056
# stacked SRAMs stand 0.96 apart: the lowest read-data pin lies 0.048 above a macro's south edge,
# and with the macros abutted its wire broke the M4 spacing to the macro below (route-detail-1)
set stack_gap 0.96
set wall_top [snap_down [expr {$core_top - $sram_height}] 0.048]
set outer_x [snap_up [expr {$core_left + $strip}] $pitch]
set inner_x [snap_up [expr {$outer_x + $sram_width + $channel}] $pitch]
foreach list {0 1} x [list $outer_x $inner_x] orientation {MY R0} {
  foreach entry [lsort -integer -index 0 [dict get $columns $list]] {
    lassign $entry slot name
    set y [expr {$wall_top - $slot * ($sram_height + $stack_gap)}]
    place_macro -macro_name $name -location [list $x $y] -orientation $orientation
  }
}

# template SRAM at the north edge beside the wall, pins east toward the engines
set template_x [snap_up [expr {$inner_x + $sram_width}] $pitch]
place_macro -macro_name [lindex $template_srams 0] -location [list $template_x $wall_top] -orientation MY

# keep-out for the monitor at the north-east corner, on every layer
set keepout 20.0
set keepout_box [list [expr {$die_width - $keepout}] [expr {$die_height - $keepout}] $die_width $die_height]
set box [lmap value $keepout_box {expr {round($value * $micron)}}]
odb::dbBlockage_create $block {*}$box
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getType] in {ROUTING CUT}} {
    odb::dbObstruction_create $block $layer {*}$box
  }
}

# rows
# rows are cut 2 um around each macro, and the rows that reach into the keep-out end at its west side
cut_rows -halo_width_x 2 -halo_width_y 2
foreach row [$block getRows] {
  set bounds [$row getBBox]
  if {[$bounds yMax] <= [lindex $box 1] || [$bounds xMax] <= [lindex $box 0]} continue
  set name [$row getName]
  set origin [$row getOrigin]
  set orient [$row getOrient]
  set site_object [$row getSite]
  set spacing [$row getSpacing]
  set sites [expr {([lindex $box 0] - [lindex $origin 0]) / $spacing}]
  odb::dbRow_destroy $row
  if {$sites > 0} {
    odb::dbRow_create $block $name $site_object {*}$origin $orient HORIZONTAL $sites $spacing
  }
}

# taps
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell

# pins
# each interface is spread evenly over its own span of an edge, in bus order, on the
# layer's tracks: M4 on the west and east edges, M5 on the south edge
proc port_names {patterns} {
  set names {}
  foreach pattern $patterns {
    foreach port [get_ports $pattern] {
      lappend names [get_full_name $port]
    }
  }
  return [lsort -dictionary $names]
}
proc place_edge {names side from to} {
  global die_width
  set step [expr {($to - $from) / [llength $names]}]
  if {$step < 0.096} {
    error "floorplan: [llength $names] pins do not fit between $from and $to um"
  }
  set index 0
  foreach name $names {
    set track [expr {0.012 + round(($from + ($index + 0.5) * $step - 0.012) / 0.048) * 0.048}]
    switch $side {
      west {place_pin -pin_name $name -layer M4 -location [list 0.042 $track] -pin_size {0.084 0.024}}
      east {place_pin -pin_name $name -layer M4 -location [list [expr {$die_width - 0.042}] $track] -pin_size {0.084 0.024}}
      south {place_pin -pin_name $name -layer M5 -location [list $track 0.042] -pin_size {0.024 0.084}}
    }
    incr index
  }
}

# streams: windows on the south half of the west edge, templates on the north half next to the template SRAM
set middle [expr {$die_height / 2}]
place_edge [port_names {win_*}] west [expr {$margin + 2}] [expr {$middle - 1}]
place_edge [port_names {tpl_*}] west [expr {$middle + 1}] [expr {$die_height - $margin - 2}]

# results on the east edge, below the keep-out
place_edge [port_names {res_*}] east [expr {$die_height / 4}] [expr {$die_height - $keepout - $margin - 2}]

# south edge: commands under the command queue, the clocks and the core reset at the middle,
# then the register port and the scan ports
set center [expr {$die_width / 2}]
place_edge [port_names {cmd_*}] south [expr {$margin + 4}] [expr {$center - 8}]
place_edge {rst_n clk} south [expr {$center - 2}] [expr {$center + 2}]
place_edge [concat hresetn hclk [port_names {ahb_*}]] south [expr {$center + 8}] [expr {$die_width - 40}]
place_edge [port_names {scan_*}] south [expr {$die_width - 36}] [expr {$die_width - $margin - 4}]

write_db $build/2_floorplan.odb
