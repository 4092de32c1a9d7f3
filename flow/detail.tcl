# Repair and detailed placement
source flow/load.tcl
source flow/settings/place.tcl
read_stage place
set_routing_layers -signal $route_min_layer-$route_max_layer
set_max_fanout $max_fanout [current_design]

# Buffer the ports at their pins, so that no port connects to logic or a
# register directly. buffer_ports leaves out scan_mode, which the
# constraints hold by case analysis, so that input takes its buffer by
# insert_buffer.
buffer_ports -inputs -outputs -buffer_cell $port_buffer_cell
foreach port $port_buffer_extra {
  insert_buffer -buffer_cell $port_buffer_cell -net $port \
    -buffer_name input_$port -net_name ${port}_buffered
}

# Buffer each SRAM read data output beside its pin, on the side of the
# macro that its pins face
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set macros 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    incr macros
  }
}
set read_buffers 0
foreach pin [get_pins */$sram_read_pins] {
  set iterm [sta::sta_to_db_pin $pin]
  set inst [$iterm getInst]
  if {![[$inst getMaster] isBlock] || [$iterm getNet] eq "NULL"} continue
  set macro_box [$inst getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  if {[$pin_box yMin] + [$pin_box yMax] < [$macro_box yMin] + [$macro_box yMax]} {
    set y [expr {double([$macro_box yMin]) / $dbu - $sram_read_buffer_offset}]
  } else {
    set y [expr {double([$macro_box yMax]) / $dbu + $sram_read_buffer_offset}]
  }
  insert_buffer -buffer_cell $sram_read_buffer_cell -net [get_nets -of_objects $pin] \
    -location [list $x $y] -buffer_name sram_read -net_name sram_read
  incr read_buffers
}
if {$macros == 0 || $read_buffers != 32 * $macros} {
  error "detail: buffered $read_buffers SRAM read data outputs of $macros macros, expected 32 each"
}
puts "detail: $read_buffers SRAM read data outputs of $macros macros buffered at their pins"

# Repair slew, capacitance and fanout on the placed wires
estimate_parasitics -placement
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length

# Repair setup paths with sizing and buffering
repair_timing -setup -setup_margin $setup_margin
global_connect

# Legalize, then repair setup again on the legal places and legalize the
# few cells that move. Legalization spread the fenced bands and took the
# worst slack from -0.03 ns back to -0.42 ns; a second round brought it to
# -0.07 ns and a third to -0.05 ns (run 11).
detailed_placement -max_displacement $max_displacement
for {set round 1} {$round <= $setup_rounds} {incr round} {
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $setup_margin
  detailed_placement -max_displacement $max_displacement
}
optimize_mirroring
check_placement -verbose

# Check that every supply pin reaches the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing at the slow corner
estimate_parasitics -placement
set stage $out/detail
report_worst_slack -max -digits 3 > $stage/timing.rpt
report_tns -max -digits 3 >> $stage/timing.rpt
report_worst_slack -min -digits 3 >> $stage/timing.rpt
report_check_types -scenes slow -max_slew -max_capacitance -max_fanout -violators >> $stage/timing.rpt
report_checks -path_delay max -scenes slow -group_path_count $report_paths -endpoint_path_count 1 \
  -sort_by_slack -fields {slew cap fanout} -digits 3 > $stage/paths.rpt
report_design_area
foreach line [split [exec cat $stage/timing.rpt] "\n"] {
  puts "detail: $line"
}

write_stage detail
