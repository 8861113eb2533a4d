source flow/setup.tcl
set views [expr {[info exists ::env(VIEWS)] ? $::env(VIEWS) : "build/views"}]
set checks [expr {[info exists ::env(CHECKS)] ? $::env(CHECKS) : "$build/checks/read_views"}]

# the outline frozen with the RTL and the monitor's keep-out at its north-east corner
# (specification, RTL freeze; integration notes, keep-out and layers)
set outline {227.664 231.12}
set keepout_size 20.0
set keepout [list [expr {[lindex $outline 0] - $keepout_size}] [expr {[lindex $outline 1] - $keepout_size}] {*}$outline]

set modes {func shift}
set corners {SS FF}
proc liberty_name {mode corner} {
  return [expr {$mode eq "func" ? "tmr_$corner" : "tmr_shift_$corner"}]
}

# one port of each interface, whose arcs are held to the budgets that the SDC views give
set samples {
  streams  west  win_tdata[0]  win_tready
  commands south cmd_data[0]   cmd_ready
  ahb      south ahb_hwdata[0] ahb_hrdata[0]
  results  east  res_ready     res_data[0]
  scan0    south scan_in[0]    scan_out[0]
  scan8    south scan_in[8]    scan_out[8]
}
set load 10.0

proc read_text {path} {
  set handle [open $path]
  set text [read $handle]
  close $handle
  return $text
}

# every line of a session's output must be one that the step expects
proc session {tool step patterns} {
  global views checks
  set status [catch {
    exec timeout 900 env -u SELFTEST READ_STEP=$step VIEWS=$views CHECKS=$checks $tool -exit -no_splash -threads 1 [info script] 2>@1
  } output]
  set lines {}
  set strays {}
  foreach line [split $output \n] {
    if {$line eq ""} continue
    set known 0
    foreach pattern $patterns {
      if {[regexp $pattern $line]} {
        set known 1
        break
      }
    }
    if {$known} {
      lappend lines $line
    } else {
      lappend strays $line
    }
  }
  return [list $status $lines $strays]
}

if {[info exists ::env(READ_STEP)]} {
  set step $::env(READ_STEP)

  if {$step eq "lef"} {
    # the abstract as the parent's router reads it, with the kit's technology LEF
    read_lef [lindex $lef_files 0]
    read_lef $views/tmr.lef
    set master [[ord::get_db] findMaster tmr]
    if {$master eq "NULL"} {
      puts "lef: no macro tmr"
      exit 1
    }
    set micron [[ord::get_db_tech] getDbUnitsPerMicron]
    puts [format "lef: macro %s %.3f x %.3f, class %s" [$master getName] \
      [expr {double([$master getWidth]) / $micron}] [expr {double([$master getHeight]) / $micron}] [$master getType]]
    puts "lef: [llength [$master getMTerms]] pins"
    set counts [dict create]
    foreach obstruction [$master getObstructions] {
      dict incr counts [[$obstruction getTechLayer] getName]
    }
    dict for {layer count} $counts {
      puts "lef: obstruction $layer $count"
    }
    exit 0
  }

  lassign $step kind mode corner
  if {$kind ne "sdc" || $mode ni $modes || $corner ni $corners} {
    puts "read_views: no step '$step'"
    exit 1
  }

  # the model in a parent of its own, with the kit's buffer library for the SDC's driving cell,
  # read by OpenSTA alone, since OpenROAD links a netlist only against a technology
  set buffers [lsearch -inline [kit_libraries $corner RVT] *INVBUF*]
  read_liberty $buffers
  read_liberty $views/[liberty_name $mode $corner].lib
  read_verilog $checks/parent.v
  link_design tmr_parent
  read_sdc $views/tmr_$mode.sdc
  puts "sdc: read $views/tmr_$mode.sdc"
  check_setup -verbose
  foreach {interface side input output} $samples {
    foreach {port direction} [list $input from $output to] {
      foreach check {max min} {
        set path [lindex [find_timing_paths -$direction [get_ports $port] -path_delay $check] 0]
        if {$path eq ""} {
          puts "slack $port $check none"
        } else {
          puts [format "slack %s %s %.1f" $port $check [get_property $path slack]]
        }
      }
    }
  }
  exit 0
}

