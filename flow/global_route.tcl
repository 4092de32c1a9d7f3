# Global routing, antennas and fill
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
set ::clock_tree_built 1
read_stage cts
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]
set stage $out/global_route
file mkdir $stage

# Print setup and hold slack at each corner
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "global_route: %s %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
}

# Hold back capacity on the crowded lower layers
foreach {layer adjustment} $grt_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Route globally. Overflow is allowed here only so that the congestion
# report and picture are written; the stage then stops on it.
set congestion $stage/congestion.rpt
file delete -force $congestion
global_route -congestion_iterations $grt_congestion_iterations -congestion_report_file $congestion \
  -allow_congestion -verbose
write_guides $stage/$design.guide
set overflow 0
if {[file exists $congestion]} {
  set overflow [llength [regexp -all -inline -line {^violation type} [exec cat $congestion]]]
}
puts "global_route: left $overflow congestion markers"
if {$overflow} {
  save_image -width 1200 -display_option {{Heat Maps/Routing Congestion} true} $stage/congestion.png
  write_db $stage/global_failed.odb
  error "global_route: overflows, see $congestion and $stage/congestion.png"
}

# Repair on the global routes. Nets that cross an SRAM row detour to a gap
# or a row end, which the placement estimates do not see.
estimate_parasitics -global_routing
report_corners "routed"

# Each repair is legalized and the design routed again in full, and the
# stage stops if that route overflows. On the fenced design the incremental
# router spent over an hour in maze routing after the timing repair (run 11),
# where a full route takes about 2 minutes.
proc route_again {label} {
  global max_displacement grt_congestion_iterations stage
  detailed_placement -max_displacement $max_displacement
  global_connect
  set report $stage/congestion_$label.rpt
  file delete -force $report
  global_route -congestion_iterations $grt_congestion_iterations -congestion_report_file $report \
    -allow_congestion
  set overflow 0
  if {[file exists $report]} {
    set overflow [llength [regexp -all -inline -line {^violation type} [exec cat $report]]]
  }
  puts "global_route: $overflow congestion markers after the $label repair"
  if {$overflow} {
    error "global_route: overflows after the $label repair, see $report"
  }
}
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
route_again design
estimate_parasitics -global_routing
report_corners "design repair"
repair_timing -setup -hold -setup_margin $grt_setup_margin -hold_margin $grt_hold_margin \
  -max_buffer_percent $grt_max_buffer_percent
route_again timing

# Report timing on the repaired routes
estimate_parasitics -global_routing
report_corners "timing repair"
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count $report_paths -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $stage/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count $report_paths -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $stage/hold_$corner.rpt
}
report_clock_skew -digits 3 > $stage/skew.rpt

# Repair antennas with diodes on the global routes
repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
global_connect
check_placement -verbose

# Fill the rows before detailed routing
filler_placement $filler_cells
global_connect
check_placement -verbose

write_stage global_route
