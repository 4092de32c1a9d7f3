# Global placement
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/scan.tcl
read_stage grid
set_routing_layers -signal $route_min_layer-$route_max_layer

# Fence the units to their regions
source flow/fences.tcl
create_fences

# Place the cells
set options [list -density $place_density -pad_left $place_padding -pad_right $place_padding]
if {$place_timing_driven} {
  lappend options -timing_driven
}
if {$place_routability_driven} {
  lappend options -routability_driven
}
global_placement {*}$options
file mkdir $out/place
write_db $out/place/global.odb
remove_fences

# Share the constant drivers between nearby loads, where the design's
# settings ask for it
if {$tie_share_distance > 0} {
  source flow/ties.tcl
  share_ties $tie_share_distance $max_fanout $tie_share_macro_fanout
}

# Stitch the scan chains by location
source flow/stitch.tcl
global_connect

# Report timing with the chains in place
estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3
write_stage place
