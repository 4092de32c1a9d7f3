Run 26: release 1.2, the derivative
===================================

Run 26 is ``make b6-signoff`` on a clone of commit ed9ddba with an empty
build folder, followed by ``make check-views`` of the derivative's views
against run 25's base views, copied into the folder. Commit ed9ddba gives
each of the derivative's SRAM pins a tie of its own, so every stage of the
derivative ran again from synthesis. The run took 62 minutes.

Cause and fix
-------------

In run 24 the strict antenna deck found 12 markers on the derivative, two
gate areas inside bank 1's macro at x = 1541.8 um, y = 177 to 179.6 um, at a
cumulative ratio of 223.57 from Metal2 to TopMetal2. A net trace of the GDS
with KLayout (poly, contacts, Metal1 to TopMetal2 and source and drain
regions, a scratch script, not kept) put four gates of bank 1 on one net
with 59.4 um2 of Metal2 and 8.8 um2 of Metal3, whose only diffusion was the
drain of a tie cell at (1561, 246.5) um, above the macro's pin row. The tie
sharing had put four SRAM pins on that tie, and the route reached the tie
through Metal3, so the deck found no diode below Metal3 and counted the
Metal2 area at every layer above it. With one tie for each SRAM pin the
deck is clean:

::

   PASS strict_antenna: 0 markers in 31 categories

=====================================  ============  ============
Figure                                 Run 24        Run 26
=====================================  ============  ============
Ties, for 2,720 constant pins          733           1,846
Strict antenna markers                 12            0
Setup, worst mode and corner (ns)      +0.577        +0.585
Hold, worst mode and corner (ns)       +0.000019     +0.090
Synthesized cells                      42,076        42,076
Standard cells placed                  49,807        50,900
Utilization at sign-off                45.0%         45.3%
Power (mW)                             60.7          60.6
=====================================  ============  ============

Run 26's worst hold path is in ``shift`` at the fast corner, from
``load_request`` to its synchronizer on the ring side (+0.090 ns). Run 24's
thin margin on bank 2's ``B_ADDR[0]`` did not come back.

Sign-off and checks
-------------------

::

   SIGNOFF PASS elblag_trig_b6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS scan_shift: 8 chains shift the pattern unchanged, lengths as stitched
   PASS four_state: no control output is unknown after reset, through 3573 clk and 508 ring_clk cycles with 2 records
   PASS clock_tree: both trees are built, every register and SRAM clock pin is clocked, and every clock pin edge is within 150 ps at the typical corner
   PASS targets: outline, scan chains and cell count within their targets
   PASS strict_antenna: 0 markers in 31 categories
   b6-formal: 5 passed
   b6-tests: 10 passed, 0 failed
   test-b6-tests: 5 passed, 0 failed
   PASS check_views: every model arc, the earliest ones too, within 20 ps of the block at slow and fast, OpenSTA reads the earliest arcs for hold, both SDC files stand alone, LEF and pin order identity not run, pins at the base's places, netlist and GDS are the sign-off files' but for the name elblag_trig_b6

The clock tree script measured the ``clk`` registers over 0.476 ns at the
slow corner with a mean of 1.992 ns, SRAM clock pin edges of 23.6 ps and a
slowest register clock edge of 62.1 ps at the typical corner. Sign-off's
``clocks`` items count 4,241 clock pins and its slew items 4,229.

Final MD5s (first 12 digits): derivative odb be646f71c5a3, GDS
3f6e3cf313ab. Run 25's: base GDS d144d43c7a01, ECO 1 odb 96cd24506910 and
GDS 0b286cc80972, ECO 2 odb 608a38e580f8 and GDS 23aa9761362c. The ECO
databases built once more in a build folder of their own, from a copy of run
24's base, came out equal to run 25's.

What was not run
----------------

- The kit's extra DRC rules and density rules on the derivative.
- The overrun flag's proof on the derivative's copy.

The routed derivative:

.. image:: img/routed_b6_26.png
   :width: 720
