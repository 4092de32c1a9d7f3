--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -559,7 +559,7 @@
 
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
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -81,6 +81,7 @@
     amplitude: float = 3000.0
     coef_peak: int = 0
     threshold: int = DEFAULT_THRESHOLD
+    carrier_ki: int = None
 
 
 CASES = [
@@ -91,16 +92,20 @@
     Case("early", "sync word at the start of the stream, before a record can qualify",
          3000, [0, 1400], seed=13, frequency=0.0002),
     Case("short", "short stream with one sync word", 1000, [500], seed=14),
+    Case("rounding", "carrier integral gain at shift 13, where the integral term is mostly its rounding",
+         1000, [300, 600, 900], seed=21, carrier_ki=0xDF),
     Case("loud", "loud stream that clips the slice, with soft symbols near their clamp",
          900, [150, 450, 750], seed=43, amplitude=10000.0, coef_peak=80, threshold=2000000),
 ]
 
 
 def case_config(case, taps):
-    """Configuration of a case: the defaults, or smaller coefficients and another threshold."""
+    """Configuration of a case: the defaults, or other coefficients, threshold or carrier integral gain."""
     config = tp.Config(taps=taps, threshold=case.threshold)
     if case.coef_peak:
         config.coef = coefficients(taps, 0.35, case.coef_peak)
+    if case.carrier_ki is not None:
+        config.carrier_ki = case.carrier_ki
     return config
 
 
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
--- a/tb/elblag_trig_tb.sv
+++ b/tb/elblag_trig_tb.sv
@@ -2322,6 +2322,7 @@
     run_levels_of("close");
     run_levels_of("stream");
     run_levels_of("loud");
+    run_levels_of("rounding");
   endtask
 
   // Watchdog
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -39,6 +39,12 @@
    * - ``short``
      - 2,000
      - One sync word
