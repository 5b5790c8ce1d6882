# Stripe placement pictures

set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_block] getDbUnitsPerMicron]
set east [expr {[$die xMax] / double($dbu)}]
set north [expr {[$die yMax] / double($dbu)}]

# Show the placed cells and tiles
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Instances/*" visible false
gui::set_display_controls "Misc/Instances/Names" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -resolution 0.25 $::env(STRIPE_BUILD)/stripe_placed.png
save_image -area [list [expr {$east - 140}] 0 $east $north] -resolution 0.1 $::env(STRIPE_BUILD)/stripe_placed_head.png

# Show the supply grid over the tiles
gui::set_display_controls "Layers/M7" visible true
gui::set_display_controls "Layers/M8" visible true
gui::set_display_controls "Layers/M9" visible true
gui::set_display_controls "Nets/Power" visible true
gui::set_display_controls "Nets/Ground" visible true
gui::set_display_controls "Shape Types/*" visible true
save_image -resolution 0.5 $::env(STRIPE_BUILD)/stripe_grid.png
puts "stripe: wrote the pictures in $::env(STRIPE_BUILD)"
