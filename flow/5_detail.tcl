# Detailed placement

source [file join [file dirname [info script]] kit.tcl]
set out_dir $::env(FLOW_DIR)
load_stage $out_dir/4_repair.odb

# Legalize
detailed_placement -max_displacement $max_displacement
optimize_mirroring
check_placement -verbose

# Check the supplies and the constraints on the legal placement
global_connect
check_supplies
check_constrained

estimate_parasitics -placement
report_stage 5_detail
report_check_types -max_slew -max_capacitance -max_fanout -violators -digits 1 > $out_dir/5_detail.electrical.rpt

save_stage 5_detail

# Write the netlist for the equivalence check, without the taps, which have no function
write_verilog -remove_cells [list $tap_master] $out_dir/5_detail.v

# Estimate the congestion from a global route, which is not kept
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -allow_congestion -verbose -congestion_report_file $out_dir/5_detail.congestion.rpt
