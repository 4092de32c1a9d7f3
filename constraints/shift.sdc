# Elblag-TRIG scan shift mode

# Tester clock
# The tester drives clk and ring_clk from its one 25 MHz scan clock, so the
# two clocks are related and every path between them is timed. Chains cross
# between the trees only through lockup latches.
create_clock -name clk -period 40.0 [get_ports clk]
create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 0.21 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 0.05 [get_clocks {clk ring_clk}]

# Scan controls
# Shift holds scan_en and scan_mode high: every scan flip-flop takes its scan
# input, every clock gate is open and the reset pins reach the flip-flops.
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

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

# Scan ports
set_input_delay -max 10.0 {*}$main_clock [get_ports scan_in*]
set_input_delay -min 0.0 {*}$main_clock [get_ports scan_in*]
set_output_delay -max 10.0 {*}$main_clock [get_ports scan_out*]
set_output_delay -min 0.0 {*}$main_clock [get_ports scan_out*]

# Functional ports keep their functional budgets
set_input_delay -max 2.9 {*}$main_clock [get_ports s_iq_*]
set_input_delay -min 0.0 {*}$main_clock [get_ports s_iq_*]
set_input_delay -max 3.6 {*}$main_clock [get_ports m_cap_tready]
set_input_delay -min 0.0 {*}$main_clock [get_ports m_cap_tready]
set_output_delay -max 3.6 {*}$main_clock [get_ports {m_cap_tvalid m_cap_tdata* m_cap_tuser m_cap_tlast}]
set_output_delay -min 0.0 {*}$main_clock [get_ports {m_cap_tvalid m_cap_tdata* m_cap_tuser m_cap_tlast}]
set_output_delay -max 3.9 {*}$main_clock [get_ports trig_*]
set_output_delay -min 0.0 {*}$main_clock [get_ports trig_*]
set_input_delay -max 3.2 {*}$main_clock [get_ports pt_in_*]
set_input_delay -min 0.0 {*}$main_clock [get_ports pt_in_*]
set_output_delay -max 3.2 {*}$main_clock [get_ports pt_out_*]
set_output_delay -min 0.0 {*}$main_clock [get_ports pt_out_*]
set_input_delay -max 25.0 {*}$ring_clock [get_ports ring_in_*]
set_input_delay -min 0.0 {*}$ring_clock [get_ports ring_in_*]
set_output_delay -max 25.0 {*}$ring_clock [get_ports ring_out_*]
set_output_delay -min 0.0 {*}$ring_clock [get_ports ring_out_*]

# Resets
# With scan_mode high each reset pin reaches its domain's flip-flops directly.
# The tester holds it between loads, so it is bounded by one period, from the
# pin and without clock latency, and has no hold check. The input delay names
# the clock of each pin.
set_input_delay 0.0 -clock clk [get_ports rst_n]
set_input_delay 0.0 -clock ring_clk [get_ports ring_rst_n]
set_max_delay 40.0 -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]
