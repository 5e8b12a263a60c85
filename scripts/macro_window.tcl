# Register file clock window

set script_tag macro_window
set netlist $::env(WINDOW_NETLIST)
set signoff_dir $::env(WINDOW_SIGNOFF_DIR)
set handoff_dir $::env(WINDOW_HANDOFF_DIR)
set corner $::env(WINDOW_CORNER)
set out_dir $::env(WINDOW_OUT)
set mode func
set figures_file $signoff_dir/report.json
set layout [file rootname [file tail $netlist]]
file mkdir $out_dir
puts "macro_window: $layout in $mode at $corner"
source [file join [file dirname [info script]] signoff_session.tcl]

# Compare the whole design's worst slacks with the sign-off's figures
set failures {}
foreach check [expr {$signoff_dir ne "" ? {setup hold} : {}}] {
  set side [dict get {setup max hold min} $check]
  set worst [lindex [find_timing_paths -path_delay $side -group_path_count 1 -endpoint_path_count 1 -sort_by_slack] 0]
  set figure_key ${check}_slack_${mode}_${corner}_ns
  if {$worst eq "" || ![regexp "\"$figure_key\":\\s*(\[-+0-9.eE\]+)" $figures -> figure_ns]} {
    error "macro_window: no $check path, or $figures_file has no $figure_key"
  }
  set session_ps [get_property $worst slack]
  set signoff_ps [expr {$figure_ns * 1000.0}]
  set compared($check) [list $session_ps $signoff_ps]
  puts [format "macro_window: worst %s slack %.3f ps, sign-off %.3f ps" $check $session_ps $signoff_ps]
  if {abs($session_ps - $signoff_ps) > 1.0} {
    lappend failures [format "%s: the session gives %.3f ps and the sign-off %.3f ps" $check $session_ps $signoff_ps]
  }
}

# Find the register files and their data inputs
set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
if {![llength $macros]} {
  error "macro_window: no instance of $macro_master in $netlist"
}
set inputs [get_pins -of_objects $macros -filter "direction == input && !is_clock"]
puts "macro_window: [llength $macros] register files with [llength $inputs] data inputs"

# Return the hold margin against the writer, which is the slack without the delay of the hold buffers
# Each buffer's share is its own arc, from the arrival at its input to the one at its output. The margin with a
# zero-delay path from the writer's output comes along for comparison.
proc writer_margin {path} {
  set points [get_property $path points]
  set first [lindex $points 0]
  set last [lindex $points end]
  set start_pin [get_property $first pin]
  if {[get_full_name $start_pin] ne [get_full_name [get_property $path startpoint]] ||
      [get_property $start_pin direction] ne "output"} {
    error "macro_window: the hold path to [get_full_name [get_property $path endpoint]] starts at\
      [get_full_name $start_pin], not at a register output"
  }
  set wire [expr {[get_property $last arrival] - [get_property $first arrival]}]
  set buffers {}
  set added 0.0
  set previous ""
  foreach point $points {
    set pin [get_property $point pin]
    set name [get_full_name [get_cells -of_objects $pin]]
    if {[string match hold* $name] && [get_property $pin direction] eq "output"} {
      if {$previous eq "" || [get_full_name [get_cells -of_objects [get_property $previous pin]]] ne $name} {
        error "macro_window: the hold path to [get_full_name [get_property $path endpoint]] leaves $name\
          without entering it"
      }
      set added [expr {$added + [get_property $point arrival] - [get_property $previous arrival]}]
      lappend buffers $name
    }
    set previous $point
  }
  set slack [get_property $path slack]
  return [list [expr {$slack - $added}] $slack [get_full_name [get_cells -of_objects $start_pin]] \
    $buffers [get_property [get_property $path endpoint_clock_pin] lib_pin_name] $added [expr {$slack - $wire}]]
}

# Collect the worst hold paths, four a pin so that both edges count, and the worst setup path of each input
# The timer frees the paths of one search at the next, so each is read out at once.
set hold_margins [dict create]
foreach path [find_timing_paths -path_delay min -to $inputs -group_path_count 1000000 -endpoint_path_count 4] {
  dict lappend hold_margins [get_full_name [get_property $path endpoint]] [writer_margin $path]
}
set setup_slacks [dict create]
foreach path [find_timing_paths -path_delay max -to $inputs -group_path_count 1000000 -endpoint_path_count 1] {
  dict set setup_slacks [get_full_name [get_property $path endpoint]] [list [get_property $path slack] \
    [get_full_name [get_cells -of_objects [get_property $path startpoint]]]]
}
puts "macro_window: hold paths reach [dict size $hold_margins] inputs and setup paths [dict size $setup_slacks]"

