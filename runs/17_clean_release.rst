Run 17: release 1.0 from an empty build folder
==============================================

Run 17 is ``make signoff`` on a fresh clone of commit 5108792, the commit
then release 1.0, with an empty build folder. Make rebuilt every stage of the
base from synthesis to its views, applied ECO 1 to the routed base and ECO 2
to ECO 1, built both revisions' views, ran the sign-off command on all three
configurations with ``--record``, the project's checks of each revision and
their bad inputs, and the views check both ways between the base and ECO 2.
The clone stood where the locked limits can be compared, so the ``lock``
item was judged in each configuration. All three configurations gave
SIGNOFF PASS and every project check passed.

Beside it, on the build folder of runs 14 and 15, the kit's extra DRC rules
and the strict antenna deck ran on the GDS of both ECO revisions (section
Extra DRC and strict antenna on the ECO revisions), with the targets
``eco1-extra-drc``, ``eco2-extra-drc``, ``eco1-strict-antenna`` and
``eco2-strict-antenna`` of commit 9318934.

The rebuilt databases
---------------------

The final databases of run 17 equal those of runs 14 and 15 byte for byte,
and its GDS files equal theirs in every record but the dates, with the flow
pinned at 8 threads and the ECO stages at 4:

=============================  ===================================================
Database                       Run 17 against the build folder of runs 14 and 15
=============================  ===================================================
Base, ``final`` (odb)          equal (SHA-256 7b2e7b3a...)
ECO 1, ``final`` (odb)         equal (SHA-256 c4222de7...)
ECO 2, ``final`` (odb)         equal (SHA-256 c11386b5...)
Base, ECO 1 and ECO 2 (GDS)    equal in every record but the dates of the library
                               and of its 239 structures
=============================  ===================================================

The GDS files were compared record by record with the library and
structure dates left out, by a short comparison made for this record and
not kept in the project; it found ECO 1's GDS unequal to ECO 2's. The
detail stage's database differs in its bytes from the one in the build
folder, while the clock tree stage that reads it wrote an equal database;
what differs was not traced. Since the base's database is run 14's, run
14's routed picture, unit map and worst paths (``img/routed_14.png``,
``img/units_routed_14.png`` and run 14's record) are those of run 17. The sign-off figures that ``--record`` wrote
to ``runs/signoff.csv`` were those already in it, to the last digit, so the
file did not change.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 290 s
   PASS  lvs          10 of 10 items passed, 969 s
   PASS  drc          3 of 3 items passed, 1024 s
   SIGNOFF PASS elblag_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 363 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS elblag_trig_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 320 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS elblag_trig_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ===========  ===========  ===========
Figure                              Base         ECO 1        ECO 2
==================================  ===========  ===========  ===========
Setup, worst mode and corner (ns)   +0.330       +0.330       +0.329
Hold, worst mode and corner (ns)    +0.063       +0.063       +0.063
Synthesized cells                   42,343       42,413       42,416
Power (mW)                          66.3         66.3         66.3
Mutants caught, all modules         29 of 30     29 of 30     29 of 30
Mutants caught, control logic       20 of 20     20 of 20     20 of 20
==================================  ===========  ===========  ===========

With ``--record`` the ``record`` item writes the figures and compares
none, so it reads not applicable. A second sign-off of the base without
``--record``, on run 17's build folder (``--out
build/signoff/record_check``), compared them with ``runs/signoff.csv``:

::

   figures: bench_samples_per_kcycle=1000 synth_cells=42343 die_area_um2=4.3572e+06 core_area_um2=4.2374e+06 cell_area_um2=8.2129e+05 wire_length_um=3.4931e+06 power_mw=66.274 period_ns=7.142 setup_slack_ns=0.32993 hold_slack_ns=0.062975 timed_endpoints=25684 exceptions=16 excepted_endpoints=6892 max_delays_ns=97.142 multicycles=3
   SIGNOFF PASS elblag_trig: 30 passed; not applicable: frozen, rebuilt, levels, faults

The project's checks
--------------------

On the base:

