# Clock tree, register file branch, scan order and timing repair

source [file join [file dirname [info script]] kit.tcl]
set out_dir $::env(FLOW_DIR)
load_stage $out_dir/5_detail.odb
set block [ord::get_db_block]

# Find the cell or port at the head of a clock net, through buffers and inverters
# Returns the name and the count of inverters passed.
proc tree_source {net} {
  set inverters 0
  while {1} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      foreach bterm [$net getBTerms] {
        return [list [$bterm getName] $inverters]
      }
      return [list "" $inverters]
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
      incr inverters
    } else {
      return [list [$cell getName] $inverters]
    }
  }
}

# Take the register files' clock pins off their nets
# The tree builder would give the macros a tree of their own, balanced against nothing, so their branch is
# built by hand once the register tree stands.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  foreach pin {wclk rclk} {
    set iterm [$inst findITerm $pin]
    dict set macro_clocks $inst $pin [lindex [tree_source [$iterm getNet]] 0]
    $iterm disconnect
  }
}
puts "flow: [dict size $macro_clocks] macros taken off the clock nets"

# Hold the scan enable tree
# scan_en is a constant under case analysis, so repair would see its buffers as spare.
set scan_tree {}
set nets [list [[$block findBTerm scan_en] getNet]]
while {[llength $nets]} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    set cell [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[$cell getMaster] getName]]} {
      lappend scan_tree $cell
      lappend nets [[$cell findITerm Y] getNet]
    }
  }
}
foreach cell $scan_tree {
  $cell setDoNotTouch 1
}
puts "flow: scan_en drives [llength $scan_tree] buffers"

# Build the trees of clk and hclk
set_wire_rc -clock -layer $clock_wire_layer
clock_tree_synthesis -buf_list $clock_buffers -max_skew $clock_max_skew -max_slew $clock_max_slew

# Size up the gate in front of the register files
# Besides the register tree's root buffer it drives one trunk buffer for each register file. The tree is
# built first, so that the tree builder balances the registers as before.
set gate_name [lsort -unique [lmap {inst pins} $macro_clocks {lsort -unique [dict values $pins]}]]
if {[llength $gate_name] != 1} {
  error "flow: the register files hang on more than one clock source: $gate_name"
}
set gate [$block findInst $gate_name]
if {$gate eq "NULL" || [$gate findITerm GCLK] eq "NULL"} {
  error "flow: the register files' clock source $gate_name is no clock gate"
}
$gate swapMaster [[ord::get_db] findMaster $macro_gate_master]
puts "flow: $gate_name sized to $macro_gate_master"

# Time the built tree
# Port budgets now count from the mean arrival at the registers, which needs the tree.
set ::clock_tree_built 1
read_constraints $main_sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Hang the register files on branches of their own from the gate
# Neighbours in a row share a trunk buffer beside the gate, which drives the wires to a leaf buffer at each
# macro's clock pins. The branch skips the three levels of the register tree below its root buffer, so the
# macros are clocked ahead of the registers that write them.
set gate_net [[$gate findITerm GCLK] getNet]
lassign [$gate getLocation] gate_x gate_y
set trunk_master [[ord::get_db] findMaster $macro_trunk_buffer]
set leaf_master [[ord::get_db] findMaster $macro_clock_buffer]
set rows {}
set leaves 0
set trunk_row ""
dict for {inst pins} $macro_clocks {
  lassign [[$inst findITerm rclk] getAvgXY] found x y
  dict lappend rows $y [list $x $inst]
}
set index 0
set trunks 0
foreach y [lsort -integer [dict keys $rows]] {
  set row [lsort -integer -index 0 [dict get $rows $y]]
  foreach item $row {
    lassign $item x inst
    if {$index % $macros_per_trunk == 0 || $y != $trunk_row} {
      set trunk [odb::dbInst_create $block $trunk_master macro_clock_trunk_$trunks]
      set trunk_net [odb::dbNet_create $block macro_trunk_clock_$trunks]
      $trunk_net setSigType CLOCK
      [$trunk findITerm A] connect $gate_net
      [$trunk findITerm Y] connect $trunk_net
      $trunk setLocation [expr {$gate_x + [[$gate getMaster] getWidth]}] $gate_y
      $trunk setPlacementStatus PLACED
      set trunk_row $y
      set index 0
      incr trunks
    }
    incr index

    set buffer [odb::dbInst_create $block $leaf_master macro_clock_buffer_[incr leaves]]
    set net [odb::dbNet_create $block macro_clock_$leaves]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $trunk_net
    [$buffer findITerm Y] connect $net
    foreach pin [dict keys [dict get $macro_clocks $inst]] {
      [$inst findITerm $pin] connect $net
    }
    $buffer setLocation [expr {[[$inst getBBox] xMin] - [$leaf_master getWidth]}] [expr {round($y)}]
    $buffer setPlacementStatus PLACED
  }
}
estimate_parasitics -placement
puts "flow: $leaves register files hung on $gate_name through $trunks trunk buffers"

