# Floorplan and scan targets
source flow/settings.tcl
set flow_dir $::env(FLOW_DIR)
set odb $::env(CHECK_ODB)
puts "check_floorplan: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set failures 0

proc fail {message} {
  global failures
  puts "FAIL: $message"
  incr failures
}

proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set core_width [um [$core dx]]
set core_height [um [$core dy]]

# Outline: 2:1, long edges north and south
set aspect [expr {$core_width / $core_height}]
puts [format "check_floorplan: core %.1f x %.1f um, aspect %.2f" $core_width $core_height $aspect]
if {abs($aspect - 2.0) > 0.05} {
  fail [format "core aspect %.2f, not 2:1" $aspect]
}

# Utilization by the plan's formula: the cells of synthesis and scan
# insertion with a fifth added for the clock tree, repair and hold buffers,
# plus the SRAMs, over the core. The buffers that timing-driven placement
# keeps (named placeN) are repair buffers, which the fifth stands for, so the
# formula leaves them out. Utilization as placed counts every cell. Both are
# held to about 45%.
set cell_area 0.0
set placement_buffer_area 0.0
set macro_area 0.0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP}} {
    set cell_area [expr {$cell_area + $area}]
    if {[regexp {^place\d+$} [$inst getName]] && [string match sg13g2_buf_* [$master getName]]} {
      set placement_buffer_area [expr {$placement_buffer_area + $area}]
    }
  }
}
set core_area [expr {$core_width * $core_height}]
set netlist_area [expr {$cell_area - $placement_buffer_area}]
set utilization [expr {100.0 * (1.2 * $netlist_area + $macro_area) / $core_area}]
set placed [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
puts [format "check_floorplan: cells %.0f um2, of which %.0f um2 of placement buffers, SRAMs %.0f um2, core %.0f um2" \
  $cell_area $placement_buffer_area $macro_area $core_area]
puts [format "check_floorplan: utilization %.1f%% by the plan's formula, %.1f%% as placed" $utilization $placed]
if {$utilization < 42.0 || $utilization > 48.0} {
  fail [format "utilization %.1f%% by the plan's formula is not about 45%%" $utilization]
}
if {$placed < 42.0 || $placed > 48.0} {
  fail [format "utilization %.1f%% as placed is not about 45%%" $placed]
}

# SRAMs: the design's count, in its rows, each pin edge facing a logic band
if {[llength $macros] != $sram_count} {
  fail "[llength $macros] SRAMs, expected $sram_count"
}
set band_depth 100.0
set rows {}
foreach inst $macros {
  set name [$inst getName]
  set box [$inst getBBox]
  dict lappend rows [$box yMin] $inst
  set orient [$inst getOrient]
  if {$orient ni {R0 MX}} {
    fail "$name is in $orient, which turns its pins off the long edge"
    continue
  }
  set depth [expr {round($band_depth * $dbu)}]
  if {$orient eq "R0"} {
    set band [list [$box xMin] [expr {[$box yMin] - $depth}] [$box xMax] [$box yMin]]
  } else {
    set band [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $depth}]]
  }
  lassign $band x0 y0 x1 y1
  if {$y0 < [$core yMin] || $y1 > [$core yMax]} {
    fail "$name ($orient) faces its pins to the core edge"
    continue
  }
  foreach other $macros {
    if {$other eq $inst} continue
    set other_box [$other getBBox]
    if {$x0 < [$other_box xMax] && [$other_box xMin] < $x1 && $y0 < [$other_box yMax] && [$other_box yMin] < $y1} {
      fail "$name ($orient) faces its pins to [$other getName]"
    }
  }
}
if {[dict size $rows] != [llength $sram_rows]} {
  fail "SRAMs stand in [dict size $rows] rows, expected [llength $sram_rows]"
}
set row_sizes [lmap row $sram_rows {llength [lindex $row 3]}]
foreach y [lsort -integer [dict keys $rows]] size $row_sizes {
  if {$y eq {}} break
  set members [dict get $rows $y]
  if {[llength $members] != $size} {
    fail [format "SRAM row at y %.2f holds %d macros, expected %d" [um $y] [llength $members] $size]
  }
}

