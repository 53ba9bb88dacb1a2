# Layout picture of a stage, drawn by the GUI offscreen
read_db $::env(BUILD)/$::env(IMAGE_STAGE).odb

# The viewer has no extent for a database read in a script, so the die is named.
set block [ord::get_db_block]
set die [$block getDieArea]
set dbu [$block getDbUnitsPerMicron]
set area [list 0 0 [expr {[$die xMax] / double($dbu)}] [expr {[$die yMax] / double($dbu)}]]

# Cells, macros and pins; the detailed view draws cells smaller than a pixel, and
# the supply mesh above M7 is hidden
gui::set_display_controls "Layers/M8" visible false
gui::set_display_controls "Layers/M9" visible false
gui::set_display_controls "Layers/V8" visible false
gui::set_display_controls "Nets/Power" visible false
gui::set_display_controls "Nets/Ground" visible false
gui::set_display_controls "Misc/Detailed view" visible true
save_image -area $area -width 800 $::env(IMAGE_FILE)