if {[info exists ::env(SELFTEST)]} {
  # each bad copy of the views must fail with its own message
  file delete -force $checks
  file mkdir $checks
  set names [lmap path [glob -nocomplain -directory $views *] {file tail $path}]
  if {[llength $names] == 0} {
    error "read_views self-test: no views in $views"
  }
  proc copy_views {fault} {
    global checks views names
    set folder $checks/$fault
    file mkdir $folder
    foreach name $names {
      file link -symbolic $folder/$name [file normalize $views/$name]
    }
    return $folder
  }
  proc replace {folder name text} {
    file delete $folder/$name
    set handle [open $folder/$name w]
    puts -nonewline $handle $text
    close $handle
  }

  set faults {}

  # an obstruction in the keep-out
  set folder [copy_views keepout]
  set text [read_text $views/tmr.lef]
  if {![regsub {(\n    LAYER M3 ;\n)} $text "\\1      RECT 210.000 215.000 212.000 217.000 ;\n" text]} {
    error "read_views self-test: no M3 obstruction to plant beside"
  }
  replace $folder tmr.lef $text
  lappend faults keepout {FAIL lef: obstruction on M3 .* in the keep-out}

  # a view missing
  set folder [copy_views missing]
  file delete $folder/tmr_shift_FF.lib
  lappend faults missing {FAIL tmr_shift_FF.lib is missing}

  # the flow's constraints in place of the boundary SDC
  set folder [copy_views helper]
  replace $folder tmr_func.sdc [read_text sdc/tmr_func.sdc]
  lappend faults helper {FAIL tmr_func.sdc line \d+ is no plain SDC command: source}

  # a model without scan arcs
  set folder [copy_views noscan]
  set text [read_text $views/tmr_SS.lib]
  set cut [regsub -all {(pin\("scan_in\[\d\]"\) \{[^\}]*?)timing\(\) \{.*?\n      \}\n      timing\(\) \{.*?\n      \}\n} $text {\1} text]
  if {$cut == 0} {
    error "read_views self-test: no scan arcs to remove from tmr_SS.lib"
  }
  replace $folder tmr_SS.lib $text
  lappend faults noscan {FAIL tmr_SS.lib: scan_in\[\d\] has no setup}

  # a line of the Liberty as the model writer gives it, without its semicolon
  set folder [copy_views unparsed]
  set text [read_text $views/tmr_FF.lib]
  if {![regsub {(\n\s*area : [0-9.]+) ;\n} $text "\\1 \n" text]} {
    error "read_views self-test: no area line in tmr_FF.lib"
  }
  replace $folder tmr_FF.lib $text
  lappend faults unparsed {FAIL tmr_FF.lib line \d+ is not parsed}

  set missed 0
  foreach {fault pattern} $faults {
    set status [catch {
      exec timeout 1800 env -u SELFTEST VIEWS=$checks/$fault CHECKS=$checks/$fault/read openroad -exit -no_splash -threads 1 [info script] 2>@1
    } output]
    set handle [open $checks/$fault.log w]
    puts $handle $output
    close $handle
    if {!$status} {
      puts "read_views self-test: $fault passed, but must fail"
      incr missed
    } elseif {![regexp -line $pattern $output]} {
      puts "read_views self-test: $fault failed without '$pattern', see $checks/$fault.log"
      incr missed
    } else {
      puts "read_views self-test: $fault fails: [lindex [regexp -inline -line $pattern $output] 0]"
    }
  }
  if {$missed > 0} {
    puts "read_views self-test: FAIL, $missed of [expr {[llength $faults] / 2}] bad copies not caught"
    exit 1
  }
  puts "read_views self-test: PASS, [expr {[llength $faults] / 2}] bad copies caught"
  exit 0
}

file mkdir $checks
set failures 0
proc fail {message} {
  global failures
  puts "FAIL $message"
  incr failures
}

# views present
set expected {tmr.lef tmr.gds tmr.v tmr_SS.spef tmr_FF.spef tmr_func.sdc tmr_shift.sdc}
foreach mode $modes {
  foreach corner $corners {
    lappend expected [liberty_name $mode $corner].lib
  }
}
set present {}
foreach name $expected {
  if {![file exists $views/$name] || [file size $views/$name] == 0} {
    fail "$name is missing"
  } else {
    lappend present $name
  }
}
puts "views: [llength $present] of [llength $expected] in $views"

proc box_overlap {a b} {
  lassign $a ax1 ay1 ax2 ay2
  lassign $b bx1 by1 bx2 by2
  return [expr {$ax1 < $bx2 && $bx1 < $ax2 && $ay1 < $by2 && $by1 < $ay2}]
}
proc box_area {box} {
  lassign $box x1 y1 x2 y2
  return [expr {($x2 - $x1) * ($y2 - $y1)}]
}

