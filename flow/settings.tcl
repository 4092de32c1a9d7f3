# Flow settings shared by every stage

set threads 8

# Kit views
set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2

set tech_lef $platform/lef/sg13g2_tech.lef
set cell_lef $platform/lef/sg13g2_stdcell.lef

# Antenna model of the cells and SRAMs. OpenROAD's antenna checks count only
# the routed metal on a gate's net, where the kit's antenna deck also counts
# the metal inside the cell or macro that joins the gate (up to a ratio of 85
# at an SRAM address pin). The floorplan therefore reads run-time copies of
# the cell and SRAM LEFs whose gate areas fold that metal in, with a margin
# in percent of the ratio limit (flow/antenna_lef.py). A design whose
# settings set antenna_model to kit reads the kit's LEFs as they are.
set antenna_model folded
set antenna_model_margin 2

# Design, its SRAM, outline, rows and regions. FLOW_CONFIG names the
# design's own settings, which every stage reads.
if {![info exists ::env(FLOW_CONFIG)]} {
  error "settings: FLOW_CONFIG is not set"
}
source flow/designs/$::env(FLOW_CONFIG).tcl
set sram_lef $pdk/sg13g2_sram/lef/$sram_master.lef

set slow_libs [list \
  $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
  $pdk/sg13g2_sram/lib/${sram_master}_slow_1p08V_125C.lib]
set fast_libs [list \
  $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
  $pdk/sg13g2_sram/lib/${sram_master}_fast_1p32V_m55C.lib]

# Constraints by mode
set sdc_func constraints/func.sdc
set sdc_shift constraints/shift.sdc

# Cells the tools must not pick
set dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_slgcp_1 sg13g2_dfrbp_2}

# Signal and supply layers
set signal_layers Metal1-Metal5
set route_min_layer Metal2
set route_max_layer Metal5
set supply_pin_layer TopMetal1

# Synchronizer wrappers
set synchronizer_modules {sync_cell reset_sync}
