# Clock trees and repair at both corners
source flow/load.tcl
source flow/settings/place.tcl
source flow/settings/cts.tcl
read_stage detail
set_routing_layers -signal $route_min_layer-$route_max_layer
set_max_fanout $max_fanout [current_design]
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set stage $out/cts
file mkdir $stage

# Print setup and hold slack at each corner, and the worst hold into the SRAMs
proc report_corners {label} {
  global sram_inputs
  foreach corner {slow fast} {
    set scene [sta::find_scene $corner]
    set setup [expr {[sta::worst_slack_scene $scene max] * 1e9}]
    set tns [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}]
    set hold [expr {[sta::worst_slack_scene $scene min] * 1e9}]
    set sram 0.0
    set paths [find_timing_paths -path_delay min -scenes $corner -to $sram_inputs -group_path_count 1]
    if {[llength $paths]} {
      set sram [expr {[get_property [lindex $paths 0] slack]}]
    }
    puts [format "cts: %s %s setup %.3f ns, tns %.3f ns, hold %.3f ns, SRAM input hold %.3f ns" \
      $label $corner $setup $tns $hold $sram]
  }
}

# Add a clock buffer at a place in database units
proc add_clock_buffer {name place} {
  global cts_root_buffer
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $cts_root_buffer] $name]
  $inst setLocation {*}$place
  $inst setPlacementStatus PLACED
  return $inst
}

# Count the cells of the block
proc cell_count {} {
  return [llength [[ord::get_db_block] getInsts]]
}

# Find the SRAM clock pins and timed inputs
set sram_clock_iterms {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  foreach pin $sram_clock_pins {
    lappend sram_clock_iterms [$inst findITerm $pin]
  }
}
set sram_inputs [get_pins -of_objects [get_cells -filter "ref_name == $sram_master" *] -filter "direction == input"]
set clock_net [[lindex $sram_clock_iterms 0] getNet]
puts "cts: [llength $sram_clock_iterms] SRAM clock pins on net [$clock_net getName]"

# Take the SRAMs off the register tree for the early plan
if {$sram_clock_plan eq "early"} {
  foreach iterm $sram_clock_iterms {
    $iterm disconnect
  }
}

# Region of a cell for the clock tree: the west strip, the east column, or
# one of the three SRAM columns of the band on either side of the center rows
source flow/fences.tcl
set rows [sram_rows]
proc clock_region {inst} {
  global rows
  lassign [$inst getLocation] x y
  set x_lo [dict get $rows x_lo]
  set x_hi [dict get $rows x_hi]
  if {$x < $x_lo} {
    return west
  } elseif {$x > $x_hi} {
    return east
  }
  set column [expr {min(2, int(3.0 * ($x - $x_lo) / ($x_hi - $x_lo)))}]
  if {$y < [dict get $rows upper_top]} {
    return band_a_$column
  }
  return band_b_$column
}

# Sinks of a net by region, with their centre in database units
proc sinks_by_region {net} {
  set regions {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || ![regexp $::clock_sink_masters [$master getName]]} continue
    dict lappend regions [clock_region [$iterm getInst]] $iterm
  }
  return $regions
}
proc centre {iterms} {
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  return [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
}

# Move sinks to a new net driven by a new cell at their centre
proc split_sinks {master name iterms input output} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  $inst setLocation {*}[centre $iterms]
  $inst setPlacementStatus PLACED
  foreach {pin net} $input {
    [$inst findITerm $pin] connect $net
  }
  set net [odb::dbNet_create $block ${name}_clk]
  $net setSigType CLOCK
  [$inst findITerm $output] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  return $inst
}

# Give each clock gate a copy in every other region where it clocks at least
# clock_gate_copy_sinks registers. One gate's leaf net reached configuration
# bits in three regions, with 266 ps edges at the typical corner (run 12).
set gates {}
foreach inst [$block getInsts] {
  if {[string match $clock_gate_master [[$inst getMaster] getName]]} {
    lappend gates $inst
  }
}
set copies 0
foreach gate $gates {
  set regions [sinks_by_region [[$gate findITerm GCLK] getNet]]
  set largest [lindex [lsort -stride 2 -index 1 -command {apply {{a b} {expr {[llength $a] - [llength $b]}}}} -decreasing $regions] 0]
  dict for {region iterms} $regions {
    if {$region eq $largest || [llength $iterms] < $clock_gate_copy_sinks} continue
    set inputs {}
    foreach pin {CLK GATE SCE} {
      lappend inputs $pin [[$gate findITerm $pin] getNet]
    }
    lappend gates [split_sinks [[$gate getMaster] getName] "[$gate getName]_$region" $iterms $inputs GCLK]
    incr copies
  }
}
puts "cts: $copies clock gate copies for registers in other regions"

# Stand every clock gate at the centre of its registers
foreach gate $gates {
  set iterms {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lappend iterms $iterm
    }
  }
  if {[llength $iterms]} {
    $gate setLocation {*}[centre $iterms]
  }
}

