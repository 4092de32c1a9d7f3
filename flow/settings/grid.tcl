# Power grid settings

# Cell rails
set rail_width 0.44

# Block supply pins: vertical TopMetal1 straps across the whole width
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6

# Horizontal Metal5 straps over the SRAMs, crossing their Metal4 supply pins
# in both the VDD! and the VDDARRAY! half of every macro
set sram_strap_width 3.0
set sram_strap_pitch 30.0
set sram_strap_offset 8.0
