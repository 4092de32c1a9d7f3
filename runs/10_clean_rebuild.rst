Run 10: make signoff from a clean checkout
==========================================

``make signoff`` ran once on a fresh clone of commit 7d949de, with an empty
build folder, on 8 threads. It rebuilt every stage from synthesis to the GDS
and the views, ran the whole sign-off command with ``signoff/pending``, and
then the project's own sign-off scripts. It took 4,336 s.

Stage times:

=============  ========
Stage          Time (s)
=============  ========
synth          76
floorplan      3
scan           2
grid           5
place          262
detail         73
cts            249
cts_shift      37
global_route   439
route          1,218
extract        18
postroute      884
finish         117
views          127
=============  ========

Sign-off
--------

The command gave the figures of run 9 to the picosecond, so the flow repeats
exactly at a fixed thread count, and the stages that run 9 had run one by
one give the same design when made in one go:

::

   SIGNOFF OPEN elblag_trig (not signed off): 26 passed; open: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults

``lock`` is not applicable in a clone outside the project folder. The open
items are the rows of ``signoff/pending`` from run 9, with the same figures.

The project's scripts
---------------------

::

   PASS scan_shift: 8 chains shift the pattern unchanged, lengths as stitched
   PASS four_state: no control output is unknown after reset, through 3573 clk and 508 ring_clk cycles with 2 records
   clock_tree: ring_clk: 185 buffers and 2 clock gates, 682 sinks at 0 to 15 buffer levels, largest fanout 8 on clknet_1_1_0_u_config_cdc.status_copy_clk
   clock_tree: 1 sinks of ring_clk are not behind a tree buffer
   FAIL clock_tree

The clock tree script failed on a fault of its own: the one "sink" at level
0 is ``ANTENNA_134``, an sg13g2_antennanp diode that antenna repair put on
the ``ring_clk`` port net. The script counted every cell on a clock net that
is not a buffer, an inverter, a delay cell or a clock gate as a sink. It now
leaves antenna diodes out, and run on this run's database and views it
passes:

::

   clock_tree: ring_clk: 185 buffers and 2 clock gates, 681 sinks at 12 to 15 buffer levels, largest fanout 8 on clknet_1_1_0_u_config_cdc.status_copy_clk
   PASS clock_tree: both trees are built and every register and SRAM clock pin is clocked

Skew and insertion delay from the same script, rising arrivals without
derates (ns):

========  ======  =========  =====  =====  =====  =====
Tree      Corner  Sinks      Min    Mean   Max    Skew
========  ======  =========  =====  =====  =====  =====
clk       slow    registers  2.410  3.145  4.167  1.757
clk       slow    SRAM pins  3.175  3.909  4.516  1.341
clk       fast    registers  1.170  1.687  2.432  1.262
ring_clk  slow    registers  2.399  2.559  2.674  0.275
ring_clk  fast    registers  1.105  1.189  1.262  0.157
========  ======  =========  =====  =====  =====  =====

The spread of ``clk`` at the registers includes the port registers whose
clocks the repair on the extracted routes delays on purpose.