# Drive the registers on each clock port's net from a buffer per region at
# their centre, so that each region gets a compact tree of its own. As one
# net, the main clock's 811 ungated registers got a tree rooted at the die's
# centre whose branches to the west strip ran out to the east column and
# back, 1 ns late.
foreach port {clk ring_clk} {
  set net [[$block findBTerm $port] getNet]
  dict for {region iterms} [sinks_by_region $net] {
    split_sinks $cts_root_buffer ${port}_region_$region $iterms [list A $net] X
  }
}
global_connect
detailed_placement -max_displacement $max_displacement

# Drive both clock pins of each SRAM from a buffer of its own, beside the
# pins on the side of the logic, for the buffer plan. Left to the tree
# builder, the base's SRAM clock pins shared one delay buffer across 700 um
# of wire, with 330 ps edges at the typical corner (run 18).
if {$sram_clock_plan eq "buffer"} {
  set buffered 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne $sram_master} continue
    set iterms [lmap pin $sram_clock_pins {$inst findITerm $pin}]
    set net [[lindex $iterms 0] getNet]
    if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
      error "cts: cannot read the bank of [$inst getName]"
    }
    set buffer [split_sinks $sram_clock_buffer sram_clock_$bank $iterms [list A $net] X]
    set xs {}
    set ys {}
    foreach iterm $iterms {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set box [$inst getBBox]
    set offset [expr {round($sram_clock_buffer_offset * $dbu)}]
    set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
    set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
    set y [expr {2 * $y < [$box yMin] + [$box yMax] ? [$box yMin] - $offset : [$box yMax] + $offset}]
    $buffer setLocation $x [expr {round($y)}]
    incr buffered
  }
  puts "cts: $buffered SRAM clock buffers"
  global_connect
  detailed_placement -max_displacement $max_displacement
}

# Build the trees. The flags repeat the limits on purpose: the tree builder
# takes no defaults from the kit.
set tree_options [list \
  -sink_clustering_enable \
  -sink_clustering_size $cts_cluster_size \
  -sink_clustering_max_diameter $cts_cluster_diameter \
  -distance_between_buffers $cts_buffer_distance \
  -buf_list $cts_buffers \
  -root_buf $cts_root_buffer \
  -repair_clock_nets \
  -apply_ndr none]
repair_clock_inverters
clock_tree_synthesis {*}$tree_options

# Hang the SRAMs on the clock root through a tree of their own: a root
# buffer beside the register tree's root, and one buffer for each SRAM row at
# the middle of the row's clock pins, which drives its three macros
if {$sram_clock_plan eq "early"} {
  set root_driver ""
  foreach iterm [$clock_net getITerms] {
    if {[$iterm isInputSignal]} {
      set root_driver [$iterm getInst]
    }
  }
  set root [add_clock_buffer sram_clock_root [$root_driver getLocation]]
  [$root findITerm A] connect $clock_net
  set trunk [odb::dbNet_create $block sram_clk]
  $trunk setSigType CLOCK
  [$root findITerm X] connect $trunk

  set rows {}
  foreach iterm $sram_clock_iterms {
    dict lappend rows [lindex [[$iterm getInst] getLocation] 1] $iterm
  }
  set row 0
  foreach {y pins} [lsort -stride 2 -integer -index 0 $rows] {
    set xs {}
    set ys {}
    foreach iterm $pins {
      set box [$iterm getBBox]
      lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
      lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    set place [list [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {round([tcl::mathop::+ {*}$ys] / [llength $ys])}]]
    set buffer [add_clock_buffer sram_clock_row_$row $place]
    [$buffer findITerm A] connect $trunk
    set net [odb::dbNet_create $block sram_clk_row_$row]
    $net setSigType CLOCK
    [$buffer findITerm X] connect $net
    foreach iterm $pins {
      $iterm connect $net
    }
    puts "cts: SRAM row $row has [llength $pins] clock pins, buffer at ([expr {[lindex $place 0] / $dbu}] [expr {[lindex $place 1] / $dbu}]) um"
    incr row
  }
  global_connect
}

# Loads of a clock net, and the nets below its buffers and clock gates
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}
proc clock_outputs {iterm} {
  set nets {}
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock] || [[$iterm getMTerm] getName] ni {A CLK}} {
    return $nets
  }
  if {[string match sg13g2_*df* [$master getName]]} {
    return $nets
  }
  foreach output [[$iterm getInst] getITerms] {
    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
      lappend nets [$output getNet]
    }
  }
  return $nets
}

# Halve a list of pins across the wider side of their spread until each
# part has at most limit pins
proc bisect_pins {iterms limit} {
  if {[llength $iterms] <= $limit} {
    return [list $iterms]
  }
  set xs {}
  set ys {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set axis [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 0 : 1}]
  set sorted [lsort -integer -index 1 [lmap iterm $iterms {
    list $iterm [lindex [[$iterm getInst] getLocation] $axis]
  }]]
  set half [expr {[llength $sorted] / 2}]
  return [concat \
    [bisect_pins [lmap pair [lrange $sorted 0 $half-1] {lindex $pair 0}] $limit] \
    [bisect_pins [lmap pair [lrange $sorted $half end] {lindex $pair 0}] $limit]]
}

