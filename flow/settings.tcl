# Flow settings

# Kit
set platform $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set cell_lefs [list \
  $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
  $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef]
set macro_master fakeregfile_32x46
set macro_lef $platform/lef/$macro_master.lef
set macro_lib $lib_dir/$macro_master.lib
set site asap7sc7p5t
set rc_script $platform/setRC.tcl
set rcx_rules $platform/rcx_patterns.rules
set tracks_script $platform/openRoad/make_tracks.tcl

# Corners: setup at SS, hold at SS and FF
set corner_codes {slow SS fast FF}
set vt_names {LVT RVT SLVT}

# Cells the placer and repair may not use
# The fractional drives crowd the pins, and scan flops and clock gates are placed only on purpose.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* SDF*_ASAP7* ICG*_ASAP7* DFFHQx4_ASAP7* DFFLQ*_ASAP7*
  DHL*_ASAP7* DLL*_ASAP7* DFF*_ASAP7_75t_R DFF*_ASAP7_75t_SL}

# Synthesis handoff
set top pincer_cpr
set main_sdc constraints/func.sdc

# Floorplan
# The outline is fixed since the RTL freeze. The specification's floorplan section derives it from the
# synthesized area at 52% utilization of the core less the keep-out; the floorplan stage now takes these
# boxes as they are and reports the utilization that results. It stops when that leaves the band of
# 52 +/- 2 points that the specification gives for a netlist change within the fixed outline.
set die_box {0 0 151.848 117.990}
set core_box {2.160 2.160 149.688 115.830}
set keepout_box {121.848 0 151.848 30.0}
set utilization 0.52
set utilization_tolerance 2.0
set core_margin 2.16
set west_strip_width 25.0
set macro_pin_channel 2.16
set macro_halo 1.08
set macro_grid_halo 0.54
set east_macro_gap 3.24
set macro_orientation {north R0 south MX east R0}

# Pins
set pin_layer_horizontal M4
set pin_layer_vertical M5
set pin_sides {
  left   {clk rst_n in_*}
  right  {out_*}
  top    {hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hrdata* hreadyout hresp}
  bottom {scan_en test_mode scan_in* scan_out*}
}

# Taps
set tap_master TAPCELL_ASAP7_75t_L
set tap_distance 25

# Power grid
set rail_width 0.018
set m5_strap {width 0.12 spacing 0.072 pitch 5.4 offset 0.3}
set m6_strap {width 0.288 spacing 0.096 pitch 5.4 offset 0.513}
# Both M8 straps of a pitch lie in the 4.7 um gap between two M6 pairs, so that no M5 to M8 stack meets
# an M6 strap.
set m8_strap {width 1.4 spacing 1.3 pitch 5.4 offset 4.94}
set m9_strap {width 1.6 spacing 1.6 pitch 10.8 offset 2.0}
# Each register file draws about 7 mW, so its straps are dense and wide and reach M8 directly.
set macro_m5_strap {width 0.216 spacing 0.324 pitch 1.08 offset 0.3}
set cut_pitch_m5_m8 0.078
set cut_pitch_m8_m9 0.114
# Seven rows keep the M6 pad of a stack under M6's 0.64 um width limit, and the V6 and V7 arrays of
# equal length, so that the end cuts of V7 keep their enclosure.
set stack_max_rows 7
set supply_pin_layer M9

# Scan
set scan_chains_core 7
set scan_chain_fabric 7
set scan_swap {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3}

# Routing layers
set signal_layers M2-M7
set clock_layers M4-M7

# Global placement
set place_density 0.62

# Repair
set slew_margin 10
set cap_margin 10
set setup_margin 5
set max_utilization 80

# Detailed placement
set max_displacement {60 20}
set route_adjustment 0.25

# Clock tree
# Clock wires are estimated on M5, the middle of the clock layers, since the platform's default is three
# times as resistive. The skew bound also keeps the registers at the ports near the mean arrival.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
set clock_wire_layer M5
set clock_max_skew 25
set clock_max_slew 55
set hold_margin 10

# Register file branch
# The gate in front of the register files drives a trunk buffer for each pair of them, and a leaf buffer
# at each macro drives its two 25 fF clock pins. The targets lie a guard band over the repair's hold
# margin, since the kit-update ECO keeps the tree and can only add hold buffers.
set macro_gate_master ICGx8DC_ASAP7_75t_L
set macro_trunk_buffer BUFx16f_ASAP7_75t_L
set macros_per_trunk 2
set macro_clock_buffer BUFx16f_ASAP7_75t_L
set macro_hold_target 20

# Scan order
# The derate gap is the late over the early derate of the constraints, less one.
set scan_hold_target 20
set scan_end_window 3
set derate_gap 0.105

# Fill
# Plain fillers only, since decap cells placed after routing can break the spacing to wires. Each
# threshold voltage has its own, so that a filler continues the implant of its neighbours.
set fill_cells {}
foreach vt {L R SL} {
  lappend fill_cells FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
