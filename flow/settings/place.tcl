# Placement settings

# Global placement
set place_density 0.60
set place_padding 1
set place_timing_driven 1
set place_routability_driven 1

# Repair limits of the kit's Liberty, which sign-off applies to clocks too
set max_fanout 8
set slew_margin 20
set cap_margin 20

# Setup repair before legalization
set setup_margin 0.0

# Detailed placement
set max_displacement {500 100}

# Timing report
set report_paths 20
