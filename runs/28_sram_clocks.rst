Run 28: release 1.3, a clock buffer beside each SRAM
=====================================================

Run 28 lays out the base again with its SRAM clock pins on a buffer beside
each macro, runs ECO 1 and ECO 2 on the new base, and signs off all four
configurations. On release 1.2's base (run 24) the tree builder hung both
of bank 6's clock pins on one delay buffer beside bank 4, about 870 um away,
and bank 8's ``B_CLK`` on one about 570 um away, so they saw 353.9, 353.6
and 216.5 ps at the typical corner against the 150 ps bound, and the tree
was 18 to 26 buffer levels deep (3.387 ns of mean insertion delay on the
``clk`` registers at slow).

Trials
------

Two trials started from run 24's detailed placement, which run 28 rebuilt
bit for bit, and ran the clock stage and global routing on 8 threads each:

=====================================  ============  ===========  ===========
Figure                                 Run 24,       Buffer at    Buffer at
                                       delay plan    each SRAM,   each SRAM,
                                                     150 um       300 um, a
                                                                  gate copy
                                                                  per region
=====================================  ============  ===========  ===========
``clk`` registers, slow, mean (ns)     3.348         3.259        2.423
``clk`` registers, slow, skew (ns)     0.412         0.557        0.607
Slowest SRAM clock edge, typ (ps)      225 (slow)    24.2         24.2
Setup after global route repair (ns)   -0.118        -0.177       -0.068
Hold after global route repair (ns)    -0.107        -0.100       -0.060
=====================================  ============  ===========  ===========

The first three rows are the clock tree script's timing session on the
clock stage's database with placement estimates; run 24's SRAM edge is at
the slow corner. Both trials meet the bound at the SRAM pins. The second,
the derivative's settings, takes the mean insertion delay down by 0.9 ns
and gives the better slack on the global routes, so commit 4e2cdbb sets it
in ``flow/designs/elblag_trig.tcl``.

The run
-------

``make eco2 views eco1-views eco2-views`` on a clone of 4e2cdbb, with run
24's and run 26's build folders copied in, redid every stage of the base,
since its settings file changed, and both ECO stages, in 80 minutes. The
derivative's stages were up to date. Stage times (s):

=============  ====  =============  ====
synth          45    global_route   183
floorplan      2     route          1,090
scan           2     postroute      991
grid           3     pin_repair     234
place          33    finish         84
detail         121   ECO 1          422
cts            25    ECO 2          383
=============  ====  =============  ====

The clock stage made 5 clock gate copies, 12 SRAM clock buffers and split 9
compact gated nets over the fanout limit, and hold repair added 1,173
cells. The global routes passed the timing gate at -0.068 ns setup and
-0.006 / -0.060 ns hold (slow / fast). Detailed routing left no marker, the
repair on the extracted routes added 243 cells, and the SRAM input stage
buffered 4 pins (bank 10's ``A_WEN`` and ``A_MEN``, bank 6's ``B_ADDR[3]``
and ``B_ADDR[6]``). The finish stage timed +0.257 ns setup and +0.084 ns
hold with the kit's Liberty.

ECO 1 copied 82 cells, added 96 and one repair buffer, 97 in all, and
removed none: on this base no hold delay cell stood in front of the old
data inputs of the term registers, so its frozen exceptions are empty
(commit 6b238c9). ECO 2 added 7 cells and removed the tie of
``status_transfer[66]``. The carrier loop stage had 3.129 ns of slack on
the base and 0.287 ns after the rounding.

Then ``make signoff`` on a clone of 6b238c9 with that build folder ran no
stage and took 40 minutes:

::

   SIGNOFF PASS elblag_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_b6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ============  ============  ============
Figure                                 Base          ECO 1         ECO 2
=====================================  ============  ============  ============
Setup, worst mode and corner (ns)      +0.289        +0.289        +0.289
Hold, worst mode and corner (ns)       +0.086        +0.086        +0.086
Port skew, slow (ns)                   0.204         0.204         0.204
Register clock pin slew, typical (ps)  72            72            72
Synthesized cells                      42,716        42,786        42,789
Cells added and moved                  --            97, 0         7, 0
Utilization                            46.5%         46.5%         46.5%
Power (mW)                             63.5          63.5          63.5
Static IR drop                         0.15%         0.15%         0.15%
=====================================  ============  ============  ============

