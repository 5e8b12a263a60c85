# Synthesis handoff

source [file join [file dirname [info script]] kit.tcl]
set out_dir $::env(FLOW_DIR)

# Link the synthesized netlist
read_kit
read_verilog $out_dir/synth/$top.v
link_design $top

# Check the constraints against it
read_constraints $main_sdc
check_constrained
report_checks -path_delay max -group_path_count 5 -digits 1 > $out_dir/1_synth.timing.rpt

save_stage 1_synth
