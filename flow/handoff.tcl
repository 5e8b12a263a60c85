# Hand-off views

source [file join [file dirname [info script]] kit.tcl]
set database $::env(HANDOFF_DB)
set handoff_dir $::env(HANDOFF_DIR)
set view $::env(HANDOFF_VIEW)
set corner $::env(HANDOFF_CORNER)

# Take the updated kit for the views of the ECO and of the 1.125 GHz grade
if {[info exists ::env(ECO_KIT_DIR)]} {
  set kit_dir $::env(ECO_KIT_DIR)
  source [file join [file dirname [info script]] updated_kit.tcl]
}

# Load only this corner's libraries
# With several corners loaded, a timing model can take the slow clock-to-output at the fast corner.
set view_codes {slow SS typical TT fast FF}
set code [dict get $view_codes $corner]
set corner_codes [dict create $corner $code]
read_kit
read_db $database
source $rc_script
extract_parasitics -for_timing -ext_model_file $rcx_rules
set ::clock_tree_built 1

if {$view eq "abstract"} {
  write_abstract_lef -bloat_occupied_layers $handoff_dir/$top.lef
  puts "flow: wrote the abstract"
} elseif {$view eq "model"} {
  # Drop the driving cells from the functional constraints
  # A timing model would count the port driver into every arc.
  set text [read [open $main_sdc]]
  set sdc $handoff_dir/func_without_drivers_$code.sdc
  set file [open $sdc w]
  puts $file [regsub -all -line {^set_driving_cell .*$} $text ""]
  close $file
  read_constraints $sdc
  set_propagated_clock [all_clocks]
  file delete $sdc

  write_spef $handoff_dir/${top}_$code.spef
  write_timing_model -library_name ${top}_$code $handoff_dir/${top}_$code.lib
  puts "flow: wrote the $code parasitics and timing model"
} else {
  # Write the mode's constraints as read on the built tree
  read_constraints [file dirname $main_sdc]/$view.sdc
  set_propagated_clock [all_clocks]
  write_sdc $handoff_dir/$view.sdc
  puts "flow: wrote the $view constraints"
}
