# Settings of the SRAM input buffers on the routed design

# An SRAM input gets a buffer beside its pin above this slew at the slow
# corner, two thirds of the slow limit of 0.595 ns, because the fast
# corner's 0.38 ns binds first: there the pin of run 14 read 71% of its slow
# slew
set pin_repair_slew 0.40
set pin_repair_cell sg13g2_buf_4
set pin_repair_offset 3.0