# Balance the other branches of clk against the registers behind the gate
# The gate drives the trunk buffers besides its register tree, so those registers come later than the rest
# of clk. A grade that asks for it puts one buffer in front of the rest of the tree, of the size that brings
# the two means at FF closest.
if {[info exists balance_gated_branch] && $balance_gated_branch} {
  set port_net [[$block findBTerm clk] getNet]
  set others [lsearch -all -inline -not -exact [lmap iterm [$port_net getITerms] {
    if {![$iterm isInputSignal]} continue
    set iterm
  }] [$gate findITerm CLK]]
  if {[llength $others] != 1} {
    error "flow: clk feeds [llength $others] pins besides $gate_name, where one tree root is expected"
  }
  set root_pin [lindex $others 0]
  set balance [odb::dbInst_create $block [[ord::get_db] findMaster [lindex $clock_buffers 0]] clk_balance_buffer]
  set balance_net [odb::dbNet_create $block clk_balance]
  $balance_net setSigType CLOCK
  [$balance findITerm A] connect $port_net
  [$balance findITerm Y] connect $balance_net
  $root_pin disconnect
  $root_pin connect $balance_net
  lassign [[$root_pin getInst] getLocation] root_x root_y
  $balance setLocation [expr {$root_x - [[$balance getMaster] getWidth]}] $root_y
  $balance setPlacementStatus PLACED
  set best ""
  foreach master $clock_buffers {
    $balance swapMaster [[ord::get_db] findMaster $master]
    estimate_parasitics -placement
    set arrivals [branch_arrivals clk]
    set gated [mean [dict get $arrivals $gate_name]]
    set rest {}
    dict for {branch values} $arrivals {
      if {$branch ne $gate_name} {
        lappend rest {*}$values
      }
    }
    set gap [expr {$gated - [mean $rest]}]
    puts [format "flow: with %s in front of the rest of clk, the gated registers come %.1f ps after it" $master $gap]
    if {$best eq "" || abs($gap) < abs([lindex $best 1])} {
      set best [list $master $gap]
    }
  }
  $balance swapMaster [[ord::get_db] findMaster [lindex $best 0]]
  estimate_parasitics -placement
  puts "flow: [lindex $best 0] balances the rest of clk against $gate_name"
}

# Report each register file's clock against its writers
# The window's latest arrival is the present one plus the least hold slack of the inputs, and its earliest
# the present one less the least setup slack of the inputs.
set window_report [open $out_dir/6_cts.macro_window.rpt w]
puts $window_report [format "%-40s %9s %9s %9s %9s %6s" register_file arrival_ff hold_ff hold_ss write_ss below]
set short 0
dict for {inst pins} $macro_clocks {
  set name [$inst getName]
  set inputs [get_pins -of_objects [get_cells $name] -filter "direction == input && !is_clock"]
  set slacks {}
  foreach corner {fast slow} {
    set path [find_timing_paths -path_delay min -corner $corner -to $inputs -group_path_count 1]
    lappend slacks [get_property $path slack]
  }
  set setup [get_property [find_timing_paths -path_delay max -corner slow -to $inputs -group_path_count 1] slack]
  set below 0
  foreach pin $inputs {
    if {[get_property $pin slack_min] < $macro_hold_target} {
      incr below
    }
  }
  incr short $below
  puts $window_report [format "%-40s %9.1f %9.1f %9.1f %9.1f %6d" $name \
    [get_property [get_pins $name/wclk] arrival_min_rise] {*}$slacks $setup $below]
}
close $window_report
puts "flow: $short register file inputs below the hold target of $macro_hold_target ps"

# Order the scan chains by clock arrival
# Each chain keeps its flops and its ports. scan_order.py orders them so that every scan input keeps the
# hold target with its new neighbour, with the chain's ends near the mean arrival and the scan ports.
set domain_of [scan_flop_clocks]
set first_stages [synchronizer_first_stages $domain_of]
source [file join [file dirname [info script]] scan_order.tcl]
write_scan_table $out_dir/6_cts.scan_table $out_dir/6_cts.scan_ports
exec python3 [file join [file dirname [info script]] scan_order.py] $out_dir/6_cts.scan_table $out_dir/6_cts.scan_ports \
  --out $out_dir/6_cts.scan_order --target $scan_hold_target --derate-gap $derate_gap --end-window $scan_end_window \
  >@ stdout 2>@ stderr
restitch_chains $out_dir/6_cts.scan_order
estimate_parasitics -placement
set short 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] ne "NULL" && [get_property [get_pins [$inst getName]/SI] slack_min] < $hold_margin} {
    incr short
  }
}
puts "flow: $short scan inputs below the hold margin of $hold_margin ps after the new order"

# Read the constraints again on the finished tree
read_constraints $main_sdc
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer
estimate_parasitics -placement
report_clock_latency -digits 1

# Repair limits, setup and hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization

# Legalize the tree and the repairs
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies
check_constrained

foreach cell $scan_tree {
  $cell setDoNotTouch 0
}

estimate_parasitics -placement
report_clock_latency -digits 1
report_branch_arrivals clk
report_stage 6_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out_dir/6_cts.electrical.rpt
save_stage 6_cts

# Write the netlist with the reordered chains for the scan shift simulation
write_verilog -remove_cells [list $tap_master] $out_dir/6_cts.v
