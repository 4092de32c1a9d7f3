# ECO settings

# Threads of each ECO session
set eco_threads 4

# Cells that an ECO may add or move
set eco_max_cells 150

# Outputs that scan insertion rewires after synthesis
set eco_inserted_outputs {scan_out*}

# Margins of the repair on the new cells, against the placement estimates.
# Sign-off extracts at maximum RC, which reads slower. A new register's
# clock branch is estimated too: with a hold margin of 0.05 ns, overrun_flag
# missed hold at the fast corner by 0.111 ns once routed (run 12's base).
set eco_setup_margin 0.3
set eco_hold_margin 0.2

# Weight of a clock leaf's insertion delay against its distance, when a new
# register picks its leaf: um of distance worth 1 ns of mismatch
set eco_latency_weight 1000.0
