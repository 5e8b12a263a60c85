# Timing-driven repair

source [file join [file dirname [info script]] kit.tcl]
set out_dir $::env(FLOW_DIR)
load_stage $out_dir/3_place.odb
estimate_parasitics -placement

# Free the scan controls while ports and loads are buffered
# Under case analysis they count as constants, so neither gets a port buffer and scan_en would keep all
# of its thousands of loads on one net. They are held again for the timing repair.
set scan_controls [get_ports {scan_en test_mode}]
unset_case_analysis $scan_controls

buffer_ports -inputs -outputs
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
set_case_analysis 0 $scan_controls

# Repair setup at the slow corner
repair_timing -setup -setup_margin $setup_margin -max_utilization $max_utilization

report_stage 4_repair
save_stage 4_repair
