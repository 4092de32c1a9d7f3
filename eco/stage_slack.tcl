# Loop filter stage slack on a routed database
source flow/settings.tcl
source eco/settings.tcl
set ::clock_tree_built 1
set_thread_count $eco_threads
set report $::env(STAGE_REPORT)

# Read the database, the slow corner and its parasitics
read_db $::env(STAGE_ODB)
foreach lib $slow_libs {
  read_liberty $lib
}
read_sdc $sdc_func
read_spef $::env(STAGE_SPEF)
puts "stage_slack: $::env(STAGE_ODB) with $::env(STAGE_SPEF)"

# Find the term registers of the carrier loop filter by their names
set terms {proportional_term integral_term}
set endpoints {}
foreach term $terms {
  set pins [get_pins -quiet *u_carrier.${term}*/D]
  puts "stage_slack: [llength $pins] $term register inputs"
  if {[llength $pins] != 14} {
    puts "stage_slack: FAIL expected 14 $term register inputs"
    exit 1
  }
  dict set endpoints $term $pins
}

# Report the worst path into each term, with the clock paths
set channel [open $report w]
close $channel
dict for {term pins} $endpoints {
  report_checks -to $pins -path_delay max -format full_clock_expanded -digits 3 -fields {slew cap fanout} >> $report
  set path [find_timing_paths -to $pins -path_delay max -group_path_count 1]
  if {[llength $path] != 1} {
    puts "stage_slack: FAIL no timed path into $term"
    exit 1
  }
  set slack [get_property $path slack]
  puts "stage_slack: worst path into $term from [get_full_name [get_property $path startpoint]]"
  puts [format "FIGURE %s_slack_ns %.3f" $term $slack]
}
puts [format "FIGURE stage_slack_ns %.3f" [get_property [find_timing_paths -to [concat {*}[dict values $endpoints]] \
  -path_delay max -group_path_count 1] slack]]
puts [format "FIGURE setup_slack_ns %.3f" [expr {[sta::worst_slack_cmd max] * 1e9}]]
