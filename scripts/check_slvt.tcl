set build [expr {[info exists ::env(FLOW_BUILD)] ? $::env(FLOW_BUILD) : "build/flow"}]
set database [expr {[info exists ::env(DATABASE)] ? $::env(DATABASE) : "$build/6_final.odb"}]
set limit [expr {[info exists ::env(SLVT_LIMIT_PCT)] ? $::env(SLVT_LIMIT_PCT) : 32.0}]
if {![string is double -strict $limit] || $limit < 0.0 || $limit > 100.0} {
  error "check_slvt: SLVT_LIMIT_PCT must be a percentage, not $limit"
}
if {![file exists $database]} {
  error "check_slvt: $database is missing"
}
read_db $database

# cells of every flavour, without macros, taps, fill and decap
set cells 0
set flavours [dict create L 0 R 0 SL 0]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set name [$master getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  if {![regexp {_ASAP7_75t_(L|R|SL)$} $name -> flavour]} {
    error "check_slvt: [$inst getName] is a $name, of no known flavour"
  }
  dict incr flavours $flavour
  incr cells
}
if {$cells == 0} {
  error "check_slvt: $database holds no cells"
}

set share [expr {100.0 * [dict get $flavours SL] / $cells}]
puts [format "check_slvt: %d cells, LVT %d, RVT %d, SLVT %d (%.1f%%, limit %.1f%%)" $cells \
  [dict get $flavours L] [dict get $flavours R] [dict get $flavours SL] $share $limit]
if {$share > $limit} {
  error [format "check_slvt: FAIL, SLVT share %.1f%% is above %.1f%%" $share $limit]
}
puts "check_slvt: PASS"
