# Port timing of the hand-off views
source flow/settings.tcl
source flow/settings/finish.tcl
set views $::env(CHECK_VIEWS_DIR)
set name $::env(CHECK_VIEWS_NAME)
set corner $::env(CHECK_VIEWS_CORNER)
set task $::env(CHECK_VIEWS_TASK)

proc ns {seconds} {
  return [format %.5f [expr {$seconds * 1e9}]]
}

proc read_ports {} {
  set channel [open $::env(CHECK_VIEWS_PORTS)]
  set ports [split [string trim [read $channel]] "\n"]
  close $channel
  return $ports
}

# Write the netlist of the sign-off database as the views do, in openroad
if {$task eq "netlist"} {
  read_db $::env(CHECK_VIEWS_ODB)
  foreach lib [dict get $view_libs $corner] {
    read_liberty $lib
  }
  set physical {}
  foreach pattern $physical_cells {
    foreach cell [get_lib_cells -quiet */$pattern] {
      lappend physical [get_name $cell]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $::env(CHECK_VIEWS_NETLIST)
  puts "check_views: wrote $::env(CHECK_VIEWS_NETLIST)"
  puts "check_views: corner $corner done"
  exit
}

# Time one instance of the model in a top, with propagated clocks and no
# derates: the largest and smallest arrival at each output
if {$task eq "model"} {
  read_liberty $views/${name}_$corner.lib
  read_verilog $::env(CHECK_VIEWS_TOP)
  link_design model_top
  puts "check_views: corner $corner linked [llength [get_cells *]] instances"
  read_sdc $::env(CHECK_VIEWS_SDC)
  foreach entry [read_ports] {
    lassign $entry port clock kind
    if {$kind ne "output"} {
      continue
    }
    foreach edge {rise fall} {
      foreach {check side} {late max early min} {
        set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1]
        if {![llength $ends]} {
          puts "check_views: model $port $check $edge none"
          continue
        }
        puts "check_views: model $port $check $edge [ns [[lindex $ends 0] data_arrival_time]]"
      }
    }
  }
  puts "check_views: corner $corner done"
  exit
}

# Read the delivered netlist at this corner alone, with the Liberty that
# the views were written with
foreach lib [dict get $view_libs $corner] {
  read_liberty $lib
}
read_verilog $views/$name.v
link_design $name
puts "check_views: corner $corner linked [llength [get_cells *]] instances"

# Read the hand-off constraints as they are, in their own session
if {$task eq "sdc"} {
  puts "check_views: reading $::env(CHECK_VIEWS_SDC)"
  read_sdc $::env(CHECK_VIEWS_SDC)
  puts "check_views: read [llength [all_clocks]] clocks"
  puts "check_views: corner $corner done"
  exit
}

# Time with the functional constraints less their port delays
read_spef $views/${name}_$corner.spef
puts "check_views: corner $corner parasitics from ${name}_$corner.spef"
read_sdc $::env(CHECK_VIEWS_SDC)

# Measure every port from the edge at its clock pin: zero port delays on the
# ideal edge, so that each figure holds the clock tree latency as the model does
set ports [read_ports]
foreach entry $ports {
  lassign $entry port clock kind
  if {$kind eq "input"} {
    set_input_delay 0.0 -clock $clock [get_ports $port]
  } else {
    set_output_delay 0.0 -clock $clock [get_ports $port]
  }
}

# Setup and hold requirements at the input pins, latest and earliest change
# at the output pins, both edges of the data
proc measure {derates ports} {
  set count 0
  foreach entry $ports {
    lassign $entry port clock kind
    if {[incr count] % 100 == 0} {
      puts "check_views: progress $derates $count of [llength $ports] ports"
    }
    foreach edge {rise fall} {
      if {$kind eq "input"} {
        foreach {check side} {setup max hold min} {
          set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $side -group_path_count 1]
          if {![llength $ends]} {
            puts "check_views: $derates $port $check $edge none"
            continue
          }
          set end [lindex $ends 0]
          if {$check eq "setup"} {
            set figure [expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}]
          } else {
            set figure [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]
          }
          puts "check_views: $derates $port $check $edge [ns $figure] [get_full_name [$end pin]]"
        }
      } else {
        foreach {check side} {late max early min} {
          set ends [find_timing_paths -${edge}_to [get_ports $port] -path_delay $side -group_path_count 1]
          if {![llength $ends]} {
            puts "check_views: $derates $port $check $edge none"
            continue
          }
          puts "check_views: $derates $port $check $edge [ns [[lindex $ends 0] data_arrival_time]]"
        }
      }
    }
  }
}

measure derated $ports

# Repeat without the derates, which tells a model written without them
unset_timing_derate
measure plain $ports
puts "check_views: corner $corner done"
