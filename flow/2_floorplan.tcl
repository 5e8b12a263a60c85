# Floorplan, macros, pins, taps, power grid and scan flops

source [file join [file dirname [info script]] kit.tcl]
set out_dir $::env(FLOW_DIR)
load_stage $out_dir/1_synth.odb
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Sum the cell area that the floorplan will carry
# Every flop is counted at the size of its scan twin, which replaces it below.
set cell_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
    continue
  }
  set name [$master getName]
  foreach {plain scan} $scan_swap {
    if {[string match ${plain}_* $name]} {
      set twin [$db findMaster [string map [list $plain $scan] $name]]
      set area [expr {[$twin getWidth] * [$twin getHeight] / double($dbu * $dbu)}]
    }
  }
  set cell_area [expr {$cell_area + $area}]
}
puts [format "flow: cells %.1f um2 with scan flops, macros %.1f um2" $cell_area $macro_area]

# Take the outline that the settings fix since the RTL freeze
# The keep-out sits in the die's southeast corner, so the core loses what lies inside it.
lassign $die_box die_left die_bottom die_width die_height
lassign $core_box core_left core_bottom core_right core_top
lassign $keepout_box keepout_left keepout_bottom keepout_right keepout_top
if {$die_left != 0 || $die_bottom != 0 || $keepout_right != $die_width || $keepout_bottom != 0} {
  error "flow: the settings' outline must start at the origin, with the keep-out in its southeast corner"
}
if {$core_left != $core_margin || $core_bottom != $core_margin ||
    abs($die_width - $core_right - $core_margin) > 1e-6 || abs($die_height - $core_top - $core_margin) > 1e-6} {
  error "flow: the settings' core does not lie $core_margin um inside the die"
}
set keepout_width [expr {$keepout_right - $keepout_left}]
set keepout_height [expr {$keepout_top - $keepout_bottom}]
set keepout_in_core [expr {($core_right - $keepout_left) * ($keepout_top - $core_bottom)}]
set core_width [expr {$core_right - $core_left}]
set core_height [expr {$core_top - $core_bottom}]
set row_height 0.27
set site_width 0.054

# The utilization that the synthesized netlist gives in the fixed outline
# A netlist that leaves the band needs a new outline, which chip integration must agree to.
set start_utilization [expr {100 * ($cell_area + $macro_area) / ($core_width * $core_height - $keepout_in_core)}]
puts [format "flow: die %.3f x %.3f um, core %.3f x %.3f um, utilization %.1f %% over the core less the keep-out" \
  $die_width $die_height $core_width $core_height $start_utilization]
if {abs($start_utilization - 100 * $utilization) > $utilization_tolerance} {
  error [format "flow: utilization %.2f %% leaves the band of %.0f +/- %.0f points for the fixed outline" \
    $start_utilization [expr {100 * $utilization}] $utilization_tolerance]
}

initialize_floorplan -site $site \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_left $core_bottom $core_right $core_top]
source $tracks_script

# Close the keep-out to cells and to every routing layer
create_blockage -region $keepout_box
set tech [$db getTech]
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    odb::dbObstruction_create $block $layer \
      [expr {round($keepout_left * $dbu)}] 0 [expr {round($die_width * $dbu)}] [expr {round($keepout_height * $dbu)}]
  }
}

# Cut the rows out of a box, keeping the pieces on either side
proc cut_rows {x1 y1 x2 y2} {
  global block dbu
  set x1 [expr {round($x1 * $dbu)}]
  set y1 [expr {round($y1 * $dbu)}]
  set x2 [expr {round($x2 * $dbu)}]
  set y2 [expr {round($y2 * $dbu)}]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $y2 || [$box yMax] <= $y1 || [$box xMin] >= $x2 || [$box xMax] <= $x1} {
      continue
    }
    set site [$row getSite]
    set width [$site getWidth]
    set name [$row getName]
    set orient [$row getOrient]
    set left [$box xMin]
    set right [$box xMax]
    set y [$box yMin]
    odb::dbRow_destroy $row
    set sites [expr {($x1 - $left) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_west $site $left $y $orient HORIZONTAL $sites $width
    }
    set start [expr {$left + (($x2 - $left + $width - 1) / $width) * $width}]
    set sites [expr {($right - $start) / $width}]
    if {$sites > 0} {
      odb::dbRow_create $block ${name}_east $site $start $y $orient HORIZONTAL $sites $width
    }
  }
}