# Split each clock net that the tree builder left over the fanout limit into
# groups of loads by place, each behind a buffer at its centre. The builder
# hung 16 leaf buffers on the root buffer of three compact gated nets (run
# 14), although it keeps within the limit elsewhere.
set queue [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
set splits 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads [clock_loads $net]
  if {[llength $loads] > $max_fanout} {
    set groups [bisect_pins $loads $max_fanout]
    if {[llength $groups] > $max_fanout} {
      error "cts: clock net [$net getName] has [llength $loads] loads, too many to split once"
    }
    set part 0
    foreach group $groups {
      split_sinks $cts_split_buffer "clock_split_${splits}_$part" $group [list A $net] X
      incr part
    }
    puts "cts: split clock net [$net getName] with [llength $loads] loads into [llength $groups] buffered groups"
    incr splits
  }
  foreach iterm [clock_loads $net] {
    lappend queue {*}[clock_outputs $iterm]
  }
}
global_connect

# Check the fanout of every clock net, from the clock ports down through
# buffers and clock gates
set queue [list [[$block findBTerm clk] getNet] [[$block findBTerm ring_clk] getNet]]
set wide 0
while {[llength $queue]} {
  set net [lindex $queue 0]
  set queue [lrange $queue 1 end]
  set loads 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    incr loads
    set master [[$iterm getInst] getMaster]
    if {[$master isBlock] || [[$iterm getMTerm] getName] ni {A CLK}} continue
    if {[string match sg13g2_*df* [$master getName]]} continue
    foreach output [[$iterm getInst] getITerms] {
      if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
        lappend queue [$output getNet]
      }
    }
  }
  if {$loads > $max_fanout} {
    puts "cts: clock net [$net getName] drives $loads pins"
    incr wide
  }
}
if {$wide} {
  error "cts: $wide clock nets exceed the fanout limit of $max_fanout"
}

# Delay the ring_clk tree to the insertion delay of clk at the slow corner.
# In scan shift one tester clock drives both trees, and the paths between
# them then see only the skew of two balanced trees.
set ::clock_tree_built 1
estimate_parasitics -placement
set target [mean_clock_arrival clk slow]
set ring_net [[$block findBTerm ring_clk] getNet]
set ring_root [[lindex [$ring_net getITerms] 0] getInst]
set delays 0
while {[mean_clock_arrival ring_clk slow] < $target - $ring_balance_tolerance} {
  if {$delays == $ring_balance_limit} {
    error "cts: ring_clk is still early after $delays delay cells"
  }
  insert_buffer -buffer_cell $ring_balance_cell -net [$ring_net getName] \
    -location [lmap value [$ring_root getLocation] {expr {$value / $dbu}}] \
    -buffer_name ring_clk_delay_$delays -net_name ring_clk_delayed
  incr delays
}
puts [format "cts: %d delay cells put ring_clk at %.3f ns against %.3f ns for clk (slow)" \
  $delays [mean_clock_arrival ring_clk slow] $target]
global_connect

# Legalize the tree's buffers before timing it
detailed_placement -max_displacement $max_displacement

# Read the constraints again, so that the port budgets count from the mean
# arrival of the built tree
read_constraints
global_connect
estimate_parasitics -placement
report_corners "tree"
set cells [cell_count]

# Repair slew and capacitance, then setup, then hold at both corners
repair_design -slew_margin $slew_margin -cap_margin $cap_margin -max_wire_length $max_wire_length
repair_timing -setup -setup_margin $cts_setup_margin -max_buffer_percent $cts_max_buffer_percent
report_corners "setup repair"
set before_hold [cell_count]
repair_timing -hold -hold_margin $cts_hold_margin -max_buffer_percent $cts_max_buffer_percent
puts "cts: hold repair added [expr {[cell_count] - $before_hold}] cells"
global_connect

# Legalize, and repair again what legalization moved
detailed_placement -max_displacement $max_displacement
estimate_parasitics -placement
report_corners "legalized"
repair_timing -setup -hold -setup_margin $cts_setup_margin -hold_margin $cts_hold_margin \
  -max_buffer_percent $cts_max_buffer_percent
global_connect
detailed_placement -max_displacement $max_displacement
puts "cts: repair added [expr {[cell_count] - $cells}] cells"
optimize_mirroring
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report timing, the tree and area
estimate_parasitics -placement
report_corners "final"
report_clock_skew -digits 3 > $stage/skew.rpt
report_clock_latency -digits 3 > $stage/latency.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.rpt
foreach corner {slow fast} {
  report_checks -path_delay max -scenes $corner -group_path_count $report_paths -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $stage/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count $report_paths -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $stage/hold_$corner.rpt
}
report_design_area
foreach line [split [exec cat $stage/electrical.rpt] "\n"] {
  puts "cts: $line"
}

file mkdir $stage
write_db $stage/func.odb
