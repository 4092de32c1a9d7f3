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
set main_flops {}
set other_flops {}
foreach domain [dict keys $domains] {
  set members [lsearch -all -inline -index 1 $flops $domain]
  if {$domain eq $main} {
    set main_flops [strip_order $members]
  } else {
    lappend other_flops {*}[strip_order $members]
  }
}

# Cut the order into chains of equal length, within one flip-flop
set base [expr {$total / $scan_chains}]
set longer [expr {$total % $scan_chains}]
set others [llength $other_flops]
set pieces [expr {$others ? int(ceil(double($others) / ($base - 2))) : 0}]
set piece [expr {$pieces ? int(ceil(double($others) / $pieces)) : 0}]
set chains {}
for {set chain 0} {$chain < $scan_chains} {incr chain} {
  set length [expr {$base + ($chain < $longer)}]
  set inner [expr {min($piece, [llength $other_flops])}]
  set head [expr {($length - $inner) / 2}]
  set tail [expr {$length - $inner - $head}]
  set members [concat [lrange $main_flops 0 $head-1] [lrange $other_flops 0 $inner-1] \
    [lrange $main_flops $head [expr {$head + $tail - 1}]]]
  set main_flops [lrange $main_flops [expr {$head + $tail}] end]
  set other_flops [lrange $other_flops $inner end]

  # Move a synchronizer register off the chain end
  set last [expr {[llength $members] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    set flop [lindex $members $index]
    if {[lindex $flop 1] eq $main && ![in_synchronizer [lindex $flop 0]]} break
  }
  if {$index < 0} {
    error "stitch: chain $chain has no register that may end it"
  }
  set members [lreplace $members $index $index]
  lappend members $flop
  lappend chains $members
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

  # Drive the scan output through a buffer in place of its tie cell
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
  set buffer [add_cell $scan_out_buffer "scan_out_buffer_$chain" [lindex $previous 0]]
  [$buffer findITerm A] connect $source
  [$buffer findITerm X] connect $output_net

  set first [[lindex $members 0 0] getName]
  set last [[lindex $previous 0] getName]
  puts $report "$chain [llength $members] $lockups $first $last"
  puts "stitch: chain $chain has [llength $members] flip-flops and $lockups lockup latches, from $first to $last"
  incr chain
}
close $report
