# Final database, parasitics and stream-out settings

# Extraction rules of the kit's flow views
set rcx_rules $platform/rcx_patterns.rules

# Stream-out with the kit's layer map and layouts
set layer_map $::env(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/tech/sg13g2.map
set cell_gds $pdk/sg13g2_stdcell/gds/sg13g2_stdcell.gds
set sram_gds $pdk/sg13g2_sram/gds/$sram_master.gds

# Cells left out of the netlist for layout comparison
set physical_cells {sg13g2_fill_* sg13g2_decap_*}

# Timing report
set report_paths 20

# Hand-off views: Liberty by corner, and the clock ports whose driving cell
# the timing models leave out
set view_libs [dict create \
  slow [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib $pdk/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib] \
  typ [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib $pdk/sg13g2_sram/lib/${sram_master}_typ_1p20V_25C.lib] \
  fast [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib $pdk/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]]
set clock_ports {clk ring_clk}
