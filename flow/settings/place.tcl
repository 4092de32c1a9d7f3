# Placement settings

# Global placement
set place_density 0.60
set place_padding 1
# Timing-driven placement stopped in its own buffering (RSZ-2008) on the
# loop and correlator regions, every time at the same carrier loop pin.
# Without it, the detail stage met setup on the placed design after repair.
set place_timing_driven 0
set place_routability_driven 1

# Repair limits of the kit's Liberty, which sign-off applies to clocks too
set max_fanout 8
set slew_margin 20
set cap_margin 20

# Repair buffers. The weakest buffer is left out: as a fanout buffer of the
# write data broadcast it drove 0.2 to 0.5 pF with 3 ns edges (run 12). Wires
# longer than max_wire_length get repeaters, at the length where the resizer
# finds that a repeater starts to gain.
lappend dont_use sg13g2_buf_1
set max_wire_length 1500

# Port buffers, and the inputs under case analysis that buffer_ports leaves
# out
set port_buffer_cell sg13g2_buf_2
set port_buffer_extra {scan_mode}

# A buffer at each SRAM read data output, just off the macro's pin edge on
# the side of the logic. On their own, the outputs drove the wires to the
# read multiplexer in the east column with up to 71.4 fF on max RC against
# their 64 fF limit at the slow corner (run 13), which the repair on the
# nominal extraction left.
set sram_read_pins {B_DOUT*}
set sram_read_buffer_cell sg13g2_buf_4
set sram_read_buffer_offset 3.0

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
# order of the fields that elblag_trig unpacks from config_active: timing
# and carrier loop gains, sync mask, word and threshold in their band B
# regions, lengths and enable in the east column. The other bits (filter
# coefficients, shift, clears) stay in the west strip. Fenced with config_cdc
# in the west strip, the sync word reached the correlator over 535 um and
# missed setup by 0.56 ns (run 10).
set fence_bits {
  u_config_cdc.config_active {
    timing_loop {64 79} carrier_loop {80 95} east {96 119} correlator {120 247}
    east {252 252}
  }
}

# Fences for global placement: each region with the instance name patterns
# of its units. A square bracket of a generate index is escaped, since the
# patterns are those of string match.
set fence_halo 10.0
set fence_free {}
set fences {
  west {
    u_trigger_path.u_slice.* u_trigger_path.u_filter.* u_ring_node.*
    u_ring_regs.* u_config_cdc.* u_raw_bus_pipe.* u_main_reset.*
    u_ring_reset.*
  }
  east {
    u_capture_ctrl.* u_capture_buffer.*
  }
}

# Each bank's write port in a strip along its macro's pin edge, wide enough
# for its 41 registers, clock gate and the macro's input hold cells
set bank_pattern {^u_capture_buffer\.g_bank\[(\d+)\]\.}
set port_strip 20.0

# Band B regions from the west end along the data flow: the timing loop with
# its interpolator, the carrier loop, then the correlator, each sized from its
# cells at region_density
set region_density 0.45
set band_units {
  timing_loop {u_trigger_path.u_interp.* u_trigger_path.u_timing.*}
  carrier_loop {u_trigger_path.u_carrier.*}
  correlator {u_trigger_path.u_correlator.*}
}
