# ECO on a routed database
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/route.tcl
source flow/settings/finish.tcl
source flow/settings/scan.tcl
source flow/settings/floorplan.tcl
source eco/settings.tcl
set ::clock_tree_built 1
set_thread_count $eco_threads
set name $::env(ECO_NAME)
set stage $out/eco
file mkdir $stage

# Read the start database
read_db $::env(ECO_START_ODB)
read_constraints
set_routing_layers -signal $route_min_layer-$route_max_layer -clock $route_min_layer-$route_max_layer
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
puts "eco: $name starts from $::env(ECO_START_ODB), [llength [$block getInsts]] instances"

# Time the clock pins of the registers on the start parasitics, so that a
# new register can join a leaf whose insertion delay matches its neighbours
read_spef $::env(ECO_START_SPEF)
set arrivals [::clock_arrival::latencies [::clock_arrival::macros]]

# Dump the connectivity, places and clock arrivals for the patch
set dump [open $stage/start.dump w]
dict for {clock pins} $arrivals {
  dict for {pin corners} $pins {
    puts $dump [join [list arrival [get_name [$pin instance]] [expr {[dict get $corners slow] * 1e9}]] \t]
  }
}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  set box [$bterm getBBox]
  puts $dump [join [list port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}] \
    [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]] \t]
}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  puts $dump [join [list inst [$inst getName] [$master getName] [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}] [$inst getPlacementStatus] [expr {[$box getDX] / $dbu}] \
    [expr {[$box getDY] / $dbu}]] \t]
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] in {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net ne "NULL"} {
      puts $dump [join [list pin [[$iterm getMTerm] getName] [$net getName]] \t]
    }
  }
}
close $dump

# Work out the patch from the revision's synthesized netlist
set liberty [lmap lib $slow_libs {file normalize $lib}]
exec python3 eco/patch.py --synth $::env(ECO_SYNTH) --dump $stage/start.dump --liberty {*}$liberty \
  --prefix $name --out $stage/patch.tcl --chains-out $stage/scan_chains.rpt --ignore-ports {*}$eco_inserted_outputs \
  --max-fanout $max_fanout --max-cells $eco_max_cells --lockup $lockup_master --chains $scan_chains \
  --scan-in $scan_in_ports --scan-out $scan_out_ports --scan-enable $scan_enable_port --halo $sram_halo \
  --latency-weight $eco_latency_weight \
  >@ stdout 2>@ stderr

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
set before [net_pins]
set original {}
foreach inst [$block getInsts] {
  dict set original [$inst getName] [$inst getPlacementStatus]
}

# Apply the patch with incremental global routing watching every change
remove_fillers
global_route -start_incremental

proc eco_net {name} {
  odb::dbNet_create [ord::get_db_block] $name
}

proc eco_cell {name master x y} {
  global dbu
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  $inst setLocation [expr {round($x * $dbu - [[$inst getMaster] getWidth] / 2)}] \
    [expr {round($y * $dbu - [[$inst getMaster] getHeight] / 2)}]
  $inst setPlacementStatus PLACED
}

proc eco_connect {inst pin net} {
  set block [ord::get_db_block]
  [[$block findInst $inst] findITerm $pin] connect [$block findNet $net]
}

proc eco_reconnect {inst pin net} {
  set block [ord::get_db_block]
  set iterm [[$block findInst $inst] findITerm $pin]
  $iterm disconnect
  $iterm connect [$block findNet $net]
}

proc eco_remove {inst_name} {
  global orphans
  set inst [[ord::get_db_block] findInst $inst_name]
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
      lappend orphans [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst
}

set orphans {}
source $stage/patch.tcl

# Remove the nets that the removed cells left without pins
set removed_nets 0
foreach net [lsort -unique $orphans] {
  if {[llength [$net getITerms]] || [llength [$net getBTerms]]} continue
  odb::dbNet_destroy $net
  incr removed_nets
}
puts "eco: removed $removed_nets nets left without pins"

# Legalize only the cells that the ECO adds: every other cell is locked
# around detailed placement and placed again after it
proc place_new_cells {} {
  global original max_displacement
  set locked 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      incr locked
    }
  }
  detailed_placement -max_displacement $max_displacement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $original [$inst getName]] && [$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
  return $locked
}
set targets {}
foreach inst [$block getInsts] {
  if {![dict exists $original [$inst getName]]} {
    dict set targets [$inst getName] [$inst getLocation]
  }
}
set locked [place_new_cells]
set farthest 0.0
foreach {inst_name target} $targets {
  lassign $target x y
  lassign [[$block findInst $inst_name] getLocation] x1 y1
  set farthest [expr {max($farthest, (abs($x1 - $x) + abs($y1 - $y)) / $dbu)}]
}
puts [format "eco: placed %d new cells with %d cells locked, at most %.1f um from their targets" \
  [dict size $targets] $locked $farthest]
