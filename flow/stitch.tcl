# scan chains
# eight chains on clk and one on hclk, ordered by location after global placement.
# SDFH drives only QN, so every flop inverts the shifted pattern.
set block [ord::get_db_block]
set chain_limit 1500

# the port that a clock pin's net comes from, through clock gates, buffers and inverters
proc clock_root {net} {
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# a synchronizer's first stage is followed by its own second stage, so it feeds nothing else
# and never ends a chain
proc second_stage {flop} {
  set net [[$flop findITerm QN] getNet]
  foreach hop {0 1} {
    set next {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [$iterm getInst] ne $flop} {
        set inst [$iterm getInst]
        if {[string match SDFH* [[$inst getMaster] getName]] && [[$iterm getMTerm] getName] eq "D"} {
          return $inst
        }
        lappend next $inst
      }
    }
    if {[llength $next] != 1} break
    set net [[[lindex $next 0] findITerm Y] getNet]
    if {$net eq "NULL"} break
  }
  error "stitch: no second stage found for [$flop getName]"
}

set flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend flops $inst
  }
}
set follower [dict create]
set followed [dict create]
foreach flop $flops {
  if {[string match *first_stage* [$flop getName]]} {
    set second [second_stage $flop]
    dict set follower $flop $second
    dict set followed $second 1
  }
}

# chain units: a flop alone, or a first stage with its second stage
set units [dict create clk {} hclk {}]
foreach flop $flops {
  if {[dict exists $followed $flop]} continue
  set root [clock_root [[$flop findITerm CLK] getNet]]
  if {$root ni {clk hclk}} {
    error "stitch: [$flop getName] is clocked from '$root'"
  }
  set members [list $flop]
  if {[dict exists $follower $flop]} {
    lappend members [dict get $follower $flop]
  }
  lassign [$flop getLocation] x y
  dict lappend units $root [list $x $y $members]
}

# west to east stripes of equal length, each run north along its west half and back south along its east half
proc order_chains {units count} {
  set units [lsort -integer -index 0 $units]
  set total [llength $units]
  set chains {}
  for {set i 0} {$i < $count} {incr i} {
    set stripe [lrange $units [expr {$i * $total / $count}] [expr {($i + 1) * $total / $count - 1}]]
    set half [expr {[llength $stripe] / 2}]
    set north [lsort -integer -index 1 [lrange $stripe 0 [expr {$half - 1}]]]
    set south [lsort -integer -decreasing -index 1 [lrange $stripe $half end]]
    set chain {}
    foreach unit [concat $north $south] {
      lappend chain {*}[lindex $unit 2]
    }
    lappend chains $chain
  }
  return $chains
}

set chains [concat [order_chains [dict get $units clk] 8] [order_chains [dict get $units hclk] 1]]
set scan_enable [[$block findBTerm scan_en] getNet]
set index 0
foreach chain $chains {
  if {[llength $chain] > $chain_limit} {
    puts "stitch: warning, chain $index has [llength $chain] flops, above $chain_limit"
  }
  set previous [[$block findBTerm "scan_in\[$index\]"] getNet]
  if {$previous eq "NULL"} {
    set previous [odb::dbNet_create $block "scan_in\[$index\]"]
    [$block findBTerm "scan_in\[$index\]"] connect $previous
  }
  foreach flop $chain {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  set output [$block findBTerm "scan_out\[$index\]"]
  set tie [$output getNet]
  $output disconnect
  $output connect $previous
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tie
  }
  puts "stitch: chain $index on [expr {$index < 8 ? "clk" : "hclk"}], [llength $chain] flops"
  incr index
}
