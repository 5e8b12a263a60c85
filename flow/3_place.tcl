# Global placement and scan stitching

source [file join [file dirname [info script]] kit.tcl]
set out_dir $::env(FLOW_DIR)
load_stage $out_dir/2_floorplan.odb
set block [ord::get_db_block]

# Place at the real clock
global_placement -timing_driven -density $place_density

# Find the clock port behind a register, through clock gates, buffers and inverters
proc clock_source {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$cell findITerm CLK] getNet]
    } elseif {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } else {
      break
    }
  }
  error "flow: no clock port reaches [$inst getName]"
}

# Find the register that drives a pin, through buffers and inverters
proc driving_register {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return ""
    }
    set cell [$driver getInst]
    set master [[$cell getMaster] getName]
    if {[string match BUF* $master] || [string match INV* $master]} {
      set net [[$cell findITerm A] getNet]
    } elseif {[$cell findITerm CLK] ne "NULL"} {
      return $cell
    } else {
      return ""
    }
  }
  return ""
}

# Sort the scan flops by clock
set domains [dict create clk {} hclk {}]
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL"} {
    continue
  }
  dict lappend domains [clock_source $inst] $inst
}
set domain_of {}
dict for {clock flops} $domains {
  puts "flow: [llength $flops] scan flops on $clock"
  foreach inst $flops {
    dict set domain_of $inst $clock
  }
}

# Mark the first stages of synchronizers
# A first stage takes its data straight from a register of the other clock; no chain may end there.
set first_stages {}
dict for {inst clock} $domain_of {
  set source [driving_register [$inst findITerm D]]
  if {$source ne "" && [dict exists $domain_of $source] && [dict get $domain_of $source] ne $clock} {
    dict set first_stages $inst 1
  }
}
puts "flow: [dict size $first_stages] synchronizer first stages"

# Order flops bottom up and top down in columns, so that a chain starts and ends at the south edge
proc serpentine {flops columns} {
  set placed [lmap inst $flops {list $inst {*}[$inst getLocation]}]
  set placed [lsort -integer -index 1 $placed]
  set size [expr {int(ceil([llength $placed] / double($columns)))}]
  set order {}
  for {set column 0} {$column < $columns} {incr column} {
    set part [lrange $placed [expr {$column * $size}] [expr {($column + 1) * $size - 1}]]
    set direction [expr {$column % 2 ? "-decreasing" : "-increasing"}]
    foreach item [lsort -integer $direction -index 2 $part] {
      lappend order [lindex $item 0]
    }
  }
  return $order
}

# Stitch one chain from its scan input to its scan output
proc stitch {index flops} {
  global block first_stages
  set last [lindex $flops end]
  if {[dict exists $first_stages $last]} {
    set flops [linsert [lrange $flops 0 end-1] end-1 $last]
  }
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  foreach inst $flops {
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$index\]"]
  set tie [$port getNet]
  $port disconnect
  $port connect $net
  if {$tie ne "NULL" && [llength [$tie getITerms]] == 1 && [llength [$tie getBTerms]] == 0} {
    set cell [[lindex [$tie getITerms] 0] getInst]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $tie
  }
  puts "flow: chain $index holds [llength $flops] flops"
}

# Cut the core flops into balanced chains by place, and give the fabric flops a chain of their own
set core_flops [lsort -integer -index 1 [lmap inst [dict get $domains clk] {list $inst {*}[$inst getLocation]}]]
set core_flops [lmap item $core_flops {lindex $item 0}]
set per_chain [expr {int(ceil([llength $core_flops] / double($scan_chains_core)))}]
for {set chain 0} {$chain < $scan_chains_core} {incr chain} {
  set part [lrange $core_flops [expr {$chain * $per_chain}] [expr {($chain + 1) * $per_chain - 1}]]
  stitch $chain [serpentine $part 4]
}
stitch $scan_chain_fabric [serpentine [dict get $domains hclk] 2]

# Check the constraints and supplies on the stitched netlist
# The cells stand off the rows until detailed placement, so only their supply pins are checked here.
check_constrained
check_supply_pins

report_stage 3_place
save_stage 3_place
