# The updated kit's settings, read by the ECO stage and by the 1.125 GHz grade

# Sourced at the global level after flow/kit.tcl has read the settings, with kit_dir naming the folder that
# eco/kit_update.py wrote. The kit's technology LEF, wire RC and extraction rules replace the installed
# ones, and its banned cells join the cells that no repair may use.
set tech_lef $kit_dir/[file tail $tech_lef]
set rc_script $kit_dir/setRC.tcl
set rcx_rules $kit_dir/rcx_patterns.rules
set banned [split [string trim [read [open $kit_dir/banned_cells.txt]]] "\n"]
lappend dont_use_cells {*}$banned
