# ECO loop filter stage timing
set netlist $::env(ECO_NETLIST)
set top $::env(ECO_TOP)
set report $::env(ECO_REPORT)
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

# Read the slow corner and the netlist
read_liberty $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $pdk/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib
read_verilog $netlist
link_design $top

# Constrain the block with its functional mode constraints, and the unit with
# the same clock, uncertainty and late derate. Clocks are ideal, and no wire
# load is set.
if {$top eq "elblag_trig"} {
  read_sdc constraints/func.sdc
} else {
  create_clock -name clk -period 7.142 [get_ports clk]
  set_clock_uncertainty -setup 0.21 [get_clocks clk]
  set_timing_derate -late 1.05

  # Time the configuration inputs from the clock edge, because in the block
  # they come straight from the active configuration registers
  set_input_delay 0 -clock clk [get_ports cfg_*]
}

# Find the loop filter term registers, inside the carrier loop in the block
set scope [expr {$top eq "elblag_trig" ? "*u_carrier." : ""}]
set endpoints [get_pins -quiet [list ${scope}proportional_term*/D ${scope}integral_term*/D]]
set count [llength $endpoints]
puts "stage_timing: $count term register inputs in $top"
if {$count != 28} {
  puts "stage_timing: FAIL expected 28 term register inputs (14 for each term)"
  exit 1
}

# Report the worst path into the term registers
report_checks -to $endpoints -path_delay max -format full -digits 3 -fields {fanout cap slew} > $report
set path [find_timing_paths -to $endpoints -path_delay max -group_path_count 1]
if {[llength $path] != 1} {
  puts "stage_timing: FAIL no timed path into the term registers"
  exit 1
}
set slack [get_property $path slack]
set start [get_full_name [get_property $path startpoint]]
puts "stage_timing: worst path from $start"
puts [format "FIGURE stage_slack_ns %.3f" $slack]

# Report the worst register path on clk for comparison. Resets are left out,
# because their nets are buffered only at placement.
set worst [find_timing_paths -path_delay max -path_group clk -group_path_count 1]
puts [format "FIGURE clk_worst_slack_ns %.3f" [get_property $worst slack]]
puts "stage_timing: worst clk path ends at [get_full_name [get_property $worst endpoint]]"
exit 0
