# Floorplan
source flow/load.tcl
source flow/settings/floorplan.tcl

# The technology, then the cells and the SRAM with the antenna model that
# the settings name
read_lef $tech_lef
if {$antenna_model eq "folded"} {
  file mkdir $out/lef
  set lefs {}
  foreach lef [list $cell_lef $sram_lef] {
    set copy $out/lef/[file tail $lef]
    exec python3 flow/antenna_lef.py $tech_lef $lef $copy $antenna_model_margin >@ stdout 2>@ stderr
    lappend lefs $copy
  }
} elseif {$antenna_model eq "kit"} {
  set lefs [list $cell_lef $sram_lef]
} else {
  error "floorplan: antenna_model is $antenna_model, not folded or kit"
}
foreach lef $lefs {
  read_lef $lef
}
read_verilog $out/synth/$design.synth.v
link_design $design
read_constraints

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set site ""
foreach lib [[ord::get_db] getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]

# Snap a length down to a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Centre the core in the die, on the track and row grid
set core_height [expr {$core_rows * $row_height}]
set core_x0 [snap [expr {($die_width - $core_width) / 2}] $track_x_pitch]
set core_y0 [expr {round(($die_height - $core_height) / 2 / $row_height) * $row_height}]
set core_x1 [expr {$core_x0 + [snap $core_width $site_width]}]
set core_y1 [expr {$core_y0 + $core_height}]
initialize_floorplan -site CoreSite \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x0 $core_y0 $core_x1 $core_y1]
puts [format "floorplan: die %.2f x %.2f um, core (%.2f %.2f) to (%.2f %.2f) um" $die_width $die_height $core_x0 $core_y0 $core_x1 $core_y1]

# Put Metal1 to Metal5 tracks on the cells' grid
foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
  make_tracks $layer -x_offset 0 -x_pitch $track_x_pitch -y_offset 0 -y_pitch $track_y_pitch
}
make_tracks TopMetal1
make_tracks TopMetal2

# Place the SRAMs row by row, by bank number
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $sram_master} continue
  if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
    error "floorplan: no bank number in [$inst getName]"
  }
  dict set banks $bank $inst
}
if {[dict size $banks] != $sram_count} {
  error "floorplan: found [dict size $banks] SRAMs of $sram_master, expected $sram_count"
}
set master [[dict get $banks 0] getMaster]
set sram_width [expr {double([$master getWidth]) / $dbu}]
set sram_height [expr {double([$master getHeight]) / $dbu}]
foreach row $sram_rows {
  lassign $row name place orient members
  set centre [expr {$core_height / 2}]
  switch $place {
    bottom {
      set y 0.0
    }
    below_centre {
      set y [expr {floor(($centre - $sram_centre_gap / 2 - $sram_height) / $row_height) * $row_height}]
    }
    above_centre {
      set y [expr {ceil(($centre + $sram_centre_gap / 2) / $row_height) * $row_height}]
    }
    top {
      set y [expr {$core_height - $sram_height}]
    }
  }
  set column 0
  foreach bank $members {
    set inst [dict get $banks $bank]
    set x [snap [expr {$sram_x0 + $column * ($sram_width + $sram_gap)}] $site_width]
    set location [list [expr {$core_x0 + $x}] [expr {$core_y0 + $y}]]
    place_macro -macro_name [$inst getName] -location $location -orientation $orient
    $inst setPlacementStatus LOCKED
    puts [format "floorplan: bank %d in row %s at (%.2f %.2f) %s" $bank $name {*}$location $orient]
    incr column
  }
}

# Remove the rows under the SRAMs and their keep-out
cut_rows -halo_width_x $sram_halo -halo_width_y $sram_halo

# List ports by name pattern, in bit order
proc ports_in_order {args} {
  set names {}
  foreach pattern $args {
    set bits {}
    foreach port [get_ports $pattern] {
      set name [get_full_name $port]
      set index 0
      regexp {\[(\d+)\]$} $name -> index
      lappend bits [list $index $name]
    }
    if {![llength $bits]} {
      error "floorplan: no port matches $pattern"
    }
    foreach bit [lsort -integer -index 0 $bits] {
      lappend names [lindex $bit 1]
    }
  }
  return $names
}

# Place a column of pins on the west or east edge, from y0 upwards
proc place_side {edge y0 names} {
  global die_width pin_side_layer pin_side_pitch
  set x [expr {$edge eq "west" ? 0.0 : $die_width}]
  set y $y0
  foreach name $names {
    place_pin -pin_name $name -layer $pin_side_layer -location [list $x $y] -pin_size {0.8 0.2} -force_to_die_boundary
    set y [expr {$y + $pin_side_pitch}]
  }
  return $y
}

# West edge: IQ input with the main clock and reset at pin_middle_y, the
# ring ports above and the scan ports below
set west_main [concat \
  [lrange [ports_in_order s_iq_tdata*] 0 15] [list s_iq_tvalid clk rst_n] \
  [lrange [ports_in_order s_iq_tdata*] 16 31]]
set west_ring [ports_in_order ring_clk ring_rst_n ring_in_valid ring_in_data* ring_out_valid ring_out_data*]
set west_scan [ports_in_order scan_out* scan_in* scan_mode scan_en]
set gap [expr {$pin_group_gap * $pin_side_pitch}]
set middle [snap $pin_middle_y $track_y_pitch]
set y [expr {$middle - [lsearch $west_main clk] * $pin_side_pitch}]
place_side west [expr {$y - $gap - [llength $west_scan] * $pin_side_pitch}] $west_scan
set y [place_side west $y $west_main]
place_side west [expr {$y - $pin_side_pitch + $gap}] $west_ring

# East edge: capture stream and trigger around pin_middle_y
set east [ports_in_order m_cap_tready m_cap_tvalid m_cap_tuser m_cap_tlast m_cap_tdata* trig_pulse trig_index*]
place_side east [expr {$middle - [llength $east] / 2 * $pin_side_pitch}] $east

# South and north edges: the raw bus, each output bit above its input bit
set x [snap $pin_bus_x $track_x_pitch]
foreach input [ports_in_order pt_in_valid pt_in_data*] output [ports_in_order pt_out_valid pt_out_data*] {
  place_pin -pin_name $input -layer $pin_bus_layer -location [list $x 0] -pin_size {0.2 0.8} -force_to_die_boundary
  place_pin -pin_name $output -layer $pin_bus_layer -location [list $x $die_height] -pin_size {0.2 0.8} -force_to_die_boundary
  set x [expr {$x + $pin_bus_pitch}]
}

# Check that every port is placed
foreach bterm [$block getBTerms] {
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} {
    error "floorplan: port [$bterm getName] has no place"
  }
}

# Spread the constant drivers to their loads
repair_tie_fanout -separation 10 sg13g2_tielo/L_LO
repair_tie_fanout -separation 10 sg13g2_tiehi/L_HI

write_stage floorplan
