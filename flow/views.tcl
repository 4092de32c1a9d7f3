# Hand-off views
# One session for each corner (parasitics and timing model) and for each mode
# (constraints), because a timing model written with several corners loaded
# takes the slow corner's clock-to-output at every corner.
source flow/settings.tcl
source flow/settings/finish.tcl
source flow/settings/postroute.tcl
set out $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set ::clock_tree_built 1
file mkdir $views

# Name of the macro in the views, the configuration's name. A derivative
# renames it there alone, and its netlists and databases keep the module
# name of the design.
set view_name $::env(VIEW_NAME)

# Put the view name in place of the design's in a view that the tools wrote
# with the design's
proc rename_view {kind path} {
  global design view_name
  if {$view_name ne $design} {
    exec python3 flow/rename_view.py $kind $path $path $design $view_name >@ stdout 2>@ stderr
  }
}

# Read the final database and one corner's Liberty
read_db $out/final/$design.odb
set corner [expr {$view in {func shift} ? "typ" : $view}]
foreach lib [dict get $view_libs $corner] {
  read_liberty $lib
}

# Constraints by mode, resolved against the routed tree. The typical SPEF of
# the views_typ session comes first, so that each port delay refers to the
# register nearest the mean clock arrival with the wires of the tree.
if {$view in {func shift}} {
  read_spef $views/${view_name}_typ.spef
  read_sdc [set sdc_$view]
  write_sdc -no_timestamp $views/${view_name}_$view.sdc
  rename_view sdc $views/${view_name}_$view.sdc
  puts "views: wrote ${view_name}_$view.sdc"
}

