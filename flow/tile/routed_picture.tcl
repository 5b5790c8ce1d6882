# Budgie-TDCR routed tile picture

read_db $::env(TILE_BUILD)/6_final.odb
gui::show "source [file dirname [info script]]/routed_view.tcl" false
