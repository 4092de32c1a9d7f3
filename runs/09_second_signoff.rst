Run 9: repair on the extracted routes and the second sign-off
==============================================================

The second pass rebuilt the flow from the clock tree with the three fixes of
run 8: the ring_clk tree delayed to clk's insertion delay, hold repaired
with the shift constraints after the tree, and a repair stage on the
extracted routes. It then ran the whole sign-off command again, with
``--record``, and with the kit's extra DRC rules left out as at a release
(``[decks] extra_rules = false``), because they passed on run 8's layout and
took an hour of that run.

Clock tree and shift hold
-------------------------

::

   cts: 4 delay cells put ring_clk at 2.602 ns against 2.653 ns for clk (slow)
   cts_shift: tree slow setup 13.136 ns, hold 0.056 ns
   cts_shift: tree fast setup 13.942 ns, hold -0.259 ns
   cts_shift: hold repair added 366 cells

Four sg13g2_dlygate4sd1_1 at the root of ring_clk bring its mean insertion
delay to within 0.05 ns of clk's. The worst shift hold after the tree fell
from -1.40 ns (run 8, at sign-off) to -0.26 ns, and the repair with the
shift constraints added 366 cells.

Repair on the extracted routes
------------------------------

The new stage reads the SPEF that a separate session extracts from the
routed database. Extraction in the same session rewrites the router's
patches into diagonal wires, and the detailed router then stops:

::

   [ERROR DRT-1010] Unsupported non-orthogonal wire begin=(2951.52, 606.9) end=(2951.04, 607.74), layer Metal3 on net m_cap_tdata[4]
   Error: postroute.tcl, 129 DRT-1010

The stage delays the clock pins of early port registers, repairs, routes the
1,751 changed nets again and repairs their antennas:

::

   postroute: extracted slow setup -0.800 ns, tns -4.361 ns, hold -0.016 ns
   postroute: extracted fast setup 1.622 ns, tns 0.000 ns, hold -0.548 ns
   postroute: round 1 delayed the clocks of 80 port registers on 29 nets
   postroute: round 2 delayed the clocks of 59 port registers on 24 nets
   postroute: round 3 delayed the clocks of 8 port registers on 1 nets
   postroute: repair added 379 cells and changed 1751 nets
   postroute: 0 antenna violations
   postroute: 0 routing markers

Results
-------

Figures from sign-off, which extracts its own parasitics with max RC at the
slow corner and min RC at the fast corner:

====================================  =================  =================
Item                                  Run 8              Run 9
====================================  =================  =================
Setup, func, slow (ns)                -1.888 (23)        -1.181 (9)
Setup TNS, func, slow (ns)            -10.01             -3.69
Output setup, func, slow (ns)         -0.233 (4)         met
Hold, func, fast (ns)                 -0.264 (48)        -0.005 (1)
Hold, func, slow (ns)                 -0.198 (6)         met
Hold, shift, slow (ns)                -1.400 (242)       met
Hold, shift, fast (ns)                -0.862 (290)       -0.174 (101)
Port skew, clk, slow (ns)             0.803              within 0.5
Clock pin slew, typ (ps)              472 (5 pins)       510 (24 pins)
Slew, slow (pins over)                80                 41
Capacitance, slow (pins over)         45                 25
Ports without a buffer                not reported       106
DRC, LVS, antenna, routing            pass               see below
====================================  =================  =================

The number of failing endpoints or pins is in parentheses.

The worst setup path is the SRAM write bus. One register drives ``A_DIN[5]``
of all twelve banks, hold repair put four delay cells (2.8 ns) behind it for
the banks whose clock arrives late, and the net then crosses to bank 8 on a
sg13g2_buf_1 into 221 fF:

::

       2   14.0475    0.1153    0.4058    4.0670 ^ u_capture_buffer.g_bank[0].u_sram.write_data[5]$_DFF_P_/Q
       1    6.6245    0.0763    0.6566    4.7236 ^ hold19533/X (sg13g2_dlygate4sd3_1)
       1   11.8455    0.1069    0.6641    5.3877 ^ hold18903/X (sg13g2_dlygate4sd3_1)
       2   68.0410    0.4422    0.9554    6.3430 ^ hold17074/X (sg13g2_dlygate4sd3_1)
       1   16.6123    0.1368    0.8528    7.1959 ^ hold18904/X (sg13g2_dlygate4sd3_1)
       2  221.2392    1.3965    1.0412   10.4897 ^ wire19261/X (sg13g2_buf_1)
                      1.8840    0.1289   10.6185 ^ u_capture_buffer.g_bank[8].u_sram.u_macro/A_DIN[5]
   fail setup/func/slow_1p08V_125C: -1.1807 ns (at least 0), 9 of 8640 endpoints miss, by 3.691 ns in all

The delay cells on the port registers' clock pins moved every port register
to within 0.5 ns of the mean, but sg13g2_dlygate4sd1_1 drives a clock pin
with a slow edge, and the clock pin slew misses grew from 5 to 24. A delay
built from buffers would keep the edge.

Still open
----------

The misses left are listed in ``signoff/pending``. Most have one cause: the
placer put connected cells on both sides of the centre SRAM rows, and the
router takes those nets round the rows. Fences for the plan's bands, a
register for each SRAM row on the write bus, and port buffers at placement
would remove most of them, and belong to the placement stages.

Stage times
-----------

The clock tree to detailed routing ran on 4 cores, while the first sign-off
run used the others: cts 262 s and cts_shift 47 s, global_route 769 s,
route 2,789 s. The rest ran on 8 cores: extract 26 s, postroute 1,011 s,
finish 166 s, views 5 minutes. The first pass routed on 8 cores in 1,743 s.
