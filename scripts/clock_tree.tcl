# Clock tree figures at one corner
source flow/settings.tcl
source flow/settings/finish.tcl
set corner $::env(CLOCK_TREE_CORNER)
set_thread_count 2

# Read the design at this corner alone
foreach lib [dict get $view_libs $corner] {
  read_liberty $lib
}
read_db $::env(CLOCK_TREE_ODB)
read_sdc $sdc_func
source $platform/setRC.tcl
set_propagated_clock [all_clocks]

# Measure the tree itself, without the constraints' derates
unset_timing_derate
if {$::env(CLOCK_TREE_SPEF) ne ""} {
  read_spef $::env(CLOCK_TREE_SPEF)
  puts "clock_tree: corner $corner parasitics from $::env(CLOCK_TREE_SPEF)"
} else {
  estimate_parasitics -placement
  puts "clock_tree: corner $corner parasitics estimated from placement"
}

# Collect the rising arrival at every register and SRAM clock pin, by clock,
# and the slowest clock edge of each group
set arrivals {}
set unclocked {}
set slews [dict create register {"" 0.0} sram {"" 0.0}]
set edges {}
foreach pin [all_registers -clock_pins] {
  set cell [get_cells -of_objects $pin]
  set group [expr {[get_property [get_lib_cells -of_objects $cell] is_memory] ? "sram" : "register"}]
  set clocks [get_property $pin clocks]
  if {![llength $clocks]} {
    lappend unclocked [get_full_name $pin]
    continue
  }
  set arrival [get_property $pin arrival_max_rise]
  foreach clock $clocks {
    dict lappend arrivals "[get_property $clock name] $group" $arrival
  }
  set slew [tcl::mathfunc::max [get_property $pin slew_max_rise] [get_property $pin slew_max_fall]]
  if {$slew > [lindex [dict get $slews $group] 1]} {
    dict set slews $group [list [get_full_name $pin] $slew]
  }
  if {$slew > 0.150} {
    lappend edges [list [get_full_name $pin] $slew]
  }
}
foreach edge $edges {
  puts [format "clock_tree: edge %s %.4f" {*}$edge]
}
dict for {group worst} $slews {
  puts [format "clock_tree: slew %s %s %.4f" $group {*}$worst]
}
dict for {key values} $arrivals {
  set sum 0.0
  foreach value $values {
    set sum [expr {$sum + $value}]
  }
  puts [format "clock_tree: arrivals %s %s %d %.4f %.4f %.4f" {*}$key [llength $values] \
    [tcl::mathfunc::min {*}$values] [expr {$sum / [llength $values]}] [tcl::mathfunc::max {*}$values]]
}
foreach name [lrange $unclocked 0 9] {
  puts "clock_tree: unclocked $name"
}
puts "clock_tree: unclocked count [llength $unclocked]"

# Walk each tree from its port: buffer levels to every sink and the largest fanout
if {$::env(CLOCK_TREE_STRUCTURE)} {
  set block [ord::get_db_block]
  foreach clock [all_clocks] {
    set port [$block findBTerm [get_full_name [lindex [get_property $clock sources] 0]]]
    set nets [list [list [$port getNet] 0]]
    set buffers 0
    set gates 0
    set direct 0
    set levels {}
    set widest 0
    set widest_net ""
    while {[llength $nets]} {
      set nets [lassign $nets item]
      lassign $item net level
      set loads 0
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        set pin [[$iterm getMTerm] getName]
        # An antenna diode on a clock net is neither a sink nor a load
        if {[regexp {^sg13g2_antenna} $master]} continue
        incr loads
        if {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
          incr buffers
          set output [$inst findITerm X]
          if {$output eq "NULL"} {
            set output [$inst findITerm Y]
          }
          if {[$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] [expr {$level + 1}]]
          }
        } elseif {[regexp {^sg13g2_s?lgcp} $master] && $pin eq "CLK"} {
          incr gates
          set output [$inst findITerm GCLK]
          if {[$output getNet] ne "NULL"} {
            lappend nets [list [$output getNet] $level]
          }
        } else {
          lappend levels $level
          if {$level == 0} {
            incr direct
          }
        }
      }
      if {$loads > $widest} {
        set widest $loads
        set widest_net [$net getName]
      }
    }
    if {![llength $levels]} {
      set levels 0
    }
    puts [format "clock_tree: structure %s %d %d %d %d %d %d %d %s" [get_property $clock name] $buffers $gates \
      [llength $levels] $direct [tcl::mathfunc::min {*}$levels] [tcl::mathfunc::max {*}$levels] $widest $widest_net]
  }
}
puts "clock_tree: corner $corner done"
