Run 29: release 1.4, antenna checks that count the cells' and SRAMs' own metal
================================================================================

Run 29 lays out the base again with the flow's antenna checks reading the
metal inside the cells and SRAMs, runs ECO 1 and ECO 2 on the new base, and
signs off all four configurations with the strict antenna deck in ``make
signoff`` on the base and both ECO revisions.

The miss
--------

This machine held no build folder, so ``make finish`` on commit 440e42a
rebuilt release 1.3's base from an empty one (80 minutes, final database
and GDS MD5s 155c7281a233 and dde08bd3ed59), and ``make b6-finish
b6-views`` rebuilt the derivative beside it (final database be646f71c5a3,
as in run 26). ``make strict-antenna`` on the base took 698 s and found run
28's 22 markers:

::

   strict_antenna: marker Ant.b_Metal2 ratio 226.44 polygon: (1568.17,98.435;1568.17,99.42;1568.3,99.42;1568.3,98.435)
   strict_antenna: marker Ant.b_Metal3 ratio 200.39 polygon: (906.89,900.36;906.89,901.36;907.02,901.36;907.02,900.36)
   FAIL strict_antenna: 22 markers in /var/cache/elblag/rel13/strict/antenna.lyrdb (Ant.b_Metal2 2, Ant.b_Metal3 4, Ant.b_Metal4 4, Ant.b_Metal5 4, Ant.b_TopMetal1 4, Ant.b_TopMetal2 4)

That report is now ``tests/cases/strict_antenna_release_1_3.lyrdb``, and
``make test-strict-antenna`` requires the check to fail on it.

The cause
---------

Each marker's properties give the deck's ratio layer by layer. The flow's
numbers come from ``check_antennas -verbose -net`` on the final database.

The first gate lies at x = 325.85 um, y = 48.89 um in bank 1's SRAM (its
origin at 1,242.32, 11.34 um, mirrored in x), under the ``B_ADDR[2]``
pin. A trace of the GDS from the gate through poly, contacts, Metal1, Via1
and Metal2 reaches the ``B_ADDR[6]`` pin, 2.55 um west, not ``B_ADDR[2]``:
the macro's wiring jogs between the two pins. The net is ``net8134``,
driven by the sg13g2_buf_8 ``wire8143`` 392 um north, and its route leaves
the pin on Metal2 for 154 um before its first Via2.

=====================================================  ===============  ===============
Ratio of the gate under ``B_ADDR[2]`` (``B_ADDR[6]``)  Strict deck      OpenROAD
=====================================================  ===============  ===============
Metal1                                                 0.91             --
Metal2, the SRAM's own wiring                          71.94            not counted
Metal2, routed                                         153.60           153.60
Cumulative to Metal2                                   226.44           153.60
=====================================================  ===============  ===============

The deck on the SRAM's GDS alone (the kit's cell, no routes) gives the
same gate 72.85 (Metal1 and Metal2), and the SRAM's LEF gives the pin
``ANTENNAPARTIALMETALAREA 14.3819 LAYER Metal2``, ``ANTENNAGATEAREA
0.20085`` and ``ANTENNAMAXAREACAR 72.511327``: the LEF carries the macro's
own metal, but OpenROAD's checker counts only the routed metal over the
gate area. The gate area agrees: the trace measured 0.2009 um2.

The second gate is the D input of bank 6's ``write_address_q[2]``, on
``net8001``, driven by the sg13g2_buf_16 ``wire8010``:

=====================================================  ===============  ===============
Ratio of ``write_address_q[2]/D``, bank 6              Strict deck      OpenROAD
=====================================================  ===============  ===============
Metal1                                                 1.06             0.11
Metal2                                                 0.65             0.65
Metal3                                                 198.68           198.68
Cumulative to Metal3                                   200.39           199.44
=====================================================  ===============  ===============

The 0.95 between them is the flop's own Metal1 on its D pin (the LEF's pin
shape, 0.216 um2 over 0.2262 um2 of gate).