# Abstract, netlist and pin order, once
if {$view eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$view_name.lef
  rename_view lef $views/$view_name.lef
  puts "views: wrote $view_name.lef"

  set physical {}
  foreach pattern $physical_cells {
    foreach cell [get_lib_cells -quiet */$pattern] {
      lappend physical [get_name $cell]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $views/$view_name.v
  rename_view verilog $views/$view_name.v
  puts "views: wrote $view_name.v"

  # List every pin with its edge, its place along the edge from the die's
  # corner and its layer
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {(([$box xMin] + [$box xMax]) / 2 - [$die xMin]) / $dbu}]
        set y [expr {(([$box yMin] + [$box yMax]) / 2 - [$die yMin]) / $dbu}]
        if {[$box xMin] <= [$die xMin]} {
          set edge west
          set offset $y
        } elseif {[$box xMax] >= [$die xMax]} {
          set edge east
          set offset $y
        } elseif {[$box yMin] <= [$die yMin]} {
          set edge south
          set offset $x
        } elseif {[$box yMax] >= [$die yMax]} {
          set edge north
          set offset $x
        } else {
          set edge face
          set offset $x
        }
        lappend rows [list $edge $offset [$bterm getName] [string tolower [$bterm getIoType]] $layer]
      }
    }
  }
  set file [open $views/$view_name.pins w]
  puts $file [format "# %s pins, die %.2f x %.2f um" $view_name [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
  puts $file "# West and east pins count from the south edge, south and north pins and"
  puts $file "# the supply straps on the face count from the west edge."
  puts $file [format "%-6s %5s %-20s %-9s %-10s %10s" edge order pin direction layer offset_um]
  foreach edge {west east south north face} {
    set order 0
    foreach row [lsort -real -index 1 [lsearch -all -inline -index 0 $rows $edge]] {
      lassign $row edge offset name direction layer
      puts $file [format "%-6s %5d %-20s %-9s %-10s %10.3f" $edge $order $name $direction $layer $offset]
      incr order
    }
  }
  close $file
  puts "views: wrote $view_name.pins, [llength $rows] pin shapes"
}

# Parasitics and timing model of one corner, from the functional constraints
# without the clock ports' driving cell, which the model would otherwise
# count into every arc, and without the port delays, which the model sets
# aside
if {$view in {slow typ fast}} {
  set work $out/views
  file mkdir $work
  set text [read [set channel [open $sdc_func]]]
  close $channel
  set kept {}
  set dropped 0
  foreach line [split $text "\n"] {
    if {[string match "set_driving_cell*" $line] && [string match "*\{$clock_ports\}*" $line]} {
      incr dropped
      continue
    }
    if {[regexp {^set_(input|output)_delay } $line]} {
      if {[string index $line end] eq "\\"} {
        error "views: continued port delay in $sdc_func: $line"
      }
      continue
    }
    lappend kept $line
  }
  if {$dropped != 1} {
    error "views: found $dropped driving cells of the clock ports in $sdc_func, expected 1"
  }
  set model_sdc $work/model_$corner.sdc
  set channel [open $model_sdc w]
  puts $channel [join $kept "\n"]
  close $channel
  read_sdc $model_sdc

  # Extract this corner's parasitics. The kit has one nominal RC model, so
  # the slow and fast files take its capacitance scaled to maximum and
  # minimum RC, as the repair on the extracted routes times them.
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  set spef $views/${view_name}_$corner.spef
  if {$corner eq "typ"} {
    write_spef $spef
  } else {
    write_spef $work/nominal_$corner.spef
    set factor [dict get [list slow $post_max_cap_scale fast $post_min_cap_scale] $corner]
    exec python3 flow/scale_spef.py $work/nominal_$corner.spef $spef $factor >@ stdout 2>@ stderr
  }
  rename_view spef $spef
  read_spef $spef
  puts "views: wrote ${view_name}_$corner.spef"

  # Write the tool's model before any timing with the parasitics. It times
  # the outputs without their loads, and OpenSTA keeps each net's reduced
  # parasitics from the first timing until its SPEF is read again.
  set tool_lib $work/${view_name}_$corner.tool.lib
  write_timing_model -library_name ${view_name}_$corner -cell_name $view_name $tool_lib

  # List the model's arcs and copy the output nets' parasitics, which are
  # read again after each change of load
  set plan $work/arcs_$corner.txt
  set outputs_spef $work/outputs_$corner.spef
  exec python3 flow/derate_model.py plan $tool_lib $views/${view_name}_$corner.spef $plan $outputs_spef \
    >@ stdout 2>@ stderr
  set inputs {}
  set outputs {}
  set loads {}
  set channel [open $plan]
  foreach line [split [string trim [read $channel]] "\n"] {
    switch [lindex $line 0] {
      input {lappend inputs [lrange $line 1 end]}
      output {lappend outputs [lrange $line 1 end]}
      loads {dict set loads [lindex $line 1] [lrange $line 2 end]}
      default {error "views: unread line in $plan: $line"}
    }
  }
  close $channel

  # Time every port from the ideal edge at its clock pin, as the model does
  foreach arc $inputs {
    lassign $arc port clock
    set_input_delay 0.0 -clock $clock [get_ports $port]
  }
  foreach arc $outputs {
    lassign $arc port clock
    set_output_delay 0.0 -clock $clock [get_ports $port]
  }

  proc ns {seconds} {
    return [format %.5f [expr {$seconds * 1e9}]]
  }

  # Setup and hold requirements at each input pin, the worst over the
  # registers that it reaches
  proc time_inputs {label inputs channel} {
    set start [clock seconds]
    set worst {}
    foreach arc $inputs {
      lassign $arc port clock check edge
      if {[dict exists $worst [list $port $clock $edge]]} {
        continue
      }
      dict set worst [list $port $clock $edge] {}
      foreach end [find_timing_paths -${edge}_from [get_ports $port] -rise_to [get_clocks $clock] \
                     -path_delay min_max -group_path_count 100000 -endpoint_path_count 1] {
        if {[$end min_max] eq "max"} {
          set check setup
          set figure [expr {[$end data_arrival_time] + [$end margin] - [$end target_clk_delay]}]
        } else {
          set check hold
          set figure [expr {[$end target_clk_delay] + [$end margin] - [$end data_arrival_time]}]
        }
        if {![dict exists $worst [list $port $clock $edge] $check]
            || $figure > [dict get $worst [list $port $clock $edge] $check]} {
          dict set worst [list $port $clock $edge] $check $figure
        }
      }
    }
    foreach arc $inputs {
      lassign $arc port clock check edge
      if {![dict exists $worst [list $port $clock $edge] $check]} {
        error "views: no $check path from $port ($edge) to $clock"
      }
      puts $channel "$label input {$port} $clock $check $edge [ns [dict get $worst [list $port $clock $edge] $check]]"
    }
    puts "views: timed [llength $inputs] setup and hold arcs, $label, in [expr {[clock seconds] - $start}] s"
  }

  # Latest and earliest output change after the rising clock edge, at one
  # load of each output's list
  proc time_outputs {label outputs loads step channel} {
    set start [clock seconds]
    set count 0
    foreach arc $outputs {
      lassign $arc port clock edge
      set list [dict get $loads $port]
      if {$step >= [llength $list]} {
        continue
      }
      foreach {side kind} {max output min early} {
        set arrival ""
        foreach end [find_timing_paths -rise_from [get_clocks $clock] -${edge}_to [get_ports $port] \
                       -path_delay $side -group_path_count 1] {
          if {$arrival eq "" || [tcl::mathfunc::$side [$end data_arrival_time] $arrival] != $arrival} {
            set arrival [$end data_arrival_time]
          }
        }
        if {$arrival eq ""} {
          error "views: no $side path from $clock to $port ($edge)"
        }
        puts $channel "$label $kind {$port} $clock $edge [lindex $list $step] [ns $arrival]"
      }
      incr count
    }
    puts "views: timed $count clock-to-output arcs, latest and earliest, $label, load step $step, in\
      [expr {[clock seconds] - $start}] s"
  }

  # Time with the derates of the constraints, the outputs at each load of
  # their tables
  set figures $work/figures_$corner.txt
  set channel [open $figures w]
  set spec {}
  dict for {port list} $loads {
    dict set spec $port [format %.6f [expr {[sta::port_ext_pin_cap [get_ports $port] max] * 1e12}]]
  }
  read_spef $outputs_spef
  time_inputs derated $inputs $channel
  set steps [tcl::mathfunc::max {*}[lmap list [dict values $loads] {llength $list}]]
  for {set step 0} {$step < $steps} {incr step} {
    dict for {port list} $loads {
      if {$step < [llength $list]} {
        set_load [lindex $list $step] [get_ports $port]
      }
    }
    read_spef $outputs_spef
    time_outputs derated $outputs $loads $step $channel
  }

  # Time once more without derates, at the constraints' loads, which must
  # give the tool's own figures
  dict for {port load} $spec {
    set_load $load [get_ports $port]
  }
  read_spef $outputs_spef
  unset_timing_derate
  time_inputs plain $inputs $channel
  time_outputs plain $outputs [dict map {port load} $spec {list $load}] 0 $channel
  close $channel

  # Write the model with the derated figures
  exec python3 flow/derate_model.py apply $tool_lib $figures $views/${view_name}_$corner.lib >@ stdout 2>@ stderr
  puts "views: wrote ${view_name}_$corner.lib"
}
