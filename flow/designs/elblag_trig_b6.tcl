# Derivative: six 512x32 SRAMs

set design elblag_trig
set sram_master RM_IHPSG13_2P_512x32_c2_bm_bist
set sram_count 6

# Outline at 2:1 for 45% utilization by the plan's formula, from 0.616 mm2
# of cells after scan insertion (0.549 mm2 at synthesis, with the base's
# growth of 12%) and 0.904 mm2 of SRAMs: (1.2 x 0.616 + 0.904) / 0.45 = 3.65
# mm2 of core, with the base's margins
set core_width 2706.24
set core_rows 358
set die_width 2746.0
set die_height 1373.0

# SRAM rows, bottom up, with every pin edge facing the one logic band. The
# rows start east of the raw bus corridor in the west strip and end west of
# the east column.
set sram_x0 450.0
set sram_gap 20.0
set sram_centre_gap 8.0
set sram_rows {
  {south  bottom  MX {0 1 2}}
  {north  top     R0 {3 4 5}}
}
set band_rows {0 1}
set sram_halo 10.0

# Pins at the base's places: the main clock pin at y 738 um of the west edge
# and the first raw bus bit at x 209.28 um, after snapping to their tracks,
# since the decimator and the neighbours of the base are reused
set pin_middle_y 738.0
set pin_bus_x 209.68

# Horizontal Metal5 straps over the SRAMs. The 512x32 macro has the supply
# pins of the 256x32 at the same heights, VDD! below 47 um and VDDARRAY!
# above 53.4 um.
set sram_strap_width 3.0
set sram_strap_pitch 30.0
set sram_strap_offset 8.0

# Fences of the configuration register bits by their consumers: filter
# coefficients and shift at the west end of the band, loop gains, sync mask,
# word and threshold in their regions, lengths and enable with the capture
# controller
set fence_bits {
  u_config_cdc.config_active {
    input_filter {0 63} timing_loop {64 79} carrier_loop {80 95} capture {96 119}
    correlator {120 247} input_filter {248 251} capture {252 252}
  }
}

# Fences for global placement: the ring, the crossing and the raw bus in the
# west strip, the read multiplexer and the output registers in the east
# column
set fence_halo 10.0
set fence_free {}
set fences {
  west {
    u_ring_node.* u_ring_regs.* u_config_cdc.* u_raw_bus_pipe.* u_main_reset.*
    u_ring_reset.*
  }
  east {
    u_capture_buffer.*
  }
}

# Each bank's write port in a strip along its macro's pin edge
set bank_pattern {^u_capture_buffer\.g_bank\[(\d+)\]\.}
set port_strip 20.0

# Band regions from the west end along the data flow
set region_density 0.29
set band_units {
  input_filter {u_trigger_path.u_slice.* u_trigger_path.u_filter.*}
  timing_loop {u_trigger_path.u_interp.* u_trigger_path.u_timing.*}
  carrier_loop {u_trigger_path.u_carrier.*}
  correlator {u_trigger_path.u_correlator.*}
  capture {u_capture_ctrl.*}
}

# Detailed placement
set max_displacement {500 200}

# Constant drivers: one for each group of loads within 30 um, and one for
# each SRAM pin. Four SRAM pins on one tie left 59 um2 of Metal2 joined to
# their gates below the tie's Metal3 connection, a cumulative ratio of 224
# in the strict antenna deck (run 24).
set tie_share_distance 30.0
set tie_share_macro_fanout 1

# Clock tree: upper levels buffered every 300 um, half the levels of the
# base's 150 um, and a copy of a clock gate in every region where it clocks a
# register. At 150 um the first tree had 15 to 21 levels of buffers, and a
# register left alone in a region hung on a leaf 1.1 mm away.
set cts_buffer_distance 300
set clock_gate_copy_sinks 1

# SRAM clocks: a buffer beside each macro's clock pins
set sram_clock_plan buffer

# Antenna repair margin on the global routes
set antenna_ratio_margin 20

# Antenna model: the kit's LEFs as they are. The derivative's layout is kept
# as released, and its GDS is clean under the strict antenna deck with this
# model; the folded model of flow/settings.tcl would change its diodes.
set antenna_model kit
