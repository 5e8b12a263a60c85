# Clock tree and timing repair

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
# The tree builder would give the macros a tree of their own, clocked well ahead of the flops, so they
# are hung on the register tree once it stands.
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

# Collect the nets that feed register clock pins, by the head of their tree
set leaves {}
foreach inst [$block getInsts] {
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$inst findITerm GCLK] ne "NULL"} {
    continue
  }
  set net [$clock_pin getNet]
  if {$net eq "NULL" || [dict exists $leaves $net]} {
    continue
  }
  lassign [tree_source $net] source inverters
  if {$inverters % 2 == 0} {
    dict set leaves $net $source
  }
}

# Give each macro a leaf buffer of its own beside the nearest leaf of its gated branch
# Its two clock pins load a leaf as much as twenty flops, so the new buffer takes its input from the level
# above that leaf and stands at the macro's pins, which puts the macro at the arrival of the leaf's flops.
set buffer_master [[ord::get_db] findMaster $macro_clock_buffer]
set index 0
dict for {inst pins} $macro_clocks {
  set source [lsort -unique [dict values $pins]]
  if {[llength $source] != 1} {
    error "flow: the clock pins of [$inst getName] come from $source"
  }
  lassign [[$inst findITerm rclk] getAvgXY] found x y
  set best ""
  set best_distance 0
  dict for {net head} $leaves {
    set driver [$net getFirstOutput]
    if {$head ne $source || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
      continue
    }
    lassign [[$driver getInst] getLocation] dx dy
    set distance [expr {abs($dx - $x) + abs($dy - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $net
      set best_distance $distance
    }
  }
  if {$best eq ""} {
    error "flow: no leaf of $source reaches [$inst getName]"
  }
  set parent [[[$best getFirstOutput] getInst] findITerm A]
  set buffer [odb::dbInst_create $block $buffer_master macro_clock_buffer_$index]
  set net [odb::dbNet_create $block macro_clock_$index]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [$parent getNet]
  [$buffer findITerm Y] connect $net
  dict for {pin head} $pins {
    [$inst findITerm $pin] connect $net
  }
  set box [$inst getBBox]
  $buffer setLocation [expr {[$box xMin] - [$buffer_master getWidth]}] [expr {round($y)}]
  $buffer setPlacementStatus PLACED
  incr index
}
puts "flow: macros hung on the register tree"

# Read the constraints again on the built tree
# Port budgets now count from the mean arrival at the registers, which needs the tree.
set ::clock_tree_built 1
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
report_stage 6_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out_dir/6_cts.electrical.rpt
save_stage 6_cts
