# Budgie-TDCR tile picture

# show cells and pins without the grid
gui::fit
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true

# colour the units along the data flow
set units {u_pixel_port u_counters u_ranker u_crossbar g_lane* u_merge u_config u_timebase}
foreach unit $units colour {0 1 2 3 4 5 6 7} {
    select -name "$unit*" -type Inst -highlight $colour
}
gui::clear_selections
save_image -width 1200 $::env(TILE_BUILD)/tile_place.png
