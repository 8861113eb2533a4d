# clock skew on extracted wires: threshold swaps of clock-tree cells
# The clock-tree stage balances its branches on the placement estimate, which moved single
# branches by up to 20 ps against the others once routed (route-7: 39.8 ps of skew on the
# estimate, 78.3 ps extracted). The three flavours of a cell share one layout, so a swap here
# moves arrivals without a new wire, and the extracted parasitics stay valid. Sourced by
# flow/eco.tcl, which has read the routing stage's extraction for both corners.
#
# balance_clock_flavours CLOCK TARGET SLEW_LIMIT
# Greedy, one cell at a time: the tree cells above the latest clock pin are tried one flavour
# faster (RVT to LVT to SLVT), from the leaf up, and those above the earliest pin one flavour
# slower, and a swap stays only if the spread of the late arrivals at the slow corner over every
# register and SRAM clock pin of the clock shrinks and no clock pin below it gets a slew over
# SLEW_LIMIT at the slow corner. It stops at TARGET ps or when neither end can gain.

proc clock_tree_cells {clock_name} {
  # parent of each tree cell, and the sinks with the cell that drives each
  set block [ord::get_db_block]
  set parents [dict create]
  set sinks [dict create]
  set clock [get_clocks $clock_name]
  set nets {}
  foreach source [get_property $clock sources] {
    set bterm [$block findBTerm [get_full_name $source]]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      error "eco clock: $clock_name does not come from a connected port"
    }
    lappend nets [list [$bterm getNet] ""]
  }
  set seen [dict create]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net parent
    set nets [lrange $nets 1 end]
    if {[dict exists $seen [$net getName]]} continue
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[regexp {^(BUF|INV|CKINV|HB|ICG)} $master] && [$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] in {A CLK}} {
        dict set parents [$inst getName] $parent
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [$inst getName]]
          }
        }
      } else {
        dict set sinks "[$inst getName]/[[$iterm getMTerm] getName]" $parent
      }
    }
  }
  return [list $parents $sinks]
}

proc clock_arrivals {pins} {
  set values {}
  foreach pin $pins {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival]} {
      error "eco clock: [get_full_name $pin] has no arrival"
    }
    lappend values $arrival
  }
  return $values
}

proc clock_flavour_step {master direction} {
  # one flavour faster or slower, or nothing
  set order {R L SL}
  if {![regexp {^(.*_ASAP7_75t_)(L|R|SL)$} $master -> stem current]} {
    return ""
  }
  set index [expr {[lsearch $order $current] + ($direction eq "faster" ? 1 : -1)}]
  if {$index < 0 || $index >= [llength $order]} {
    return ""
  }
  set target "$stem[lindex $order $index]"
  return [expr {[[ord::get_db] findMaster $target] eq "NULL" ? "" : $target}]
}

proc balance_clock_flavours {clock_name target slew_limit} {
  set block [ord::get_db_block]
  lassign [clock_tree_cells $clock_name] parents sink_parents
  set names [dict keys $sink_parents]
  set pins {}
  set kept {}
  foreach name $names {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {$pin eq ""} {
      set pin [get_pins -quiet $name]
    }
    # only register and SRAM clock pins count, as in scripts/check_clocks.tcl
    if {$pin ne "" && [get_property $pin is_register_clock]} {
      lappend pins $pin
      lappend kept $name
    }
  }
  set names $kept
  if {[llength $pins] == 0} {
    error "eco clock: $clock_name reaches no clock pin"
  }

  # the cells below each tree cell, for the slew check
  set children [dict create]
  dict for {cell parent} $parents {
    if {$parent ne ""} {
      dict lappend children $parent $cell
    }
  }

  set arrivals [clock_arrivals $pins]
  set start_skew [expr {[tcl::mathfunc::max {*}$arrivals] - [tcl::mathfunc::min {*}$arrivals]}]
  set skew $start_skew
  set swaps 0
  set tried [dict create]
  for {set round 0} {$round < 400 && $skew > $target} {incr round} {
    set gained 0
    foreach end {late early} {
      set values [clock_arrivals $pins]
      set index 0
      for {set i 1} {$i < [llength $values]} {incr i} {
        if {($end eq "late" && [lindex $values $i] > [lindex $values $index])
            || ($end eq "early" && [lindex $values $i] < [lindex $values $index])} {
          set index $i
        }
      }
      set cell [dict get $sink_parents [lindex $names $index]]
      set direction [expr {$end eq "late" ? "faster" : "slower"}]
      while {$cell ne ""} {
        set inst [$block findInst $cell]
        set master [[$inst getMaster] getName]
        set next [clock_flavour_step $master $direction]
        if {$next ne "" && ![dict exists $tried "$cell $next"]} {
          dict set tried "$cell $next" 1
          $inst swapMaster [[ord::get_db] findMaster $next]
          set values [clock_arrivals $pins]
          set new_skew [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]
          set slew_ok 1
          foreach output [$inst getITerms] {
            if {![$output isOutputSignal] || [$output getNet] eq "NULL"} continue
            foreach load [[$output getNet] getITerms] {
              if {[$load isOutputSignal]} continue
              set pin [get_pins -quiet "[string map {[ \\[ ] \\]} [[$load getInst] getName]]/[[$load getMTerm] getName]"]
              if {$pin ne "" && [get_property $pin slew_max] > $slew_limit} {
                set slew_ok 0
              }
            }
          }
          if {$new_skew < $skew - 0.2 && $slew_ok} {
            puts [format "eco: clock %s %s to %s for the %s end, skew %.1f ps" $clock_name $cell $next $end $new_skew]
            set skew $new_skew
            incr swaps
            set gained 1
            break
          }
          $inst swapMaster [[ord::get_db] findMaster $master]
        }
        set cell [dict get $parents $cell]
      }
    }
    if {!$gained} break
  }
  set values [clock_arrivals $pins]
  puts [format "eco: clock %s, %d clock pins, skew %.1f ps at the slow corner before, %.1f ps after %d flavour swaps of tree cells (%.1f to %.1f ps), target %.1f ps" \
    $clock_name [llength $pins] $start_skew $skew $swaps [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values] $target]
  return $swaps
}
