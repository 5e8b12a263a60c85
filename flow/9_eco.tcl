# Kit update ECO on the frozen layout

source [file join [file dirname [info script]] kit.tcl]
set frozen_dir $::env(FLOW_DIR)
set out_dir $::env(ECO_DIR)
set kit_dir $::env(ECO_KIT_DIR)
set eco_top ${top}_eco

# Take the updated kit's technology LEF, wire RC and extraction rules, and ban the cells that it bans
source [file join [file dirname [info script]] updated_kit.tcl]
puts "flow: [llength $banned] cells banned by the kit update"

set ::clock_tree_built 1
load_stage $frozen_dir/final/$top.odb
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# Note each cell's master and place, and each net's pins
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}
proc snapshot {} {
  set cells {}
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] [net_pins $net]
    }
  }
  return [list $cells $nets]
}
proc base_name {master} {
  return [regsub {_(L|R|SL)$} $master ""]
}

# Legalize the cells that a round added or resized
# Cells of their earlier master width and place are locked, so that nothing else moves.
proc legalize_changed {before} {
  global max_displacement
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
      continue
    }
    lassign [dict get $before $name] master location
    if {[$inst getLocation] eq $location && [[$inst getMaster] getWidth] == [[[ord::get_db] findMaster $master] getWidth]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "flow: [llength $locked] cells locked for legalization"
  detailed_placement -max_displacement $max_displacement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Take the wires off every net whose pins changed or moved in a round, and route again
# A threshold voltage swap keeps the pins, so it keeps the wires too.
proc reroute_changed {before_cells before_nets} {
  global signal_layers out_dir eco_top
  set block [ord::get_db_block]
  set moved {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $before_cells $name]} {
      dict set moved $name 1
      continue
    }
    lassign [dict get $before_cells $name] master location orient
    if {[base_name [[$inst getMaster] getName]] ne [base_name $master] || [$inst getLocation] ne $location ||
        [$inst getOrient] ne $orient} {
      dict set moved $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set pins [net_pins $net]
    set dirty [expr {![dict exists $before_nets $name] || [dict get $before_nets $name] ne $pins}]
    foreach pin $pins {
      if {$dirty} {
        break
      }
      set dirty [dict exists $moved [string range $pin 0 [expr {[string last / $pin] - 1}]]]
    }
    if {$dirty && [$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr rerouted
    }
  }
  puts "flow: wires taken off $rerouted nets"
  global_route -end_incremental
  lassign [split $signal_layers -] bottom_layer top_layer
  detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
    -output_drc $out_dir/final/$eco_top.drc.rpt
  global_connect
  check_wiring
}

# Report the slack on extracted wires
proc report_extracted {label} {
  global rcx_rules
  extract_parasitics -for_timing -ext_model_file $rcx_rules
  puts "flow: $label"
  report_worst_slack -max -digits 1
  report_tns -max -digits 1
  report_worst_slack -min -digits 1
}

# Rebuild the carry of the full adders on the worst paths
# The full adder has one drive only, so every FAx1 of a ripple chain went from SLVT to LVT, and the 24-bit
# chains of the loop filter's integrator and of the NCO accumulator, each closing in one cycle, end beyond
# what sizing can win back. There the carry-out is taken over by an AOI21, the inverted majority that the
# CON pin gives. The latest of the three inputs goes straight into the AOI21, and the other two through an
# AND2 and an OR2. The adder keeps its sum.
set carry_cells {generate AND2x2_ASAP7_75t_L propagate OR2x2_ASAP7_75t_L carry AOI21x1_ASAP7_75t_SL}
set rebuilt 0
proc rebuild_carries {limit} {
  global carry_cells rebuilt
  set block [ord::get_db_block]
  set before $rebuilt
  foreach cell [get_cells -filter "ref_name =~ FAx1_ASAP7_75t_*"] {
    set name [get_name $cell]
    if {[get_property [get_pins $name/CON] slack_max] >= $limit} {
      continue
    }
    set adder [$block findInst $name]
    set carry_out [[$adder findITerm CON] getNet]
    if {$carry_out eq "NULL"} {
      continue
    }
    set inputs [lsort -real -index 1 [lmap pin {A B CI} {
      list [[$adder findITerm $pin] getNet] [get_property [get_pins $name/$pin] slack_max]
    }]]
    lassign [lmap input $inputs {lindex $input 0}] late early_1 early_2

    lassign [$adder getLocation] x y
    set parts {}
    dict for {role master} $carry_cells {
      set part [odb::dbInst_create $block [[ord::get_db] findMaster $master] eco_${role}_$rebuilt]
      $part setLocation $x $y
      $part setPlacementStatus PLACED
      dict set parts $role $part
    }
    foreach role {generate propagate} {
      set net [odb::dbNet_create $block eco_${role}_net_$rebuilt]
      [[dict get $parts $role] findITerm A] connect $early_1
      [[dict get $parts $role] findITerm B] connect $early_2
      [[dict get $parts $role] findITerm Y] connect $net
    }
    set carry [dict get $parts carry]
    [$carry findITerm A1] connect [[[dict get $parts propagate] findITerm Y] getNet]
    [$carry findITerm A2] connect $late
    [$carry findITerm B] connect [[[dict get $parts generate] findITerm Y] getNet]
    [$adder findITerm CON] disconnect
    [$carry findITerm Y] connect $carry_out
    incr rebuilt
  }
  puts "flow: carry rebuilt beside [expr {$rebuilt - $before}] full adders"
}

lassign [snapshot] start_cells start_nets
file mkdir $out_dir/final

# Count the banned instances of a database
proc banned_instances {} {
  global banned
  set count 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] in $banned} {
      incr count
    }
  }
  return $count
}
set banned_before [banned_instances]
puts "flow: $banned_before banned instances in the frozen layout"