+   * - ``rounding``
+     - 2,000
+     - Three sync words with a carrier integral gain of 0xDF (mantissa 15,
+       shift 13). Every ``product_i`` of the case lies within 4,096 of 0, so
+       ``integral_term`` rounds to 0 throughout, and a wrong rounding bit
+       (bit 12 of the product) moves the squared magnitude of the events
    * - ``loud``
      - 1,800
      - Three sync words at an amplitude of 10,000 with coefficients of peak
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
--- a/tests/cases/rounding.config.hex
+++ b/tests/cases/rounding.config.hex
@@ -0,0 +1,19 @@
+// Generated by model/gen_cases.py; do not edit.
+000007d0 // sample count
+0000000b // TAPS
+00000004 // cfg_shift
+f0f6467f // cfg_coef[31:0]
+01fd0307 // cfg_coef[63:32]
+1dae1a78 // cfg_sync_word[31:0]
+f66ec575 // cfg_sync_word[63:32]
+ffffffff // cfg_sync_mask
+000927c0 // cfg_threshold
+df27114a // gains: carrier Ki, carrier Kp, timing Ki, timing Kp
+00000010 // L
+00000003 // event count
+000002ac // event at sample 684, trigger sample 668
+00000504 // event at sample 1284, trigger sample 1268
+0000075c // event at sample 1884, trigger sample 1868
+0018f54a // squared magnitude of the event at sample 684
+00186008 // squared magnitude of the event at sample 1284
+00182c2a // squared magnitude of the event at sample 1884
--- a/tests/cases/rounding.samples.hex
+++ b/tests/cases/rounding.samples.hex
@@ -0,0 +1,2002 @@
+// Generated by model/gen_cases.py; do not edit.
+// rounding: carrier integral gain at shift 13, where the integral term is mostly its rounding, 2000 samples
+f9cffea9
+11390411
+0a000109
+efd8fabd
+f03b0308
+002d104a
+fb700c68
+eb84fe60
+f998fb73
+11cb0230
+08b1036b
+f14afef6
+f163f937
+fff6f431
+0687ed26
+02b6ed1b
+feb6fb64
+fc7b0f65
+02c50e62
+0eb8004d
+0ddc0380
+001f10cc
+f6e00cda
+f44dfe96
+ee0dfaeb
+eb74fce7
+fc39ffc7
+105d02ad
+08b6ffe4
+f2a1fc16
+ed7c037c
+fbd10ebb
+07ae0d6f
+0b960350
+117ffdde
+1327ffe0
+085006e4
+fd660e5b
+02970e03
+0fc80487
+0c8bf89d
+ffe0f1df
+0328f359
+1043fea9
+0cb30845
+ff0e0e51
+faef0f14
+ffea0fc8
+ff380f16
+fd340d58
+0035106c
+01cc11c3
+f95a092d
+f0a8fe8a
+f3b30138
+fcb70d2b
+02c51350
+02ef10c6
+f817094e
+ee1801fb
+f8c8fd45
+0e51fd47
+111b0715
+01d3105f
+f76b0c4c
+f395ffea
+ef0afe2b
+eee40123
+f655fc16
+ff04f3f4
+01fdecbe
+ff49ec46
+003efbd8
+01360dcb
+fbe40e1b
+f247020a
+ed61fb51
+efd6fd74
+f6be0785
+fedb10dc
+027e0901
+01b3f360
+fd5aeb03
+fd74f09b
+05d6f59f
+0e6cfafb
+0df50710
+044910cf
+f80a0ac9
+efc7ff71
+f5a50376
+01e3112e
+fe530d1d
+ef06fd8f
+f26d0498
+01ad12f7
+02550763
+fa9ff0c9
+0547f086
+12ebfe69
+06cf023d
+f103feba
+f19703f4
+ff9a0eee
+051a10c8
+01b10dfb
+ff9f0f96
+ff51124f
+061708f3
+0f12fb5f
+0cf80309
+02ba1168
+fe0408e1
+ff30f259
+fe31ec28
+fdfcf0f3
+ff30f1f6
+fe84f230
+fdeceec1
+fdd8ec61
+ffd7fafa
+01a010c2
+01b90a3a
+fe3bf22f
+fdf0ec08
+ff77f2c3
+fdb6f1a6
+f9a6ef13
+0518f55a
+122ffb14
+07600276
+f2040541
+f064fadd
+fcf9ef40
+0203f760
+011d0ac9
+02521605
+021b13c8
+01770323
+0165f190
+f76ef30c
+ed1f0130
+f9b10546
+0f3e00aa
+0df1f51d
+fd86ed89
+facafada
+03810f9c
+03090a31
+fc92f55c
+fc07e9e3
+fc5fed47
+ff72fd86
+03400ed7
+01fa0a7b
+fc6cf3a2
+fc91ea16
+fee2ef53
+f985f82b
+f24b01c4
+efd305c2
+f0fa0371
+f1d501e8
+f2610461
+f0500276
+efa40293
+f6b006dc
+01dd0bbf
+065211ef
+05971486
+0057034b
+fa68f00f
+ff77f75e
+06820d58
+fdad116a
+efe7053d
+f770fdc3
+0b9efcc8
+152ffc13
+1019fbb3
+0810f95f
+fd0bf423
+f883edad
+fbbaee09
+fe7efc1c
+00b10d33
+09770db4
+10a5ff64
+0942f292
+fba3ef88
+fb5efa70
+037609ef
+07d91447
+04941334
+01cb0271
+fda8f04c
+f60bf575
+f21405be
+f3030276
+f8aff18b
+0381f051
+0cccfa55
+0febfd67
+0e92fa0a
+0d8efb18
+0e22fc0c
+0f67f9ca
+0e51f850
+0c88021d
+08580dde
+fe260dcf
+f30e05c0
+f08a038e
+f37b0500
+f0640675
+eebf0773
+fa600115
+0cd0f6dc
+0f900161
+06981038
+ff610847
+fc6cf574
+f846eb69
+f811ecfd
+fef9fdbf
+064b0fa7
+03ac0826
+fba6f1b3
+f593f333
+f3150575
+f1560a02
+f28805c6
+f0f3048d
+ef8103ed
+f8e509df
+04e51242
+05be05c4
+fba4efcf
+f500f60d
+f3440879
+f2cf01c6
+f784f052
+ff25f742
+05e80ad7
+0646135a
+057b0f0e
+0838068c
+0ab9fca2
+10e5f6a4
+1269f79f
+02d8ff3d
+f0bc07ed
+f72f0261
+0b50f7a6
+112afd7e
+0b130c09
+fc7b101c
+f00908d5
+f9eeff57
+0e30f95a
+0a4efbf6
+f2dd058f
+ed7608d4
+f4660606
+f2830576
+eeaa06b5
+f98a090d
+06740d72
+09270e09
+07bc0b42
+06c40ebf
+054e0ecb
+0a6a073c
+0f84fc87
+070df16a
+f76ceee0
+fb5cfd30
+085e0d48
+06110840
+fa28f64b
+f481ec50
+f6bbef44
+fe77fe14
+08090d99
+04f40900
+f84ff557
+f541ecd7
+fb3ff1b6
+f61bfa19
+ee8d053e
+faab0cdc
+098f0ba0
+03e40c0e
+f5790cc7
+f06eff6a
+f58aef54
+fff6f9f9
+09c00f63
+03e10758
+f586f0a8
+fac8f7d0
+0a6d0ec6
+04ac0961
+f61df360
+fbc7f04c
+0a53f971
+1220f891
+1046f406
+02aefdef
+f2c20973
+f75e0534
+0b17f90d
+10ccf4d2
+0a9cf6c1
+0c3df89c
+10f3f8a6
+048ef44e
+f4c1f0bc
+fc1efad5
+0ad20b09
+03a30ecb
+f3860867
+f5ef07ed
+06be0c92
+0e440d9f
+0aaa0ac0
+017a0cd5
+f60a0d9c
+f0180050
+f46ff182
+fe29f9c3
+05a70c35
+0d9c09dd
+1008f8d9
+035cf017
+f504f245
+fb4dfc63
+0bde08e1
+051d0fd0
+f29b0d3d
+f7e4006d
+0b8bf5a6
+0ef0fb22
+079f091d
+09970fe4
+0e560bbf
+01a2096a
+f30008e6
+f7b40ba1
+09270d11
+0d3d064e
+09cdf810
+0c16f1c6
+0e2ff3da
+0494fcc8
+f704089f
+efe00c60
+f2300ae5
+fbe80945
+08d30ae0
+0d3b0d47
+08270cc7
+09f604be
+0fb3f7e9
+03f2f26d
+f335f611
+fb9df4ca
+0c32f14f
+0784fe45
+f7750ce8
+ef190434
+f27af444
+fed5f80b
+0c1f08bc
+0530101c
+f4690c6d
+f79301fc
+0abcf494
+0ea4f9c2
+07ae0998
+0a970eab
+0ed70a65
+01c309f2
+f4680a31
+f95a0c70
+07690cfa
+0f6004cd
+0e88f6d3
+0169f196
+f2eaf588
+fabef691
+0caff3e0
+05fdf55c
+f3eaf6c2
+f720f421
+07eef3a5
+0f79fadb
+0e3607e3
+02350f7c
+f3f30d0f
+fa8702d4
+0b1cf6f5
+0795f274
+f6e2f555
+ef49f71b
+f2baf60d
+fc4ef525
+08e6f504
+0ceef4de
+08c3f491
+0a4cf4cd
+0cbff617
+0371f391
+f72bf26b
+f12dfe6c
+f3ea0d90
+fda20565
+06c7f340
+0e87f70c
+0d750894
+042a0ea5
+f72e0a81
+f32d0a9d
+f6130b95
+f7320b6d
+f65c0bb8
+f6880c5f
+f59e0bb4
+f70a0b70
+f7dc0c53
+f50c0bb5
+f3260a39
+ff260c4f
+0cba0d25
+07f101ad
+f62bf5b6
+ef64fb38
+f4010a27
+ff361011
+09520d43
+0eb5ff88
+0b53f211
+023bf9b4
+f9bb0ddb
+f23b08df
+f10ff5bf
+fb8af801
+09ff08cf
+10340c59
+0ea80733
+04960a07
+f8380eeb
+f3b80619
+f493f847
+f28ef502
+f21df996
+fa93f55a
+0529f066
+0eaefa8d
+0fc60823
+036b0671
+f306fa88
+f636f1f1
+06c1f198
+0d32fa3b
+0b5c050e
+0b370c45
+0d950c0a
+0c94fed9
+09e9f0b9
+03d5fa78
+f9380f47
+f3b008fd
+f440f5b4
+f2e7fa77
+f4b10aef
+ffb4105d
+0c940b5f
+0d15feb9
+074bf123
+0802f86b
+0d3b0925
+0b6a054f
+0896f4ad
+06bbedf1
+059ef0be
+0bb5fb70
+11c10797
+03f405e7
+f181f9be
+f6f0f352
+0862f283
+054df44d
+f4eaf920
+ed78f85c
+f02af583
+fc1efe85
+0bb60a4e
+0f36013a
+04e3f168
+0881f641
+11d907d9
+044f06c6
+f0d4fa25
+f690f325
+0832f3fb
+0489f34d
+f38df430
+efd802cb
+f87d0fef
+fe8c05a3
+0378f11e
+0ca7f521
+0fb50780
+05450725
+f523f90a
+edbdf67c
+f097fc6d
+fa1af63a
+03d2ef26
+0b28f95a
+0eb40936
+0a81017d
+0483f0dc
+099df5cc
+11d2064e
+050e06be
+f1effa4b
+f43df450
+04bcf346
+0bf7f1d3
+08b8f256
+fe36f35b
+f457f676
+f0aa0060
+f4f80cc2
+03d30e7c
+101d06f9
+062f0158
+f139fd87
+f3b3f468
+05f9ed95
+0689fb22
+fb890f92
+f4c00a90
+f182f7b4
+f4eafddc
+fa2010c0
+f9790a70
+f2a8f86a
+f155fe15
+f8c60e70
+02310e64
+0a6904ff
+1292042e
+1235068d
+03d30328
+f1f8fcec
+f3e7f61a
+0388f025
+0b31f747
+0be50484
+0fd60773
+108c02ee
+07db07db
+fe740faa
+f4fb09f3
+ee82fcf0
+f8a9f51b
+0763f23c
+ff93f313
+ef9af9fc
+f76c0043
+0b48038c
+1474065b
+1342061d
+02c90127
+efb7fbe3
+f83bfc8e
+0fdb0195
+0d610bba
+f9c11179
+fb5205be
+0651f285
+0094f05a
+f3c1fc40
+eca6fe98
+edbef99f
+fbbdfedc
+0d380842
+0f1afd3c
+0632ed03
+fde4fa4c
+fbba1252
+fe9f076b
+03eaed4e
+027bf75c
+fcb31125
+fbca0987
+01e3f164
+0a4cf0f6
+0ede0166
+0bd00b5d
+00310fe0
+f2900965
+ef73fe0f
+f9e2fb56
+0abd0340
+15af05d7
+1303028f
+022901c5
+f23effb5
+f28af6f7
+ffebf0bb
+0c2ff533
+102cfff6
+08440ad2
+fd010f0d
+ff8b0c41
+0c7b033d
+143701cb
+11a704dc
+038a00d5
+f137fa9e
+f1eb036a
+ff0b100b
+fb7d0c9c
+eea00023
+f5f1f522
+03c1f089
+ffe0f469
+f28ffd99
+ed32fe86
+effffa4e
+f65802ce
+fe4010a9
+fb450b6f
+f1e1fe12
+ef3efb58
+f2acfd30
+f099ff90
+ee4200c0
+f700f7bf
+030beddd
+01c1f937
+fba60fc5
+02910e4b
+116affc3
+0b7e042f
+fa8b100c
+02740dcd
+14520279
+05c3fec0
+ecfdfda2
+f76a0026
+125d02d0
+0985ff5b
+f028fd69
+efb802c2
+ff290c39
+014613d3
+fc3d12e5
+00b60458
+0525f1e8
+fa31f166
+ee97fecc
+f96801a9
+0d79fe6a
+0f9605f9
+029410c2
+f50a0b6f
+f0f3fe76
+f42500f8
+fe260f0e
+018f112c
+fef40d8d
+fe111037
+fefa123e
+002205f7
+0225f2cb
+005fec71
+fdd8ef9b
+0612f6d3
+0fcafe90
+0c32066f
+01140d39
+fb421191
+fd180f0a
+06340bce
+0eb5056e
+0cdcf750
+01efee74
+fb74f96a
+fe780e0d
+062210f2
+0e1a0254
+0d8cf732
+0341f208
+f790f370
+f1fefca0
+f372089d
+fc000f05
+08560c83
+0e8103a3
+0c52f6f3
+026af0a7
+f7f9f4b1
+f318fe52
+ef22042e
+ef4200c7
+f5b0fa85
+ff44f3c2
+0102ecab
+ffe6ee3c
+ff90fbc2
+ff780bb9
+01b314ad
+03a21162
+fa940790
+eed1ff61
+f45d04d6
+02d3104b
+fe610d3d
+f10501f2
+ed9efd5f
+f0ad018b
+f1dc02ce
+f0e5ffc4
+f01c02b6
+ef910587
+f45cf9e4
+fd30edd7
+02d7f939
+03a00f09
+fb6b0e4c
+efde005a
+f3fb020b
+00fd0e7b
+02ff1349
+ff040fd8
+05bb0967
+10b800e3
+0bd3f84f
+fec2f157
+fb6cf0a5
+fe97f2be
+febaef6d
+fe28ee2e
+ff74fa7a
+010f0b17
+033114af
+01ef13e2
+003c01f0
+fe5def67
+fd89f782
+feed0eaf
+07311012
+1053ff32
+0ab2f58f
+fdf4f327
+fbd7ef53
+ffedef67
+f93ef75d
+ef630037
+f5030826
+00b80e91
+07411040
+03ee0f4b
+fb330bed
+f17005ea
+f163facd
+faf2f103
+0584f34a
+0ba2fb4b
+11a70051
+119efe97
+06c7f7af
+fd24f1b7
+00e2f38f
+0c5cfc62
+14c4feb0
+10e7fbed
+0426fe8d
+f4ef02cd
+eac10568
+ecbc02c9
+fe170264
+0da0ff7f
+0cd8f68c
+0078ef84
+f39af6e2
+eee70314
+faf5038c
+0c94fd65
+12b5fa28
+0e2afcb3
+0ca3fd6c
+0cbcfb5a
+1161fc21
+1255fc56
+0450fd81
+f1c2032c
+f30c0800
+02a60c0b
+088811f3
+034312f1
+021102eb
+feccf2c1
+f61ef2e5
+ef41000f
+f72d0d2f
+04971282
+03fe0314
+f997ef9c
+fd33f739
+07c10f3b
+fef90ff2
+ee9f02e7
+f59d0513
+07e61002
+ff410e76
+ee440487
+f80b0180
+10d0ff82
+0c10f4e2
+f947ef0b
+fc3afa7b
+073b0c27
+005810d3
+f18b0978
+f14bfa7e
+f99cf09c
+ffcef877
+04260c8c
+05d812e7
+04070ce3
+06010ce8
+083d1075
+fdb60b85
+f1060394
+f4d1089f
+03a00fba
+0c730a46
+0efbfc94
+08c1f47d
+fce6f4fc
+f76cf083
+f9caed6e
+fe5bfc4f
+04110eba
+09920aa3
+0c39fb10
+0fe4f799
+0f76fc23
+078cf836
+fbd0f311
+f668f06d
+f683f0b0
+0297f579
+109ffa78
+0872f8e6
+f816f2be
+fd44f16b
+0eacf638
+0f000347
+04050e6e
+081309f6
+11b8fcc2
+0773f191
+f7fcedab
+fc5efd3e
+07f110bc
+035d066f
+f847efba
+fb24f6df
+03c70f89
+0c640c0d
+1175f80e
+0454f968
+efdd066d
+f6d30b5f
+09490cb9
+022d0c8d
+f00a089f
+f70500ac
+0b82fb09
+13a6f6be
+0ffff66c
+03ceff1f
+f3d7082b
+f13c0223
+fa6bf393
+f9e7ee39
+f47df312
+013ff4fa
+10a3f587
+059ffef7
+f0fa081e
+f7350426
+0cddf8da
+11edf6a1
+0a7ff9fc
+0e29f8ea
+1204f6d7
+029cfcd5
+f233071f
+f6ba0aa1
+055c0b23
+0c470f56
+08f50fb1
+027a0537
+fa40f651
+f599ee44
+f606eefa
+fd52fe46
+061a0cdf
+0b6c09cc
+0c41fa23
+0d7ff21a
+0d83f669
+0a9bffca
+08480b7f
+07a50f38
+08730ae3
+07730d29
+06fc1094
+09ca0565
+0d62f547
+0c0bfd76
+06310dda
+0a10093e
+1035f939
+0630f251
+f6f5f3de
+fabcf566
+0c3ff81c
+0f75f742
+0bb8f558
+0bb4fd58
+0b160c97
+00cd0d9d
+f6eb083e
+eec30725
+f0440847
+fd320aba
+09830cb0
+04510b6a
+f63407a5
+ee280923
+f01e0bc7
+fe860248
+0d39f5ea
+0719fa98
+f4d107d9
+ef980bb6
+f448095e
+f4e50865
+f4c90825
+f28c0add
+f0240b5b
+fcfe0201
+0d70f5b3
+0753fa35
+f4be0902
+efd00cb7
+f44408dd
+f47808c2
+f50c09b1
+f31208fe
+f04909d5
+fd4f0ace
+0c160a96
+036b0c89
+f34f0cc8
+f7e70345
+09fcf803
+1160f4ab
+0cbdf5da
+039ef6d7
+f8bef517
+f1a2f2a5
+f46bf310
+fdf7fcd0
+0848082f
+0c2110f7
+0a870f0a
+0967019c
+0cbcf593
+0b24f9ed
+092d0861
+0c0c1086
+0dc80eb1
+023000f0
+f571f2f1
+f8cefb10
+07640b9a
+10790861
+0ccbf754
+02edf007
+f8d9f384
+f12bfd30
+f18c08ab
+fead0d5d
+0a950b2f
+05790a3c
+f76d0a17
+efbe0b78
+f2e30df8
+fde7027a
+0897f2b9
+0dcafaf0
+0ba40dc6
+08e2061b
+08dff16f
+0c6af9f3
+0da90d7d
+03130602
+f3bdf3dd
+f8f5f8c1
+09d309dc
+0e270e09
+09b809ee
+0a8d0910
+0d7e08e7
+03f50c25
+f7000d0a
+f3db0426
+f6a1f8e9
+f357f1ae
+f0c9f261
+fde7ff82
+0dda0cb7
+05990483
+f1e7f527
+f9c1f8bd
+0d1b088b
+06be0f09
+f4c00d47
+f9220422
+0953f62a
+0d88f24b
+0869f542
+0935f60a
+0ab1f64e
+09a9f2e3
+09d6f054
+0a41fcae
+0b880cc7
+0cc60524
+0b91f2c9
+030df7c3
+f8cf0b0c
+f2bc0f28
+f4460bbd
+fe650a92
+0a4508a0
+0ec10a30
+0c300bab
+0a5f0292
+0983f554
+0901f18a
+0925f44d
+093df4b9
+0743f58c
+0a8af28e
+0c8bf0ee
+01a3fbdb
+f5e30ae4
+fb6b0ddd
+0a670a1b
+11280760
+0cc2083b
+04480c0b
+fa630dee
+f16a064f
+f06cf8fb
+fcfbf28f
+09b7f492
+0510f366
+f47df431
+f0d1ff27
+f95b0b4b
+f7b80f98
+f3600bf6
+ffef0b82
+0e780aa3
+06c602ed
+f564f886
+ef9ff5ee
+f4a4f82c
+f492f69d
+f22bf618
+f496fdd7
+f8850b05
+f66d1104
+f5b00f32
+fcfb0411
+0770f675
+0a46eef0
+05cef04b
+0a9bfc42
+0fba0854
+055405e3
+f3d5f84c
+efe5f525
+f3e7f7c9
+f290f958
+f08ef9b7
+f97bf4ec
+04ebefa5
+0d3afa4e
+0fd50a4f
+03be046f
+f3aef4c5
+f14bfd60
+f8e01031
+f8130899
+f41af654
+f286fc93
+f5370dfa
+018a0e47
+0f740677
+07b80858
+f7540c71
+fc0f0def
+0d050ae6
+0fd4fd90
+083cefa6
+01edfa55
+faa20e65
+f5b30ad5
+f407f86b
+f11af582
+f0a0fb19
+f8eef682
+05aef0b7
+0afcf8a2
+0c5c04c7
+0e2f0b05
+0e1007e5
+0a92ffc9
+07e7f427
+04ffef2c
+0461f0d5
+0a6afa23
+0f83051a
+07810aea
+f9f90d07
+f6890fa4
+fa98107c
+f878079a
+f286fae6
+f152f610
+f326f95d
+f10bfb30
+ef6cfa3f
+fa35f706
+0680f47a
+0794ef30
+04feef29
+076afb1a
+0cd4070e
+0eab01dc
+0976f3cd
+fc01f05f
+f038f77f
+f9ca01ea
+0d090730
+11a6ffa8
+0746f2b6
+fc77f124
+f477f94c
+ef65fd78
+ef85fa05
+f9ebf73f
+0417f418
+06cfef56
+0486eea1
+083ffa67
+0f3e05d5
+0d1601bc
+0684f3a0
+0415ee63
+0690f254
+053ef32a
+0480f1d2
+061ff171
+0794f0b5
+fdebf4a9
+f1a3fa73
+ef93fc1e
+f37ffb13
+f051fa77
+ee23f944
+fb76ff42
+0c7606e2
+114bff00
+076bf00f
+fa9df344
+f244fcfe
+f4caf911
+00cef138
+0d3df4f5
+0ffb019e
+076e0d73
+fce6104f
+fb4004ed
+03e9f5ad
+07c9ead5
+0370ee04
+01c2feb3
+fe700d78
+f6510cfc
+f009feb6
+f65ef354
+01b1ef8b
+0b0ff8d8
+0ec20404
+0b080130
+0412f31f
+0349ec7b
+0684ee3c
+008afca6
+f9e80f28
+032a0e9f
+0f8501c2
+0c2f0580
+fe5c123d
+f6160999
+f07bfa9a
+f48dffae
+fcf20db5
+fdad125b
+f8fa105d
+028e095e
+109c0364
+0a930596
+fdbd0ea0
+fa061085
+fc600d9d
+fe0e0f95
+ff9c11bf
+f7100835
+ee0cfc2e
+fa36fde6
+0fbc05b3
+0ecdfde6
+01a3ef32
+046df617
+0ff00684
+0d63fdc1
+03d3ec19
+fe4efa92
+fc33130f
+ff910815
+03bfedc6
+0017f726
+fcc90f6b
+02800f9c
+0c680256
+1380001a
+12ec02a7
+029601e5
+f2b30002
+f18af7af
+fe37ef90
+0c06f56a
+11e600dc
+041c043b
+ef93007f
+f3bdf7c5
+04cef100
+fdfcf36a
+ec88fd79
+f947008c
+102aff64
+0d9b056d
+fdd30ef4
+fb0e106a
+ff070e61
+ff830e83
+fdb50fa0
+feec0eb1
+fe280f54
+fdd60ee4
+ff780e53
+fdcc0fef
+fb771209
+058108d5
+10f8fedf
+0b5a062c
+fe89120f
+fe70070f
+0347f03e
+fc94f0f6
+f1f7003b
+ed5300a5
+f021fa2b
+f55e067b
+fcad11cb
+03df05f2
+0267f1b8
+fa68efed
+f1c2fcf5
+f19807ec
+fc980da3
+08c40cc8
+0f6703c7
+0c96f731
+04b8f11f
+f80af378
+ef38fc0e
+f5820893
+021f0fec
+faf60a98
+ec3f0031
+f98cfd2d
+117000ef
+0a3d00a2
+f17dfea3
+ea9e00dd
+f13601fe
+f553f9a4
+fc54f12e
+0822f283
+0df1fcb4
+0c1a0881
+04780f13
+f6290c00
+edc601c3
+faa0fcb6
+0e69fd73
+101606f9
+01de0f49
+f7de0c13
+f42f00b8
+ede3fdb7
+ec2c025b
+fc7cff30
+10a9fbdc
+0c7405ca
+fe320fa3
+04c20b82
+12be00e4
+0657fc05
+f132ff6d
+f0ba07e5
+fe180edf
+0a5c0d85
+0fb50363
+0a2ff494
+ffacee95
+fccbfa10
+ff890d11
+04a11412
+044810fa
+f97c08dc
+ef3c0225
+f8adfe47
+0c53ffbc
+14d4fe38
+0f26fd14
+093e03fe
+02b20dd0
+ff161223
+ffd411a3
+06b20912
+0deafead
+1146fccb
+0faafff2
+09daf9d5
+012ef08f
+f642f405
+f0a0ff18
+f4290a0f
+fd55103b
+0b310a43
+12a0fc9d
+0515fe05
+f0db04bf
+f1c5fc3a
+feadefce
+fcc0f403
+f18100ce
+ee3b0710
+f19703a3
+f438faf2
+f96ef113
+0739f249
+1126fd29
+06b501e7
+f35b00af
+eb7e03df
+f1060622
+f5cafb89
+f86ff1c5
+05cbf200
+10d0f935
+0b6a067c
+017410d3
+05f80943
+0ea0fbb8
+0e6b006d
+07ab0f95
+f8e30e30
+ed840471
+fb8dff2b
+11f8fc05
+06efff3a
+ee2c04b4
+f6b000f6
+0dedfaec
+11970165
+06980f36
+f7c60e38
+eeee03e9
+fa42ffe7
+0e8afea8
+0f17f717
+fe6df0de
+f2c0f5f5
+f07a0136
+f6bb09ae
+02340f25
+07950ef7
+03550e67
+025a0dd6
+04e80d9e
+02c61099
+030f1223
+0824065c
+0e8cf9bd
+0c760223
+052810a6
+ff5107f0
+fcc0f38c
+fa7febc7
+fa77eee0
+fef7fbdb
+047d0cd3
+05a011f3
+03e40cf2
+04a60f88
+06051314
+00d302a2
+faedef5d
+fd4df755
+04210ded
+0647131d
+053a0c19
+02a70f31
+01db1132
+09d307bc
+1121fac0
+0602fc22
+f1ed03de
+edfa0684
+f44904f1
+f091052e
+eced05aa
+fd2d0170
+0ed8fbbd
+0bfef681
+fc05f371
+f691ee93
+fa88ef93
+feddfb1d
+027d0c8e
+0798127f
+08590d1c
+fd710bab
+f2f50a45
+f1fafbfe
+fa46ee29
+ff1dfb1b
+03b70fab
+0a510a6e
+0d71f814
+0c76fc5f
+09b60eb2
+fcfb0e46
+eee20496
+f83b07d6
+090c0fdf
+00ea0bba
+f15303e2
+f4d70998
+03d30ea1
+0d9808dd
+0f32fcc3
+0646f1c7
+f9e6ef1f
+fc40fd55
+069c1014
+05830873
+fa7bf3cc
+f5aaed05
+f77bf3ce
+009df48d
+0c96f469
+0ee8039c
+075c1161
+005804e3
+fd13f032
+f41ff58a
+ede20877
+fcc90472
+10a4f6bc
+0557fcb1
+ee9b07d5
+f8a10489
+10d6fa95
+09dbf4a4
+f612f18d
+fde3f519
+0f92fab8
+0b1cf621
+fa21ef41
+f2b1fa22
+f2fe0853
+f51a036f
+f7ebf43f
+fa69edd3
+fa1bf134
+f508fa44
+f0ac0518
+f9de0b2c
+07020cb3
+099f0c93
+06490d07
+07930dd1
+099c0df0
+00c70bcd
+f40e0916
+eed20608
+f1a30652
+fa060aaa
+04e30f05
+0d2f0626
+1015f789
+0460fa26
+f3f407c2
+ef910b46
+f4be0618
+f2640828
+efab0b2b
+fb9900f6
+0d58f4f8
+0de7ff56
+05b60f11
+0a8c0748
+106ff722
+0396f8ed
+f0e9055f
+f8400f2c
+0b550f94
+050202cd
+f413f223
+fbe2f924
+0a4d0b75
+03d30fd7
+f594086d
+ee6e068e
+f0200926
+fdc80a41
+09450aeb
+03e90d32
+f5320b1a
+ef8cffbb
+f4b0f492
+01b8f23f
+0ef1f6eb
+05fcf74e
+f47cf499
+fbf1f2f6
+0ed4f58b
+07c6fd8f
+f426089e
+f0680bbb
+f5f10840
+f3b607b3
+f0d1095a
+fae70a01
+08260bc4
+0bc80cb7
+08720ac9
+0a680d3a
+0c2b10b7
+018d028b
+f641f002
+fa4cfa97
+07c80ec2
+0d4a0716
+0bc0f45e
+09dffa4c
+0a370c05
+095f0eda
+07c10a3b
+0b8b0b35
+0d760b4a
+00650c89
+f2410ce3
+fa7201eb
+0d70f505
+07b2fa24
+f528095b
+f0a80d5d
+f500092b
+f5670916
+f52e0ac0
+f3990a9e
+f30d0a00
+fbdf0b4d
+08560b7c
+0f560b0d
+0d3a0ae7
+00500c35
+f42b0c14
+f9d302d6
+0ab2f6bd
+0f54f2bb
+0a3bf5a6
+09baf626
+0bf6f4e7
+0a8df63c
+0b3bf68c
+0b46f383
+0a42f3a4
+0c24fb20
+0ce7089f
+03890fb3
+f65b0c96
+f20b023c
+f6e0f797
+f44df063
+f12bf274
+fe01fdda
+0d720906
+04280da5
+f2b90b8f
+fa8a09b0
+0ce709c3
+081f0c45
+f4e10d13
+f27702c8
+f734f6d5
+f3d8f301
+f286f5a2
+fc25f6b6
+0822f64e
+0e94f2ee
+0d89f32d
+012afc27
+f3de08a8
+fa6f0f1a
+0a870d04
+0e680011
+09d3f3af
+099cf90c
+0a1f08cf
+0dd50d6a
+0e7d0917
+01db09ce
+f5290b7e
+fa070b60
+093009c7
+11260958
+0e38099c
+01170b24
+f5f60a5c
+fb630cc6
+0a050d82
+0ff9001d
+0ccbf226
+ff9cf9fb
+f4260b0c
+fbca0e6b
+0c9e0994
+08ba0895
+f6620ab6
+f29c0e06
+f8c90ee9
+f5d402ee
+f265f3fc
+f50bfc46
+f5a30d61
+f5e9087e
+f5edf88e
+f1e6f19d
+effdf4b7
+fdafff9e
+0d070afe
+06df036e
+f5ddf50f
+eed7fb42
+f5520bfc
+ffd60f6b
+08a7088c
+10620741
+0efb0a4a
+042709a5
+f76d0ae4
+f60f0f30
+f8db0f41
+f63e0409
+f16af699
+fb05f9dc
+0b4b0955
+10ae0b12
+0e02068f
+04220b30
+f8510ea8
+f3cc05fb
+f506f92d
+f20ff36b
+ef4cf68b
+fd3efdf0
+0f5d067d
+075f0bef
+f4700d6c
+fd3d09d7
+10f207a3
+07180939
+f4590d53
+fc9e0cad
+0e9c07da
+09e8090c
+f8940c97
+f2ca0e26
+f61c0be0
+00290c55
+0c490a03
+0da6ffb6
+05ddf467
+078cf059
+0bfbf3e2
+fec6f427
+f026f400
+f9a1ff9c
+0b970bbe
+108bff40
+0a85eefe
+ff0efb36
+f7400fca
+fd23086b
+0886f29b
+0324f02e
+f42bf94c
+edb6fab4
+f092f7ce
+fab6f6b5
+04f3f328
+09fff172
+07b8f462
+058af145
+05cfef66
+0acbfb0a
+0f390787
+064b0469
+f337f8c7
+ee86f6bf
+f51bfaa4
+f1bcf87f
+eca6f65b
+fe14ff3b
+0f970978
+074501a9
+f380f72d
+ee9bfdf4
+f6790c9b
+05130f90
+101707b8
+0440ff23
+ef55f9a4
+f905fbee
+10510549
+09a80b8f
+f7980cce
+fda30d62
+0e180b46
+0f1efb79
+07cfee60
+ff08fc20
+f8cf0f39
+fe270812
+07fff151
+0182efdb
+f211fb79
+ee82fabc
+f28ff6c7
+f49a0156
+f7400dee
+021b0d96
+0e1005d1
+0fa20411
+0d9c0685
+0eaa04db
+0f6503cc
+08bb09f7
+fc980eef
+f35e0919
+f1cefd97
+f778f326
+0223f14e
+0cf3f9a5
+0f72056c
+041f0514
+f4cdfb05
+eb27f7a3
+edebfb5b
+fecbfe91
+0d080283
+0b880ae2
+fd960f78
+f1db08b1
+efdcfd0a
+f955f4c3
+0512f191
+01b4f455
+f3dffc16
+ebaefbdd
+eeaff850
+fce4ffc8
+0eec077d
+0e38fe3c
+02ceeffd
+0669f4fc
+12450319
+08120b3b
+f9c60e8e
+ffb60bd2
+0d7b0487
+127d04ae
+0f390723
+09c9fd9c
+03f3ef60
+06c1f5aa
+0e6903b1
+10730785
+0cec0500
+0ef90271
+113901d0
+0788096c
+fb1f120d
+febc05b3
+06c0f07e
+fdc1f18c
+ee4bfe86
+f671fa18
+0785f05d
+fe75f302
+ecf8fb25
+fac800e6
+12e80497
+068500cf
+ed80fb16
+f830fe58
+0f6504e2
+0facfe5e
+0467f305
+ff75edc0
+0117eecc
+09aef823
+11290372
+068a0339
+f3befbf9
+eb46fbd9
+ef8afe9a
+f987f88e
+03b5f067
+fea3f2b8
+f00ffbe1
+f19604bd
+fef50d88
+fe5c10fa
+f9a90ef1
+057b0a08
+1224053e
+0554fe32
+f145fb36
+efe203c3
+fb5d0e23
+07190e4b
+0da6042b
+0d24f9b9
+05edf176
+f82df1e8
+f0d8fb64
+f45b05cc
+fcb30cb6
+004b12cc
+fd731330
+fd4f0264
+0198efd9
+0778f397
+0d4f0293
+11e204e1
+1237ff90
+06d705b6
+fafe105b
+03fd0c5d
+128b0117
+06610006
+efe101f5
+f1fcf791
+02baeeca
+044ef9fb
+fcbc0d69
+fe85151e
+00aa0fe5
+f9fb07f9
+f1ad0055
+ef95fc60
+f090ffc0
+f200feb9
+f195fd9b
+efb70001
+f0b001c7
+f57af946
+fde1f037
+0949f3ec
+0fb1ff1c
+0ae00829
+00450db0
+fb54116f
+fdf7115b
+05a90886
+0ec2018b
+1134ff54
+0e480105
+110201c6
+12270078
+04840029
+f36f01cd
+ebfafe4d
+ee7dfc4a
+f89f0646
+00f11106
+fb7b0a39
+f08dfefc
+f2c50242
+ff240e58
+034b12f8
+00490f88
+f9dd0925
+f34a0056
+ebc9fdde
+ed740133
+fc8dff77
+0dcbfe0c
+0f4205d6
+01a61085
+f8270c0b
+f266010f
+ee1afca5
+ee72febd
+f7160633
+00290e47
+0210112e
+002c0f77
+00970e76
+02010e29
+ff441102
+fed51068
+0620097d
+0e150133
+1215fc28
+1084fdb4
+0931057e
+00f10e56
+febb105b
+00330e9a
+029d0f55
+03200fc7
+f9d30b84
+eee702c3
+f4bef90c
+01e5ef76
+fa2ff49c
+ed0f0257
+fa910221
+0f6bfb16
+0ee205fd
+029512ff
+fc5a0564
+fc89effb
+0622f183
+104a002e
+09b7fbf2
+fd15ef55
+0082f365
+0e86ffd9
+1307fef4
+101dfa90
+09e3061f
+03201296
+fe5a058c
+fd96efe4
+ff72f16e
+ffd1fff7
