# Buffers at the SRAM inputs on the routed design
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/settings/postroute.tcl
source flow/settings/pin_repair.tcl
set ::clock_tree_built 1
read_stage postroute
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stage $out/pin_repair
file mkdir $stage

# Time the routes as sign-off does
foreach {corner factor} [list slow $post_max_cap_scale fast $post_min_cap_scale] {
  exec python3 flow/scale_spef.py $stage/postroute.spef $stage/postroute_$corner.spef $factor >@ stdout 2>@ stderr
  read_spef -corner $corner $stage/postroute_$corner.spef
}

# Find the SRAM inputs whose slew is over the bound. The repair estimates an
# SRAM input's wire as a Steiner tree, which crosses the macro, while its
# route runs round the macro to the pin edge: bank 7's B_ADDR[2] read 0.657
# ns at the slow corner against 0.595 ns, and 0.466 ns at the fast corner
# against 0.38 ns, after repair on maximum RC (run 14). The clock pins
# belong to the tree and are left out.
set slow_pins {}
foreach pin [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"] {
  set iterm [sta::sta_to_db_pin $pin]
  if {[[$iterm getNet] getSigType] eq "CLOCK" || [[$iterm getMTerm] getSigType] eq "CLOCK"} continue
  if {[get_property $pin slew_max] > $pin_repair_slew} {
    lappend slow_pins $pin
  }
}
puts "pin_repair: [llength $slow_pins] SRAM inputs over [format %.3f $pin_repair_slew] ns of slew"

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

# Put a buffer beside each of those pins, off the macro's pin edge, with
# every other cell locked while the new ones are legalized
set before [net_pins]
remove_fillers
global_route -start_incremental
set count 0
foreach pin $slow_pins {
  set iterm [sta::sta_to_db_pin $pin]
  set macro_box [[$iterm getInst] getBBox]
  set pin_box [$iterm getBBox]
  set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  if {[$pin_box yMin] + [$pin_box yMax] < [$macro_box yMin] + [$macro_box yMax]} {
    set y [expr {double([$macro_box yMin]) / $dbu - $pin_repair_offset}]
  } else {
    set y [expr {double([$macro_box yMax]) / $dbu + $pin_repair_offset}]
  }
  insert_buffer -buffer_cell $pin_repair_cell -load_pins [list $pin] -location [list $x $y] \
    -buffer_name sram_input_$count -net_name sram_input_net_$count
  puts "pin_repair: buffered [get_full_name $pin] at ([format %.1f $x] [format %.1f $y]) um"
  incr count
}
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match sram_input_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement -max_displacement $max_displacement
foreach inst $locked {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
global_connect

# Remove the wires of every net whose pins changed or moved, and route them
# again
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
puts "pin_repair: added $count buffers and changed $rerouted nets"
global_route -end_incremental
set drc_report $stage/drc.rpt
set route_options [list -output_drc $drc_report -output_maze $stage/maze.log \
  -droute_end_iter $droute_end_iteration -drc_report_iter_step $droute_report_step -verbose 1]
detailed_route {*}$route_options

# Diodes beside the SRAM inputs whose own metal OpenROAD's checker cannot
# hold once other gates join their nets (flow/sram_antenna.py). Each round
# reads the checker's ratios, puts a diode beside each pin that it lists,
# off the macro's pin edge, with every other cell locked, and routes the
# changed nets again.
set diodes 0
if {$antenna_model eq "folded"} {
  set diode_master [[ord::get_db] findMaster $antenna_diode]
  for {set round 1} {$round <= $antenna_rounds} {incr round} {
    set report $stage/sram_antenna_$round.rpt
    check_antennas -verbose -report_file $report
    set listed {}
    foreach line [split [exec python3 flow/sram_antenna.py $report $sram_lef $tech_lef $antenna_model_margin 2>@ stderr] \n] {
      puts $line
      if {[regexp {^PIN (\S+) } $line -> name]} {
        lappend listed $name
      }
    }
    file delete $report
    if {![llength $listed]} break
    set before [net_pins]
    global_route -start_incremental
    foreach name $listed {
      set slash [string last / $name]
      set inst [$block findInst [string range $name 0 [expr {$slash - 1}]]]
      set iterm [$inst findITerm [string range $name [expr {$slash + 1}] end]]
      set macro_box [$inst getBBox]
      set pin_box [$iterm getBBox]
      set x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
      if {[$pin_box yMin] + [$pin_box yMax] < [$macro_box yMin] + [$macro_box yMax]} {
        set y [expr {double([$macro_box yMin]) / $dbu - $pin_repair_offset - [$diode_master getHeight] / double($dbu)}]
      } else {
        set y [expr {double([$macro_box yMax]) / $dbu + $pin_repair_offset}]
      }
      set diode [odb::dbInst_create $block $diode_master sram_antenna_$diodes]
      $diode setLocation [expr {round($x * $dbu)}] [expr {round($y * $dbu)}]
      $diode setPlacementStatus PLACED
      [$diode findITerm A] connect [$iterm getNet]
      puts "pin_repair: diode sram_antenna_$diodes beside $name at ([format %.1f $x] [format %.1f $y]) um"
      incr diodes
    }
    set locked {}
    foreach inst [$block getInsts] {
      if {[$inst getPlacementStatus] eq "PLACED" && ![string match sram_antenna_* [$inst getName]]} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
      }
    }
    detailed_placement -max_displacement $max_displacement
    foreach inst $locked {
      if {[$inst getPlacementStatus] eq "LOCKED"} {
        $inst setPlacementStatus PLACED
      }
    }
    global_connect
    set after [net_pins]
    dict for {name pins} $after {
      if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
      set net [$block findNet $name]
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    global_route -end_incremental
    detailed_route {*}$route_options
  }
}
puts "pin_repair: $diodes diodes beside SRAM inputs"

# Repair antennas on the new routes, those around the SRAM inputs' diodes too
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas -report_file $stage/antenna_$round.rpt]} break
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  detailed_placement -max_displacement $max_displacement
  global_connect
  detailed_route {*}$route_options
}

set antennas [check_antennas -report_file $stage/antenna.rpt]
puts "pin_repair: $antennas antenna violations"

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose

set markers 0
if {[file exists $drc_report]} {
  set markers [llength [regexp -all -inline -line {^violation type} [exec cat $drc_report]]]
}
puts "pin_repair: $markers routing markers"
if {$markers} {
  error "pin_repair: $markers routing markers remain"
}

write_stage pin_repair
