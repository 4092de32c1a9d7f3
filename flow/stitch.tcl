# Scan chain stitching
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Follow a clock pin back through gates and buffers to its clock port
proc clock_port {iterm} {
  set net [$iterm getNet]
  while {$net ne "NULL"} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      foreach input {CLK A} {
        set pin [$inst findITerm $input]
        if {$pin ne "NULL"} {
          set next $pin
          break
        }
      }
      if {[string match *inv* [[$inst getMaster] getName]]} {
        error "stitch: [[$iterm getInst] getName] has an inverted clock"
      }
    }
    if {$next eq ""} break
    set net [$next getNet]
  }
  error "stitch: no clock port reaches [[$iterm getInst] getName]"
}

# Return the net on a pin, creating one if the pin is open
proc pin_net {inst pin} {
  set iterm [$inst findITerm $pin]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] "[$inst getName]_$pin"]
    $iterm connect $net
  }
  return $net
}

# Create a cell at the place of another
proc add_cell {master name near} {
  set inst [odb::dbInst_create [ord::get_db_block] [[ord::get_db] findMaster $master] $name]
  lassign [$near getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Registers inside a synchronizer, by its instance path, which the first stage always keeps
set synchronizers [split [string trim [read [open $out/synth/synchronizers.txt]]] "\n"]
proc in_synchronizer {inst} {
  global synchronizers
  foreach path $synchronizers {
    if {[string first "$path." [$inst getName]] == 0} {
      return 1
    }
  }
  return 0
}

# Find the scan flip-flops and their clock domains
set flops {}
set domains {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} continue
  set domain [clock_port [$inst findITerm CLK]]
  lassign [$inst getLocation] x y
  lappend flops [list $inst $domain [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]]
  dict incr domains $domain
}
set total [llength $flops]
puts "stitch: $total scan flip-flops, by clock: $domains"
if {$total < $scan_chains} {
  error "stitch: too few scan flip-flops"
}

# Order the flip-flops of one domain along strips, up one strip and down the next
proc strip_order {flops} {
  global scan_strip_width
  set keyed {}
  foreach flop $flops {
    lassign $flop inst domain x y
    set strip [expr {int($x / $scan_strip_width)}]
    set key [expr {$strip % 2 ? -$y : $y}]
    lappend keyed [list $strip $key $flop]
  }
  set ordered {}
  foreach item [lsort -integer -index 0 [lsort -real -index 1 $keyed]] {
    lappend ordered [lindex $item 2]
  }
  return $ordered
}

# The main domain has the most flip-flops and takes every chain end, and the
# others sit inside the first chains, so that each chain starts and ends on a
# main-domain register
set main [lindex [lsort -stride 2 -index 1 -integer -decreasing $domains] 0]
set main_flops [lsort -real -decreasing -index 3 [lsearch -all -inline -index 1 $flops $main]]
set other_flops {}
foreach domain [dict keys $domains] {
  if {$domain ne $main} {
    lappend other_flops {*}[strip_order [lsearch -all -inline -index 1 $flops $domain]]
  }
}

# Cut the main domain into horizontal bands, one for each chain, and give the
# highest band to the chain whose scan output pin is highest. Each chain runs
# east along the upper half of its band and back west along the lower half,
# so that it ends near the west edge, where the scan outputs are. The lengths
# are equal within one flip-flop.
set base [expr {$total / $scan_chains}]
set longer [expr {$total % $scan_chains}]
set others [llength $other_flops]
set pieces [expr {$others ? int(ceil(double($others) / ($base - 2))) : 0}]
set piece [expr {$pieces ? int(ceil(double($others) / $pieces)) : 0}]
set inner_pieces {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set inner [expr {min($piece, [llength $other_flops])}]
  dict set inner_pieces $chain [lrange $other_flops 0 $inner-1]
  set other_flops [lrange $other_flops $inner end]
}
set heights {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set box [[lindex [[$block findBTerm "$scan_out_ports\[$chain\]"] getBPins] 0] getBBox]
  lappend heights [list $chain [expr {([$box yMin] + [$box yMax]) / 2}]]
}
set chains [lrepeat $scan_chains {}]
foreach item [lsort -integer -decreasing -index 1 $heights] {
  set chain [lindex $item 0]
  set length [expr {$base + ($chain < $longer)}]
  set inner [dict get $inner_pieces $chain]
  set count [expr {$length - [llength $inner]}]
  set band [lrange $main_flops 0 $count-1]
  set main_flops [lrange $main_flops $count end]
  set half [expr {$count / 2}]
  set upper [lsort -real -increasing -index 2 [lrange $band 0 $half-1]]
  set lower [lsort -real -decreasing -index 2 [lrange $band $half end]]
  set members [concat [lrange $upper 0 0] $inner [lrange $upper 1 end] $lower]

  # End the chain on its main-domain register nearest its scan output pin,
  # other than its first and never a synchronizer's. A chain cut from the
  # east strips ended 2 mm from its pin and missed the output budget (run 12).
  set pin_box [[lindex [[$block findBTerm "$scan_out_ports\[$chain\]"] getBPins] 0] getBBox]
  set pin_x [expr {double([$pin_box xMin] + [$pin_box xMax]) / 2 / $dbu}]
  set pin_y [expr {double([$pin_box yMin] + [$pin_box yMax]) / 2 / $dbu}]
  set index -1
  set nearest {}
  for {set candidate 1} {$candidate < [llength $members]} {incr candidate} {
    lassign [lindex $members $candidate] inst domain x y
    if {$domain ne $main || [in_synchronizer $inst]} continue
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq {} || $distance < $nearest} {
      set nearest $distance
      set index $candidate
    }
  }
  if {$index < 0} {
    error "stitch: chain $chain has no register that may end it"
  }
  set flop [lindex $members $index]
  set members [lreplace $members $index $index]
  lappend members $flop
  puts [format "stitch: chain %d ends %.0f um from its scan output pin" $chain $nearest]
  lset chains $chain $members
}

