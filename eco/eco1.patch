--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -545,7 +545,7 @@
 
 ECO 1 lands in the carrier loop stage that forms ``proportional_term`` and
 ``integral_term`` from the products (the trigger path specification, section
-Truncation in the loop filter). Rounding to nearest adds an increment of 12
+Rounding in the loop filter). Rounding to nearest adds an increment of 12
 to 16 bits to each term (14 in this design), about 1.1 ns at the slow corner
 with a fast structure and over 2 ns as a ripple. The loop can take no extra
 stage and the clock tree will be frozen, so in the base revision that stage
--- a/doc/trigger_path.rst
+++ b/doc/trigger_path.rst
@@ -278,8 +278,8 @@
    e_c = (c_I >= 0 ? c_Q : -c_Q) - (c_Q >= 0 ? c_I : -c_I)     11 bits
    product_p = e_c * (cfg_carrier_kp[3:0])                      14 bits
    product_i = e_c * (cfg_carrier_ki[3:0])                      14 bits
-   proportional_term = product_p >> cfg_carrier_kp[7:4]         14 bits
-   integral_term     = product_i >> cfg_carrier_ki[7:4]         14 bits
+   proportional_term = round(product_p, cfg_carrier_kp[7:4])    14 bits
+   integral_term     = round(product_i, cfg_carrier_ki[7:4])    14 bits
    theta      <= (theta + proportional_term * 4 + (integrator >> 4)) mod 65536
    integrator <= sat_20(integrator + integral_term)
    cos, sin   <= table(theta[15:8])
@@ -314,16 +314,24 @@
 The loop applies a new phase 7 cycles after a sample enters the rotator,
 within the bound of 9.
 
-Truncation in the loop filter
-~~~~~~~~~~~~~~~~~~~~~~~~~~~~~
+Rounding in the loop filter
+~~~~~~~~~~~~~~~~~~~~~~~~~~~
 
-The carrier loop filter truncates in exactly one place: the arithmetic right
-shifts that form ``proportional_term`` and ``integral_term`` from
-``product_p`` and ``product_i`` (cycle 4 to 5 above). That stage is a 4-level
-shifter and nothing else, so the rounding to nearest that ECO 1 brings (adding
-bit ``shift - 1`` of the product, which is a 14-bit increment on each term)
-fits in it. The registers carry the names ``proportional_term`` and
-``integral_term`` in ``carrier_loop``.
+The carrier loop filter rounds ``product_p`` and ``product_i`` to nearest
+when it shifts them into ``proportional_term`` and ``integral_term`` (cycle 4
+to 5 above). With s the shift field of the gain:
+
+.. code-block:: text
+
+   round(x, s) = x                           s = 0
+   round(x, s) = (x + 2^(s-1)) >> s          s = 1 .. 15
+
+A tie, where the dropped bits are exactly one half, goes upward (toward plus
+infinity), so -1.5 becomes -1 and 1.5 becomes 2. The result is the truncated
+shift plus bit s - 1 of the product, which the stage adds with a 14-bit
+increment after its 4-level shifter. No other rounding of the carrier loop
+changes, and the timing loop's gain terms still truncate. The registers carry
+the names ``proportional_term`` and ``integral_term`` in ``carrier_loop``.
 
 Phase table
 ~~~~~~~~~~~
@@ -426,8 +434,9 @@
 Each of the four 8-bit gain fields holds a 4-bit mantissa m (bits 3:0) and a
 4-bit shift s (bits 7:4). The gain term of an error e is
 ``G(e, k) = (e * m) >> s``, a product with the mantissa truncated by the
