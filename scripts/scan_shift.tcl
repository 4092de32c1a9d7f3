# Netlist for the scan shift simulation
read_db $::env(SCAN_SHIFT_ODB)
write_verilog $::env(SCAN_SHIFT_NETLIST)
puts "scan_shift: wrote $::env(SCAN_SHIFT_NETLIST)"
