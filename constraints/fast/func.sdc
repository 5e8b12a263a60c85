# Pincer-CPR functional mode for the 1.125 GHz speed grade
# The same constraints as the released grade's, with the core period, the crossing and rst_n bounds and the
# core scan ports' quarter period taken from 0.888 ns.

# Core clock
create_clock -name clk -period 888 [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

# Fabric clock
create_clock -name hclk -period 2500 [get_ports hclk]
set_clock_uncertainty -setup 75 [get_clocks hclk]
set_clock_uncertainty -hold 8 [get_clocks hclk]

# Hold the scan controls at their functional values
# The scan enable is low outside the tester, so every scan flop takes its data input.
set_case_analysis 0 [get_ports scan_en]
# Test mode is low, so the clock gates and the reset synchronizer bypass run as in the chip.
set_case_analysis 0 [get_ports test_mode]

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

# Sample stream from the channelizer
set_input_delay {*}$core -max 376 [get_ports in_*]
set_input_delay {*}$core -min 0 [get_ports in_*]

# Symbols to the demapper
set_output_delay {*}$core -max 424 [get_ports out_*]
set_output_delay {*}$core -min 0 [get_ports out_*]

# AHB-Lite request, and the bus reset that deasserts with hclk
set ahb_inputs [get_ports {hsel haddr* htrans* hwrite hsize* hwdata* hready hresetn}]
set_input_delay {*}$fabric -max 1250 $ahb_inputs
set_input_delay {*}$fabric -min 0 $ahb_inputs

# AHB-Lite response
set ahb_outputs [get_ports {hrdata* hreadyout hresp}]
set_output_delay {*}$fabric -max 1250 $ahb_outputs
set_output_delay {*}$fabric -min 0 $ahb_outputs

# Scan ports, a quarter period each way as in shift
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_input_delay {*}$core -max 222 $core_scan_in
set_input_delay {*}$core -min 0 $core_scan_in
set_output_delay {*}$core -max 222 $core_scan_out
set_output_delay {*}$core -min 0 $core_scan_out
set_input_delay {*}$fabric -max 625 [get_ports {scan_in[7]}]
set_input_delay {*}$fabric -min 0 [get_ports {scan_in[7]}]
set_output_delay {*}$fabric -max 625 [get_ports {scan_out[7]}]
set_output_delay {*}$fabric -min 0 [get_ports {scan_out[7]}]

# Core reset
# rst_n is asynchronous and meets only the reset synchronizer, so its delay is bounded by one core period.
set_max_delay -ignore_clock_latency 888 -from [get_ports rst_n]
# The synchronizer settles the release, so the removal check has no meaning here.
set_false_path -hold -from [get_ports rst_n]

# Crossings between clk and hclk
# Every path from clk to hclk ends at a two-flop synchronizer or reads a holding register that stands still until its acknowledge.
set_max_delay -ignore_clock_latency 888 -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from hclk to clk, where the shadow configuration is held until the acknowledge returns.
set_max_delay -ignore_clock_latency 888 -from [get_clocks hclk] -to [get_clocks clk]
# The clocks are asynchronous, so a hold check from clk to hclk compares unrelated edges.
set_false_path -hold -from [get_clocks clk] -to [get_clocks hclk]
# The same holds from hclk to clk.
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]
