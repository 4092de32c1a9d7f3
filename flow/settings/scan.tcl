# Scan settings

set scan_chains 8
set scan_enable_port scan_en
set scan_in_ports scan_in
set scan_out_ports scan_out

# Lockup latch between the clock trees, open while its clock is low
set lockup_master sg13g2_dllrq_1

# Width of the strips that the chains follow, up one strip and down the next
set scan_strip_width 100.0