cut_rows {*}$keepout_box

# Sort the macros by their place in the data flow
# Window bank p sits over or under its own lane, lanes 0 to P/2-1 along the north edge and the rest
# along the south edge. The two symbol delay memories feed the derotation east of the lanes.
set banks {}
set delays {}
foreach inst $macros {
  set name [$inst getName]
  if {[regexp {^lane\\?\[(\d+)\\?\]\..*bank} $name -> lane]} {
    dict set banks $lane $inst
  } elseif {[regexp {^symbol_delay\..*memory\\?\[(\d+)\\?\]} $name -> index]} {
    dict set delays $index $inst
  } else {
    error "flow: macro $name has no place in the floorplan"
  }
}
set lanes [lsort -integer [dict keys $banks]]
set columns [expr {([llength $lanes] + 1) / 2}]

# Place the window banks in two rows, pins west
set macro_master_obj [$db findMaster $macro_master]
set macro_width [expr {[$macro_master_obj getWidth] / double($dbu)}]
set macro_height [expr {[$macro_master_obj getHeight] / double($dbu)}]
set lane_left [expr {$core_margin + $west_strip_width}]
set column_pitch [expr {($keepout_left - $lane_left) / $columns}]
puts [format "flow: %d lane columns of %.2f um from x %.2f to %.2f" $columns $column_pitch $lane_left $keepout_left]

# Find where a macro must stand for its pins to lie on the pin layer's tracks
# The pins keep a 48 nm pitch inside the macro, and a macro on the row grid puts them between tracks,
# where the router finds no way in. The macro moves to the next such place in the given direction.
set pin_grid [$block findTrackGrid [$tech findLayer $pin_layer_horizontal]]
lassign [$pin_grid getGridPatternY 0] track_origin track_count track_step
foreach mterm [$macro_master_obj getMTerms] {
  if {[$mterm getSigType] eq "SIGNAL"} {
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    break
  }
}
set pin_center [expr {([$pin_box yMin] + [$pin_box yMax]) / 2}]
proc on_track {y orient direction} {
  global dbu macro_master_obj pin_center track_origin track_step
  set offset [expr {$orient eq "MX" ? [$macro_master_obj getHeight] - $pin_center : $pin_center}]
  set pin [expr {round($y * $dbu) + $offset - $track_origin}]
  set tracks [expr {$direction eq "up" ? ($pin + $track_step - 1) / $track_step : $pin / $track_step}]
  return [expr {($track_origin + $tracks * $track_step - $offset) / double($dbu)}]
}

set north_y [on_track [expr {$core_top - $macro_height}] [dict get $macro_orientation north] down]
set south_y [on_track $core_margin [dict get $macro_orientation south] up]
set placed_macros {}
foreach lane $lanes {
  set column [expr {$lane % $columns}]
  set x [expr {$lane_left + $column * $column_pitch + $macro_pin_channel + $macro_halo}]
  set x [expr {round($x / $site_width) * $site_width}]
  if {$lane < $columns} {
    set y $north_y
    set orient [dict get $macro_orientation north]
  } else {
    set y $south_y
    set orient [dict get $macro_orientation south]
  }
  place_macro -macro_name [[dict get $banks $lane] getName] -location [list $x $y] -orientation $orient -exact
  lappend placed_macros [dict get $banks $lane]
}

# Place the symbol delay memories side by side in the east strip, pins west
set east_x [expr {$keepout_left + $macro_pin_channel + $macro_halo}]
set east_y [expr {$keepout_height + ($core_top - $keepout_height - $macro_height) / 2}]
set east_y [on_track $east_y [dict get $macro_orientation east] down]
foreach index [lsort -integer [dict keys $delays]] {
  set x [expr {round($east_x / $site_width) * $site_width}]
  place_macro -macro_name [[dict get $delays $index] getName] -location [list $x $east_y] \
    -orientation [dict get $macro_orientation east] -exact
  lappend placed_macros [dict get $delays $index]
  set east_x [expr {$east_x + $macro_width + $macro_pin_channel + $macro_halo + $east_macro_gap}]
}

