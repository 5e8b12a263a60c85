# Timing model from the unedited constraints

source [file join [file dirname [info script]] .. flow kit.tcl]

# Load the final layout at the slow corner alone
set corner_codes {slow SS}
read_kit
read_db $::env(RAW_MODEL_DB)
source $rc_script
extract_parasitics -for_timing -ext_model_file $rcx_rules

# Write the model from the functional constraints as they stand, driving cells included
# Nothing marks the tree as built or propagates the clocks, which the hand-off views do.
read_constraints $main_sdc
write_timing_model -library_name ${top}_SS $::env(RAW_MODEL_LIB)
puts "check_handoff: wrote $::env(RAW_MODEL_LIB) from the unedited constraints"
