# Sign-off timing session

# The sourcing script sets script_tag, netlist, mode and corner, optionally constraints_dir, and either
# signoff_dir with figures_file or handoff_dir. With a sign-off run the session leaves its report text in figures and times the layout as the
# sign-off did. With a hand-off set it takes the set's parasitics and the kit's own Liberty.
source [file join [file dirname [info script]] .. flow kit.tcl]

# Stop when the sign-off run judged another layout than the DEF beside the netlist
if {$signoff_dir ne ""} {
  set figures [read [open $figures_file]]
  set def [file rootname $netlist].def
  # The run may name other DEFs of the same file name, such as a frozen start, so the whole path decides.
  set judged ""
  foreach {-> path sum} [regexp -all -inline {"([^"]+\.def)":\s*"([0-9a-f]{64})"} $figures] {
    if {[file normalize $path] eq [file normalize $def]} {
      set judged $sum
    }
  }
  if {$judged eq ""} {
    error "$script_tag: $figures_file names no $def"
  }
  if {[lindex [exec sha256sum $def] 0] ne $judged} {
    error "$script_tag: the sign-off run in $signoff_dir judged another $def"
  }
} elseif {$mode ne "func"} {
  error "$script_tag: a hand-off set is timed in func mode only"
} else {
  puts "$script_tag: hand-off set $handoff_dir, no sign-off run to compare with"
}

# Take the updated kit's technology LEF and SLVT Liberty for the ECO layout
# The kit update changes no timing table in Liberty, it only marks the banned cells dont_use.
if {[info exists ::env(ECO_KIT_DIR)]} {
  set tech_lef $::env(ECO_KIT_DIR)/[file tail $tech_lef]
}

# Read the kit's views, with the timing views of this corner only
if {$corner ni [dict values $corner_codes]} {
  error "$script_tag: corner $corner is none of [dict values $corner_codes]"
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
# gated clock in shift mode, where test_mode opens the gates. The copies differ in nothing else, so a hand-off
# set, which is timed in func mode only, takes the kit's own files.
set prepared 0
foreach vt $vt_names {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set liberty $lib_dir/asap7sc7p5t_[format $group $vt $corner]
    if {$vt eq "SLVT" && [info exists ::env(ECO_KIT_DIR)]} {
      set liberty $::env(ECO_KIT_DIR)/lib/[file tail $liberty]
    }
    set copy $signoff_dir/liberty[file normalize $liberty]
    if {$signoff_dir ne "" && [file exists $copy]} {
      set liberty $copy
      incr prepared
    }
    read_liberty $liberty
  }
}
read_liberty $macro_lib
if {$signoff_dir ne "" && $prepared != [llength $vt_names]} {
  error "$script_tag: the sign-off run holds $prepared prepared Liberty files, one for each threshold voltage expected"
}
read_verilog $netlist
link_design $top

# Read the parasitics, then the mode's constraints on the propagated tree
# The port budgets ask for clock arrivals, so the parasitics come first. The loads that the constraints set
# afterwards reach the timer only when the parasitics are read again, as the sign-off does.
if {$signoff_dir ne ""} {
  set spef $signoff_dir/parasitics/$corner.spef
} else {
  set spef $handoff_dir/${top}_$corner.spef
}
if {![file exists $spef]} {
  error "$script_tag: no parasitics at $spef"
}
read_spef $spef
set ::clock_tree_built 1
# A speed grade names its own constraints folder, in the script or in SESSION_CONSTRAINTS; the released
# grade's is constraints/.
if {![info exists constraints_dir]} {
  set constraints_dir constraints
  if {[info exists ::env(SESSION_CONSTRAINTS)]} {
    set constraints_dir $::env(SESSION_CONSTRAINTS)
  }
}
read_constraints $constraints_dir/$mode.sdc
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
  error "$script_tag: cannot read the parasitic annotation report"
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
  error "$script_tag: the annotation report lists $listed drivers but counts [expr {$unannotated + $partial}]"
}
if {[llength $missed]} {
  error "$script_tag: [llength $missed] loaded drivers lack parasitics, such as [lindex $missed 0]"
}
puts "$script_tag: every loaded net is annotated from $spef ($listed drivers without a wire)"
