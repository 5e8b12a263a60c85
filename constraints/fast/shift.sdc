# Pincer-CPR scan shift mode for the 1.125 GHz speed grade
# The same constraints as the released grade's, with the crossing and rst_n bounds of one core period,
# 0.888 ns; the scan clocks stay at 10 ns.

# Scan clock on the core port
create_clock -name clk -period 10000 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Scan clock on the fabric port
create_clock -name hclk -period 10000 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold the scan controls at their shift values
# The scan enable is high, so every scan flop takes its scan input.
set_case_analysis 1 [get_ports scan_en]
# Test mode opens every clock gate and bypasses the reset synchronizer.
set_case_analysis 1 [get_ports test_mode]

# On-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# The register file's Liberty has a typical view only, so its arcs take a wider derate at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeregfile_32x46]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeregfile_32x46]

# Drivers and loads
set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
set_load 4 [all_outputs]
set_load 10 [get_ports out_*]

# Budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set fabric [at_mean_arrival hclk]

# Tester inputs on the core clock
set core_inputs [get_ports {in_* scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set_input_delay {*}$core -max 2500 $core_inputs
set_input_delay {*}$core -min 0 $core_inputs

# Tester outputs on the core clock
set core_outputs [get_ports {out_* scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core -max 2500 $core_outputs
set_output_delay {*}$core -min 0 $core_outputs

# Tester inputs on the fabric clock
set fabric_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn scan_in[7]}]
set_input_delay {*}$fabric -max 2500 $fabric_inputs
set_input_delay {*}$fabric -min 0 $fabric_inputs

# Tester outputs on the fabric clock
set fabric_outputs [get_ports {hrdata* hreadyout hresp scan_out[7]}]
set_output_delay {*}$fabric -max 2500 $fabric_outputs
set_output_delay {*}$fabric -min 0 $fabric_outputs

# Core reset
# rst_n stays asynchronous in shift, where it passes the bypassed synchronizer, so its delay is bounded by one core period.
set_max_delay -ignore_clock_latency 888 -from [get_ports rst_n]
# No edge of either clock is related to its release, so the removal and hold checks have no meaning.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# The chains stay inside one clock, and the functional paths from clk to hclk keep their bound as in func.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from hclk to clk.
set_max_delay -ignore_clock_latency 888 -from [get_clocks hclk] -to [get_clocks clk]
# The tester runs the two scan clocks apart, so a hold check from clk to hclk compares unrelated edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