The flow never repaired either net. After detailed routing the route,
repair and ECO stages repair only when ``check_antennas`` finds a net over
200, and both were under it in OpenROAD's count. The loops pass
``-ratio_margin 20`` to ``repair_antennas``, but on detailed routes the
margin does not widen what it finds: on release 1.3's final database,
``repair_antennas sg13g2_antennanp -iterations 1 -ratio_margin`` with 0, 5
and 30 each reported ``Found 0 antenna violations``, with ``net8001`` at
199.44.

The mend
--------

Commit 1dbca4e folds each pin's own metal into its gate area in run-time
copies of the cell and SRAM LEFs, which the floorplan reads
(``flow/antenna_lef.py``): a pin of gate area g whose own metal gives the
ratio r gets g x (1 - 0.02 - r / 200), with r the larger of the pin's
summed ``ANTENNAPARTIALMETALAREA`` over g and its ``ANTENNAMAXAREACAR`` in
the SRAM (up to 84.78, at ``A_ADDR[3]``), and the pin's Metal1 over g in a
cell (up to 6.83). OpenROAD's ratio then passes 200 where the deck's passes
196, at every antenna check and repair of the flow and the ECO stages. The
derivative keeps the kit's LEFs (``antenna_model kit`` in its settings), so
that its layout stays as released.

``check_antennas`` on release 1.3's final DEF, read with the copies, finds 9
nets, ``net8134`` and ``net8001`` among them; with the kit's LEFs it finds
none.

The first layout
----------------

``make eco2 views eco1-views eco2-views`` on 1dbca4e with the folder of the
rebuild redid every stage of the base from synthesis, since the settings
changed; the derivative's stages ran again beside it with the kit's LEFs
and gave the same final database and GDS (MD5s be646f71c5a3 and
3f6e3cf313ab). The global routes passed the timing gate with run 28's
figures (-0.068 ns setup, -0.006 / -0.060 ns hold), and the global route
stage found 200 antenna violations where run 28's found 195. The base came
out with 353 diodes (release 1.3: 308).

``make strict-antenna`` on its GDS: 8 markers on one gate, bank 6's
``B_ADDR[0]`` input, at 202.81 from Metal4 up (0.91 on Metal1, 58.98 on
Metal2, 76.20 on Metal3, 66.72 on Metal4, a diffusion joined on Metal5).
The checker read the pin at 173.51 (19.80, 81.95 and 71.76) with the
folded gate area. A GDS trace gave the cause: the SRAM's gate (0.2009 um2)
is alone on its Metal2 net, but the buffer ``load_slew8222`` joins it on
Metal3, so from Metal3 up the net has 8 gates (0.9263 um2), and both the
deck and the checker divide the Metal3 and Metal4 by that. The deck still
adds the SRAM's own 44.9 at Metal2 (8.84 um2 of the macro's Metal2 over
the SRAM gate), but the fold shrinks only the SRAM's share of the larger
gate area. Commit aca8751 adds the SRAM input step (``flow/sram_antenna.py``
in the pin repair stage): on this layout it listed bank 6's ``B_ADDR[0]``
at 218.07 and bank 4's ``B_ADDR[2]`` at 198.37, the only two of 3,696 SRAM
input pins at or over 196.

A first placing of the step after the stage's antenna loop left 2 nets
over the limit in ``check_antennas`` (the D inputs of bank 6's
``write_address_q[0]`` and bank 0's ``write_data_q[26]``, rerouted beside
the diodes), so the step now runs before the loop.

The run
-------

``make eco2 views eco1-views eco2-views`` on aca8751 with that folder redid
the pin repair stage and everything after it (the derivative's pin repair
and finish stages again gave its same database). Stage times of the base
from the first layout's make, with the second's pin repair (s):

=============  =====  =============  =====
synth          43     global_route   242
floorplan      3      route          1,532
scan           1      postroute      1,073
grid           4      pin_repair     825
place          48     finish         79
detail         146    ECO 1          459
cts            25     ECO 2          391
=============  =====  =============  =====

