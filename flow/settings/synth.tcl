# Synthesis settings

# Register cells left to the scan stage
set synth_dont_use [concat $dont_use {sg13g2_sdfbbp_1 sg13g2_sdfrbp_1 sg13g2_sdfrbp_2 sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2 sg13g2_dllr_1 sg13g2_dllrq_1 sg13g2_dlhq_1 sg13g2_dlhr_1 sg13g2_dlhrq_1}]

# Mapping target and the load that ABC assumes
set abc_period_ps 7142
set abc_driver sg13g2_buf_4
set abc_load_ff 6.0

# Constant drivers
set tie_high {sg13g2_tiehi L_HI}
set tie_low {sg13g2_tielo L_LO}
set pass_buffer {sg13g2_buf_1 A X}
