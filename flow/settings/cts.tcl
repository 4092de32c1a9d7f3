# Clock tree settings

# Tree shape within the Liberty's fanout limit of 8, which sign-off applies
# to clock nets too. Leaves take at most 8 registers, and the upper levels are
# buffered at the design's cts_buffer_distance.
set cts_cluster_size 8
set cts_cluster_diameter 60
set cts_buffers {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set cts_root_buffer sg13g2_buf_16
set cts_split_buffer sg13g2_buf_8

# Delay cells at the root of ring_clk, added until its mean insertion delay
# is within the tolerance of clk's at the slow corner
set ring_balance_cell sg13g2_dlygate4sd1_1
set ring_balance_tolerance 0.1
set ring_balance_limit 20

# SRAM clock pins
set sram_clock_pins {A_CLK B_CLK}

# The buffer plan's cell, and its distance from the macro's pin edge
set sram_clock_buffer sg13g2_buf_4
set sram_clock_buffer_offset 15.0

# Repair after the tree at both corners
set cts_setup_margin 0.05
set cts_hold_margin 0.05
set cts_max_buffer_percent 20

# Extra hold margin for the paths between the two trees in scan shift. The
# routed trees moved apart by up to 0.2 ns at the fast corner after this
# stage (run 9), so these paths are repaired with that much more margin. It
# is a flow margin only: sign-off times them with the shift constraints.
set shift_crossing_hold_margin 0.25

# Clock gates and clock sinks for the region split ahead of the tree
set clock_gate_master sg13g2_slgcp*
set clock_sink_masters {^sg13g2_(sdf|df|dll)}
