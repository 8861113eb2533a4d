# prints the [power] sources of signoff/tmr.toml: the points where the parent grid meets the
# block's M9 supply straps, every 43.2 um along each strap (doc/integration.rst, power)
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "build/flow/3_pdn.odb"}]
set pitch 43.2
if {![file exists $database]} {
  error "power_sources: $database is missing"
}
read_db $database
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
foreach name {VDD VSS} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "power_sources: no net $name"
  }
  set points {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}]
      set bottom [expr {[$box yMin] / $micron}]
      set top [expr {[$box yMax] / $micron}]
      for {set y [expr {$bottom + $pitch / 2}]} {$y < $top} {set y [expr {$y + $pitch}]} {
        lappend points [format {["M9", %.3f, %.3f]} $x $y]
      }
    }
  }
  if {[llength $points] == 0} {
    error "power_sources: $name has no M9 strap"
  }
  puts "sources.$name = \[[join $points {, }]\]"
  puts stderr "power_sources: $name [llength $points] points"
}
