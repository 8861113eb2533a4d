source flow/setup.tcl

# inputs
foreach name {POWER_DATABASE POWER_SPEF POWER_NETLIST POWER_ACTIVITY POWER_SCOPE POWER_RUN POWER_REPORTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "power: FAIL, $name is not set"
  }
}
set database $::env(POWER_DATABASE)
set spef $::env(POWER_SPEF)
set netlist $::env(POWER_NETLIST)
set activity $::env(POWER_ACTIVITY)
set scope $::env(POWER_SCOPE)
set run $::env(POWER_RUN)
set reports $::env(POWER_REPORTS)
foreach file [list $database $spef $activity] {
  if {![file isfile $file] || [file size $file] == 0} {
    error "power: FAIL, $file is missing or empty"
  }
}
file mkdir $reports

# workload length and simulated clk period from the activity file
# the power report gives the clk port and the ungated clock tree the SDC's rate, so the
# simulated rate is read here, on the clk net of the scope
set handle [open $activity]
set header [read $handle 4096]
if {![regexp {\(TIMESCALE\s+(\d+)\s*(fs|ps|ns|us)\)} $header -> scale unit]
    || ![regexp {\(DURATION\s+(\d+)\)} $header -> duration]} {
  close $handle
  error "power: FAIL, $activity has no SAIF TIMESCALE and DURATION"
}
seek $handle 0
set path [split $scope /]
set found 0
while {[gets $handle line] >= 0} {
  if {$found < [llength $path]} {
    if {[regexp {^\s*\(INSTANCE\s+(\S+)\s*$} $line -> name] && $name eq [lindex $path $found]} {
      incr found
    }
  } elseif {[regexp {^\s*\(clk\s.*\(TC\s+(\d+)\)} $line -> clock_toggles]} {
    break
  }
}
close $handle
if {$found < [llength $path]} {
  error "power: FAIL, scope $scope is not in $activity"
}
if {![info exists clock_toggles] || $clock_toggles == 0} {
  error "power: FAIL, no toggling clk net in scope $scope of $activity"
}
set unit_ns [dict get {fs 1e-6 ps 1e-3 ns 1.0 us 1e3} $unit]
set workload_ns [expr {$duration * $scale * $unit_ns}]
set simulated_ns [expr {2.0 * $workload_ns / $clock_toggles}]

# typical corner
set_thread_count $threads
source $platform/liberty_suppressions.tcl
foreach lib [kit_libraries TT $repair_flavours] {
  read_liberty $lib
}
read_liberty $sram_lib
read_db $database
set clock_tree_built 1
read_sdc sdc/tmr_func.sdc

set period_ns [expr {[get_property [get_clocks clk] period] / 1000.0}]
puts [format "power: clk simulated at %.4f ns, SDC %.4f ns, workload %.1f ns" $simulated_ns $period_ns $workload_ns]
if {abs($simulated_ns - $period_ns) > 0.01 * $period_ns} {
  error "power: FAIL, the simulated clk period differs from the SDC's by more than 1%"
}

# activity
# every pin must take its toggle rate from the simulation, because a pin left to the tool's
# default rate would pass for a measured one
read_saif -scope $scope $activity
report_activity_annotation > $reports/annotation.txt
set handle [open $reports/annotation.txt]
set text [read $handle]
close $handle
if {![regexp -line {^saif\s+(\d+)$} $text -> annotated]} {
  error "power: FAIL, $activity annotated no pin in scope $scope"
}
if {![regexp -line {^unannotated\s+(\d+)$} $text -> unannotated]} {
  error "power: FAIL, no count of unannotated pins in $reports/annotation.txt"
}
set pins [expr {$annotated + $unannotated}]
set unannotated_pct [expr {100.0 * $unannotated / $pins}]
puts [format "power: %d of %d pins annotated from %s (scope %s), %d unannotated (%.2f%%)" \
  $annotated $pins [file tail $activity] $scope $unannotated $unannotated_pct]
if {$unannotated > 0} {
  report_activity_annotation -report_unannotated > $reports/unannotated.txt
}
if {$unannotated_pct > 1.0} {
  error "power: FAIL, $unannotated pins unannotated, above 1%, listed in $reports/unannotated.txt"
}

# parasitics
# a driver without parasitics is allowed only where nothing loads it (a dangling output or an
# unread input), and a net that the file holds only in part means another layout's file
read_spef $spef
report_parasitic_annotation > $reports/parasitics.txt
set handle [open $reports/parasitics.txt]
set text [read $handle]
close $handle
if {![regexp -line {^Found (\d+) unannotated drivers} $text -> bare]
    || ![regexp -line {^Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "power: FAIL, no parasitic annotation counts in $reports/parasitics.txt"
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "INPUT"} {
      incr count
    }
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr count
    }
  }
  return $count
}

set block [ord::get_db_block]
set dangling 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "OUTPUT"} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [loads $net] == 0} {
      incr dangling
    }
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] eq "INPUT" && [loads [$bterm getNet]] == 0} {
    incr dangling
  }
}
set loaded_bare [expr {$bare - $dangling}]
puts "power: parasitics for every loaded net but $loaded_bare, $partial in part, $dangling drivers without a load"
if {$loaded_bare > 0 || $partial > 0} {
  report_parasitic_annotation -report_unannotated > $reports/parasitics.txt
  error "power: FAIL, $spef does not cover the database's nets, listed in $reports/parasitics.txt"
}

report_power > $reports/power.rpt
report_power