# Keep-out: no row within the halo of an SRAM, and once the cells stand on
# their rows, no cell there
set halo [expr {round(10.0 * $dbu) - 1}]
foreach inst $macros {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $halo}]
  set y0 [expr {[$box yMin] - $halo}]
  set x1 [expr {[$box xMax] + $halo}]
  set y1 [expr {[$box yMax] + $halo}]
  foreach row [$block getRows] {
    set row_box [$row getBBox]
    if {[$row_box xMin] < $x1 && $x0 < [$row_box xMax] && [$row_box yMin] < $y1 && $y0 < [$row_box yMax]} {
      fail "row [$row getName] enters the keep-out of [$inst getName]"
    }
  }
}
set row_ys {}
foreach row [$block getRows] {
  dict set row_ys [lindex [$row getOrigin] 1] 1
}
set intruders 0
set unlegalized 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {![dict exists $row_ys [$box yMin]]} {
    incr unlegalized
  }
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  foreach macro $macros {
    set macro_box [$macro getBBox]
    if {$x > [$macro_box xMin] - $halo && $x < [$macro_box xMax] + $halo &&
        $y > [$macro_box yMin] - $halo && $y < [$macro_box yMax] + $halo} {
      incr intruders
      break
    }
  }
}
if {$unlegalized} {
  puts "check_floorplan: $unlegalized cells are off the rows, so the keep-out is checked on the rows alone"
} elseif {$intruders} {
  fail "$intruders cells stand in the SRAMs' keep-out"
}

# Pins: edge and layer by interface
set sides {
  s_iq_*     west
  clk        west
  rst_n      west
  ring_*     west
  scan_*     west
  m_cap_*    east
  trig_*     east
  pt_in_*    south
  pt_out_*   north
}
set layers {west Metal3 east Metal3 south Metal2 north Metal2}
set pin_y {}
set pin_x {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  set pins [$bterm getBPins]
  if {![llength $pins]} {
    fail "port $name has no pin"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  if {[$box xMin] <= [$die xMin]} {
    set side west
  } elseif {[$box xMax] >= [$die xMax]} {
    set side east
  } elseif {[$box yMin] <= [$die yMin]} {
    set side south
  } elseif {[$box yMax] >= [$die yMax]} {
    set side north
  } else {
    set side inside
  }
  if {$side ne $expected} {
    fail "port $name is on the $side edge, expected $expected"
  } elseif {$layer ne [dict get $layers $side]} {
    fail "port $name is on $layer, expected [dict get $layers $side]"
  }
  dict set pin_y $name $y
  dict set pin_x $name $x
}

# Pins: the main group at the design's pin height, ring ports above it and
# scan ports below
proc span {positions pattern} {
  set values {}
  dict for {name value} $positions {
    if {[string match $pattern $name]} {
      lappend values $value
    }
  }
  if {![llength $values]} {
    return {}
  }
  return [list [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]]
}
set middle [expr {round($pin_middle_y * $dbu)}]
foreach group {{s_iq_* clk rst_n} {m_cap_* trig_*}} {
  set low {}
  set high {}
  foreach pattern $group {
    lassign [span $pin_y $pattern] pattern_low pattern_high
    lappend low $pattern_low
    lappend high $pattern_high
  }
  set centre [expr {([tcl::mathfunc::min {*}$low] + [tcl::mathfunc::max {*}$high]) / 2}]
  if {abs($centre - $middle) > 50 * $dbu} {
    fail [format "pins %s are centred %.1f um off y %.1f um" $group [um [expr {$centre - $middle}]] $pin_middle_y]
  }
}
lassign [span $pin_y s_iq_*] main_low main_high
lassign [span $pin_y ring_*] ring_low ring_high
lassign [span $pin_y scan_*] scan_low scan_high
if {$ring_low eq "" || $ring_low < $main_high} {
  fail "ring pins are not above the IQ input"
}
if {$scan_high eq "" || $scan_high > $main_low} {
  fail "scan pins are not below the IQ input"
}
foreach pattern {pt_in_* pt_out_*} {
  lassign [span $pin_x $pattern] low high
  set low [um $low]
  set high [um $high]
  if {$low < $pin_bus_x - 10.0 || $high > $pin_bus_x + 260.0} {
    fail [format "%s pins span x %.1f to %.1f um, expected about %.1f to %.1f" $pattern $low $high \
      $pin_bus_x [expr {$pin_bus_x + 250.0}]]
  }
}

# Layers: signals up to Metal5, supply pins on TopMetal1, nothing on TopMetal2
if {$route_max_layer ne "Metal5" || $signal_layers ne "Metal1-Metal5"} {
  fail "flow settings route signals on $signal_layers up to $route_max_layer"
}
set top_layer [[[ord::get_db_tech] findLayer Metal5] getRoutingLevel]
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia]} continue
      if {[[$wire getTechLayer] getName] eq "TopMetal2"} {
        fail "supply net [$net getName] has a shape on TopMetal2"
        break
      }
    }
  }
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {![$shape isVia] && [[$shape getTechLayer] getRoutingLevel] > $top_layer} {
        fail "net [$net getName] is routed above Metal5"
        break
      }
    }
  }
}
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  if {$bterm eq "NULL"} {
    fail "no supply pin for $net"
    continue
  }
  foreach pin [$bterm getBPins] {
    foreach box [$pin getBoxes] {
      if {[[$box getTechLayer] getName] ne $supply_pin_layer} {
        fail "supply pin of $net on [[$box getTechLayer] getName]"
      }
    }
  }
}

