# Timing of a signed-off layout at another grade's period, by endpoint

# Reads the layout as its sign-off run did (netlist, that run's parasitics and prepared Liberty), applies the
# grade's constraints, and writes every failing setup endpoint at SS in func mode with its worst path's
# startpoint and slack. A second list holds the failing paths that start at a register file's read clock.
set netlist $::env(STUDY_NETLIST)
set signoff_dir $::env(STUDY_SIGNOFF_DIR)
set constraints_dir $::env(STUDY_CONSTRAINTS)
set out_dir $::env(STUDY_OUT)
set mode func
set corner SS
set script_tag study
set handoff_dir ""
set figures_file $signoff_dir/report.json
file mkdir $out_dir
source [file join [file dirname [info script]] signoff_session.tcl]

# One line per path: slack in ps, startpoint, endpoint
proc write_paths {file paths} {
  set out [open $file w]
  foreach path $paths {
    puts $out [format "%.1f\t%s\t%s" [get_property $path slack] [get_full_name [get_property $path startpoint]] \
      [get_full_name [get_property $path endpoint]]]
  }
  close $out
  puts "study: [llength $paths] paths in $file"
}

set limit 100000
set failing [find_timing_paths -path_delay max -group_path_count $limit -endpoint_path_count 1 -slack_max 0 \
  -sort_by_slack]
if {[llength $failing] >= $limit} {
  error "study: $limit failing endpoints or more, past the search limit"
}
write_paths $out_dir/failing.tsv $failing

set macros [get_cells -hierarchical -filter "ref_name == $macro_master"]
set read_clocks [get_pins -of_objects $macros -filter "is_register_clock"]
set reads [find_timing_paths -path_delay max -from $read_clocks -group_path_count $limit -endpoint_path_count 1 \
  -slack_max 0 -sort_by_slack]
write_paths $out_dir/read_failing.tsv $reads

# The worst paths in full, for the record
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out_dir/worst.rpt
report_worst_slack -max -digits 1
report_tns -max -digits 1
puts "study: done"
