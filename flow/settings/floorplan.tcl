# Floorplan settings

# Routing tracks on the cell grid
set track_x_pitch 0.48
set track_y_pitch 0.42

# Pins
set pin_side_layer Metal3
set pin_side_pitch 5.04
set pin_bus_layer Metal2
set pin_bus_pitch 1.92
set pin_group_gap 2
