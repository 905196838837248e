# ---------------------------------------------------------------------------
# save_image.tcl
# Picture of a placed or routed level
# ---------------------------------------------------------------------------

source [file join [file dirname [info script]] common.tcl]

set stage $::env(STAGE)
read_db $build_dir/$stage.odb
gui::fit

# Cells, macros, pins and blockages; wires and the grid would hide the
# floorplan
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Shape Types/*" visible true
gui::set_display_controls "Shape Types/Routing/*" visible false
gui::set_display_controls "Misc/Instances/Blockages" visible true

# A routed level shows its signal wires, still without the grid
if {$stage eq "final"} {
  gui::set_display_controls "Shape Types/Routing/*" visible true
  gui::set_display_controls "Nets/Signal" visible true
  gui::set_display_controls "Nets/Clock" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
}

# In the offscreen viewer save_image draws nothing without an area
set die [[ord::get_db_block] getDieArea]
set area [list 0 0 [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
save_image -area $area -width $::env(IMAGE_WIDTH) $::env(IMAGE)

exit
