# Stripe congestion view

# show cells under the global routing congestion
# Over the tiles the map reads full, because M1 to M5 are blocked there and
# the tiles keep two thirds of M6.
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/StdCells/*" visible true
gui::set_display_controls "Heat Maps/Routing Congestion" visible true
gui::set_heatmap Routing ShowLegend 1
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 2400 $::env(STRIPE_BUILD)/stripe_congestion.png
puts "stripe: wrote stripe_congestion.png"

