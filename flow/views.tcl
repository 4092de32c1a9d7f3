# Hand-off views
# One session for each corner (parasitics and timing model) and for each mode
# (constraints), because a timing model written with several corners loaded
# takes the slow corner's clock-to-output at every corner.
source flow/settings.tcl
source flow/settings/finish.tcl
set out $::env(FLOW_DIR)
set views $::env(VIEWS_DIR)
set view $::env(VIEW)
set ::clock_tree_built 1
file mkdir $views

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
  read_spef $views/${design}_typ.spef
  read_sdc [set sdc_$view]
  write_sdc -no_timestamp $views/${design}_$view.sdc
  puts "views: wrote ${design}_$view.sdc"
}

# Abstract, netlist and pin order, once
if {$view eq "func"} {
  write_abstract_lef -bloat_occupied_layers $views/$design.lef
  puts "views: wrote $design.lef"

  set physical {}
  foreach pattern $physical_cells {
    foreach cell [get_lib_cells -quiet */$pattern] {
      lappend physical [get_name $cell]
    }
  }
  write_verilog -remove_cells [lsort -unique $physical] $views/$design.v
  puts "views: wrote $design.v"

  # List every pin with its edge, its place along the edge and its layer
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        set layer [[$box getTechLayer] getName]
        set x [expr {([$box xMin] + [$box xMax]) / 2 / $dbu}]
        set y [expr {([$box yMin] + [$box yMax]) / 2 / $dbu}]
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
  set file [open $views/$design.pins w]
  puts $file [format "# %s pins, die %.2f x %.2f um" $design [expr {[$die dx] / $dbu}] [expr {[$die dy] / $dbu}]]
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
  puts "views: wrote $design.pins, [llength $rows] pin shapes"
}

# Parasitics and timing model of one corner, from the functional constraints
# without the clock ports' driving cell, which the model would otherwise
# count into every arc
if {$view in {slow typ fast}} {
  set text [read [set channel [open $sdc_func]]]
  close $channel
  set kept {}
  set dropped 0
  foreach line [split $text "\n"] {
    if {[string match "set_driving_cell*" $line] && [string match "*\{$clock_ports\}*" $line]} {
      incr dropped
      continue
    }
    lappend kept $line
  }
  if {$dropped != 1} {
    error "views: found $dropped driving cells of the clock ports in $sdc_func, expected 1"
  }
  file mkdir $out/views
  set model_sdc $out/views/model_$corner.sdc
  set channel [open $model_sdc w]
  puts $channel [join $kept "\n"]
  close $channel
  read_sdc $model_sdc

  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $views/${design}_$corner.spef
  read_spef $views/${design}_$corner.spef
  puts "views: wrote ${design}_$corner.spef"

  write_timing_model -library_name ${design}_$corner -cell_name $design $views/${design}_$corner.lib
  puts "views: wrote ${design}_$corner.lib"
}
