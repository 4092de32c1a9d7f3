Run 3: the first core of 2,800 x 1,400 um
=========================================

The first full flow used the plan's first core, 2,799.8 x 1,398.6 um on the
row and track grid, in a die of 2,840 x 1,420 um. It ran to detailed
placement. The floorplan check measured the utilization by the plan's
formula, in which the placed cells get a fifth more for the clock tree,
repair and hold buffers:

::

   check_floorplan: cells 627207 um2, SRAMs 1155200 um2, core 3915856 um2
   check_floorplan: utilization 48.7% by the plan's formula, 45.5% as placed
   FAIL: utilization 48.7% is not about 45%

Cause
-----

The RTL has about 40% more cells and 20% more flip-flops than the plan's
estimate (run 1). Scan flip-flops and the tie cells of the unregistered
flip-flop resets and the SRAM ties (about 4,000, one for each pin) add
0.09 mm2 on top of synthesis.

Fix
---

The outline follows the plan's rule for 45%: (1.2 x 0.627 + 1.155) / 0.45 =
4.24 mm2 of core at 2:1, which is 2,911.7 x 1,455.3 um (6,066 sites by 385
rows) in a die of 2,952 x 1,476 um. The SRAM rows keep their plan: 500 um of
west strip, 20 um between macros, the south and north rows on the core
edges, and the centre rows back to back 8 um apart around the middle. The
two logic bands grow from 422 to 452 um, and the east column from 151 to
263 um.

=================================  =====================  =====================
                                   2,800 x 1,400          2,912 x 1,455
=================================  =====================  =====================
Core (um2)                         3,915,856              4,237,368
Utilization, plan's formula        48.7%                  45.1%
Utilization as placed              45.5%                  42.1%
WNS / TNS at global placement      -0.372 / -5.725 ns     -0.126 / -0.857 ns
WNS / TNS at detailed placement    -0.501 / -8.111 ns     -0.045 / -0.170 ns
=================================  =====================  =====================

The run on the larger core also repaired setup before legalization (run 4),
so its last row does not compare the outline alone. The outline is to be
fixed again from the measured area at RTL freeze: ``TAPS`` may still move the
count, and the die in the integration notes changes with it.