# Stitch each chain from its scan input to its scan output
set scan_enable [[$block findBTerm $scan_enable_port] getNet]
set report [open $out/place/scan_chains.rpt w]
puts $report "chain length lockups first last"
set chain 0
foreach members $chains {
  set input_port [$block findBTerm "$scan_in_ports\[$chain\]"]
  set source [$input_port getNet]
  if {$source eq "NULL"} {
    set source [odb::dbNet_create $block "$scan_in_ports\[$chain\]"]
    $input_port connect $source
  }
  set previous ""
  set lockups 0
  foreach flop $members {
    lassign $flop inst domain
    if {$previous ne "" && $domain ne [lindex $previous 1]} {
      set launch [lindex $previous 0]
      set latch [add_cell $lockup_master "scan_lockup_${chain}_$lockups" $launch]
      set tie [add_cell sg13g2_tiehi "scan_lockup_tie_${chain}_$lockups" $launch]
      [$latch findITerm D] connect $source
      [$latch findITerm GATE_N] connect [[$launch findITerm CLK] getNet]
      set high [odb::dbNet_create $block "scan_lockup_high_${chain}_$lockups"]
      [$tie findITerm L_HI] connect $high
      [$latch findITerm RESET_B] connect $high
      set source [pin_net $latch Q]
      incr lockups
    }
    [$inst findITerm SCD] disconnect
    [$inst findITerm SCD] connect $source
    [$inst findITerm SCE] disconnect
    [$inst findITerm SCE] connect $scan_enable
    set source [pin_net $inst Q]
    set previous $flop
  }

  # Drive the scan output from the chain's last register in place of its tie
  # cell. The detail stage buffers it at the pin with the other outputs.
  set output_net [[$block findBTerm "$scan_out_ports\[$chain\]"] getNet]
  foreach iterm [$output_net getITerms] {
    set driver [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$driver getITerms] {
      if {[$other getSigType] ni {POWER GROUND} && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $driver
    }
  }
  [$block findBTerm "$scan_out_ports\[$chain\]"] connect $source
  odb::dbNet_destroy $output_net

  set first [[lindex $members 0 0] getName]
  set last [[lindex $previous 0] getName]
  puts $report "$chain [llength $members] $lockups $first $last"
  puts "stitch: chain $chain has [llength $members] flip-flops and $lockups lockup latches, from $first to $last"
  incr chain
}
close $report
