# Budgie-TDCR routed tile view

# show signal wires without the grid
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 1200 $::env(TILE_BUILD)/tile_routed.png
puts "tile: wrote tile_routed.png"