# Fix the macros and keep a pin channel free of rows on their west side
foreach inst $placed_macros {
  $inst setPlacementStatus FIRM
  set box [$inst getBBox]
  set x1 [expr {[$box xMin] / double($dbu)}]
  set y1 [expr {[$box yMin] / double($dbu)}]
  set y2 [expr {[$box yMax] / double($dbu)}]
  cut_rows [expr {$x1 - $macro_pin_channel - $macro_halo}] [expr {$y1 - $macro_halo}] $x1 [expr {$y2 + $macro_halo}]
}

# Check every macro
set keepout_left_dbu [expr {round($keepout_left * $dbu)}]
set keepout_top_dbu [expr {round($keepout_height * $dbu)}]
# A macro must lie inside the core, off the keep-out, on the site grid and clear of every other.
set checked {}
foreach inst $placed_macros {
  set box [$inst getBBox]
  set name [$inst getName]
  set core [$block getCoreArea]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "flow: macro $name lies outside the core"
  }
  if {[$box xMax] > $keepout_left_dbu && [$box yMin] < $keepout_top_dbu} {
    error "flow: macro $name lies in the keep-out"
  }
  if {([$box xMin] - [$core xMin]) % round($site_width * $dbu) != 0} {
    error "flow: macro $name is off the site grid"
  }
  foreach other $checked {
    set obox [$other getBBox]
    if {[$box xMin] < [$obox xMax] && [$obox xMin] < [$box xMax] && [$box yMin] < [$obox yMax] && [$obox yMin] < [$box yMax]} {
      error "flow: macros $name and [$other getName] overlap"
    }
  }
  lappend checked $inst
}

# Cut the rows around the macros and place the taps
tapcell -distance $tap_distance -tapcell_master $tap_master -endcap_master $tap_master \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

# Place the pins by side, off the keep-out
set side_regions [dict create \
  left   left:* \
  right  [format "right:%.2f-%.2f" [expr {$keepout_height + 1}] [expr {$die_height - 1}]] \
  top    top:* \
  bottom [format "bottom:%.2f-%.2f" 1 [expr {$keepout_left - 1}]]]
dict for {side patterns} $pin_sides {
  set names [lmap port [get_ports $patterns] {get_name $port}]
  puts "flow: [llength $names] pins on the $side edge"
  set_io_pin_constraint -pin_names $names -region [dict get $side_regions $side]
}

# A grade that keeps the released grade's pins (pins_from_def) takes each signal pin's layer, place and shape
# from that grade's floorplan, since the placer of pins follows the netlist.
if {[info exists pins_from_def]} {
  set text [read [open $pins_from_def]]
  if {![regexp {\nPINS \d+ ;(.*?)\nEND PINS} $text -> section]} {
    error "flow: $pins_from_def has no PINS section"
  }
  set taken 0
  foreach entry [regexp -all -inline {\n\s*- [^;]*;} $section] {
    if {![regexp {^\s*- (\S+) .*\+ USE SIGNAL} $entry -> name]} {
      continue
    }
    if {![regexp {\+ LAYER (\S+) \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \)\s*\+ PLACED \( (-?\d+) (-?\d+) \) N ;} \
          $entry -> layer x1 y1 x2 y2 x y]} {
      error "flow: cannot read the pin $name of $pins_from_def"
    }
    set name [string map {\\ {}} $name]
    if {[$block findBTerm $name] eq "NULL"} {
      error "flow: $pins_from_def has a pin $name that the netlist lacks"
    }
    place_pin -pin_name $name -layer $layer -placed_status \
      -location [list [expr {($x + ($x1 + $x2) / 2.0) / $dbu}] [expr {($y + ($y1 + $y2) / 2.0) / $dbu}]] \
      -pin_size [list [expr {($x2 - $x1) / double($dbu)}] [expr {($y2 - $y1) / double($dbu)}]]
    incr taken
  }
  set signal_ports [llength [lsearch -all -not -regexp [lmap port [$block getBTerms] {$port getSigType}] {POWER|GROUND}]]
  if {$taken != $signal_ports} {
    error "flow: $pins_from_def places $taken pins, the netlist has $signal_ports signal ports"
  }
  puts "flow: $taken pins placed as in $pins_from_def"
} else {
  place_pins -hor_layers $pin_layer_horizontal -ver_layers $pin_layer_vertical -corner_avoidance 2
}

