# Timing by path class

set netlist $::env(TIMING_NETLIST)
set signoff_dir $::env(TIMING_SIGNOFF_DIR)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out_dir $::env(TIMING_OUT)
set layout [file rootname [file tail $netlist]]
file mkdir $out_dir
puts "timing: $layout in $mode at $corner"

# Read the layout as its sign-off run did
set script_tag timing
set handoff_dir ""
set figures_file $signoff_dir/report.json
if {[info exists ::env(TIMING_FIGURES)]} {
  set figures_file $::env(TIMING_FIGURES)
}
source [file join [file dirname [info script]] signoff_session.tcl]

# Group the registers by clock
set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
set macro_names {}
foreach macro $macros {
  dict set macro_names [get_full_name $macro] 1
}
proc flops_only {pins} {
  global macro_names
  set kept {}
  foreach pin $pins {
    if {![dict exists $macro_names [get_full_name [get_cells -of_objects $pin]]]} {
      lappend kept $pin
    }
  }
  return $kept
}
set gates [get_cells -hierarchical -filter "is_clock_gate"]
foreach clock_name {clk hclk} {
  set starts($clock_name) [flops_only [all_registers -clock $clock_name -clock_pins]]
  set ends($clock_name) [flops_only [all_registers -clock $clock_name -data_pins]]
  set gated 0
  foreach gate $gates {
    set clock_pin [get_pins -of_objects $gate -filter "direction == input && is_clock"]
    if {$clock_name in [lmap clock [get_property $clock_pin clocks] {get_name $clock}]} {
      lappend ends($clock_name) {*}[get_pins -of_objects $gate -filter "direction == input && !is_clock"]
      incr gated
    }
  }
  puts "timing: $clock_name clocks [llength $starts($clock_name)] flops and $gated clock gates"
}

# Group the register file pins
set macro_starts [get_pins -of_objects $macros -filter "is_register_clock"]
set macro_ends [get_pins -of_objects $macros -filter "direction == input && !is_clock"]
puts "timing: [llength $macros] register files, [llength $macro_starts] read clocks, [llength $macro_ends] inputs"

# Group the ports
# rst_n is a crossing with its own bound, so it is a class of its own and not a data input.
set reset_port [get_ports rst_n]
set data_inputs [lmap port [all_inputs -no_clocks] {
  if {[get_full_name $port] eq [get_full_name $reset_port]} continue
  set port
}]
set register_ends [concat $ends(clk) $ends(hclk) $macro_ends]
set register_starts [concat $starts(clk) $starts(hclk) $macro_starts]

# Path classes: name, label, path options
set classes [list \
  input "input port to register" [list -from $data_inputs -to $register_ends] \
  clk "register to register (clk)" [list -from $starts(clk) -to $ends(clk)] \
  bank_read "register file read to register" [list -from $macro_starts -to $ends(clk)] \
  macro_input "register to register file input" [list -from $starts(clk) -to $macro_ends] \
  output "register to output port" [list -from $register_starts -to [all_outputs]] \
  hclk "register to register (hclk)" [list -from $starts(hclk) -to $ends(hclk)] \
  clk_to_hclk "clk to hclk, max delay" [list -from [get_clocks clk] -to [get_clocks hclk]] \
  hclk_to_clk "hclk to clk, max delay" [list -from [get_clocks hclk] -to [get_clocks clk]] \
  reset "rst_n, max delay" [list -from $reset_port]]

# Classes that must come out empty, with the reason
# The constraints cut hold on the crossings and on rst_n, so their hold checks are gone in both modes. The
# setup rows of the same classes must still find paths.
set cut_for_hold {clk_to_hclk hclk_to_clk reset}
set expected_empty [dict create]
foreach name $cut_for_hold {
  dict set expected_empty func,min,$name "hold cut by set_false_path -hold"
  dict set expected_empty shift,min,$name "hold cut by set_false_path -hold"
}

# Find the worst path of a class, or tell why there is none
proc worst_path {side options} {
  set found [find_timing_paths -path_delay $side {*}$options -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {[llength $found]} {
    return [list constrained [lindex $found 0]]
  }
  set unconstrained [find_timing_paths -path_delay $side {*}$options -unconstrained -group_path_count 1 \
    -endpoint_path_count 1]
  if {[llength $unconstrained]} {
    return [list unconstrained {}]
  }
  return [list empty {}]
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return "-"
  }
  return [get_name $clock]
}