# Count the register file and scan inputs that the hold repair will take
# These are the clock tree's own margins on the updated kit, before the ECO adds any buffer.
proc count_hold_short {label} {
  global hold_margin macro_master
  set macro_inputs [get_pins -of_objects [get_cells -filter "ref_name == $macro_master"] -filter "direction == input && !is_clock"]
  set scan_inputs {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[$inst findITerm SI] ne "NULL"} {
      lappend scan_inputs [get_pins [$inst getName]/SI]
    }
  }
  foreach {class pins} [list "register file inputs" $macro_inputs "scan inputs" $scan_inputs] {
    set short 0
    set failing 0
    set worst 1e9
    foreach pin $pins {
      set slack [get_property $pin slack_min]
      if {$slack < $hold_margin} {
        incr short
      }
      if {$slack < 0} {
        incr failing
      }
      set worst [expr {min($worst, $slack)}]
    }
    puts [format "flow: %s, %s: %d of %d below the hold margin of %s ps, %d below zero, worst %.1f ps" $label \
      $class $short [llength $pins] $hold_margin $failing $worst]
  }
}
# Time the frozen layout on the updated kit
remove_fillers
report_extracted "frozen layout on the updated kit"
count_hold_short "frozen layout on the updated kit"

# Swap each banned cell for the same cell in LVT, or else RVT
# Every banned cell has an LVT twin of the same footprint and pins, so the wires stay as routed.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {$name ni $banned} {
    continue
  }
  set twin NULL
  foreach vt {L R} {
    set twin [[ord::get_db] findMaster [regsub {_SL$} $name _$vt]]
    if {$twin ne "NULL" && [$twin getWidth] == [$master getWidth] && [$twin getHeight] == [$master getHeight]} {
      break
    }
    set twin NULL
  }
  if {$twin eq "NULL"} {
    error "flow: $name has no twin of another threshold voltage"
  }
  $inst swapMaster $twin
  incr swapped
}
puts "flow: $swapped banned cells swapped to LVT"

report_extracted "after the swap"

count_hold_short "after the swap"

# Repair on the global routes of the updated wires
# Setup repair aims 5 ps past zero, which the routes of the changed nets may take back.
set eco_setup_margin 5
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -skip_buffer_removal

# Rebuild the worst carries and repair again
rebuild_carries -20
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -skip_buffer_removal
count_hold_short "before the first hold repair"
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
legalize_changed $start_cells
reroute_changed $start_cells $start_nets
report_extracted "after the first round"

# Repair again on the extracted wires of the first round
lassign [snapshot] round_cells round_nets
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
rebuild_carries 0
repair_timing -setup -setup_margin $eco_setup_margin -max_utilization $max_utilization -skip_buffer_removal
count_hold_short "before the second hold repair"
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
legalize_changed $round_cells
reroute_changed $round_cells $round_nets
if {[set left [banned_instances]]} {
  error "flow: repair left $left banned instances"
}

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Write the database, DEF and netlist before extraction
save_stage final/$eco_top
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out_dir/final/$eco_top.v

# Count the changes over the frozen cells
# Logic cells are those of class CORE, ties included; taps and fill are left out.
proc is_logic {master} {
  return [expr {[$master getType] in {CORE CORE_TIEHIGH CORE_TIELOW}}]
}
set changes {added 0 removed 0 resized 0 swapped 0 moved 0}
set now {}
foreach inst [$block getInsts] {
  if {![is_logic [$inst getMaster]]} {
    continue
  }
  set name [$inst getName]
  set master [[$inst getMaster] getName]
  dict set now $name 1
  if {![dict exists $start_cells $name]} {
    dict incr changes added
    continue
  }
  lassign [dict get $start_cells $name] was location
  if {$master ne $was} {
    dict incr changes [expr {[base_name $master] eq [base_name $was] ? "swapped" : "resized"}]
  }
  if {[$inst getLocation] ne $location} {
    dict incr changes moved
  }
}
set frozen_cells 0
dict for {name record} $start_cells {
  if {[is_logic [[ord::get_db] findMaster [lindex $record 0]]]} {
    incr frozen_cells
    if {![dict exists $now $name]} {
      dict incr changes removed
    }
  }
}
set changed [expr {[dict get $changes added] + [dict get $changes removed] + [dict get $changes resized] +
                   [dict get $changes swapped]}]
set report [open $out_dir/final/$eco_top.eco.rpt w]
puts $report "banned instances before  $banned_before"
puts $report "banned instances after   [banned_instances]"
puts $report "frozen cells             $frozen_cells"
puts $report "cells now                [dict size $now]"
foreach key {added removed resized swapped moved} {
  puts $report [format "cells %-18s %d" $key [dict get $changes $key]]
}
puts $report [format "changed share            %.2f %%" [expr {100.0 * $changed / $frozen_cells}]]
close $report
puts "flow: [read [open $out_dir/final/$eco_top.eco.rpt]]"

# Time the routed ECO on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage final/$eco_top
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out_dir/final/$eco_top.electrical.rpt
report_clock_latency -digits 1
