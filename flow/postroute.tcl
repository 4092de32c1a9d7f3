# Repair on the extracted routes
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/settings/postroute.tcl
set ::clock_tree_built 1
read_stage route
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]
set stage $out/postroute
file mkdir $stage

# Print setup and hold slack at each corner
proc report_corners {label} {
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    puts [format "postroute: %s %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $label $corner \
      [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  }
}

# List each net's pins with their places
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    set items {}
    foreach iterm [$net getITerms] {
      lappend items "[[$iterm getInst] getName]/[[$iterm getMTerm] getName] [[$iterm getInst] getLocation]"
    }
    dict set pins [$net getName] [lsort $items]
  }
  return $pins
}

# Time the extracted routes as sign-off does, the slow corner on maximum RC
# and the fast corner on minimum RC, scaled from the nominal extraction. On
# the nominal extraction alone, the read multiplexer's select path met setup
# by 0.216 ns after repair and missed by 0.142 ns at sign-off, and an SRAM
# read address pin read 0.84 ns of slew against 0.595 ns (run 14). Some nets
# that cross an SRAM row were routed far longer than their global route, so
# repair starts from extraction.
foreach {corner factor} [list slow $post_max_cap_scale fast $post_min_cap_scale] {
  exec python3 flow/scale_spef.py $stage/route.spef $stage/route_$corner.spef $factor >@ stdout 2>@ stderr
  read_spef -corner $corner $stage/route_$corner.spef
}
report_corners "extracted"
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical_before.rpt

# Open the routes for incremental repair
set before [net_pins]
remove_fillers
set cells [llength [$block getInsts]]
global_route -start_incremental

# Repair slew, setup and hold
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -hold -setup_margin $post_setup_margin -hold_margin $post_hold_margin \
  -max_buffer_percent $post_max_buffer_percent
detailed_placement -max_displacement $max_displacement
global_connect

# Remove the wires of every net whose pins changed or moved, so that they
# are routed again
set after [net_pins]
set rerouted 0
dict for {name pins} $after {
  if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
  set net [$block findNet $name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "postroute: repair added [expr {[llength [$block getInsts]] - $cells}] cells and changed $rerouted nets"
global_route -end_incremental

# Route the changed nets in detail
set drc_report $stage/drc.rpt
set route_options [list -output_drc $drc_report -output_maze $stage/maze.log \
  -droute_end_iter $droute_end_iteration -drc_report_iter_step $droute_report_step -verbose 1]
detailed_route {*}$route_options

# Repair antennas on the new routes
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas -report_file $stage/antenna_$round.rpt]} break
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_placement -max_displacement $max_displacement
  global_connect
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $stage/antenna.rpt]
puts "postroute: $antennas antenna violations"

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose

set markers 0
if {[file exists $drc_report]} {
  set markers [llength [regexp -all -inline -line {^violation type} [exec cat $drc_report]]]
}
puts "postroute: $markers routing markers"

write_stage postroute