::

   PASS scan_shift: 8 chains shift the pattern unchanged, lengths as stitched
   PASS four_state: no control output is unknown after reset, through 3573 clk and 508 ring_clk cycles with 2 records
   PASS clock_tree: both trees are built and every register and SRAM clock pin is clocked
   PASS targets: outline, scan chains and cell count within their targets
   test-checks: every check failed on its bad input
   test-check-views: the views check failed on both bad folders

On ECO 1 and on ECO 2 the scan shift, clock tree and targets scripts
passed, ECO 1 with 8 chains of 557 and 3,802 ``clk`` sinks, ECO 2 with
chain lengths 557 to 558 and 3,803 sinks. The views check on the base's
folder against ECO 2's, and on ECO 2's against the base's:

::

   check_views: slow: 1100 arcs compared, largest difference 1 ps against the block with the func SDC's derates, 242.0 ps against it without them
   check_views: fast: 1100 arcs compared, largest difference 1 ps against the block with the func SDC's derates, 111.3 ps against it without them
   PASS check_views: every model arc within 20 ps of the block at slow and fast, both SDC files stand alone, LEF and pin order identical

The earliest output change ahead of the model's clock-to-output arc is
540 ps in the base's views and 541 ps in ECO 2's, as in run 16.

Stage times
-----------

The base's stages on 8 threads and the ECO stages on 4. The base's stages
shared the machine with the extra DRC and strict antenna runs below, and
each revision's sign-off run came after its stages:

================  ========
Stage             Time (s)
================  ========
synth             85
floorplan         4
scan              3
grid              8
place             86
detail            215
cts               252
cts_shift         58
global_route      542
route             3,165
extract           25
postroute         2,142
extract           30
pin_repair        660
finish            171
views (5)         430
ECO 1 synth       77
ECO 1 eco         985
ECO 1 finish      147
ECO 1 views (5)   487
ECO 2 synth       68
ECO 2 eco         1,176
ECO 2 finish      129
ECO 2 views (5)   480
================  ========

The whole run took 255 minutes (15,296 s), of which the sign-off runs of
the base, ECO 1 and ECO 2 took 17, 18 and 16.

Extra DRC and strict antenna on the ECO revisions
-------------------------------------------------

On run 15's ECO GDS, which run 17 rebuilt equal but for the dates:

::

   elblag_trig_eco1: PASS  drc          3 of 3 items passed, 4718 s   (862 KLayout rules)
   elblag_trig_eco2: PASS  drc          3 of 3 items passed, 4481 s   (862 KLayout rules)

The sign-off configuration's deck without the extra rules runs 590 rules.
The strict antenna deck (``make eco1-strict-antenna``,
``make eco2-strict-antenna``, 1,187 s and 1,185 s) finds on each revision
the 8 markers that it found on run 14's base, on the same two gate areas:

::

   strict_antenna: marker Ant.b_Metal4 ratio 200.77 polygon: (2120.81,897.92;2120.81,898.92;2120.94,898.92;2120.94,897.92)
   strict_antenna: marker Ant.b_Metal4 ratio 200.77 polygon: (2121.07,896.45;2121.07,897.19;2121.2,897.19;2121.2,896.45)
   FAIL strict_antenna: 8 markers in build/strict_antenna_eco2/antenna.lyrdb (Ant.b_Metal4 2, Ant.b_Metal5 2, Ant.b_TopMetal1 2, Ant.b_TopMetal2 2)

The ratio is the one that the kit's deck writes with each marker, the
cumulative metal area from Metal1 up to the marker's layer over the gate
area: 200.77 against 200, of which Metal4 gives 188.8. Neither ECO touches
that net. The markers are not repaired, since a repair changes the base
and both revisions; the sign-off command's closing notes for ihp-sg13g2
say that a ratio up to 220 under this stricter copy may stand.

What was not run
----------------

- The extra DRC rules and the strict antenna deck ran on the ECO GDS of the
  build folder of runs 14 and 15, not on run 17's, whose ECO GDS files are
  equal to those in every record but the dates.
- The extra DRC rules were not run on run 17's base GDS; they ran on run
  14's (run 15), whose records equal run 17's but for the dates.
