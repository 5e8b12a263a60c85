# Layout picture

source [file join [file dirname [info script]] settings.tcl]
set def_file $::env(PICTURE_DEF)
set image $::env(PICTURE_PNG)

read_lef $tech_lef
foreach lef $cell_lefs {
  read_lef $lef
}
read_lef $macro_lef
read_def $def_file

# Drop the supply wires from this copy so that the cells show
foreach net [[ord::get_db_block] getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    foreach wire [$net getSWires] {
      odb::dbSWire_destroy $wire
    }
  }
}

# Draw the cells as outlines, and the signal wires if asked
set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
save_image -resolution $::env(PICTURE_RESOLUTION) -display_option [list Layers/* $wires] $image
