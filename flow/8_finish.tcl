# Fill, final views and timing on extracted wires

source [file join [file dirname [info script]] kit.tcl]
set out_dir $::env(FLOW_DIR)
set ::clock_tree_built 1
load_stage $out_dir/7_route.odb
set_propagated_clock [all_clocks]

# Fill every gap in the rows
filler_placement $fill_cells
global_connect
check_placement -verbose
check_supplies

# Write the final database, DEF and netlist before extraction
# The netlist leaves out the taps and fillers, which have no function.
file mkdir $out_dir/final
save_stage final/$top
write_verilog -remove_cells [concat [list $tap_master] $fill_cells] $out_dir/final/$top.v

# Time the routed design on extracted wires at both corners
extract_parasitics -for_timing -ext_model_file $rcx_rules
report_stage final/$top
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out_dir/final/$top.electrical.rpt
report_clock_latency -digits 1
