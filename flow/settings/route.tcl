# Routing settings

# Global routing capacity held back by layer. Metal2 carries the cell pins
# and most short wires, so it is kept the freest to speed up detailed routing.
set grt_adjustments {Metal2 0.65 Metal3 0.5 Metal4 0.15 Metal5 0.15}
set grt_congestion_iterations 100

# Repair on the global routes, which read setup pessimistically against the
# extracted wires
set grt_setup_margin 0.0
set grt_hold_margin 0.05
set grt_max_buffer_percent 20

# Antennas
set antenna_diode sg13g2_antennanp
set antenna_iterations 5
set antenna_rounds 3

# Filler cells only: the kit's decap cells break Metal1 spacing (M1.b)
set filler_cells {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}

# Detailed routing. A run that has not converged by its last iteration
# stops with its markers in the report.
set droute_end_iteration 64
set droute_report_step 5
