# Timing by path class

source [file join [file dirname [info script]] .. flow kit.tcl]

set netlist $::env(TIMING_NETLIST)
set signoff_dir $::env(TIMING_SIGNOFF_DIR)
set mode $::env(TIMING_MODE)
set corner $::env(TIMING_CORNER)
set out_dir $::env(TIMING_OUT)
set layout [file rootname [file tail $netlist]]
file mkdir $out_dir
puts "timing: $layout in $mode at $corner"

# Stop when the sign-off run judged another layout than the DEF beside the netlist
set figures_file $signoff_dir/report.json
if {[info exists ::env(TIMING_FIGURES)]} {
  set figures_file $::env(TIMING_FIGURES)
}
set figures [read [open $figures_file]]
set def [file rootname $netlist].def
if {![regexp "\"\[^\"\]*/[file tail $def]\":\\s*\"(\[0-9a-f\]{64})\"" $figures -> judged]} {
  error "timing: $figures_file names no [file tail $def]"
}
if {[lindex [exec sha256sum $def] 0] ne $judged} {
  error "timing: the sign-off run in $signoff_dir judged another $def"
}

# Take the updated kit's technology LEF and SLVT Liberty for the ECO layout
# The kit update changes no timing table in Liberty, it only marks the banned cells dont_use.
if {[info exists ::env(ECO_KIT_DIR)]} {
  set tech_lef $::env(ECO_KIT_DIR)/[file tail $tech_lef]
}

# Read the kit's views, with the timing views of this corner only
if {$corner ni [dict values $corner_codes]} {
  error "timing: corner $corner is none of [dict values $corner_codes]"
}
suppress_message STA 1212
# clk and hclk are asynchronous, so every search that meets both warns that they share no period.
suppress_message STA 1010
read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef

# Take each Liberty file as the sign-off prepared it, where its run holds a copy
# The sign-off drops the condition on the clock gates' clock arc. With the kit's own file the timer cuts every
# gated clock in shift mode, where test_mode opens the gates, and the register file classes come out empty.
set prepared 0
foreach vt $vt_names {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    if {$vt eq "SLVT" && [info exists ::env(ECO_KIT_DIR)]} {
      set liberty $::env(ECO_KIT_DIR)/lib/[file tail $liberty]
    }
    set copy $signoff_dir/liberty[file normalize $liberty]
    if {[file exists $copy]} {
      set liberty $copy
      incr prepared
    }
    read_liberty $liberty
  }
}
read_liberty $macro_lib
if {$prepared != [llength $vt_names]} {
  error "timing: the sign-off run holds $prepared prepared Liberty files, one for each threshold voltage expected"
}
read_verilog $netlist
link_design $top

# Read the sign-off's parasitics, then the mode's constraints on the propagated tree
# The port budgets ask for clock arrivals, so the parasitics come first. The loads that the constraints set
# afterwards reach the timer only when the parasitics are read again, as the sign-off does.
set spef $signoff_dir/parasitics/$corner.spef
if {![file exists $spef]} {
  error "timing: no parasitics at $spef"
}
read_spef $spef
set ::clock_tree_built 1
read_constraints constraints/$mode.sdc
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1
read_spef $spef

# Stop on a loaded net that the parasitics miss
# Unread input ports, unused register file outputs and unused carry outputs drive no wire, so they are passed over.
utl::redirectStringBegin
report_parasitic_annotation -report_unannotated
set text [utl::redirectStringEnd]
if {![regexp {Found (\d+) unannotated drivers} $text -> unannotated] ||
    ![regexp {Found (\d+) partially unannotated drivers} $text -> partial]} {
  error "timing: cannot read the parasitic annotation report"
}
set listed 0
set missed {}
foreach line [split $text "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match Found* $name] || [string match {\[*} $name]} {
    continue
  }
  incr listed
  set driver [get_pins -quiet $name]
  if {[llength $driver] == 1} {
    set net [get_nets -quiet -of_objects $driver]
    set loaded [expr {[llength $net] && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]}]
  } elseif {[llength [set driver [get_ports -quiet $name]]] == 1} {
    set loaded [expr {[llength [get_fanout -from $driver -pin_levels 1]] > 1}]
  } else {
    set loaded 1
  }
  if {$loaded} {
    lappend missed $name
  }
}
if {$listed != $unannotated + $partial} {
  error "timing: the annotation report lists $listed drivers but counts [expr {$unannotated + $partial}]"
}
if {[llength $missed]} {
  error "timing: [llength $missed] loaded drivers lack parasitics, such as [lindex $missed 0]"
}
puts "timing: every loaded net is annotated from $spef ($listed drivers without a wire)"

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
