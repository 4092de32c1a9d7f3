# Scan flip-flops
source flow/load.tcl
source flow/settings/scan.tcl
read_stage floorplan

# Count registers by kind of cell
proc count_registers {} {
  set plain 0
  set scan 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {![string match sg13g2_*df* $name]} continue
    if {[string match sg13g2_sdf* $name]} {
      incr scan
    } else {
      incr plain
    }
  }
  return [list $plain $scan]
}

lassign [count_registers] plain scan
puts "scan: $plain plain and $scan scan flip-flops before replacement"

# Replace before the power grid is built, since scan_replace stops the tool on
# this kit once the grid exists
scan_replace

lassign [count_registers] plain scan
puts "scan: $plain plain and $scan scan flip-flops after replacement"
if {$plain} {
  error "scan: $plain flip-flops have no scan equivalent"
}

write_stage scan
