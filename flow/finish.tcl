# Final database, netlist and GDS
source flow/load.tcl
source flow/settings/finish.tcl
set ::clock_tree_built 1
read_stage pin_repair
set block [ord::get_db_block]
set stage $out/final
file mkdir $stage

# Check the routed design
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Rename each net that has the name of an instance. insert_buffer numbers a
# new buffer and its net from one counter, so with one base name for both
# the detail stage gave each SRAM read data buffer and its input net the same
# name (sram_read4883), which a Verilog netlist cannot hold (run 14).
set renamed 0
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] eq "NULL"} continue
  set new_name ${name}_net
  if {[$block findNet $new_name] ne "NULL" || [$block findInst $new_name] ne "NULL"} {
    error "finish: cannot rename net $name, $new_name is taken"
  }
  $net rename $new_name
  incr renamed
}
puts "finish: renamed $renamed nets that had an instance's name"

# Write the database, DEF and netlist before extraction, which drops the
# router's patches
write_stage final
write_def $stage/$design.def
set physical {}
foreach pattern $physical_cells {
  foreach cell [get_lib_cells -quiet */$pattern] {
    lappend physical [get_name $cell]
  }
}
write_verilog -remove_cells [lsort -unique $physical] $stage/$design.v

# Stream the layout with the kit's cell and SRAM layouts
set lefs [list $tech_lef $cell_lef $sram_lef]
set technology $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.lyt
set placeholders {RM_IHPSG13_\dP_BITKIT_16x2_(CORNER|EDGE_TB|LE_con_corner|LE_con_edge_lr|LE_con_tap_lr|POWER_ramtap|TAP|TAP_LR)}
set start [clock seconds]
exec klayout -zz -r flow/stream.py -rd tech=$technology -rd layer_map=$layer_map \
  -rd def_file=$stage/$design.def -rd lefs=[join $lefs] -rd gds=[join [list $cell_gds $sram_gds]] \
  -rd top_name=$design -rd out_file=$stage/$design.gds -rd allow_empty=$placeholders \
  >@ stdout 2>@ stderr
puts "finish: streamed the GDS in [expr {[clock seconds] - $start}] s"

# Extract parasitics and report timing at both corners
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $stage/$design.spef
read_spef $stage/$design.spef
foreach corner {slow fast} {
  set scene [sta::find_scene $corner]
  puts [format "finish: %s setup %.3f ns, tns %.3f ns, hold %.3f ns" $corner \
    [expr {[sta::worst_slack_scene $scene max] * 1e9}] \
    [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e9}] \
    [expr {[sta::worst_slack_scene $scene min] * 1e9}]]
  report_checks -path_delay max -scenes $corner -group_path_count $report_paths -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $stage/setup_$corner.rpt
  report_checks -path_delay min -scenes $corner -group_path_count $report_paths -endpoint_path_count 1 \
    -sort_by_slack -fields {slew cap fanout} -digits 3 > $stage/hold_$corner.rpt
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $stage/electrical.rpt
report_clock_skew -digits 3 > $stage/skew.rpt
report_design_area

# Draw the routed design
save_image -width 900 $stage/routed.png
puts "finish: wrote $stage/routed.png"