# Report each class
set results [open $out_dir/${mode}_$corner.tsv w]
puts $results [join {layout mode corner check class label slack_ps startpoint endpoint launch capture status} \t]
set failures {}
set worst_of_classes [dict create]
set tightest {}
foreach side {max min} {
  set check [dict get {max setup min hold} $side]
  foreach {name label options} $classes {
    lassign [worst_path $side $options] status path
    set key $mode,$side,$name
    if {$status eq "constrained"} {
      set slack [get_property $path slack]
      set row [list [format %.3f $slack] [get_full_name [get_property $path startpoint]] \
        [get_full_name [get_property $path endpoint]] [clock_name [get_property $path startpoint_clock]] \
        [clock_name [get_property $path endpoint_clock]] met]
      if {$slack < 0} {
        lset row end violated
      }
      if {![dict exists $worst_of_classes $check] || $slack < [dict get $worst_of_classes $check]} {
        dict set worst_of_classes $check $slack
      }
      if {$side eq "max"} {
        lappend tightest [list $slack $name [get_property $path startpoint] [get_property $path endpoint]]
      }
      if {[dict exists $expected_empty $key]} {
        lappend failures "$check $name has paths, but [dict get $expected_empty $key]"
      }
    } elseif {[dict exists $expected_empty $key]} {
      set row [list - - - - - "none, [dict get $expected_empty $key]"]
    } else {
      set row [list - - - - - $status]
      lappend failures "$check $name came out $status"
    }
    puts $results [join [concat [list $layout $mode $corner $check $name $label] $row] \t]
    puts "timing: $check $name: [lindex $row 0] ps, [lindex $row end]"
  }
}

