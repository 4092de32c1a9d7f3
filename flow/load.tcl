# Stage setup
source flow/settings.tcl
set out $::env(FLOW_DIR)
set_thread_count $threads

# Read Liberty at the slow and fast corners
define_corners slow fast
foreach lib $slow_libs {
  read_liberty -corner slow $lib
}
foreach lib $fast_libs {
  read_liberty -corner fast $lib
}

# Read the functional constraints with the scan enable left free, so that the
# shift paths are timed and repaired beside the functional ones
proc read_constraints {} {
  global sdc_func platform dont_use
  read_sdc $sdc_func
  unset_case_analysis [get_ports scan_en]
  source $platform/setRC.tcl
  set_dont_use $dont_use
}

# Read the checkpoint of a stage
proc read_stage {stage} {
  global out design
  read_db $out/$stage/$design.odb
  read_constraints
}

# Write the checkpoint of a stage
proc write_stage {stage} {
  global out design
  file mkdir $out/$stage
  write_db $out/$stage/$design.odb
}
