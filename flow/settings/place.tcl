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

# Timing report
set report_paths 20
