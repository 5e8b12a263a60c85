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

# Draw the floorplan view, or the cells as outlines with the signal wires if asked
# The floorplan view shows only the two pin layers, which hold the I/O pins, the register files' pins
# that cover each macro and the keep-out's routing blockage. The wires on them are hidden by shape, and
# the fill and tap cells are hidden so that gaps in the placement show.
set view [expr {[info exists ::env(PICTURE_VIEW)] ? $::env(PICTURE_VIEW) : "cells"}]
if {$view eq "floorplan"} {
  save_image -width $::env(PICTURE_WIDTH) \
    -display_option {Layers/* false} \
    -display_option [list Layers/$pin_layer_horizontal true] \
    -display_option [list Layers/$pin_layer_vertical true] \
    -display_option {{Shape Types/Routing/Segments} false} \
    -display_option {{Shape Types/Routing/Vias} false} \
    -display_option {Instances/Physical/* false} \
    $image
} elseif {$view eq "cells"} {
  set wires [expr {[info exists ::env(PICTURE_WIRES)] && $::env(PICTURE_WIRES)}]
  save_image -resolution $::env(PICTURE_RESOLUTION) -display_option [list Layers/* $wires] $image
} else {
  error "picture: unknown view $view"
}
