# Detailed routing
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
set ::clock_tree_built 1
read_stage global_route
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set block [ord::get_db_block]
set stage $out/route
file mkdir $stage

# Route in detail
set drc_report $stage/drc.rpt
set route_options [list -output_drc $drc_report -output_maze $stage/maze.log \
  -droute_end_iter $droute_end_iteration -drc_report_iter_step $droute_report_step -verbose 1]
detailed_route {*}$route_options

# Repair antennas that the detailed routes left, with room made in the fill
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas -report_file $stage/antenna_$round.rpt]} break
  remove_fillers
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_placement -max_displacement $max_displacement
  filler_placement $filler_cells
  global_connect
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $stage/antenna.rpt]
puts "route: $antennas antenna violations after detailed routing"

# Count the router's markers
set markers 0
if {[file exists $drc_report]} {
  set markers [llength [regexp -all -inline -line {^violation type} [exec cat $drc_report]]]
}
puts "route: $markers routing markers"

write_stage route
