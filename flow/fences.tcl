# Placement fences for the plan's regions
#
# Each unit is fenced to its region of the floorplan during global placement,
# so that a unit's pipeline stays on one side of the center SRAM rows and the
# nets between bands run through the west strip and the east column. The
# regions come from the placed SRAMs: the west strip and the east column lie
# beside the SRAM rows, and band B between the upper center row and the north
# row. Band A is left unfenced, so that the cells of fence_free and those of
# no unit in the list (the top level) are placed there. The fences are
# removed after global placement, so that repair and legalization place new
# cells freely.

proc fence_box {name} {
  global fence_halo
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set x_lo {}
  set x_hi {}
  set rows {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    if {$x_lo eq {} || [$box xMin] < $x_lo} { set x_lo [$box xMin] }
    if {$x_hi eq {} || [$box xMax] > $x_hi} { set x_hi [$box xMax] }
    dict set rows [$box yMin] [$box yMax]
  }
  if {[dict size $rows] != 4} {
    error "fences: found [dict size $rows] SRAM rows, expected 4"
  }
  set row_bottoms [lsort -integer [dict keys $rows]]
  set upper_top [dict get $rows [lindex $row_bottoms 2]]
  set north_bottom [lindex $row_bottoms 3]
  set halo [expr {round($fence_halo * $dbu)}]
  switch $name {
    west {
      return [list [$core xMin] [$core yMin] [expr {$x_lo - $halo}] [$core yMax]]
    }
    east {
      return [list [expr {$x_hi + $halo}] [$core yMin] [$core xMax] [$core yMax]]
    }
    band_b {
      return [list $x_lo [expr {$upper_top + $halo}] $x_hi [expr {$north_bottom - $halo}]]
    }
    default {
      error "fences: unknown region $name"
    }
  }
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

# Create a region and a group for each fence, and put the cells of its units
# in the group. A register bit that fence_bits names goes to its fence.
# Otherwise a unit is a pattern of instance names, and a cell goes to the
# first fence with a pattern that matches it, unless a pattern of fence_free
# matches it first.
proc create_fences {} {
  global fences fence_free
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set groups {}
  foreach {name units} $fences {
    lassign [fence_box $name] x0 y0 x1 y1
    set region [odb::dbRegion_create $block $name]
    $region setRegionType EXCLUSIVE
    odb::dbBox_create $region $x0 $y0 $x1 $y1
    dict set groups $name [odb::dbGroup_create $region $name]
    dict set counts $name 0
    puts [format "fences: %s (%.1f %.1f) to (%.1f %.1f) um" $name \
      [expr {double($x0) / $dbu}] [expr {double($y0) / $dbu}] \
      [expr {double($x1) / $dbu}] [expr {double($y1) / $dbu}]]
  }
  set free 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} continue
    set inst_name [string map {\\ {}} [$inst getName]]
    set fenced 0
    set name [bit_fence $inst_name]
    if {$name eq "free"} {
      incr free
      set fenced 1
    } elseif {$name ne {}} {
      [dict get $groups $name] addInst $inst
      dict incr counts $name
      set fenced 1
    }
    foreach pattern $fence_free {
      if {$fenced} break
      if {[string match $pattern $inst_name]} {
        set fenced 1
        incr free
        break
      }
    }
    foreach {name units} $fences {
      if {$fenced} break
      foreach pattern $units {
        if {[string match $pattern $inst_name]} {
          [dict get $groups $name] addInst $inst
          dict incr counts $name
          set fenced 1
          break
        }
      }
    }
  }
  foreach {name units} $fences {
    if {[dict get $counts $name] == 0} {
      error "fences: no cell matches the units of $name"
    }
    puts "fences: $name holds [dict get $counts $name] cells"
  }
  puts "fences: $free cells of fence_free left unfenced"
}

# Remove the fences
proc remove_fences {} {
  global fences
  set block [ord::get_db_block]
  foreach {name units} $fences {
    set group [$block findGroup $name]
    if {$group ne "NULL" && $group ne ""} {
      foreach inst [$group getInsts] {
        $group removeInst $inst
      }
      odb::dbGroup_destroy $group
    }
    set region [$block findRegion $name]
    if {$region ne "NULL" && $region ne ""} {
      odb::dbRegion_destroy $region
    }
  }
}