# Compare the worst over the classes with the sign-off's figure
# A path outside every class, or a different reading of the layout, shows here as a difference.
foreach check {setup hold} {
  set side [dict get {setup max hold min} $check]
  set worst_all [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  set design_worst -
  if {$worst_all ne ""} {
    set design_worst [format %.3f [get_property $worst_all slack]]
  }
  set figure_key ${check}_slack_${mode}_${corner}_ns
  if {![regexp "\"$figure_key\":\\s*(\[-+0-9.eE\]+)" $figures -> figure_ns]} {
    lappend failures "$figures_file has no $figure_key"
    continue
  }
  set signoff_ps [expr {$figure_ns * 1000.0}]
  if {![dict exists $worst_of_classes $check]} {
    lappend failures "no class has a $check path"
    continue
  }
  set class_ps [dict get $worst_of_classes $check]
  set difference [expr {$class_ps - $signoff_ps}]
  puts $results [join [list $layout $mode $corner $check worst "worst of the classes" [format %.3f $class_ps] \
    - - - - "sign-off [format %.3f $signoff_ps], design $design_worst"] \t]
  puts [format "timing: %s worst of the classes %.3f ps, sign-off %.3f ps, whole design %s ps" \
    $check $class_ps $signoff_ps $design_worst]
  if {abs($difference) > 1.0} {
    lappend failures [format "%s: the classes give %.3f ps and the sign-off %.3f ps" $check $class_ps $signoff_ps]
  }
}
close $results

# Write the worst paths of the two tightest setup classes in full
if {$mode eq "func" && $corner eq "SS"} {
  set report $out_dir/worst_paths.rpt
  set file [open $report w]
  foreach entry [lrange [lsort -real -index 0 $tightest] 0 1] {
    lassign $entry slack name startpoint endpoint
    utl::redirectStringBegin
    report_checks -path_delay max -from $startpoint -to $endpoint -group_path_count 1 -endpoint_path_count 1 \
      -format full_clock_expanded -fields {slew cap fanout} -digits 1
    set text [utl::redirectStringEnd]
    if {![regexp {slack \((MET|VIOLATED)\)} $text]} {
      lappend failures "no full path for the class $name"
    }
    puts $file "Class $name, worst setup slack [format %.1f $slack] ps\n$text"
  }
  close $file
  puts "timing: wrote $report"
}

# Trace the hold buffers to the endpoints that they serve, at FF where hold is tightest
if {$mode eq "func" && $corner eq "FF"} {
  set buffers [get_cells hold*]

  # Find the port registers: D fed from an input port, or driving an output port
  set port_registers {}
  foreach pin [get_fanout -from [all_inputs -no_clocks] -endpoints_only -flat -trace_arcs enabled] {
    if {![get_property $pin is_port] && [get_property $pin lib_pin_name] eq "D"} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  foreach pin [get_fanin -to [all_outputs] -startpoints_only -flat -trace_arcs enabled] {
    if {![get_property $pin is_port]} {
      dict set port_registers [get_full_name [get_cells -of_objects $pin]] 1
    }
  }
  puts "timing: [dict size $port_registers] port registers"

  # Find the scan inputs: SI pins of flip-flops whose cell also has SE
  set scan_inputs {}
  set scan_masters {}
  foreach pin [concat $ends(clk) $ends(hclk)] {
    if {[get_property $pin lib_pin_name] ne "SI"} {
      continue
    }
    set flop [get_cells -of_objects $pin]
    set master [get_property $flop ref_name]
    if {![dict exists $scan_masters $master]} {
      dict set scan_masters $master [llength [get_pins -quiet [get_full_name $flop]/SE]]
    }
    if {[dict get $scan_masters $master]} {
      dict set scan_inputs [get_full_name $pin] 1
    }
  }
  if {[dict size $scan_inputs] == 0} {
    lappend failures "no scan input found on the flip-flops"
  }
  puts "timing: [dict size $scan_inputs] scan inputs on [llength [dict filter $scan_masters value 1]] scan flip-flop cells"

  proc endpoint_class {pin} {
    global macro_names port_registers scan_inputs
    if {[get_property $pin is_port]} {
      return port
    }
    set instance [get_full_name [get_cells -of_objects $pin]]
    if {[dict exists $macro_names $instance]} {
      return macro
    }
    if {[dict exists $scan_inputs [get_full_name $pin]]} {
      return scan
    }
    if {[dict exists $port_registers $instance]} {
      return port
    }
    return other
  }

  # Walk each buffer forward, through further hold buffers and logic, to its endpoints
  set buffer_classes {macro scan port other}
  set per_class [dict create]
  set mixed [dict create]
  foreach kind $buffer_classes {
    dict set per_class $kind 0
    dict set mixed $kind 0
  }
  set scan_on_port_registers 0
  set endpoint_classes [dict create]
  set sinks [open $out_dir/hold_buffers.tsv w]
  puts $sinks [join {buffer class endpoint_classes endpoints} \t]
  foreach buffer $buffers {
    set through [get_pins -of_objects $buffer -filter "direction == output"]
    set reached {}
    foreach end [get_fanout -from $through -endpoints_only -flat -trace_arcs enabled] {
      dict set reached [get_full_name $end] [endpoint_class $end]
    }
    set kinds [lsort -unique [dict values $reached]]
    if {[llength $kinds] == 0} {
      lappend failures "hold buffer [get_full_name $buffer] reaches no endpoint"
      continue
    }

    # Rank the classes: any register file input, then scan inputs alone, then any port
    # A buffer that also reaches registers behind logic still serves the register file, whose hold need is the
    # short one. A buffer on a port register's scan input alone counts as scan, because the chain order sets it.
    if {"macro" in $kinds} {
      set kind macro
    } elseif {$kinds eq "scan"} {
      set kind scan
    } elseif {"port" in $kinds} {
      set kind port
    } else {
      set kind other
    }
    dict incr per_class $kind
    if {[llength $kinds] > 1} {
      dict incr mixed $kind
    }
    if {$kind eq "scan"} {
      foreach end [dict keys $reached] {
        if {[dict exists $port_registers [get_full_name [get_cells -of_objects [get_pins $end]]]]} {
          incr scan_on_port_registers
          break
        }
      }
    }
    dict for {end end_kind} $reached {
      dict set endpoint_classes $end $end_kind
    }
    puts $sinks [join [list [get_full_name $buffer] $kind $kinds [join [dict keys $reached] " "]] \t]
  }
  close $sinks

  set counts [open $out_dir/hold_buffer_classes.tsv w]
  puts $counts [join {layout class buffers mixed endpoints} \t]
  set total 0
  foreach kind $buffer_classes {
    set served [llength [lmap {end end_kind} $endpoint_classes { if {$end_kind ne $kind} continue; set end }]]
    puts $counts [join [list $layout $kind [dict get $per_class $kind] [dict get $mixed $kind] $served] \t]
    puts "timing: [dict get $per_class $kind] hold buffers serve $kind endpoints\
      ([dict get $mixed $kind] of them also reach another class, $served endpoints reached)"
    incr total [dict get $per_class $kind]
  }
  close $counts
  puts "timing: $scan_on_port_registers of the scan buffers feed a port register's scan input"
  if {$total != [llength $buffers] || $total == 0} {
    lappend failures "$total of [llength $buffers] hold buffers classified"
  }
}

# Fail on any miss
foreach failure $failures {
  puts "timing: FAIL $failure"
}
if {[llength $failures]} {
  error "timing: $layout in $mode at $corner failed [llength $failures] checks"
}
puts "timing: $layout in $mode at $corner passed, results in $out_dir/${mode}_$corner.tsv"