The worst hold is an SRAM input, bank 10, at the fast corner (+0.087 ns in
``func``, +0.086 ns in ``shift``).

The clock trees
---------------

The project's clock tree script on the base's database and hand-off
parasitics, without derates (the ECO revisions within 2 ps):

::

   clock_tree: clk       slow   registers    3786   1.969   2.270   2.689   0.720
   clock_tree: clk       slow   SRAM pins      24   2.203   2.439   2.757   0.554
   clock_tree: clk       fast   registers    3786   0.880   1.023   1.223   0.343
   clock_tree: ring_clk  slow   registers     689   2.223   2.405   2.490   0.267
   clock_tree: typ    registers     74.3  u_config_cdc.config_transfer[129]$_DFF_P_/CLK
   clock_tree: typ    SRAM pins     24.2  u_capture_buffer.g_bank[7].u_sram.u_macro/A_CLK
   clock_tree: clk: 1266 buffers and 33 clock gates, 3810 sinks at 9 to 18 buffer levels, largest fanout 8 on clknet_0_u_config_cdc.config_active_clk
   PASS clock_tree: both trees are built, every register and SRAM clock pin is clocked, and every clock pin edge is within 150 ps at the typical corner

The same script without an open row, on release 1.2's base (run 24's
database and views), fails as it must:

::

   clock_tree: clock pin u_capture_buffer.g_bank[6].u_sram.u_macro/A_CLK has a 353.9 ps edge at the typical corner, over 150 ps
   clock_tree: clock pin u_capture_buffer.g_bank[6].u_sram.u_macro/B_CLK has a 353.6 ps edge at the typical corner, over 150 ps
   clock_tree: clock pin u_capture_buffer.g_bank[8].u_sram.u_macro/B_CLK has a 216.5 ps edge at the typical corner, over 150 ps
   FAIL clock_tree

``make test-clock-tree-bound`` multiplied the parasitics of bank 6's two
SRAM clock leaf nets by 100 in a copy of the typical SPEF, which gave
``A_CLK`` 4,899 ps and ``B_CLK`` 526 ps, and the script failed on it
without a row, with a row that leaves out ``B_CLK`` and with one that holds
``A_CLK`` at 151 ps.

The register skew at slow, 0.720 ns, is below run 24's 0.898 ns but above
the derivative's 0.476 ns and release 1.1's 0.578 ns. Its cause was not
traced in this run.

The project's checks and more
-----------------------------

On the base, ECO 1 and ECO 2 alike: scan shift, four-state, clock tree and
targets PASS; every check failed on its bad input; the views check passed
on the base against ECO 2 and on ECO 2 against the base, and on the
derivative against the new base. The reset transfer bench passed every test
at 8 seeds on all four revisions, with the same load times as run 25 (4.97,
8.40 and 11.09 periods at worst against 6, 9 and 12), and its bad copies
were caught as in run 25.

Beside ``make signoff``, on the same build folder:

- ``make extra-drc`` on the base: the kit's DRC deck with its extra rules
  passed (3 of 3 items, 1,976 s).
- ``make eco2-extra-drc``: the same deck on ECO 2 passed (3 of 3 items,
  1,894 s).
- ``make strict-antenna`` on the base and ``make eco2-strict-antenna``: 22
  markers each, on two gates:

::

   strict_antenna: marker Ant.b_Metal2 ratio 226.44 polygon: (1568.17,98.435;1568.17,99.42;1568.3,99.42;1568.3,98.435)
   strict_antenna: marker Ant.b_Metal3 ratio 200.39 polygon: (906.89,900.36;906.89,901.36;907.02,901.36;907.02,900.36)
   FAIL strict_antenna: 22 markers in build/strict_antenna/antenna.lyrdb (Ant.b_Metal2 2, Ant.b_Metal3 4, Ant.b_Metal4 4, Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4)

The first lies inside bank 1's SRAM, under its ``B_ADDR[2]`` pin, whose
net a sg13g2_buf_8 of the repair (``wire8197``) drives; the second is the D
input of bank 6's ``write_address_q[2]``, driven by a sg13g2_buf_16 of the
repair (``wire8010``). They are left open in this release.

What was not run
----------------

- The density rules on any revision, the extra DRC rules and the strict
  antenna deck on ECO 1.
- The typical models' earliest arcs are written but not compared.

Picture: ``img/routed_28.png``, the routed base.
