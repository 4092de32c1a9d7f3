# Placement settings

# Global placement
set place_density 0.60
set place_padding 1
set place_timing_driven 1
set place_routability_driven 1

# Repair limits of the kit's Liberty, which sign-off applies to clocks too
set max_fanout 8
set slew_margin 20
set cap_margin 20

# Input port buffers, and the inputs under case analysis that buffer_ports
# leaves out
set port_buffer_cell sg13g2_buf_2
set port_buffer_extra {scan_mode}

# Setup repair before legalization, and the rounds of repair and
# legalization after it
set setup_margin 0.0
set setup_rounds 2

# Detailed placement. The tree builder can put a buffer over the center SRAM
# rows, 137 um from the nearest row of sites (run 10), so the vertical bound
# reaches past that.
set max_displacement {500 200}

# Timing report
set report_paths 20

# Fences of the configuration register bits by their consumers, in the
# order of the fields that elblag_trig unpacks from config_active: loop
# gains, sync mask and word and threshold in band B, lengths and enable in
# the east column. The other bits (filter coefficients, shift, clears) stay
# in the west strip. Fenced with config_cdc in the west strip, the sync word
# reached the correlator over 535 um and missed setup by 0.56 ns (run 10).
set fence_bits {
  u_config_cdc.config_active {
    band_b {64 95} east {96 119} band_b {120 247} east {252 252}
  }
}

# Fences for global placement: each region with the instance name patterns
# of its units, and the patterns of the cells left to band A. A square
# bracket of a generate index is escaped, since the patterns are those of
# string match.
set fence_halo 10.0
set fence_free {
  u_capture_buffer.g_bank\\[[0-5]\\].*
}
set fences {
  west {
    u_trigger_path.u_slice.* u_trigger_path.u_filter.* u_ring_node.*
    u_ring_regs.* u_config_cdc.* u_raw_bus_pipe.* u_main_reset.*
    u_ring_reset.*
  }
  band_b {
    u_trigger_path.u_interp.* u_trigger_path.u_timing.*
    u_trigger_path.u_carrier.* u_trigger_path.u_correlator.*
    u_capture_buffer.g_bank\\[[6-9]\\].* u_capture_buffer.g_bank\\[1[01]\\].*
  }
  east {
    u_capture_ctrl.* u_capture_buffer.*
  }
}