global_connect

# Hold every net and cell of the start database for the resizer, but the
# nets that reach a new cell and the cells on them, which buffering must
# reach. Those cells keep their masters: the repair may not resize them, and
# any that it does is put back. A start net that a new cell loads stays free
# too, since the resizer stops on a dont_touch net when it moves a load off
# it (ODB-0372 on the D net of proportional_term[0] in run 14).
proc hold_start_design {hold} {
  global original before
  set freed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} continue
    set new_pins 0
    foreach iterm [$net getITerms] {
      if {![dict exists $original [[$iterm getInst] getName]]} {
        incr new_pins
      }
    }
    if {[dict exists $before [$net getName]] && !$new_pins} {
      $net setDoNotTouch $hold
      continue
    }
    foreach iterm [$net getITerms] {
      dict set freed [[$iterm getInst] getName] 1
    }
  }
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![dict exists $original [$inst getName]]} continue
    if {$hold && [dict exists $freed [$inst getName]]} {
      dict set masters [$inst getName] [$inst getMaster]
      continue
    }
    $inst setDoNotTouch $hold
  }
  return $masters
}

# Repair slew, capacitance, long wires, setup and hold on the new cells and nets
# alone, timed on placement estimates for the new nets and on the start
# parasitics for the rest. The estimates misjudge the routed clock tree: on
# run 24's base they put proportional_term[0] 0.21 ns inside hold, where
# sign-off found it 0.08 ns outside. A new register can sit far from its
# inputs, as overrun_flag does from capture_ctrl.
estimate_parasitics -placement
suppress_message STA 1648
suppress_message STA 1650
read_spef $::env(ECO_START_SPEF)
unsuppress_message STA 1648
unsuppress_message STA 1650
set freed [hold_start_design 1]
set cells [llength [$block getInsts]]
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
# Swap no pins, clone no gates and remove no buffers, since each would rewire
# a start cell: a pin swap on a start cell beside the new ones stopped the
# stage on its dont_touch input net (ODB-0372, run 14).
repair_timing -setup -hold -setup_margin $eco_setup_margin -hold_margin $eco_hold_margin \
  -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
hold_start_design 0
dict for {inst_name master} $freed {
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "eco: the repair removed $inst_name of the start database"
  }
  if {[$inst getMaster] ne $master} {
    puts "eco: the repair resized $inst_name to [[$inst getMaster] getName], put back to [$master getName]"
    $inst swapMaster $master
  }
}
puts "eco: repair added [expr {[llength [$block getInsts]] - $cells}] cells, [dict size $freed] start cells on new nets kept"
place_new_cells
global_connect
report_checks -path_delay max -group_path_count $report_paths -endpoint_path_count 1 -sort_by_slack \
  -through [get_pins -quiet -of_objects [get_cells -quiet *${name}_*]] -digits 3 -format end > $stage/placed_setup.rpt

# Remove the wires of every net whose pins changed or moved
set after [net_pins]
set rerouted 0
dict for {net_name pins} $after {
  if {[dict exists $before $net_name] && [dict get $before $net_name] eq $pins} continue
  set net [$block findNet $net_name]
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  incr rerouted
}
puts "eco: $rerouted nets to route"
global_route -end_incremental

# Route the changed nets in detail
set drc_report $stage/drc.rpt
set route_options [list -output_drc $drc_report -output_maze $stage/maze.log \
  -droute_end_iter $droute_end_iteration -drc_report_iter_step $droute_report_step -verbose 1]
detailed_route {*}$route_options

# Repair antennas on the new routes, with unchanged cells locked
for {set round 1} {$round <= $antenna_rounds} {incr round} {
  if {![check_antennas -report_file $stage/antenna_$round.rpt]} break
  repair_antennas $antenna_diode -iterations 1 -ratio_margin $antenna_ratio_margin
  place_new_cells
  global_connect
  detailed_route {*}$route_options
}
set antennas [check_antennas -report_file $stage/antenna.rpt]
puts "eco: $antennas antenna violations"

# Fill the rows again
filler_placement $filler_cells
global_connect
check_placement -verbose

set markers 0
if {[file exists $drc_report]} {
  set markers [llength [regexp -all -inline -line {^violation type} [exec cat $drc_report]]]
}
puts "eco: $markers routing markers"

# Count what the ECO changed
set added 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match sg13g2_fill* $master]} continue
  if {![dict exists $original [$inst getName]]} {
    incr added
  }
}
puts "eco: $added cells added, $rerouted nets routed again"
if {$added > $eco_max_cells} {
  error "eco: $added cells added, over the limit of $eco_max_cells"
}
write_db $stage/$design.odb
