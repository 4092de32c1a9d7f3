# Settings of the repair on the extracted routes

# Repair margins, against the nominal extraction of the kit's flow rules.
# Sign-off reads the slow corner on max RC, about 11% over nominal, and run
# 12's worst path read 0.52 ns worse there than on this extraction (-1.944
# against -1.426 ns), so setup is repaired with a margin.
set post_setup_margin 0.3
set post_hold_margin 0.1
set post_max_buffer_percent 20

# Port registers more than the band ahead of their clock's mean arrival at
# the slow corner get a buffer on their clock pins, in a few rounds. A delay
# cell drove the clock pins with edges of up to 510 ps at the typical corner
# (run 9), so the delay is built from buffers.
set port_skew_cell sg13g2_buf_2
set port_skew_band 0.25
set port_skew_rounds 6
