# Placement fences for the plan's regions
#
# The fences hold during global placement only and are removed after it, so
# that repair and legalization place new cells freely. Cells of no fence, and
# those of fence_free, go to what is left: band A and the east end of band B.

# Bounds of the SRAM rows and the core, in database units
proc sram_rows {} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set x_lo {}
  set x_hi {}
  set rows {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x_lo eq {} || [$box xMin] < $x_lo} { set x_lo [$box xMin] }
    if {$x_hi eq {} || [$box xMax] > $x_hi} { set x_hi [$box xMax] }
    dict set rows [$box yMin] [$box yMax]
    lappend macros $inst
  }
  if {[dict size $rows] != [llength $::sram_rows]} {
    error "fences: found [dict size $rows] SRAM rows, expected [llength $::sram_rows]"
  }
  set row_bottoms [lsort -integer [dict keys $rows]]
  lassign $::band_rows below above
  return [dict create x_lo $x_lo x_hi $x_hi core $core macros $macros \
    upper_top [dict get $rows [lindex $row_bottoms $below]] north_bottom [lindex $row_bottoms $above]]
}

# The fence of a register bit that fence_bits names ("free" for band A),
# else an empty string
proc bit_fence {inst_name} {
  global fence_bits
  foreach {prefix ranges} $fence_bits {
    if {[string first "$prefix\[" $inst_name] != 0} continue
    if {![regexp {^\[(\d+)\]} [string range $inst_name [string length $prefix] end] -> bit]} continue
    foreach {name range} $ranges {
      lassign $range lo hi
      if {$bit >= $lo && $bit <= $hi} {
        return $name
      }
    }
  }
  return {}
}

# The fence of a cell: a register bit that fence_bits names, else a bank's
# write port, else the first fence with a matching pattern, unless a pattern
# of fence_free matches first
proc cell_fence {inst_name} {
  global fences band_units fence_free bank_pattern
  set name [bit_fence $inst_name]
  if {$name ne {}} {
    return $name
  }
  if {[regexp $bank_pattern $inst_name -> bank]} {
    return bank_$bank
  }
  foreach pattern $fence_free {
    if {[string match $pattern $inst_name]} {
      return free
    }
  }
  foreach {name units} [concat $fences $band_units] {
    foreach pattern $units {
      if {[string match $pattern $inst_name]} {
        return $name
      }
    }
  }
  return free
}

# Boxes of every fence. The west strip and the east column lie beside the
# SRAM rows. Each bank's write port takes a strip along its macro's pin edge.
# Band B, between the upper center row and the north row, holds the loop and
# correlator regions in the order of band_units from its west end, each as
# wide as its cells need at region_density.
proc fence_boxes {areas} {
  global fence_halo port_strip region_density band_units bank_pattern
  set rows [sram_rows]
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [dict get $rows core]
  set halo [expr {round($fence_halo * $dbu)}]
  set strip [expr {round($port_strip * $dbu)}]
  set x_lo [dict get $rows x_lo]
  set x_hi [dict get $rows x_hi]
  set boxes {}
  dict set boxes west [list [$core xMin] [$core yMin] [expr {$x_lo - $halo}] [$core yMax]]
  dict set boxes east [list [expr {$x_hi + $halo}] [$core yMin] [$core xMax] [$core yMax]]

  # Write port strips, on the side that the macro's pins face
  foreach inst [dict get $rows macros] {
    if {![regexp $bank_pattern [string map {\\ {}} [$inst getName]] -> bank]} continue
    set box [$inst getBBox]
    if {[$inst getOrient] eq "MX"} {
      set y0 [expr {[$box yMax] + $halo}]
      set y1 [expr {$y0 + $strip}]
    } else {
      set y1 [expr {[$box yMin] - $halo}]
      set y0 [expr {$y1 - $strip}]
    }
    dict set boxes bank_$bank [list [$box xMin] $y0 [$box xMax] $y1]
  }

  # Loop and correlator regions along band B, clear of the port strips
  set y0 [expr {[dict get $rows upper_top] + $halo + $strip}]
  set y1 [expr {[dict get $rows north_bottom] - $halo - $strip}]
  set x $x_lo
  foreach {name units} $band_units {
    set width [expr {round([dict get $areas $name] / ($region_density * ($y1 - $y0)))}]
    dict set boxes $name [list $x $y0 [expr {$x + $width}] $y1]
    set x [expr {$x + $width}]
  }
  if {$x > $x_hi} {
    error "fences: the band B regions need [expr {($x - $x_lo) / $dbu}] um, more than band B"
  }
  return $boxes
}

# Create a region and a group for each fence, and put the cells of its units
# in the group
proc create_fences {} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set members {}
  set areas {}
  set free 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set name [cell_fence [string map {\\ {}} [$inst getName]]]
    if {$name eq "free"} {
      incr free
      continue
    }
    dict lappend members $name $inst
    set master [$inst getMaster]
    if {![dict exists $areas $name]} {
      dict set areas $name 0.0
    }
    dict set areas $name [expr {[dict get $areas $name] + double([$master getWidth]) * [$master getHeight]}]
  }
  dict for {name box} [fence_boxes $areas] {
    if {![dict exists $members $name]} {
      error "fences: no cell matches the units of $name"
    }
    lassign $box x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    set group [odb::dbGroup_create $region $name]
    foreach inst [dict get $members $name] {
      $group addInst $inst
    }
    set area [expr {double($x1 - $x0) * ($y1 - $y0)}]
    puts [format "fences: %-12s (%.1f %.1f) to (%.1f %.1f) um, %5d cells, %.1f%% of its area" $name \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] [expr {double($x1) / $dbu}] \
      [expr {double($y1) / $dbu}] [llength [dict get $members $name]] [expr {100.0 * [dict get $areas $name] / $area}]]
  }
  puts "fences: $free cells left unfenced"
}

# Remove the fences
proc remove_fences {} {
  set block [ord::get_db_block]
  foreach group [$block getGroups] {
    set region [$group getRegion]
    foreach inst [$group getInsts] {
      $group removeInst $inst
    }
    odb::dbGroup_destroy $group
    if {$region ne "NULL" && $region ne ""} {
      odb::dbRegion_destroy $region
    }
  }
}
