# Hold repair in scan shift
# The other stages time the functional constraints, where the paths between
# clk and ring_clk have no hold check. In shift both trees take one tester
# clock, so those paths are repaired here with the shift constraints.
source flow/settings.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
set out $::env(FLOW_DIR)
set stage $out/cts
set_thread_count $threads
set ::clock_tree_built 1

# Read the tree and the shift constraints at both corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}
read_db $stage/func.odb
read_sdc $sdc_shift
set_clock_uncertainty -hold [expr {0.05 + $shift_crossing_hold_margin}] \
  -from [get_clocks ring_clk] -to [get_clocks clk]
set_clock_uncertainty -hold [expr {0.05 + $shift_crossing_hold_margin}] \
  -from [get_clocks clk] -to [get_clocks ring_clk]
source $platform/setRC.tcl
set_dont_use $dont_use
set_routing_layers -signal $route_min_layer-$route_max_layer
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]

# Print setup and hold slack at each corner
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "cts_shift: %s %s setup %.3f ns, hold %.3f ns" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
}

# Repair hold and legalize
estimate_parasitics -placement
report_corners "tree"
set cells [llength [$block getInsts]]
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_max_buffer_percent
puts "cts_shift: hold repair added [expr {[llength [$block getInsts]] - $cells}] cells"
global_connect
detailed_placement -max_displacement $max_displacement
check_placement -verbose
estimate_parasitics -placement
report_corners "final"
foreach corner {slow fast} {
  report_checks -path_delay min -scenes $corner -group_path_count 20 -endpoint_path_count 1 \
    -sort_by_slack -digits 3 > $stage/shift_hold_$corner.rpt
}

file mkdir $out/cts
write_db $out/cts/$design.odb
