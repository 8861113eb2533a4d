# Counts the hold buffers of the clock and routing stages (instances named hold<N>) in one
# stage database: the chains they form, each from its first buffer to the cells it finally
# feeds, by length, number of loads and the kind of pin at the end.
# Usage: HOLD_DB=5_cts.odb openroad -no_init -exit scripts/hold_chains.tcl
# (FLOW_BUILD names the flow's build folder, as for every flow script.)
source flow/setup.tcl
set ::clock_tree_built 1
if {![info exists ::env(HOLD_DB)]} {
  error "hold chains: HOLD_DB names no database"
}
open_stage $build/$::env(HOLD_DB)
set block [ord::get_db_block]

set hold [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^hold[0-9]+$} [$inst getName]]} {
    dict set hold [$inst getName] $inst
  }
}

proc end_kind {iterm} {
  set master [[[$iterm getInst] getMaster] getName]
  set pin [[$iterm getMTerm] getName]
  if {[string match fakeram* $master]} {
    regsub {\[.*} $pin {} pin
    return "SRAM $pin"
  }
  if {[string match SDF* $master] && $pin eq "SI"} {
    return "scan input"
  }
  if {[string match SDF* $master] || [string match DFF* $master]} {
    return "register $pin"
  }
  return "logic"
}

set lengths [dict create]
set kinds [dict create]
set chains 0
dict for {name inst} $hold {
  set input {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      set input $iterm
    }
  }
  set driver ""
  foreach iterm [[$input getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
    }
  }
  # a chain starts at a hold buffer that no hold buffer drives
  if {[dict exists $hold $driver]} continue
  incr chains
  set length 0
  set frontier [list $inst]
  set ends {}
  while {[llength $frontier] > 0} {
    set next {}
    foreach buffer $frontier {
      incr length
      foreach iterm [$buffer getITerms] {
        if {![$iterm isOutputSignal]} continue
        foreach load [[$iterm getNet] getITerms] {
          if {![$load isInputSignal]} continue
          if {[dict exists $hold [[$load getInst] getName]]} {
            lappend next [$load getInst]
          } else {
            lappend ends $load
          }
        }
        if {[llength [[$iterm getNet] getBTerms]] > 0} {
          lappend ends port
        }
      }
    }
    set frontier $next
  }
  dict incr lengths [format "%d buffers, %d loads" $length [llength $ends]]
  foreach end $ends {
    dict incr kinds [expr {$end eq "port" ? "output port" : [end_kind $end]}]
  }
}

puts "hold chains: $::env(HOLD_DB), [dict size $hold] hold buffers in $chains chains"
foreach key [lsort -dictionary [dict keys $lengths]] {
  puts "hold chains: $key: [dict get $lengths $key]"
}
foreach key [lsort [dict keys $kinds]] {
  puts "hold chains: loads on $key: [dict get $kinds $key]"
}
