# Netlist for the scan shift simulation
read_db $::env(SCAN_SHIFT_ODB)

# Rename each net that has an instance's name, as the finish stage does, so
# that a database from before it gives a netlist that a simulator reads
set block [ord::get_db_block]
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  if {[$block findNet ${name}_net] ne "NULL" || [$block findInst ${name}_net] ne "NULL"} {
    error "scan_shift: cannot rename net $name, ${name}_net is taken"
  }
  $net rename ${name}_net
  incr renamed
}
puts "scan_shift: renamed $renamed nets that had an instance's name"

write_verilog $::env(SCAN_SHIFT_NETLIST)
puts "scan_shift: wrote $::env(SCAN_SHIFT_NETLIST)"
