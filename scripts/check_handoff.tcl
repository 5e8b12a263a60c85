# Hand-off timing sessions

source [file join [file dirname [info script]] .. flow kit.tcl]
set step $::env(CHECK_STEP)
set code $::env(CHECK_CORNER)
set updated_lib_dir [expr {[info exists ::env(CHECK_UPDATED_LIB_DIR)] ? $::env(CHECK_UPDATED_LIB_DIR) : ""}]

# Read the cell timing at one corner
# The updated kit's copies differ only by dont_use, but a set built on that kit is timed with them.
foreach vt $vt_names {
  foreach group {AO_%s_%s_nldm_211120.lib.gz INVBUF_%s_%s_nldm_220122.lib.gz OA_%s_%s_nldm_211120.lib.gz
                 SEQ_%s_%s_nldm_220123.lib SIMPLE_%s_%s_nldm_211120.lib.gz} {
    set name asap7sc7p5t_[format $group $vt $code]
    if {$updated_lib_dir ne "" && [file exists $updated_lib_dir/$name]} {
      read_liberty $updated_lib_dir/$name
    } else {
      read_liberty $lib_dir/$name
    }
  }
}

if {$step eq "flat"} {
  # Load the final netlist with the extracted parasitics
  read_lef $tech_lef
  foreach lef [list {*}$cell_lefs $macro_lef] {
    read_lef $lef
  }
  read_liberty $macro_lib
  read_verilog $::env(CHECK_NETLIST)
  link_design $top
  read_spef $::env(CHECK_SPEF)

  # Read the functional constraints on the built tree
  set ::clock_tree_built 1
  read_constraints $main_sdc
  set report [open $::env(CHECK_REPORT) w]

  # Record the register that each clock's budgets count from
  foreach clock [all_clocks] {
    set name [get_name $clock]
    set pin [lindex [at_mean_arrival $name] end]
    puts $report "reference $name [get_full_name $pin] [get_property $pin arrival_max_rise]\
      [get_property $pin arrival_min_rise]"
  }

  # Record the port slacks, then again without the credit for clock paths shared with the reference
  foreach port [get_ports *] {
    set slacks([get_full_name $port]) [list [get_property $port slack_max] [get_property $port slack_min]]
  }
  # An input that no cell reads gets a slack of its own from its budget, so it is written as untimed.
  sta::set_crpr_enabled 0
  foreach port [get_ports *] {
    set name [get_full_name $port]
    set net [get_nets -quiet $name]
    if {[get_property $port direction] eq "input" && ($net eq "" || [llength [get_pins -quiet -of_objects $net]] == 0)} {
      puts $report "port $name input INF INF INF INF"
      continue
    }
    puts $report [join [list port $name [get_property $port direction] {*}$slacks($name)\
      [get_property $port slack_max] [get_property $port slack_min]]]
  }
} elseif {$step eq "model"} {
  # Place the model in a top level of its own, with the abstract as its layout view
  read_lef $tech_lef
  read_lef [file join [file dirname $::env(CHECK_MODEL)] $top.lef]
  read_liberty $::env(CHECK_MODEL)
  read_verilog $::env(CHECK_WRAPPER)
  link_design $::env(CHECK_WRAPPER_TOP)
  read_constraints $::env(CHECK_SDC)
  set report [open $::env(CHECK_REPORT) w]

  # Record the port slacks
  foreach port [get_ports *] {
    puts $report "port [get_full_name $port] [get_property $port direction]\
      [get_property $port slack_max] [get_property $port slack_min]"
  }
} else {
  error "check_handoff: unknown step $step"
}

puts $report "end"
close $report
puts "check_handoff: wrote the $step slacks at $code"
