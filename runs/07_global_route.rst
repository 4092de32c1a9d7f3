Run 7: global routing and the nets across the SRAM rows
=======================================================

The global routing stage (``flow/global_route.tcl``) routes the clock tree
database of run 6 on Metal2 to Metal5, on the tracks that the floorplan puts
on the cells' grid (0.48 um across, 0.42 um up). It holds back 65% of
Metal2, 50% of Metal3 and 15% of Metal4 and Metal5, the split that the
closing notes give for a block of this size. The router needed its extra
iterations and then left no overflow:

::

   Layer         Resource        Demand        Usage (%)    Max H / Max V / Total Overflow
   Metal2          282477         95944           33.97%             0 /  0 /  0
   Metal3          497654        137613           27.65%             0 /  0 /  0
   Metal4          702093         73808           10.51%             0 /  0 /  0
   Metal5          863871         95616           11.07%             0 /  0 /  0
   Total          2346095        402981           17.18%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 3724826 um
   [INFO GRT-0303] Global routing runtime = 00:01:28

No layer is above 34% of its derated capacity, and the congestion report
is empty. The congestion heat map could not be drawn: save_image in a batch
session leaves the heat map empty (GUI-0066, "has not been populated with
data"), and a session started with -gui and an offscreen display fails to
write the picture (GUI-0078).

Timing on the global routes
---------------------------

Timed on the global routes, the design that met setup after the tree missed
it by 4.4 ns at the slow corner:

::

   global_route: routed slow setup -4.403 ns, tns -111.700 ns, hold -0.921 ns
   global_route: routed fast setup 1.280 ns, tns 0.000 ns, hold -0.645 ns

        2    0.218    2.796    2.149    7.118 ^ _50906_/Y (sg13g2_a21oi_1)
        2    0.226    2.901    2.343   11.470 ^ _50929_/Y (sg13g2_a21oi_1)
        1    0.206    1.304    1.004   13.277 ^ place12820/X (sg13g2_buf_1)

The worst path, from the carrier loop's decision register into the
correlator, crosses the two centre SRAM rows three times. ``_50906_`` stands
at y = 548 um, under the centre rows, and its loads at y = 934 um, above
them. Metal1 to Metal4 are blocked over the macros and Metal5 runs east to
west only, so the net runs to a gap between macros or to a row end, and a
single a21oi_1 drives 0.22 pF. The placement estimate draws the same net as
a 386 um straight wire. The placer put the stages of the filter, the loops
and the correlator on both sides of the centre rows, because no unit is
fenced to its band yet.

Fix
---

The stage repairs on the global routes before it inserts antenna diodes and
fill: repair_design, then repair_timing for setup and hold at both corners,
each followed by legalization and an incremental global route.

===========================================  ==========  ==========  ==========
Slow corner, global routes                   Routed      Design      Timing
                                                         repair      repair
===========================================  ==========  ==========  ==========
Setup WNS (ns), first pass                   -4.403      -1.305      -0.149
Setup TNS (ns), first pass                   -111.700    -114.205    -0.453
Hold WNS slow / fast (ns), first pass        -0.921 /    -0.781 /    -0.109 /
                                             -0.645      -0.849      -0.346
Setup WNS (ns), second pass                  -4.829      -2.146      -0.168
Setup TNS (ns), second pass                  -108.957    -93.955     -0.620
Hold WNS slow / fast (ns), second pass       -0.725 /    -0.725 /    -0.062 /
                                             -0.522      -0.522      -0.308
===========================================  ==========  ==========  ==========

The second pass is the same stage on the clock tree of run 8, with the
ring_clk tree delayed and the scan shift hold repaired. The repair took the
stage from 90 s to 780 s (769 s on the second pass). Global repair inserted
180 buffers and resized 368 cells for setup. The hold that it leaves (for
example ``filter_q[8]`` to ``x_1[8]``, where the launching register is
clocked 0.7 ns ahead of the capturing one at the fast corner) could not be
repaired without breaking setup, and is left to the repair on the extracted
routes (run 8).

Antenna repair on the global routes then inserted 235 jumpers and 164
diodes in three iterations and left no violation, and 180,544 filler cells
fill the rows (sg13g2_fill_1 to _8, no decap cells).

Not fixed here
--------------

The detours are a placement fault. Fencing each unit to the band of the
plan would keep most pipeline stages on one side of the centre rows, and let
the crossings run through the west strip and the east column. About 100 of
the 1,260 clock nets also join cells on two sides of a row, so the tree's
latency at global routing differs from its estimate after the tree.