# clock network
# the cells that pass a clock on, found from the clock ports: buffers, inverters and clock gates.
# A register's or SRAM's clock pin ends the walk, so each SRAM's gate counts with the clock
# network and the SRAM with the SRAMs, whatever the netlist.
set passes [dict create]
set gate_masters [dict create]
foreach lib_cell [get_lib_cells */*] {
  set name [get_name $lib_cell]
  set inputs {}
  foreach pin [get_lib_pins -quiet -of_objects $lib_cell -filter "direction==input"] {
    if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
      lappend inputs [get_name $pin]
    } elseif {[get_property $pin is_clock] && ![get_property $pin is_register_clock]} {
      lappend inputs [get_name $pin]
      dict set gate_masters $name 1
    }
  }
  dict set passes $name $inputs
}

set clock_cells [dict create]
set queue {}
foreach port {clk hclk} {
  lappend queue [[$block findBTerm $port] getNet]
}
while {[llength $queue] > 0} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  foreach iterm [$net getITerms] {
    if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![dict exists $passes $master]} continue
    if {[lsearch -exact [dict get $passes $master] [[$iterm getMTerm] getName]] < 0} continue
    if {[dict exists $clock_cells [$inst getName]]} continue
    dict set clock_cells [$inst getName] 1
    foreach output [$inst getITerms] {
      if {[[$output getMTerm] getIoType] eq "OUTPUT" && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
}

# SRAM clock pins and their gates
# the walk back from each SRAM's clock pin passes the buffers that stand between it and its gate
set srams 0
set gated_srams 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr srams
  set net [[$inst findITerm clk] getNet]
  while {$net ne "NULL"} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![dict exists $clock_cells [$driver getName]]} break
    set master [[$driver getMaster] getName]
    if {[dict exists $gate_masters $master]} {
      incr gated_srams
      break
    }
    set net [[$driver findITerm [lindex [dict get $passes $master] 0]] getNet]
  }
}

# power by group
set scene [sta::cmd_scene]
foreach group {srams clock registers combinational spares} {
  set power($group) 0.0
}
set spare_leakage 0.0
set spare_count 0
set leakage 0.0
set total 0.0
set sram_cells {}
foreach inst [get_cells *] {
  lassign [sta::instance_power $inst $scene] internal switching leak sum
  if {$sum == 0.0} continue
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {[$master isBlock]} {
    set group srams
    lappend sram_cells $inst
  } elseif {[dict exists $clock_cells [$db_inst getName]]} {
    set group clock
  } elseif {[$master isSequential]} {
    set group registers
  } elseif {[string match spare_* [$db_inst getName]]} {
    set group spares
    set spare_leakage [expr {$spare_leakage + $leak}]
    incr spare_count
  } else {
    set group combinational
  }
  set power($group) [expr {$power($group) + $sum}]
  set leakage [expr {$leakage + $leak}]
  set total [expr {$total + $sum}]
}
report_power -instances $sram_cells > $reports/srams.rpt

# the groups must add up to the tool's own total
set design [sta::design_power $scene]
set design_total [lindex $design 3]
if {abs($total - $design_total) > 1e-4 * $design_total} {
  error [format "power: FAIL, the groups add up to %.4f mW, the design to %.4f mW" [expr {$total * 1e3}] [expr {$design_total * 1e3}]]
}
set tool_groups [format "sequential %.2f, combinational %.2f, clock %.2f, macro %.2f" \
  [expr {[lindex $design 7] * 1e3}] [expr {[lindex $design 11] * 1e3}] \
  [expr {[lindex $design 15] * 1e3}] [expr {[lindex $design 19] * 1e3}]]

set summary [format "power: total %.2f mW, srams %.2f, clock %.2f, registers %.2f, combinational %.2f, leakage %.2f" \
  [expr {$total * 1e3}] [expr {$power(srams) * 1e3}] [expr {$power(clock) * 1e3}] \
  [expr {$power(registers) * 1e3}] [expr {$power(combinational) * 1e3}] [expr {$leakage * 1e3}]]
append summary [format "\npower: %d spare cells, %.4f mW in all, of which %.4f mW leakage" \
  $spare_count [expr {$power(spares) * 1e3}] [expr {$spare_leakage * 1e3}]]
# the specification adds a fixed figure for each SRAM to the block's power (macro_mw in the
# [power] table of the limits), so the sign-off figure is the tool's total plus that figure for
# each SRAM; the step gives both
set limits [open signoff/tmr.limits.toml]
set fixed_mw ""
foreach line [split [read $limits] "\n"] {
  if {[regexp {^macro_mw\.fakeram7_64x256\s*=\s*([0-9.]+)} $line -> value]} {
    set fixed_mw $value
  }
}
close $limits
if {$fixed_mw eq ""} {
  error "power: FAIL, no macro_mw for fakeram7_64x256 in signoff/tmr.limits.toml"
}
set fixed [expr {$fixed_mw * 1e-3 * $srams}]
append summary [format "\npower: with the specification's %.1f mW for each SRAM, total %.2f mW, srams %.2f, without the srams %.2f" \
  $fixed_mw [expr {($total + $fixed) * 1e3}] [expr {($power(srams) + $fixed) * 1e3}] \
  [expr {($total - $power(srams)) * 1e3}]]
set lines [list \
  "power: run $run read database $database, parasitics $spef, activity $activity of netlist $netlist" \
  "power: typical corner, kit Liberty [join $repair_flavours {, }] TT and the SRAM's Liberty" \
  "power: [dict size $clock_cells] cells in the clock network, $gated_srams of $srams SRAM clock pins behind a clock gate" \
  "power: the tool's own groups (mW) $tool_groups" \
  $summary]
set handle [open $reports/power.txt w]
puts $handle [join $lines \n]
close $handle
puts [join $lines \n]
