# Global and detailed routing

source [file join [file dirname [info script]] kit.tcl]
set out_dir $::env(FLOW_DIR)
set ::clock_tree_built 1
load_stage $out_dir/6_cts.odb
set_propagated_clock [all_clocks]
set_wire_rc -clock -layer $clock_wire_layer

# Route globally, and stop on any overflow
set_global_routing_layer_adjustment $signal_layers $route_adjustment
global_route -verbose -congestion_report_file $out_dir/7_route.congestion.rpt

# Repair timing on the global routes
estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
global_route -start_incremental
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization
repair_timing -hold -hold_margin $hold_margin -max_utilization $max_utilization
detailed_placement -max_displacement $max_displacement
check_placement -verbose
global_route -end_incremental
estimate_parasitics -global_routing
report_stage 7_global

# Check the antenna rules
# The kit has neither rules nor a diode cell, so any violation stops the flow.
if {[check_antennas] > 0} {
  error "flow: antenna violations on the global routes"
}

# Route in detail on the signal layers
lassign [split $signal_layers -] bottom_layer top_layer
detailed_route -bottom_routing_layer $bottom_layer -top_routing_layer $top_layer \
  -output_drc $out_dir/7_route.drc.rpt
global_connect
check_wiring

save_stage 7_route