-shift. m = 0 switches the term off. The terms enter the loops at the positions
-given above, which sets the units:
+shift. The carrier loop's two terms round instead (see `Rounding in the loop
+filter`_). m = 0 switches the term off. The terms enter the loops at the
+positions given above, which sets the units:
 
 .. list-table:: Gain fields and defaults
    :header-rows: 1
--- a/model/trigger_path.py
+++ b/model/trigger_path.py
@@ -101,6 +101,11 @@
     return (error * mantissa) >> shift
 
 
+def round_shift(value, shift):
+    """Shift right, rounding to nearest with ties upward."""
+    return (value + ((1 << shift) >> 1)) >> shift
+
+
 # Stages
 
 def iq_slice(words, shift):
@@ -243,8 +248,8 @@
         n["product_p"] = r["phase_error"] * (ckp & 15)
         n["product_i"] = r["phase_error"] * (cki & 15)
         n["strobe_r4"] = r["strobe_r3"]
-        n["proportional_term"] = r["product_p"] >> ((ckp >> 4) & 15)
-        n["integral_term"] = r["product_i"] >> ((cki >> 4) & 15)
+        n["proportional_term"] = round_shift(r["product_p"], (ckp >> 4) & 15)
+        n["integral_term"] = round_shift(r["product_i"], (cki >> 4) & 15)
         n["strobe_r5"] = r["strobe_r4"]
         if r["strobe_r5"]:
             n["theta"] = (r["theta"] + (r["proportional_term"] << CARRIER_PROPORTIONAL_ALIGN)
--- a/rtl/carrier_loop.sv
+++ b/rtl/carrier_loop.sv
@@ -37,6 +37,8 @@
   logic signed [13:0] product_p;
   logic signed [13:0] product_i;
   logic               product_strobe;
+  logic               proportional_round;
+  logic               integral_round;
   logic signed [13:0] proportional_term;
   logic signed [13:0] integral_term;
   logic               term_strobe;
@@ -208,15 +210,20 @@
     end
   end
 
-  // Truncate by the gain shifts
+  // Round the gain shifts to nearest, ties upward, by adding back the
+  // highest bit that each shift drops (0 at a shift of 0). The increment is
+  // a signed constant because an unsigned operand would make the shift logical.
+  assign proportional_round = 1'(signed'({product_p, 1'b0}) >>> cfg_carrier_kp[7:4]);
+  assign integral_round = 1'(signed'({product_i, 1'b0}) >>> cfg_carrier_ki[7:4]);
+
   always_ff @(posedge advance_clk or negedge rst_n) begin
     if (!rst_n) begin
       proportional_term <= '0;
       integral_term <= '0;
       term_strobe <= 1'b0;
     end else begin
-      proportional_term <= product_p >>> cfg_carrier_kp[7:4];
-      integral_term <= product_i >>> cfg_carrier_ki[7:4];
+      proportional_term <= (product_p >>> cfg_carrier_kp[7:4]) + (proportional_round ? 14'sd1 : 14'sd0);
+      integral_term <= (product_i >>> cfg_carrier_ki[7:4]) + (integral_round ? 14'sd1 : 14'sd0);
       term_strobe <= product_strobe;
     end
   end
--- a/tests/cases/stream.config.hex
+++ b/tests/cases/stream.config.hex
@@ -16,8 +16,8 @@
 000025d3 // event at sample 9683, trigger sample 9667
 000033e3 // event at sample 13283, trigger sample 13267
 000041f3 // event at sample 16883, trigger sample 16867
-001825e8 // squared magnitude of the event at sample 2484
+00182fba // squared magnitude of the event at sample 2484
 0017935a // squared magnitude of the event at sample 6084
 001732aa // squared magnitude of the event at sample 9683
-001825e8 // squared magnitude of the event at sample 13283
-00190010 // squared magnitude of the event at sample 16883
+00182fba // squared magnitude of the event at sample 13283
+00190a0a // squared magnitude of the event at sample 16883
--- a/tests/cases/close.config.hex
+++ b/tests/cases/close.config.hex
@@ -17,7 +17,7 @@
 00001184 // event at sample 4484, trigger sample 4468
 000011fc // event at sample 4604, trigger sample 4588
 00186100 // squared magnitude of the event at sample 1484
-0018088a // squared magnitude of the event at sample 1644
+0018087a // squared magnitude of the event at sample 1644
 001874c8 // squared magnitude of the event at sample 1884
 00177644 // squared magnitude of the event at sample 4484
-00177ff2 // squared magnitude of the event at sample 4604
+001789a4 // squared magnitude of the event at sample 4604
--- a/tests/cases/early.config.hex
+++ b/tests/cases/early.config.hex
@@ -13,5 +13,5 @@
 00000002 // event count
 00000054 // event at sample 84, trigger sample 68
 00000b44 // event at sample 2884, trigger sample 2868
-001262aa // squared magnitude of the event at sample 84
-001839f4 // squared magnitude of the event at sample 2884
+00126548 // squared magnitude of the event at sample 84
+001839d0 // squared magnitude of the event at sample 2884
--- a/tests/cases/loud.config.hex
+++ b/tests/cases/loud.config.hex
@@ -15,5 +15,5 @@
 000003d8 // event at sample 984, trigger sample 968
 00000630 // event at sample 1584, trigger sample 1568
 00393200 // squared magnitude of the event at sample 384
-0038d6a4 // squared magnitude of the event at sample 984
+0038c782 // squared magnitude of the event at sample 984
 0038135a // squared magnitude of the event at sample 1584