# abstract
if {"tmr.lef" in $present} {
  set size {}
  set pins [dict create]
  set obstructions [dict create]
  set overlap {}
  set pin ""
  set layer ""
  set section ""
  set number 0
  # the statements of a block abstract, one to a line, in any indentation
  foreach line [split [read_text $views/tmr.lef] \n] {
    incr number
    set line [regsub -all {\s+} [string trim $line] " "]
    switch -regexp -matchvar match -- $line {
      {^$} {}
      {^#} {}
      {^VERSION 5\.\d+ ;$} {}
      {^BUSBITCHARS "\[\]" ;$} {}
      {^DIVIDERCHAR "/" ;$} {}
      {^UNITS$} {set section units}
      {^DATABASE MICRONS \d+ ;$} {}
      {^END UNITS$} {set section ""}
      {^MACRO tmr$} {set section macro}
      {^CLASS BLOCK ;$} {}
      {^ORIGIN 0 0 ;$} {}
      {^FOREIGN tmr 0 0 ;$} {}
      {^SYMMETRY [XYR90 ]+ ;$} {}
      {^SIZE ([\d.]+) BY ([\d.]+) ;$} {
        set size [lrange $match 1 2]
      }
      {^PIN (\S+)$} {
        set pin [lindex $match 1]
        set section pin
        dict set pins $pin [dict create direction "" use "" shapes {}]
      }
      {^DIRECTION (INPUT|OUTPUT|INOUT) ;$} {
        dict set pins $pin direction [lindex $match 1]
      }
      {^USE (SIGNAL|CLOCK|POWER|GROUND) ;$} {
        dict set pins $pin use [lindex $match 1]
      }
      {^SHAPE ABUTMENT ;$} {}
      {^PORT$} {set section port}
      {^OBS$} {set section obs}
      {^END$} {
        set section [dict get {port pin obs macro} $section]
      }
      {^END (\S+)$} {
        if {[lindex $match 1] eq $pin && $section eq "pin"} {
          set section macro
        } elseif {[lindex $match 1] eq "tmr" && $section eq "macro"} {
          set section ""
        } elseif {[lindex $match 1] ne "LIBRARY" || $section ne ""} {
          fail "tmr.lef line $number: '$line' in section '$section'"
        }
      }
      {^LAYER (\S+) ;$} {
        set layer [lindex $match 1]
      }
      {^RECT ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+) ;$} {
        set box [lrange $match 1 4]
        if {$section eq "port"} {
          set shapes [dict get $pins $pin shapes]
          lappend shapes [list $layer $box]
          dict set pins $pin shapes $shapes
        } elseif {$section eq "obs" && $layer ne "OVERLAP"} {
          dict lappend obstructions $layer $box
        } else {
          fail "tmr.lef line $number: a rectangle outside a pin's port or on the overlap layer"
        }
      }
      {^POLYGON ([-\d. ]+) ;$} {
        if {$section ne "obs" || $layer ne "OVERLAP"} {
          fail "tmr.lef line $number: a polygon that is not the outline"
        }
        set overlap [lindex $match 1]
      }
      default {
        fail "tmr.lef line $number is not parsed: $line"
      }
    }
  }

  # outline
  if {$size eq "" || abs([lindex $size 0] - [lindex $outline 0]) > 0.0005 || abs([lindex $size 1] - [lindex $outline 1]) > 0.0005} {
    fail "lef: size '$size', wanted [join $outline { x }]"
  } else {
    puts "lef: size [join $size { x }] um"
  }

  # keep-out
  set intruders 0
  dict for {name data} $pins {
    foreach shape [dict get $data shapes] {
      if {[box_overlap [lindex $shape 1] $keepout]} {
        fail "lef: pin $name on [lindex $shape 0] at [lindex $shape 1] lies in the keep-out"
        incr intruders
      }
    }
  }
  dict for {layer boxes} $obstructions {
    foreach box $boxes {
      if {[box_overlap $box $keepout]} {
        fail "lef: obstruction on $layer at $box lies in the keep-out"
        incr intruders
      }
    }
  }

  # the overlap outline: rectilinear, without the keep-out, with the rest of the face inside
  proc inside {polygon x y} {
    set crossings 0
    set count [expr {[llength $polygon] / 2}]
    for {set i 0} {$i < $count} {incr i} {
      set j [expr {($i + 1) % $count}]
      lassign [lrange $polygon [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
      lassign [lrange $polygon [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
      if {($y1 > $y) != ($y2 > $y) && $x < $x1 + ($y - $y1) * ($x2 - $x1) / ($y2 - $y1)} {
        incr crossings
      }
    }
    return [expr {$crossings % 2}]
  }
  if {[llength $overlap] < 8 || [llength $overlap] % 2} {
    fail "lef: no overlap outline"
  } else {
    set area 0.0
    set count [expr {[llength $overlap] / 2}]
    set rectilinear 1
    for {set i 0} {$i < $count} {incr i} {
      set j [expr {($i + 1) % $count}]
      lassign [lrange $overlap [expr {2 * $i}] [expr {2 * $i + 1}]] x1 y1
      lassign [lrange $overlap [expr {2 * $j}] [expr {2 * $j + 1}]] x2 y2
      set area [expr {$area + $x1 * $y2 - $x2 * $y1}]
      if {$x1 != $x2 && $y1 != $y2} {
        set rectilinear 0
      }
    }
    set area [expr {abs($area) / 2}]
    set face [expr {[lindex $outline 0] * [lindex $outline 1]}]
    lassign $keepout kx1 ky1 kx2 ky2
    set probes [list \
      [list [expr {($kx1 + $kx2) / 2}] [expr {($ky1 + $ky2) / 2}] 0] \
      [list [expr {$kx2 - 0.01}] [expr {$ky2 - 0.01}] 0] \
      [list [expr {$kx1 + 0.01}] [expr {$ky1 + 0.01}] 0] \
      [list 0.01 0.01 1] \
      [list [expr {$kx1 - 0.01}] [expr {$ky2 - 0.01}] 1] \
      [list [expr {$kx2 - 0.01}] [expr {$ky1 - 0.01}] 1]]
    set wrong 0
    foreach probe $probes {
      lassign $probe x y wanted
      if {[inside $overlap $x $y] != $wanted} {
        incr wrong
      }
    }
    if {!$rectilinear || $wrong > 0 || abs($area - ($face - $keepout_size * $keepout_size)) > 0.01} {
      fail [format "lef: overlap outline of %d vertices and %.1f um2 does not leave out exactly the keep-out" $count $area]
    } else {
      puts [format "lef: overlap outline of %d vertices, %.1f um2, the keep-out left out" $count $area]
    }
  }
  if {$intruders == 0} {
    puts "lef: keep-out [join $keepout { }] um free of pins and obstructions"
  }

  # obstructions: the rectangles of each layer are apart, and with the pins on that layer they
  # cover the face less the keep-out
  set covered {}
  dict for {layer boxes} $obstructions {
    set area 0.0
    foreach box $boxes {
      set area [expr {$area + [box_area $box]}]
    }
    set pin_area 0.0
    dict for {name data} $pins {
      foreach shape [dict get $data shapes] {
        if {[lindex $shape 0] eq $layer} {
          set pin_area [expr {$pin_area + [box_area [lindex $shape 1]]}]
        }
      }
    }
    set crossed 0
    for {set i 0} {$i < [llength $boxes]} {incr i} {
      for {set j [expr {$i + 1}]} {$j < [llength $boxes]} {incr j} {
        if {[box_overlap [lindex $boxes $i] [lindex $boxes $j]]} {
          incr crossed
        }
      }
    }
    set open [expr {[lindex $outline 0] * [lindex $outline 1] - $keepout_size * $keepout_size - $area - $pin_area}]
    if {$crossed > 0 || abs($open) > 0.001} {
      fail [format "lef: obstructions on %s leave %.3f um2 open beside the pins, %d overlapping" $layer $open $crossed]
    }
    lappend covered "$layer ([llength $boxes])"
  }
  puts "lef: obstructions on [join $covered {, }]"
  foreach layer {M1 M2 M3 M4 M5 M6 M7 M8} {
    if {![dict exists $obstructions $layer]} {
      fail "lef: no obstruction on $layer"
    }
  }

  # pins: sides and layers as the integration notes give them
  set wanted_sides {
    win_* west tpl_* west res_* east cmd_* south ahb_* south hresetn south
    clk south hclk south rst_n south scan_* south
  }
  set tally [dict create]
  set supplies [dict create]
  set signals 0
  dict for {name data} $pins {
    set use [dict get $data use]
    set shapes [dict get $data shapes]
    if {[llength $shapes] == 0} {
      fail "lef: pin $name has no shape"
      continue
    }
    if {$use in {POWER GROUND}} {
      set layers [lsort -unique [lmap shape $shapes {lindex $shape 0}]]
      set widths [lsort -unique [lmap shape $shapes {format %.3f [expr {[lindex $shape 1 2] - [lindex $shape 1 0]}]}]]
      dict set supplies $name "$use on $layers, [llength $shapes] straps [join $widths /] um wide"
      if {$layers ne "M9"} {
        fail "lef: supply pin $name on $layers, wanted M9"
      }
      continue
    }
    incr signals
    lassign [lindex $shapes 0] layer box
    lassign $box x1 y1 x2 y2
    if {$x1 == 0} {
      set side west
    } elseif {abs($x2 - [lindex $outline 0]) < 0.0005} {
      set side east
    } elseif {$y1 == 0} {
      set side south
    } elseif {abs($y2 - [lindex $outline 1]) < 0.0005} {
      set side north
    } else {
      set side inside
    }
    set wanted ""
    foreach {pattern place} $wanted_sides {
      if {[string match $pattern $name]} {
        set wanted $place
        break
      }
    }
    if {$side ne $wanted} {
      fail "lef: pin $name on the $side side, wanted '$wanted'"
    }
    if {![regexp {^M([1-7])$} $layer]} {
      fail "lef: signal pin $name on $layer, above M7"
    }
    dict incr tally "$side [dict get $data direction] $layer"
  }
  puts "lef: [dict size $pins] pins, $signals signal pins"
  dict for {key count} $tally {
    puts "lef: $count pins $key"
  }
  dict for {name text} $supplies {
    puts "lef: supply $name $text"
  }
  if {[dict size $supplies] != 2} {
    fail "lef: [dict size $supplies] supply pins, wanted VDD and VSS"
  }

  # the same file in OpenROAD
  lassign [session openroad lef {
    {^\[INFO ODB-0227\] LEF file: }
    {^\[WARNING ODB-0176\] error: undefined layer \(OVERLAP\) referenced$}
    {^lef: }
    {^OpenROAD }
    {^Features included}
    {^This program is licensed}
    {^\[INFO ORD-0030\] Using \d+ thread}
  }] status lines strays
  foreach line $strays {
    fail "tmr.lef in OpenROAD: $line"
  }
  if {$status} {
    fail "tmr.lef in OpenROAD: the session failed"
  }
  set seen [dict create]
  foreach line $lines {
    if {[regexp {^lef: obstruction (\S+) (\d+)$} $line -> layer count]} {
      dict set seen $layer $count
    } elseif {[regexp {^lef: (macro .*|\d+ pins)$} $line -> text]} {
      puts "lef: OpenROAD reads $text"
    }
  }
  dict for {layer boxes} $obstructions {
    set read [expr {[dict exists $seen $layer] ? [dict get $seen $layer] : 0}]
    if {$read != [llength $boxes]} {
      fail "tmr.lef in OpenROAD: $read of [llength $boxes] obstructions on $layer"
    }
  }
  if {[dict size $seen] == [dict size $obstructions]} {
    puts "lef: OpenROAD reads every obstruction"
  }
}

# constraints: every line a comment or a plain SDC command, and the insertion delay in the head
set sdc_commands {
  create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_propagated_clock
  set_clock_groups set_case_analysis set_driving_cell set_input_transition set_load
  set_input_delay set_output_delay set_max_delay set_min_delay set_false_path set_multicycle_path
  set_timing_derate
}
set insertion [dict create]
set timing [dict create]
set budgets [dict create]
foreach mode $modes {
  set name tmr_$mode.sdc
  if {$name ni $present} continue
  set number 0
  set commands 0
  foreach line [split [read_text $views/$name] \n] {
    incr number
    if {[regexp {^#\s+(clk|hclk)\s+(SS|FF)\s+(\d+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)\s+([\d.]+)$} $line -> clock corner pins mean earliest latest driven]} {
      dict set insertion $mode $corner $clock [list $mean $earliest $latest $pins $driven]
      continue
    }
    if {[regexp {^\s*(#.*)?$} $line]} continue
    set command [lindex [regexp -inline {^\S+} $line] 0]
    if {$command ni $sdc_commands} {
      fail "$name line $number is no plain SDC command: $line"
      continue
    }
    if {[regexp {\$|-reference_pin} $line]} {
      fail "$name line $number refers to a variable or an internal pin: $line"
    }
    incr commands

    # clocks and port budgets
    if {[regexp {^create_clock -name (\S+) -period ([\d.]+) } $line -> clock period]} {
      dict set timing $mode $clock period $period
    } elseif {[regexp {^set_clock_uncertainty -(setup|hold) ([\d.]+) \[get_clocks (\S+)\]$} $line -> check value clock]} {
      dict set timing $mode $clock $check $value
    } elseif {[regexp {^set_(input|output)_delay -clock (\S+) -(max|min) ([\d.]+)(?: -add_delay)? \[get_ports (?:\{([^\}]*)\}|(\S+))\]$} $line -> direction clock check value listed single]} {
      foreach pattern [concat $listed $single] {
        dict set budgets $mode $direction [string map {[ \\[ ] \\]} $pattern] $check [list $clock $value]
      }
    }
  }
  puts "sdc: $name, $commands commands"
  foreach corner $corners {
    foreach clock {clk hclk} {
      if {![dict exists $insertion $mode $corner $clock]} {
        fail "$name gives no insertion delay of $clock at $corner"
      } else {
        lassign [dict get $insertion $mode $corner $clock] mean earliest latest pins driven
        puts "sdc: $name insertion of $clock at $corner: mean $mean ps ($earliest to $latest ps over $pins register clock pins), $driven ps with the driving cell"
      }
    }
  }
}

# Liberty views
# the kit's corner figures, from its own register library
proc kit_corner {corner} {
  global lib_dir
  set text [read_text [lindex [glob $lib_dir/asap7sc7p5t_SEQ_RVT_${corner}_nldm_*.lib] 0]]
  foreach key {nom_voltage nom_temperature} {
    if {![regexp "\\m$key\\s*:\\s*(\[-\\d.\]+)" $text -> value]} {
      error "read_views: no $key in the kit's $corner library"
    }
    dict set figures $key $value
  }
  return $figures
}

# a line parser for the model writer's Liberty; every line must match
proc read_liberty_view {path} {
  set name [file tail $path]
  set library [dict create name "" attributes {} types {} pins {} supplies {}]
  set stack {}
  set number 0
  set pin ""
  set arc {}
  set table ""
  foreach line [split [read_text $path] \n] {
    incr number
    if {[regexp {^\s*$} $line]} continue
    if {[regexp {^\s*(\w+)\s*\(\s*"?([^")]*)"?\s*\)\s*\{\s*$} $line -> group argument]} {
      lappend stack $group
      switch $group {
        library {dict set library name $argument}
        pin {
          set pin $argument
          dict set library pins $pin [dict create direction "" arcs {}]
        }
        pg_pin {dict lappend library supplies $argument}
        timing {set arc [dict create related "" type "" tables {}]}
        type {set type $argument}
        default {set table $group}
      }
      continue
    }
    if {[regexp {^\s*\}\s*$} $line]} {
      if {[llength $stack] == 0} {
        fail "$name line $number closes a group that was not opened"
        continue
      }
      set group [lindex $stack end]
      set stack [lrange $stack 0 end-1]
      if {$group eq "timing"} {
        set arcs [dict get $library pins $pin arcs]
        lappend arcs $arc
        dict set library pins $pin arcs $arcs
      } elseif {$group eq "pin"} {
        set pin ""
      }
      continue
    }
    if {[regexp {^\s*(\w+)\s*:\s*("[^"]*"|[^;"\s]+)\s*;\s*$} $line -> key value]} {
      set value [string trim $value \"]
      set group [lindex $stack end]
      if {$group eq "timing"} {
        switch $key {
          related_pin {dict set arc related $value}
          timing_type {dict set arc type $value}
        }
      } elseif {$group eq "pin" && $key eq "direction"} {
        dict set library pins $pin direction $value
      } elseif {$group eq "pg_pin" && $key eq "pg_type"} {
        dict lappend library supplies $value
      } elseif {$group eq "type"} {
        dict set library types $type $key $value
      } elseif {$group in {library cell}} {
        dict set library attributes $key $value
      }
      continue
    }
    if {[regexp {^\s*(\w+)\s*\((.*)\)\s*;\s*$} $line -> key value]} {
      if {[lindex $stack end-1] eq "timing" && $key in {index_1 values}} {
        set numbers [lmap word [split [string map {\" ""} $value] ,] {string trim $word}]
        dict set arc tables $table $key $numbers
      }
      continue
    }
    fail "$name line $number is not parsed: [string trim $line]"
  }
  if {[llength $stack] > 0} {
    fail "$name ends inside [join $stack /]"
  }
  return $library
}

# the largest value of a table at one index, linear between the index points
proc at_index {table wanted} {
  set values [dict get $table values]
  if {![dict exists $table index_1]} {
    return [lindex $values 0]
  }
  set index [dict get $table index_1]
  for {set i 1} {$i < [llength $index] - 1 && [lindex $index $i] < $wanted} {incr i} {}
  set x1 [lindex $index [expr {$i - 1}]]
  set x2 [lindex $index $i]
  set y1 [lindex $values [expr {$i - 1}]]
  set y2 [lindex $values $i]
  return [expr {$y1 + ($wanted - $x1) * ($y2 - $y1) / ($x2 - $x1)}]
}
proc arc_value {library pin type related {load 0}} {
  set found {}
  if {![dict exists $library pins $pin]} {
    return ""
  }
  foreach arc [dict get $library pins $pin arcs] {
    if {[dict get $arc type] ne $type || [dict get $arc related] ne $related} continue
    dict for {table data} [dict get $arc tables] {
      if {$table in {rise_constraint fall_constraint cell_rise cell_fall}} {
        lappend found [at_index $data $load]
      }
    }
  }
  if {[llength $found] == 0} {
    return ""
  }
  return [tcl::mathfunc::max {*}$found]
}

# ports whose worst path starts or ends at an SRAM, as the timing sessions found them
proc sram_ports {mode corner} {
  global views
  set path $views/model/sram_ports_${mode}_$corner.txt
  if {![file exists $path]} {
    fail "model/[file tail $path] is missing, so no figure can be told apart from an SRAM estimate"
    return {}
  }
  return [split [string trim [read_text $path]] \n]
}

set libraries [dict create]
foreach mode $modes {
  foreach corner $corners {
    set name [liberty_name $mode $corner].lib
    if {$name ni $present} continue
    set library [read_liberty_view $views/$name]
    dict set libraries $mode $corner $library

    # corner
    set attributes [dict get $library attributes]
    set kit [kit_corner $corner]
    set mismatch {}
    foreach key {nom_voltage nom_temperature} {
      if {![dict exists $attributes $key] || abs([dict get $attributes $key] - [dict get $kit $key]) > 1e-6} {
        lappend mismatch $key
      }
    }
    if {[dict get $library name] ne [file rootname $name] || [llength $mismatch] > 0} {
      fail "$name: library [dict get $library name] with [join $mismatch { and }] unlike the kit's $corner corner"
    }
    set comment [expr {[dict exists $attributes comment] ? [dict get $attributes comment] : ""}]
    puts "liberty: $name, library [dict get $library name], [dict get $attributes nom_voltage] V, [dict get $attributes nom_temperature] C ($corner of the kit), '$comment'"

    # pins with arcs
    set pins [dict get $library pins]
    set timed 0
    set untimed {}
    dict for {pin data} $pins {
      if {[llength [dict get $data arcs]] > 0} {
        incr timed
      } else {
        lappend untimed $pin
      }
    }
    puts "liberty: $name, [dict size $pins] pins, $timed with timing arcs, without: [expr {[llength $untimed] ? [join $untimed { }] : {none}}]"
    if {[dict exists $attributes area]} {
      puts "liberty: $name, area [dict get $attributes area] um2"
    }
    set supplies [dict get $library supplies]
    if {$supplies ne {VSS primary_ground VDD primary_power} && $supplies ne {VDD primary_power VSS primary_ground}} {
      fail "$name: supply pins '$supplies', wanted VDD and VSS as pg_pins"
    } else {
      puts "liberty: $name, supplies VDD and VSS as pg_pins"
    }

    # scan arcs
    set scan_faults 0
    for {set chain 0} {$chain < 9} {incr chain} {
      set clock [expr {$chain < 8 ? "clk" : "hclk"}]
      foreach {pin type} [list scan_in\[$chain\] setup_rising scan_in\[$chain\] hold_rising scan_out\[$chain\] rising_edge] {
        if {[arc_value $library $pin $type $clock $load] eq ""} {
          fail "$name: $pin has no [lindex [split $type _] 0] arc on $clock"
          incr scan_faults
        }
      }
    }
    # the shift model serves the test clock, with scan_en free
    if {$mode eq "shift"} {
      foreach clock {clk hclk} {
        foreach type {setup_rising hold_rising} {
          if {[arc_value $library scan_en $type $clock] eq ""} {
            fail "$name: scan_en has no [lindex [split $type _] 0] arc on $clock"
            incr scan_faults
          }
        }
      }
    }
    if {$scan_faults == 0} {
      puts "liberty: $name, scan_in\[0-8\] with setup and hold arcs, scan_out\[0-8\] with clock-to-output arcs[expr {$mode eq "shift" ? ", scan_en with setup and hold arcs on clk and hclk" : ""}]"
    }
    foreach clock {clk hclk} {
      set low [arc_value $library $clock min_clock_tree_path ""]
      set high [arc_value $library $clock max_clock_tree_path ""]
      if {$low eq "" || $high eq ""} {
        fail "$name: $clock has no clock tree path"
      } else {
        puts [format "liberty: %s, %s clock tree path %.1f to %.1f ps" $name $clock $low $high]
        dict set libraries $mode $corner tree $clock $high
      }
    }
  }
  if {[dict exists $libraries $mode SS tree clk] && [dict exists $libraries $mode FF tree clk]
      && [dict get $libraries $mode FF tree clk] >= [dict get $libraries $mode SS tree clk]} {
    fail "liberty: the $mode FF view's clock tree is not faster than the SS view's"
  }
}

# figures of one port of each interface against the budgets
# setup and hold margins count from the clock edge at the block's pin; the parent column adds the
# mean insertion delay, as for a parent whose registers are clocked that much after the pin
if {[file exists $checks/parent.v]} {
  file delete $checks/parent.v
}
set library [expr {[dict exists $libraries func SS] ? [dict get $libraries func SS] : ""}]
if {$library ne ""} {
  # the parent netlist for the model, its ports named as the block's
  set declarations {}
  set connections {}
  set buses [dict create]
  dict for {pin data} [dict get $library pins] {
    if {[regexp {^(\w+)\[(\d+)\]$} $pin -> bus bit]} {
      dict lappend buses $bus $bit
      dict set buses_direction $bus [dict get $data direction]
    } else {
      lappend declarations "  [dict get $data direction] $pin;"
      lappend connections ".$pin\($pin\)"
    }
  }
  dict for {bus bits} $buses {
    set high [tcl::mathfunc::max {*}$bits]
    set low [tcl::mathfunc::min {*}$bits]
    lappend declarations "  [dict get $buses_direction $bus] \[$high:$low\] $bus;"
    lappend connections ".$bus\($bus\)"
  }
  set ports [concat [lmap pin [dict keys [dict get $library pins]] {regsub {\[\d+\]$} $pin {}}]]
  set handle [open $checks/parent.v w]
  puts $handle "module tmr_parent ([join [lsort -unique $ports] {, }]);"
  puts $handle [join $declarations \n]
  puts $handle "  tmr u_tmr ([join $connections {, }]);"
  puts $handle "endmodule"
  close $handle
}

set slacks [dict create]
foreach mode $modes {
  foreach corner $corners {
    set name [liberty_name $mode $corner].lib
    if {$name ni $present || "tmr_$mode.sdc" ni $present || ![file exists $checks/parent.v]} {
      fail "tmr_$mode.sdc not read with $name, since one of them is missing"
      continue
    }
    lassign [session sta "sdc $mode $corner" {
      {^sdc: read }
      {^slack \S+ (max|min) (-?[\d.]+|none)$}
      {^OpenROAD }
      {^Features included}
      {^This program is licensed}
      {^\[INFO ORD-0030\] Using \d+ thread}
    }] status lines strays
    foreach line $strays {
      fail "tmr_$mode.sdc with $name: $line"
    }
    if {$status} {
      fail "tmr_$mode.sdc with $name: the session failed"
    }
    set read 0
    foreach line $lines {
      if {[regexp {^slack (\S+) (max|min) (\S+)$} $line -> port check value]} {
        dict set slacks $mode $corner $port $check $value
      } elseif {[string match "sdc: read *" $line]} {
        set read 1
      }
    }
    if {$read && !$status && [llength $strays] == 0} {
      puts "sdc: tmr_$mode.sdc reads cleanly with $name, check_setup silent"
    }
  }
}

# the clock and delay of a port's budget, from the SDC view
proc budget {mode direction port check} {
  global budgets
  if {[dict exists $budgets $mode $direction]} {
    dict for {pattern checks} [dict get $budgets $mode $direction] {
      if {[string match $pattern $port] && [dict exists $checks $check]} {
        return [dict get $checks $check]
      }
    }
  }
  return ""
}

foreach mode $modes {
  foreach corner $corners {
    if {![dict exists $libraries $mode $corner]} continue
    set library [dict get $libraries $mode $corner]
    set name [liberty_name $mode $corner].lib
    set estimated [sram_ports $mode $corner]
    puts "figures: $name against tmr_$mode.sdc, in ps; margin at the pin / with the parent's registers one mean insertion later; * rests on the typical-only SRAM view (estimate)"
    foreach {interface side input output} $samples {
      set found {}
      foreach {direction port} [list input $input output $output] {
        foreach check {max min} {
          lappend found {*}[budget $mode $direction $port $check]
        }
      }
      lassign $found clock input_budget - input_minimum output_clock output_budget - output_minimum
      if {[llength $found] != 8 || $clock ne $output_clock
          || ![dict exists $timing $mode $clock period] || ![dict exists $timing $mode $clock setup] || ![dict exists $timing $mode $clock hold]} {
        fail "tmr_$mode.sdc gives no whole budget on one clock for $input and $output"
        continue
      }
      set period [dict get $timing $mode $clock period]
      set setup_margin [dict get $timing $mode $clock setup]
      set hold_margin [dict get $timing $mode $clock hold]
      set latency [expr {[dict exists $insertion $mode $corner $clock] ? [lindex [dict get $insertion $mode $corner $clock] 0] : 0.0}]
      set setup [arc_value $library $input setup_rising $clock]
      set hold [arc_value $library $input hold_rising $clock]
      set output_delay [arc_value $library $output rising_edge $clock $load]
      if {$setup eq "" || $hold eq "" || $output_delay eq ""} {
        fail "$name: $interface ports $input or $output lack an arc on $clock"
        continue
      }
      set setup_pin [expr {$period - $setup_margin - $input_budget - $setup}]
      set hold_pin [expr {$input_minimum - $hold_margin - $hold}]
      set out_pin [expr {$period - $setup_margin - $output_budget - $output_delay}]
      set out_hold_pin [expr {$output_delay - $hold_margin + $output_minimum}]
      set mark_in [expr {$input in $estimated ? "*" : ""}]
      set mark_out [expr {$output in $estimated ? "*" : ""}]
      set tool {}
      foreach port [list $input $output] {
        foreach check {max min} {
          lappend tool [expr {[dict exists $slacks $mode $corner $port $check] ? [dict get $slacks $mode $corner $port $check] : "-"}]
        }
      }
      puts [format "figures: %-8s %-5s %-13s setup %7.1f%s hold %7.1f%s budget %6.1f margin setup %7.1f / %7.1f hold %7.1f / %7.1f (timer %s / %s)" \
        $interface $side $input $setup $mark_in $hold $mark_in $input_budget \
        $setup_pin [expr {$setup_pin - $latency}] $hold_pin [expr {$hold_pin + $latency}] {*}[lrange $tool 0 1]]
      puts [format "figures: %-8s %-5s %-13s clock-to-output %7.1f%s at %.0f fF budget %6.1f margin setup %7.1f / %7.1f hold %7.1f / %7.1f (timer %s / %s)" \
        $interface $side $output $output_delay $mark_out $load $output_budget \
        $out_pin [expr {$out_pin + $latency}] $out_hold_pin [expr {$out_hold_pin - $latency}] {*}[lrange $tool 2 3]]
    }
  }
}

# layout: top cell, layers and the keep-out in the GDS, read with KLayout
if {"tmr.gds" in $present} {
  set python [expr {[info exists ::env(PYTHON_EXE)] ? $::env(PYTHON_EXE) : "python3"}]
  set reader {
import re, sys
import klayout.db as db
path, properties, x1, y1, x2, y2 = sys.argv[1:]
names = {}
text = open(properties).read()
for name, source in re.findall(r"<name>([^<]*)</name>.*?<source>(\d+/\d+)@\d+</source>", text, re.S):
    names[source] = " ".join(name.split()[3:]) if re.match(r"\d+\s+/\s+\d+", name) else name
layout = db.Layout()
layout.read(path)
tops = layout.top_cells()
print("gds: top cells " + " ".join(cell.name for cell in tops))
print("gds: database unit %g um" % layout.dbu)
top = tops[0]
box = top.dbbox()
print("gds: extent %.3f %.3f %.3f %.3f" % (box.left, box.bottom, box.right, box.top))
empty = sorted(cell.name for cell in layout.each_cell() if cell.bbox().empty())
print("gds: cells %d, empty %s" % (layout.cells(), " ".join(empty) if empty else "none"))
keepout = db.DBox(float(x1), float(y1), float(x2), float(y2)).to_itype(layout.dbu)
for index in layout.layer_indexes():
    info = layout.get_info(index)
    key = "%d/%d" % (info.layer, info.datatype)
    count = sum(cell.shapes(index).size() for cell in layout.each_cell())
    if count == 0:
        continue
    inside = 0
    shapes = db.RecursiveShapeIterator(layout, top, index, keepout, True)
    while not shapes.at_end():
        shape = shapes.shape().bbox().transformed(shapes.trans())
        if (shape & keepout).area() > 0:
            inside += 1
        shapes.next()
    print("gds: layer %s %s shapes %d keepout %d" % (key, names.get(key, "unnamed").replace(" ", "_"), count, inside))
}
  set status [catch {
    exec $python -c $reader $views/tmr.gds $platform/KLayout/asap7.lyp {*}$keepout 2>@1
  } output]
  if {$status} {
    fail "tmr.gds: KLayout stopped: [lindex [split $output \n] end]"
  }
  set layers {}
  set markers {}
  set intruders {}
  foreach line [split $output \n] {
    if {$line eq ""} continue
    if {[regexp {^gds: top cells (.*)$} $line -> tops]} {
      if {$tops ne "tmr"} {
        fail "tmr.gds: top cells '$tops', wanted tmr alone"
      }
      puts $line
    } elseif {[regexp {^gds: extent ([-\d.]+) ([-\d.]+) ([-\d.]+) ([-\d.]+)$} $line -> x1 y1 x2 y2]} {
      if {$x1 < -0.0005 || $y1 < -0.0005 || $x2 > [lindex $outline 0] + 0.0005 || $y2 > [lindex $outline 1] + 0.0005} {
        fail "tmr.gds: extent $x1 $y1 $x2 $y2 beyond the outline"
      }
      puts $line
    } elseif {[regexp {^gds: (database unit|cells) } $line]} {
      puts $line
    } elseif {[regexp {^gds: layer (\d+/\d+) (\S+) shapes (\d+) keepout (\d+)$} $line -> key label count inside]} {
      if {$label eq "unnamed"} {
        lappend markers "$key ($count shapes, $inside in the keep-out)"
      } else {
        lappend layers "$key [string map {_drawing {}} $label]"
        if {$inside > 0} {
          lappend intruders "$key $label ($inside)"
        }
      }
    } else {
      fail "tmr.gds: unparsed line from KLayout: $line"
    }
  }
  puts "gds: [llength $layers] layers of the kit's layer table: [join $layers {, }]"
  if {[llength $markers] > 0} {
    puts "gds: layers outside the kit's layer table, taken as markers: [join $markers {, }]"
  }
  if {[llength $layers] == 0} {
    fail "tmr.gds: no layer with shapes"
  }
  if {[llength $intruders] > 0} {
    fail "tmr.gds: shapes in the keep-out on [join $intruders {, }]"
  } elseif {[llength $layers] > 0} {
    puts "gds: keep-out free on every layer of the kit's layer table"
  }
}

# netlist and parasitics: the top module and the SPEF headers
if {"tmr.v" in $present} {
  set handle [open $views/tmr.v]
  set found 0
  while {[gets $handle line] >= 0} {
    if {[regexp {^module tmr\s*\(} $line]} {
      set found 1
      break
    }
  }
  close $handle
  if {!$found} {
    fail "tmr.v has no module tmr"
  } else {
    puts "netlist: tmr.v holds module tmr"
  }
}
foreach corner $corners {
  set name tmr_$corner.spef
  if {$name ni $present} continue
  set handle [open $views/$name]
  set head {}
  for {set i 0} {$i < 20 && [gets $handle line] >= 0} {incr i} {
    lappend head $line
  }
  close $handle
  if {[lsearch -regexp $head {^\*SPEF }] < 0 || [lsearch -regexp $head {^\*DESIGN "?tmr"?$}] < 0} {
    fail "$name has no SPEF header for tmr"
  } else {
    puts "spef: $name, [lindex [lsearch -inline -regexp $head {^\*SPEF }] 0] for design tmr"
  }
}

if {$failures > 0} {
  puts "read_views: FAIL, $failures faults"
  exit 1
}
puts "read_views: PASS"
