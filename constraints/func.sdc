# Elblag-TRIG functional mode

# Main clock
create_clock -name clk -period 7.142 [get_ports clk]
set_clock_uncertainty -setup 0.21 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

# Register ring clock
create_clock -name ring_clk -period 50.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

# Scan controls
# Functional mode holds scan_en and scan_mode low: every scan flip-flop takes
# its functional input and both reset synchronizers stay in the reset paths.
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Port drivers and loads
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [get_ports {clk ring_clk}]
set_driving_cell -lib_cell sg13g2_buf_2 -pin X [all_inputs -no_clocks]
set_load 0.015 [all_outputs]
set_load 0.030 [get_ports trig_*]

# Port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set main_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# IQ input
set_input_delay -max 2.9 {*}$main_clock [get_ports s_iq_*]
set_input_delay -min 0.0 {*}$main_clock [get_ports s_iq_*]

# Capture stream
set_input_delay -max 3.6 {*}$main_clock [get_ports m_cap_tready]
set_input_delay -min 0.0 {*}$main_clock [get_ports m_cap_tready]
set_output_delay -max 3.6 {*}$main_clock [get_ports {m_cap_tvalid m_cap_tdata* m_cap_tuser m_cap_tlast}]
set_output_delay -min 0.0 {*}$main_clock [get_ports {m_cap_tvalid m_cap_tdata* m_cap_tuser m_cap_tlast}]

# Trigger
set_output_delay -max 3.9 {*}$main_clock [get_ports trig_*]
set_output_delay -min 0.0 {*}$main_clock [get_ports trig_*]

# Raw bus
set_input_delay -max 3.2 {*}$main_clock [get_ports pt_in_*]
set_input_delay -min 0.0 {*}$main_clock [get_ports pt_in_*]
set_output_delay -max 3.2 {*}$main_clock [get_ports pt_out_*]
set_output_delay -min 0.0 {*}$main_clock [get_ports pt_out_*]

# Register ring
set_input_delay -max 25.0 {*}$ring_clock [get_ports ring_in_*]
set_input_delay -min 0.0 {*}$ring_clock [get_ports ring_in_*]
set_output_delay -max 25.0 {*}$ring_clock [get_ports ring_out_*]
set_output_delay -min 0.0 {*}$ring_clock [get_ports ring_out_*]

# Scan ports
# Every chain starts and ends on a main-domain register. The pins carry no
# data in this mode but keep the capture stream's budget, so that no port path
# is left untimed.
set_input_delay -max 3.6 {*}$main_clock [get_ports scan_in*]
set_input_delay -min 0.0 {*}$main_clock [get_ports scan_in*]
set_output_delay -max 3.6 {*}$main_clock [get_ports scan_out*]
set_output_delay -min 0.0 {*}$main_clock [get_ports scan_out*]

# Resets
# Both resets are asynchronous inputs that reach only their reset
# synchronizers here. The input delay names the clock of each pin, and the
# bound is one period of that clock from the pin, without clock latency and
# with no hold check.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 7.142 -ignore_clock_latency -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]
set_max_delay 50.0 -ignore_clock_latency -from [get_ports ring_rst_n]
set_false_path -hold -from [get_ports ring_rst_n]

# SRAM read data
# The capture buffer takes B_DOUT two cycles after the read and never reads
# one bank in two consecutive cycles, so the data holds for the whole window.
set sram_read_clocks [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_2P_*_bm_bist" *] -filter "lib_pin_name == B_CLK"]
set_multicycle_path 2 -setup -from $sram_read_clocks
set_multicycle_path 1 -hold -from $sram_read_clocks

# Crossings between the clocks
# The configuration and status transfers hold their data from request to
# acknowledge, so each crossing is bounded by one period of the capturing
# clock, without clock latency, and has no hold check.
set_max_delay 50.0 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
set_max_delay 7.142 -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
