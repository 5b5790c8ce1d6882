# Budgie-TDCR tile congestion view

# show cells under the global routing congestion
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 1200 $::env(TILE_BUILD)/tile_congestion.png
puts "tile: wrote tile_congestion.png"
