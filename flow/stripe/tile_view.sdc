# Tile view constraints

# Clock only
# Driving cells, loads and port delays stay out, so that the timing model
# holds the tile's own arcs and nothing of its surroundings.
create_clock -name core_clk -period 1000 [get_ports core_clk]
