# Outline, scan and size targets
source flow/settings.tcl
source flow/settings/floorplan.tcl
source flow/settings/scan.tcl
set odb $::env(TARGETS_ODB)
puts "targets: reading $odb"
read_db $odb
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set failures 0

proc fail {message} {
  global failures
  puts "targets: FAIL $message"
  incr failures
}

# Check the outline as built and as set: 2:1 within 2%, long edges north and south
set die [$block getDieArea]
set width [expr {[$die dx] / $dbu}]
set height [expr {[$die dy] / $dbu}]
foreach {source outline_width outline_height} [list database $width $height settings $die_width $die_height] {
  set aspect [expr {double($outline_width) / $outline_height}]
  puts [format "targets: outline in the %s %.2f x %.2f um, aspect %.3f" $source $outline_width $outline_height $aspect]
  if {$outline_width <= $outline_height} {
    fail "the long edges of the outline in the $source are not north and south"
  }
  if {abs($aspect / 2.0 - 1.0) > 0.02} {
    fail [format "outline aspect %.3f in the %s is not 2:1 within 2%%" $aspect $source]
  }
}

# Utilization is held to its target by scripts/check_floorplan.tcl on the
# placed database, so it is only printed here
puts [format "targets: utilization %.1f%% (cells and SRAMs over the core), held by check_floorplan at placement" \
  [expr {100.0 * [rsz::utilization]}]]

# Count the flip-flops from each scan output back to its scan input
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set instances [llength [$block getInsts]]
set lengths {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set port [$block findBTerm "$scan_out_ports\[$chain\]"]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "$scan_out_ports\[$chain\] is missing or open"
    continue
  }
  set net [$port getNet]
  set length 0
  set reached ""
  while {$reached eq ""} {
    if {[llength [$net getBTerms]] && [[lindex [$net getBTerms] 0] getName] eq "$scan_in_ports\[$chain\]"} {
      set reached input
      break
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      set reached "net [$net getName] without a driver"
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[$inst findITerm SCD] ne "NULL"} {
      incr length
      set input [$inst findITerm SCD]
    } elseif {$master eq $lockup_master} {
      set input [$inst findITerm D]
    } elseif {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      set input [$inst findITerm A]
    } else {
      set reached "[$inst getName] ($master)"
      break
    }
    set net [$input getNet]
    if {$net eq "NULL" || $length > $instances} {
      set reached "an open input of [$inst getName]"
      break
    }
  }
  if {$reached ne "input"} {
    fail "scan chain $chain breaks at $reached after $length flip-flops"
    continue
  }
  lappend lengths $length
}
puts "targets: scan chain lengths $lengths"
if {$scan_chains != 8} {
  fail "the flow settings ask for $scan_chains scan chains, not 8"
}
if {[llength $lengths] == $scan_chains && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
  fail "scan chains differ by more than one flip-flop"
}

# Compare the cell count with the locked limit. The count is an estimate, so
# only sign-off's bar of 1.5 times the limit, buffers and ties aside, fails.
set limits [read [open $::env(TARGETS_LIMITS)]]
if {![regexp -line {^cells\s*=\s*(\d+)\s*$} $limits -> locked]} {
  error "no cells entry in $::env(TARGETS_LIMITS)"
}
set cells 0
set buffers 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set type [$master getType]
  if {[$master isBlock] || ![string match CORE* $type] || $type in {CORE_SPACER CORE_ANTENNACELL CORE_WELLTAP}} continue
  set name [$master getName]
  if {[regexp {^sg13g2_(fill|decap|antenna)} $name]} continue
  incr cells
  if {[regexp {^sg13g2_(buf_|dlygate|tiehi|tielo)} $name]} {
    incr buffers
  }
}
set logic [expr {$cells - $buffers}]
puts [format "targets: %d standard cells, %d without buffers and ties" $cells $logic]
puts [format "targets: %.2f and %.2f times the locked limit of %d" \
  [expr {double($cells) / $locked}] [expr {double($logic) / $locked}] $locked]
if {$logic > 1.5 * $locked} {
  fail "$logic cells without buffers and ties exceed 1.5 times the locked $locked"
}

if {$failures} {
  puts "targets: $failures failures"
  exit 1
}
puts "targets: done"