The SRAM input step put diodes beside bank 4's ``B_ADDR[2]`` and bank 6's
``B_ADDR[0]`` and found no pin at or over 196 in its second round (largest
165.59, bank 9's ``B_ADDR[6]``); the stage's antenna loop then repaired 2
nets and left none. The base has 361 diodes. The finish stage timed +0.304
ns setup and +0.084 ns hold with the kit's Liberty. ECO 1 added 97 cells
and removed none; ECO 2 added 7. The carrier loop stage had 4.231 ns of
slack on the base and 1.139 ns after the rounding.

Then ``make signoff`` on a clone of aca8751 with a copy of that folder ran
no flow stage (it wrote ECO 1's two stage slack reports, which the make
before had not asked for) and took about 80 minutes:

::

   SIGNOFF PASS elblag_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_b6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ============  ============  ============
Figure                                 Base          ECO 1         ECO 2
=====================================  ============  ============  ============
Setup, worst mode and corner (ns)      +0.362        +0.362        +0.362
Hold, worst mode and corner (ns)       +0.086        +0.086        +0.086
Port skew, slow (ns)                   0.190         0.190         0.190
Register clock pin slew, typical (ps)  72            72            73
Synthesized cells                      42,716        42,786        42,789
Cells added and moved                  --            97, 0         7, 0
Utilization                            46.5%         46.5%         46.5%
Power (mW)                             63.5          63.5          63.5
Static IR drop                         0.15%         0.15%         0.15%
Strict antenna deck                    0 markers     0 markers     0 markers
=====================================  ============  ============  ============

The project's clock tree script on the base (the ECO revisions within
1 ps):

::

   clock_tree: clk       slow   registers    3786   1.981   2.260   2.674   0.693
   clock_tree: clk       slow   SRAM pins      24   2.195   2.423   2.723   0.528
   clock_tree: clk       fast   registers    3786   0.884   1.016   1.212   0.328
   clock_tree: ring_clk  slow   registers     689   2.233   2.410   2.500   0.267
   clock_tree: typ    registers     74.6  u_config_cdc.config_transfer[129]$_DFF_P_/CLK
   clock_tree: typ    SRAM pins     24.3  u_capture_buffer.g_bank[7].u_sram.u_macro/A_CLK
   PASS clock_tree: both trees are built, every register and SRAM clock pin is clocked, and every clock pin edge is within 150 ps at the typical corner

The tree has run 28's 1,266 buffers, 33 gates and 9 to 18 levels; its figures moved by a
few ps with the routes.

The project's checks and more
-----------------------------

On the base, ECO 1 and ECO 2 alike: scan shift, four-state, clock tree,
targets and the strict antenna deck PASS; every check failed on its bad
input, the strict antenna check on release 1.3's report among them; the
reset transfer bench passed at 8 seeds on all four revisions with run 28's
load times (4.97, 8.40 and 11.09 periods at worst); the views checks
passed. The derivative's checks, strict deck included, passed as in run 26.

Beside ``make signoff``, on the same databases:

- ``make extra-drc`` on the base: the kit's DRC deck with its extra rules
  passed (3 of 3 items, 2,021 s).
- ``make eco2-extra-drc``: the same deck on ECO 2 passed (3 of 3 items,
  1,935 s).
- ``make strict-antenna`` on the first layout's and the final base's GDS:
  8 markers and 0 (694 s each, logs above). In ``make signoff`` the deck
  found 0 markers on the base, ECO 1, ECO 2 and the derivative.

``make signoff`` exited 0 at 75 minutes; ``runs/signoff.csv`` holds its
recorded figures.

What was not run
----------------

- The kit's density rules on any revision, and its extra DRC rules on
  ECO 1 and the derivative.
- The ECO stages do not run the SRAM input step; the strict deck passed on
  both ECO revisions.
- The typical models' earliest arcs are written but not compared.

Picture: ``img/routed_29.png``, the routed base.