# Scan chains: follow each from its input port to its output port
set synchronizers [split [string trim [read [open $flow_dir/synth/synchronizers.txt]]] "\n"]

# The chain elements that a net reaches through buffers: scan inputs of
# flip-flops, lockup latches and scan output ports
proc chain_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      set master [[$inst getMaster] getName]
      if {$pin eq "SCD" || ($pin eq "D" && [string match sg13g2_dl* $master])} {
        lappend found $inst
      } elseif {$pin eq "A" && [string match sg13g2_buf_* $master]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend nets $output
        }
      }
    }
    foreach bterm [$net getBTerms] {
      if {[string match {scan_out\[*} [$bterm getName]]} {
        lappend found $bterm
      }
    }
  }
  return $found
}

# The clock port behind a register's clock pin
proc clock_of {inst} {
  set pin [expr {[$inst findITerm CLK] ne "NULL" ? "CLK" : "GATE_N"}]
  set net [[$inst findITerm $pin] getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next "NULL"
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      foreach input {CLK A} {
        if {[[$iterm getInst] findITerm $input] ne "NULL"} {
          set next [[[$iterm getInst] findITerm $input] getNet]
          break
        }
      }
    }
    set net $next
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL"} {
    incr scan_flops
  }
}
set lengths {}
set stitched 0
for {set chain 0} {$chain < 8} {incr chain} {
  set port [$block findBTerm "scan_in\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "scan_in\[$chain\] is open"
    continue
  }
  set net [$port getNet]
  set length 0
  set last ""
  set latch ""
  set ended 0
  while {$length <= $scan_flops} {
    set next [chain_loads $net]
    if {[llength $next] != 1} {
      set where [expr {$last eq "" ? "its input" : [$last getName]}]
      fail "scan chain $chain reaches [llength $next] elements after $where"
      break
    }
    set next [lindex $next 0]
    if {[$next getObjectType] eq [[$block findBTerm "scan_out\[$chain\]"] getObjectType]} {
      if {[$next getName] ne "scan_out\[$chain\]"} {
        fail "scan chain $chain ends on [$next getName]"
      }
      set ended 1
      break
    }
    if {[$next findITerm SCD] eq "NULL"} {
      if {$latch ne "" || $last eq "" || [clock_of $next] ne [clock_of $last]} {
        fail "lockup latch [$next getName] of scan chain $chain is not clocked by the register before it"
      }
      set latch $next
    } else {
      incr length
      if {$last ne "" && [clock_of $next] ne [clock_of $last] && $latch eq ""} {
        fail "scan chain $chain passes from [$last getName] to [$next getName] between clocks without a lockup latch"
      }
      set last $next
      set latch ""
    }
    set net [[$next findITerm Q] getNet]
    if {$net eq "NULL"} {
      fail "scan chain $chain breaks at [$next getName]"
      break
    }
  }
  if {!$ended} continue
  lappend lengths $length
  incr stitched $length
  foreach path $synchronizers {
    if {[string first "$path." [$last getName]] == 0} {
      fail "scan chain $chain ends on synchronizer register [$last getName]"
    }
  }
}
puts "check_floorplan: scan chain lengths $lengths, $stitched of $scan_flops scan flip-flops"
if {[llength $lengths] != 8} {
  fail "[llength $lengths] of 8 scan chains are complete"
} elseif {[tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains differ by more than one flip-flop: $lengths"
}
if {$stitched != $scan_flops} {
  fail "$stitched of $scan_flops scan flip-flops are on a chain"
}

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all targets met"
