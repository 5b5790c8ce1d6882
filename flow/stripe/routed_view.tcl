# Stripe routed view

# show signal and clock wires without the grid
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Instances/Physical/*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Nets/Signal" visible true
gui::set_display_controls "Nets/Clock" visible true
gui::set_display_controls "Shape Types/Routing/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
save_image -width 2400 $::env(STRIPE_BUILD)/stripe_routed.png
puts "stripe: wrote stripe_routed.png"
