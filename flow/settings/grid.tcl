# Power grid settings

# Cell rails
set rail_width 0.44

# Block supply pins: vertical TopMetal1 straps across the whole width
set top_strap_width 2.2
set top_strap_pitch 75.6
set top_strap_offset 13.6
