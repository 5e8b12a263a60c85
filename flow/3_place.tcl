# Global placement and scan stitching

source [file join [file dirname [info script]] kit.tcl]
set out_dir $::env(FLOW_DIR)
load_stage $out_dir/2_floorplan.odb
set block [ord::get_db_block]

# Place at the real clock
global_placement -timing_driven -density $place_density

# Sort the scan flops by clock
set domain_of [scan_flop_clocks]
set domains [dict create clk {} hclk {}]
dict for {inst clock} $domain_of {
  dict lappend domains $clock $inst
}
dict for {clock flops} $domains {
  puts "flow: [llength $flops] scan flops on $clock"
}

# Mark the first stages of synchronizers, where no chain may end
set first_stages [synchronizer_first_stages $domain_of]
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
