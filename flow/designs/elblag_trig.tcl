# Base design: twelve 256x32 SRAMs

set design elblag_trig
set sram_master RM_IHPSG13_2P_256x32_c2_bm_bist
set sram_count 12

# Outline at 2:1 for 45% utilization by the plan's formula, from 0.627 mm2
# of cells after scan insertion and 1.155 mm2 of SRAMs: (1.2 x 0.627 + 1.155)
# / 0.45 = 4.24 mm2 of core, with a 20 um margin at the sides
set core_width 2912.0
set core_rows 385
set die_width 2952.0
set die_height 1476.0

# SRAM rows, bottom up: the place of the row, the orientation that turns
# its pin edge towards a logic band, and its banks from west to east. Band A
# lies between the south and the lower row, band B between the upper and the
# north row, and the centre rows stand back to back.
set sram_x0 500.0
set sram_gap 20.0
set sram_centre_gap 8.0
set sram_rows {
  {south  bottom        MX {0 1 2}}
  {lower  below_centre  R0 {3 4 5}}
  {upper  above_centre  MX {6 7 8}}
  {north  top           R0 {9 10 11}}
}

# Rows below and above the band that holds the loop and correlator regions
set band_rows {2 3}

# Keep-out around every SRAM, which also closes the channels between them
set sram_halo 10.0

# Pins: the main clock pin at mid-height of the west edge, and the first raw
# bus bit 190 um into the core. Both snap down to their tracks.
set pin_middle_y 738.0
set pin_bus_x 209.68

# Horizontal Metal5 straps over the SRAMs, crossing their Metal4 supply pins
# in both the VDD! and the VDDARRAY! half of every macro
set sram_strap_width 3.0
set sram_strap_pitch 30.0
set sram_strap_offset 8.0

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

# Detailed placement. The tree builder can put a buffer over the center SRAM
# rows, 137 um from the nearest row of sites (run 10), so the vertical bound
# reaches past that.
set max_displacement {500 200}

# Constant drivers: one for each pin, as the floorplan's repair spreads them
set tie_share_distance 0

# Clock tree: upper levels buffered every 300 um, and a copy of a clock gate
# in every region where it clocks a register, as in the derivative. At 150 um
# the main clock's tree was 18 to 26 buffer levels deep, 3.39 ns of mean
# insertion delay at the slow corner (run 24); at 300 um the split of clock
# nets over the fanout limit keeps each net within it.
set cts_buffer_distance 300
set clock_gate_copy_sinks 1

# SRAM clocks and input hold: "early" clocks the macros from their own tree,
# hung on the clock root after the register tree is built, so that their
# clock edge comes before the registers that launch their inputs. "delay"
# leaves them in the register tree and lets hold repair put delay cells on
# their inputs. "buffer" does the same behind a buffer beside each macro.
# Under "delay" the builder drove both clock pins of bank 6 from one delay
# buffer about 870 um away, with 354 ps edges at the typical corner (run 24).
set sram_clock_plan buffer

# Antenna repair margin on the global routes
set antenna_ratio_margin 20