set rows [open $out_dir/$corner.tsv w]
puts $rows [join [list layout $layout $corner $netlist] \t]
foreach check [array names compared] {
  puts $rows [join [list signoff $check {*}[lmap value $compared($check) {format %.3f $value}]] \t]
}

foreach macro $macros {
  set macro_name [get_full_name $macro]

  # Read the clock arrivals
  foreach clock_name {wclk rclk} {
    set pin [get_pins -of_objects $macro -filter "lib_pin_name == $clock_name"]
    set early [get_property $pin arrival_min_rise]
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $early] || ![string is double -strict $late]} {
      error "macro_window: no clock arrival at $macro_name/$clock_name"
    }
    puts $rows [join [list clock $macro_name $clock_name [format %.3f $early] [format %.3f $late]] \t]
  }

  # Judge each input against each of its writers
  # Tie cells hold the unused data bits, masks and enables, so those pins have no path and are listed apart.
  set tied 0
  set checked 0
  foreach pin [get_pins -of_objects $macro -filter "direction == input && !is_clock"] {
    set pin_name [get_full_name $pin]
    set lib_name [get_property $pin lib_pin_name]
    if {![dict exists $hold_margins $pin_name]} {
      set drivers [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"]
      set driver_cell [get_cells -quiet -of_objects $drivers]
      if {[llength $drivers] == 1 && ![dict exists $setup_slacks $pin_name] &&
          ![llength [get_pins -quiet -of_objects $driver_cell -filter "direction == input"]]} {
        puts $rows [join [list tied $macro_name $lib_name [get_property $driver_cell ref_name]] \t]
        incr tied
        continue
      }
      lappend failures "$pin_name has no hold path and no tie cell"
      continue
    }
    if {![dict exists $setup_slacks $pin_name]} {
      lappend failures "$pin_name has no setup path"
      continue
    }

    # Search each writer on its own where several reach the pin
    # The worst path to the pin may come from a writer with hold buffers in its way, while another has none.
    set results [dict get $hold_margins $pin_name]
    set writers [lmap start [get_fanin -to $pin -startpoints_only -flat -trace_arcs enabled] {
      if {[get_full_name $start] eq $pin_name} continue
      set start
    }]
    if {[llength $writers] > 1} {
      foreach writer $writers {
        foreach path [find_timing_paths -path_delay min -from $writer -to $pin -group_path_count 4 \
            -endpoint_path_count 4] {
          lappend results [writer_margin $path]
        }
      }
    }
    set least {}
    foreach result $results {
      if {$least eq "" || [lindex $result 0] < [lindex $least 0]} {
        set least $result
      }
    }
    lassign $least margin slack writer buffers clock_pin added zero_delay
    lassign [dict get $setup_slacks $pin_name] setup_slack setup_writer
    set buffer_names [expr {[llength $buffers] ? [join $buffers ,] : "-"}]
    puts $rows [join [list input $macro_name $lib_name $clock_pin $writer [llength $writers] [format %.3f $slack] \
      [format %.3f $margin] [llength $buffers] $buffer_names [format %.3f $setup_slack] $setup_writer \
      [format %.3f $added] [format %.3f $zero_delay]] \t]
    incr checked
  }

  # Time the read from rclk to the registers behind the macro
  set rclk [get_pins -of_objects $macro -filter "lib_pin_name == rclk"]
  set read [lindex [find_timing_paths -path_delay max -from $rclk -group_path_count 1 -endpoint_path_count 1] 0]
  if {$read eq ""} {
    lappend failures "no read path from $macro_name/rclk"
  } else {
    puts $rows [join [list read $macro_name [format %.3f [get_property $read slack]] \
      [get_full_name [get_property $read endpoint]]] \t]
  }
  puts "macro_window: $macro_name: $checked inputs timed, $tied tied"
}
puts $rows [join [list end [llength $macros] [llength $inputs]] \t]
close $rows

# Fail on any miss
foreach failure $failures {
  puts "macro_window: FAIL $failure"
}
if {[llength $failures]} {
  error "macro_window: $layout at $corner failed [llength $failures] checks"
}
puts "macro_window: $layout at $corner done, rows in $out_dir/$corner.tsv"
