# Placement picture of a block: cells and macros, no wires or fill. Makes the PNG files in runs/

read_db $::env(PICTURE_ODB)
set die [[ord::get_db_block] getDieArea]
set area [list [ord::dbu_to_microns [$die xMin]] [ord::dbu_to_microns [$die yMin]] \
              [ord::dbu_to_microns [$die xMax]] [ord::dbu_to_microns [$die yMax]]]
gui::clear_highlights -1
gui::clear_selections
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Shape Types/*" visible false
gui::set_display_controls "Misc/Scale bar" visible true

# At full size the cells are smaller than a pixel and are not drawn, so the placement density map
# stands in for them
if {[info exists ::env(PICTURE_DENSITY)] && $::env(PICTURE_DENSITY)} {
    gui::set_display_controls "Heat Maps/Placement Density" visible true
}
save_image -area $area -width $::env(PICTURE_WIDTH) $::env(PICTURE_PNG)
if {![file exists $::env(PICTURE_PNG)]} {
    puts "Error: picture: no image written"
    exit 1
}
exit 0
