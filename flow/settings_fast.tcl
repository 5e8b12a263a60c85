# Flow settings of the 1.125 GHz speed grade

# flow/kit.tcl reads this file after flow/settings.tcl when FLOW_GRADE_SETTINGS names it. The grade is built
# from synthesis on the updated kit, so the kit's settings (flow/updated_kit.tcl) replace the installed ones,
# and its constraints are the grade's own. Every other setting is the released
# grade's, so that outline, pins, macro places and the abstract stay.
set kit_dir build/kit_eco
if {[info exists ::env(ECO_KIT_DIR)]} {
  set kit_dir $::env(ECO_KIT_DIR)
}
source [file join [file dirname [info script]] updated_kit.tcl]
puts "flow: speed grade on the updated kit in $kit_dir, [llength $banned] cells banned"

# Constraints at 0.888 ns
set main_sdc constraints/fast/func.sdc

# Power grid
# The south row of window banks drops most, and every current rises with the clock. The released grid's M8
# starts 4.9 um above the core, so those banks reach VDD through two rows of stacks where the north banks
# have three. Starting M8 half a pitch lower adds a VSS strap at the bottom and swaps the rails of the rest,
# which gives the south banks three rows of stacks on each rail; the M8 lines keep their places between
# the M6 pairs. The south banks also get M5 straps at 0.864 um instead of 1.08 um. Both lie under the
# abstract's obstruction, so supply pins and abstract stay.
set m8_strap {width 1.4 spacing 1.3 pitch 5.4 offset 2.24}
set macro_south_m5_strap {width 0.216 spacing 0.216 pitch 0.864 offset 0.3}

# Pins
# The grade keeps the released grade's pins, so each is placed as in that grade's floorplan.
set pins_from_def build/flow/2_floorplan.def

# Clock tree
# The registers behind the datapath's gate came 6 to 9 ps after the rest of clk at FF, since the gate also
# drives the register files' trunk buffers; the grade puts a buffer in front of the rest of the tree.
set balance_gated_branch 1
