# Floorplan settings

# Outline at 2:1 for 45% utilization by the plan's formula, from 0.627 mm2
# of cells after scan insertion and 1.155 mm2 of SRAMs: (1.2 x 0.627 + 1.155)
# / 0.45 = 4.24 mm2 of core, with a 20 um margin at the sides
set core_width 2912.0
set core_rows 385
set die_width 2952.0
set die_height 1476.0

# Routing tracks on the cell grid
set track_x_pitch 0.48
set track_y_pitch 0.42

# SRAM rows, bottom up: the place of the row, the orientation that turns
# its pin edge towards a logic band, and its banks from west to east. Band A
# lies between the south and the lower row, band B between the upper and the
# north row, and the centre rows stand back to back.
set sram_x0 500.0
set sram_gap 20.0
set sram_centre_gap 8.0
set sram_rows {
  {south  bottom        MX {0 1 2}}
  {lower  below_centre  R0 {3 4 5}}
  {upper  above_centre  MX {6 7 8}}
  {north  top           R0 {9 10 11}}
}

# Keep-out around every SRAM, which also closes the channels between them
set sram_halo 10.0

# Pins
set pin_side_layer Metal3
set pin_side_pitch 5.04
set pin_bus_layer Metal2
set pin_bus_pitch 1.92
set pin_bus_x0 190.0
set pin_group_gap 2