# Connect the supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Core grid
# Rails on M1 and M2, then M5 and M6 straps, and M8 and M9 as the main grid. M8 runs parallel to M6, so
# each M8 strap lies in the gap between two M6 pairs and meets the M5 straps by via stacks with short
# M6 and M7 pads, which leaves M7 to the signals.
define_pdn_grid -name core -voltage_domains CORE -pins $supply_pin_layer
add_pdn_stripe -grid core -layer M1 -width $rail_width -followpins
add_pdn_stripe -grid core -layer M2 -width $rail_width -followpins
foreach {layer strap} [list M5 $m5_strap M6 $m6_strap M8 $m8_strap M9 $m9_strap] {
  add_pdn_stripe -grid core -layer $layer -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
}
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
add_pdn_connect -grid core -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_max_rows
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch $cut_pitch_m8_m9

# Macro grid
# Each register file gets its own M5 straps over its M4 supply stripes, joined to the core's M6 and M8.
# Its halo is narrower than the rows' so that the core straps still reach the rails next to the macro.
# A grade whose register files draw more may give the south row of window banks, where the drop is worst,
# denser M5 straps of their own (macro_south_m5_strap). That row alone is mirrored, so the grids part by
# orientation.
# name: grid, strap: the M5 straps, args: which register files, by orientation
proc macro_grid {name strap args} {
  global macro_master macro_grid_halo cut_pitch_m5_m8 stack_max_rows
  define_pdn_grid -name $name -macro -cells $macro_master {*}$args -voltage_domains CORE \
    -halo [list $macro_grid_halo $macro_grid_halo $macro_grid_halo $macro_grid_halo]
  add_pdn_stripe -grid $name -layer M5 -width [dict get $strap width] -spacing [dict get $strap spacing] \
    -pitch [dict get $strap pitch] -offset [dict get $strap offset]
  add_pdn_connect -grid $name -layers {M4 M5}
  add_pdn_connect -grid $name -layers {M5 M6}
  add_pdn_connect -grid $name -layers {M5 M8} -cut_pitch $cut_pitch_m5_m8 -max_rows $stack_max_rows
}
set other_orients {}
if {[info exists macro_south_m5_strap]} {
  set south_orient [dict get $macro_orientation south]
  set other_orients [list -orient [lsort -unique [lsearch -all -inline -not [dict values $macro_orientation] $south_orient]]]
  macro_grid macros_south $macro_south_m5_strap -orient $south_orient
  puts "flow: the south banks ($south_orient) get M5 straps of $macro_south_m5_strap"
}
macro_grid macros $macro_m5_strap {*}$other_orients

pdngen

# Swap every flop for its scan twin
# The scan flops have only QN, as the plain ones that synthesis chose, so data, clock and output keep their
# nets. The enable goes to scan_en; the scan inputs are stitched after global placement.
set scan_enable_net [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  foreach {plain scan} $scan_swap {
    if {![string match ${plain}_* $name]} {
      continue
    }
    set twin [$db findMaster [string map [list $plain $scan] $name]]
    set inst_name [$inst getName]
    set nets {}
    foreach pin {D CLK QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set inst [odb::dbInst_create $block $twin $inst_name]
    dict for {pin net} $nets {
      [$inst findITerm $pin] connect $net
    }
    [$inst findITerm SE] connect $scan_enable_net
    incr swapped
  }
}
global_connect
puts "flow: $swapped flops swapped for scan flops"

# Check the supplies
check_supplies -floorplanning

# Report the utilization
set final_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  set final_area [expr {$final_area + [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
puts [format "flow: utilization %.2f %% over the core less the keep-out" \
  [expr {100 * $final_area / ($core_width * $core_height - $keepout_in_core)}]]

save_stage 2_floorplan
