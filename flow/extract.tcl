# Parasitic extraction
# A session of its own: extract_parasitics rewrites the router's patches,
# and the detailed router then stops on the changed wires (DRT-1010).
source flow/settings.tcl
source flow/settings/finish.tcl
set_thread_count $threads

read_db $::env(EXTRACT_ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $rcx_rules
write_spef $::env(EXTRACT_SPEF)
puts "extract: wrote $::env(EXTRACT_SPEF)"
