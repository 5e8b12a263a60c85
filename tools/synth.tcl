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

# Read the slow corner
# Flip-flops and the clock gate come from the LVT library alone.
set libs [glob $lib_dir/asap7sc7p5t_SEQ_LVT_SS_nldm_*.lib]
foreach vt {RVT SLVT} {
  foreach group {INVBUF SIMPLE AO OA} {
    lappend libs {*}[glob $lib_dir/asap7sc7p5t_${group}_${vt}_SS_nldm_*.lib.gz]
  }
}
lappend libs $lib_dir/fakeregfile_32x46.lib
puts "synth: reading [llength $libs] libraries"
read_liberty $libs

# Read the wires of the process
read_lef -tech $platform/lef/asap7_tech_1x_201209.lef
read_lef $platform/lef/asap7sc7p5t_28_L_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_R_1x_220121a.lef \
         $platform/lef/asap7sc7p5t_28_SL_1x_220121a.lef \
         $platform/lef/fakeregfile_32x46.lef
flow_source $platform/setRC.tcl

# Bar cells
# The fractional drives crowd the pins, DFFHQx4 and the falling-edge flops have no scan twin,
# and the scan flops are swapped in after the floorplan.
set_dont_use {
  *x1p*_ASAP7* *xp*_ASAP7*
  DFFHQx4_ASAP7* DFFLQ*_ASAP7* SDF*_ASAP7* DHL*_ASAP7* DLL*_ASAP7*
}

# Keep every register of the RTL, stored as written
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# Read the design
puts "synth: reading [llength $rtl_files] sources"
read_rtl -top $top {*}$rtl_files
read_sdc -read_dir $helper_dir $sdc_file

# Build
file mkdir $out_dir
synthesize -stages $out_dir/stages

# Reports
report_results > $out_dir/results.txt
report_cell_usage > $out_dir/cells.txt
report_estimate -path_count 4 > $out_dir/estimate.txt
report_checks -path_count 20 -group_path_count 5 > $out_dir/paths.txt
report_self_check > $out_dir/self_check.txt

write_netlist $out_dir/$top.v
puts "synth: wrote $out_dir/$top.v"
