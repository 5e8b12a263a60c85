# Synthesis of pincer_cpr

# Arguments: output folder, constraints, signoff helper folder, then the RTL sources
lassign $argv out_dir sdc_file helper_dir
set rtl_files [lrange $argv 3 end]
set top pincer_cpr
set platform $env(FLOW_HOME)/platforms/asap7
set lib_dir $platform/lib/NLDM

set threads 8
if {[info exists env(SYNTH_THREADS)]} {
  set threads $env(SYNTH_THREADS)
}
set_thread_count $threads

# A speed grade on the updated kit names its folder (technology LEF, wire RC and banned cells), and may give
# the threshold voltages of its logic, options of the build and a least period under a trade-off. Without
# them the released grade's build stays as it was.
set kit_dir ""
if {[info exists env(SYNTH_KIT_DIR)]} {
  set kit_dir $env(SYNTH_KIT_DIR)
}
set logic_vts {RVT SLVT}
if {[info exists env(SYNTH_LOGIC_VTS)]} {
  set logic_vts $env(SYNTH_LOGIC_VTS)
}
set build_options {}
if {[info exists env(SYNTH_BUILD_OPTIONS)]} {
  lappend build_options {*}$env(SYNTH_BUILD_OPTIONS)
}

# Read the slow corner
# Flip-flops and the clock gate come from the LVT library alone, logic from the threshold voltages named.
set libs [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
foreach vt $logic_vts {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
lappend libs $lib_dir/fakeregfile_32x46.lib
puts "synth: reading [llength $libs] libraries"
read_liberty $libs

# Read the wires of the process
set tech_lef $platform/lef/asap7_tech_1x_201209.lef
set rc_script $platform/setRC.tcl
set banned {}
if {$kit_dir ne ""} {
  set tech_lef $kit_dir/asap7_tech_1x_201209.lef
  set rc_script $kit_dir/setRC.tcl
  set banned [split [string trim [read [open $kit_dir/banned_cells.txt]]] "\n"]
  puts "synth: [llength $banned] cells banned by the updated kit in $kit_dir"
}
read_lef -tech $tech_lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
         $platform/lef/fakeregfile_32x46.lef
flow_source $rc_script

# Bar cells
# The fractional drives crowd the pins, DFFHQx4 and the falling-edge flops have no scan twin,
# and the scan flops are swapped in after the floorplan.
# The updated kit's banned cells join the list, since the bar takes one list.
set_dont_use [concat {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
} $banned]

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Under a trade-off, a shorter period than the grade's earns nothing
if {[info exists env(SYNTH_LEAST_PERIOD)]} {
  set_free_period -least $env(SYNTH_LEAST_PERIOD)
}

# Read the design
puts "synth: reading [llength $rtl_files] sources"
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir $helper_dir $sdc_file

# Build
file mkdir $out_dir
synthesize {*}$build_options -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
