# Flow checks of the placed design
source flow/load.tcl
set mode $::env(CHECK_MODE)
set stage $::env(CHECK_STAGE)
read_db $out/$stage/$design.odb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

# Record every object query in the constraints that finds nothing
set unmatched {}
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs} {
  rename ::$command ::found_$command
  proc ::$command {args} [string map [list COMMAND $command] {
    set found [::found_COMMAND {*}$args]
    if {![llength $found]} {
      lappend ::unmatched "COMMAND $args"
    }
    return $found
  }]
}

# Read the mode's constraints as sign-off does
set sdc [expr {$mode eq "func" ? $sdc_func : $sdc_shift}]
read_sdc $sdc
source $platform/setRC.tcl
puts "check: read $sdc"
foreach query $unmatched {
  fail "$sdc: '$query' matches nothing"
}

# Every endpoint constrained, every input and output delayed, no loop
estimate_parasitics -placement
if {![check_setup -verbose]} {
  fail "$mode: check_setup reports unconstrained or unclocked paths"
}

# SRAMs inside the core, on the manufacturing grid and apart
set grid [expr {round([[ord::get_db_tech] getManufacturingGrid])}]
set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set name [$inst getName]
  set box [$inst getBBox]
  lassign [$inst getOrigin] x y
  if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
    fail "$name is not fixed"
  }
  if {$x % $grid || $y % $grid} {
    fail "$name is off the manufacturing grid"
  }
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    fail "$name lies outside the core"
  }
  foreach other $macros {
    lassign $other other_name other_box
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      fail "$name overlaps $other_name"
    }
  }
  lappend macros [list $name $box]
}
puts "check: [llength $macros] macros checked"

# Every supply pin on a supply net
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND}} continue
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ni {POWER GROUND}} {
      fail "[$inst getName]/[[$iterm getMTerm] getName] is not on a supply net"
    }
  }
}

# Every supply pin shape of every SRAM under a via of its net
set vias {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} {
        dict lappend vias [$net getName] [list [$wire xMin] [$wire yMin] [$wire xMax] [$wire yMax]]
      }
    }
  }
}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    if {[$iterm getSigType] ni {POWER GROUND} || [$iterm getNet] eq "NULL"} continue
    set net [[$iterm getNet] getName]
    set open 0
    foreach geometry [$iterm getGeometries] {
      set shape [lindex $geometry 1]
      set joined 0
      foreach via [expr {[dict exists $vias $net] ? [dict get $vias $net] : {}}] {
        lassign $via x0 y0 x1 y1
        if {$x0 >= [$shape xMin] && $x1 <= [$shape xMax] && $y0 >= [$shape yMin] && $y1 <= [$shape yMax]} {
          set joined 1
          break
        }
      }
      if {!$joined} {
        incr open
      }
    }
    if {$open} {
      fail "[$inst getName]/[[$iterm getMTerm] getName]: $open shapes without a via to the grid"
    }
  }
}

# Every supply pin on the grid, once the cells stand on their rows
if {$mode eq "func"} {
  detailed_placement
  foreach net {VDD VSS} {
    if {[catch {check_power_grid -net $net} message]} {
      fail "$net: $message"
    }
  }
}

if {$failures} {
  error "check: $failures failures in mode $mode"
}
puts "check: mode $mode passed"
