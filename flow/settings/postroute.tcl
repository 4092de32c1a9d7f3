# Settings of the repair on the extracted routes

# Capacitance of sign-off's maximum and minimum RC against the kit's
# nominal extraction rules, which the repair times the slow and the fast
# corner on
set post_max_cap_scale 1.12
set post_min_cap_scale 0.88

# Repair margins. Routing the repaired nets again cost the worst path 0.08
# ns of the 0.3 ns margin on the nominal extraction (run 14).
set post_setup_margin 0.3
set post_hold_margin 0.1
set post_max_buffer_percent 20

