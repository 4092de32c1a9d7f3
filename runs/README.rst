Runs
====

Each row is one run of the flow on the whole design at full size, with the
twelve SRAMs. Figures are at the slow corner (1.08 V, 125 C) with 5% derates
and 0.21 ns of setup uncertainty, from placement parasitics and ideal clocks.
Hold is the worst hold slack at the fast corner before any hold repair, so it
is not yet a result. Area is the placed cell area with the SRAMs. Runs 1 to 9
were made on the working tree before its first commit; later rows name the
commit that they ran. A record that explains what a run decided is linked
from the first column.

=============================  =======  =======  ========  ========  ======  ========  ===  ==========
Run                            Commit   Stage    WNS (ns)  TNS (ns)  Hold    Overflow  DRC  Area (um2)
=============================  =======  =======  ========  ========  ======  ========  ===  ==========
`1 <01_synthesis.rst>`_        none     synth    --        --        --      --        --   533,950
`2 <02_grid.rst>`_             none     grid     --        --        --      --        --   --
`3 <03_outline.rst>`_          none     detail   -0.501    -8.111    -0.333  0.098     --   1,795,160
`4 <04_placement.rst>`_        none     detail   -0.045    -0.170    -0.456  0.100     --   1,796,849
`6 <06_clock_tree.rst>`_       none     cts      +0.066    0.000     +0.037  --        --   1,873,482
`7 <07_global_route.rst>`_     none     global   -0.149    -0.453    -0.346  0         --   --
`8 <08_first_signoff.rst>`_    none     signoff  -1.888    -10.010   -1.400  0         0    1,898,704
`9 <09_second_signoff.rst>`_   none     signoff  -1.181    -3.691    -0.174  0         0    1,902,059
`10 <10_clean_rebuild.rst>`_   7d949de  signoff  -1.181    -3.691    -0.174  0         0    1,902,059
`11 <11_fences.rst>`_          0b47caa  global   -0.173    -1.5      -0.277  0         --   --
`12 <12_frozen_signoff.rst>`_  a7b1641  signoff  -1.944    -45.89    +0.004  0         0    2,052,943
`13 <13_closure.rst>`_         ec14065  signoff  -0.612    -4.587    +0.099  0         0    2,001,960
`14 <14_write_turn.rst>`_      4632563  signoff  +0.330    0.000     +0.063  0         0    1,976,494
`15 <15_eco_revisions.rst>`_   50d4f26  signoff  +0.329    0.000     +0.063  --        0    1,977,733
`16 <16_release.rst>`_         8d9d9cf  signoff  +0.329    0.000     +0.063  --        0    1,977,733
`17 <17_clean_release.rst>`_   5108792  signoff  +0.329    0.000     +0.063  0         0    1,977,733
`18 <18_release.rst>`_         1b524eb  signoff  +0.329    0.000     +0.063  --        0    1,977,733
`19 <19_sram_clock.rst>`_      1b524eb  signoff  +0.363    0.000     +0.114  0         0    1,974,485
`20 <20_rebuild.rst>`_         f8ea533  views    --        --        --      0         --   --
`21 <21_b6_floorplan.rst>`_    f8ea533  detail   +0.016    0.000     -0.659  0         --   1,574,998
`22 <22_b6_route.rst>`_        6cd2b48  signoff  +0.522    0.000     +0.071  0         0    1,650,917
`23 <23_release_1_1.rst>`_     9d18fdf  signoff  +0.329    0.000     +0.063  0         0    1,977,733
`24 <24_transfers.rst>`_       f978a76  signoff  +0.315    0.000     +0.076  0         0    1,983,457
`25 <25_release_1_2.rst>`_     e324956  signoff  +0.315    0.000     +0.076  --        0    1,984,779
`26 <26_b6_ties.rst>`_         ed9ddba  signoff  +0.585    0.000     +0.090  0         0    1,657,566
`27 <27_one_run.rst>`_         afcd99b  signoff  +0.315    0.000     +0.076  --        0    1,984,779
`28 <28_sram_clocks.rst>`_     6b238c9  signoff  +0.289    0.000     +0.086  0         0    1,969,549
`29 <29_antenna_model.rst>`_    aca8751  signoff  +0.362    0.000     +0.086  0         0    1,969,858
=============================  =======  =======  ========  ========  ======  ========  ===  ==========

Run 1 gives the cells of synthesis alone, without the SRAMs. The ECO 1
patch was sized before the netlist froze by synthesis alone, in
the record `ECO 1 sizing <eco1-sizing.rst>`_, which is not a run of the flow
and has no row. Run 2 stopped in the power grid. The checks of the flow are
recorded in `Run 5: the flow checks on the placed design
<05_flow_checks.rst>`_.

From run 6 on the clocks are propagated and hold is repaired, so Hold is a
result: the worst hold slack of any corner and mode. Run 6 is timed on
placement parasitics, run 7 on the global routes (its overflow is that of
global routing), and runs 8 and 9 by the sign-off command on extracted
parasitics, with max RC at the slow corner and min RC at the fast one. DRC
is the kit's KLayout deck at sign-off, with its extra rules in run 8 only.
Runs 6 to 9 were made on flow scripts not yet committed, on top of commit
8fa7256. Run 10 is ``make signoff`` from a clean checkout. Run 11's row is
its fenced variant on the global routes, after repair and before
legalization, on the flow scripts as committed in 0b47caa. Run 12 is
``make signoff`` from a clean checkout on the frozen RTL with the fences.
Run 13 is ``make signoff`` on a fresh clone of ec14065 with a copy of the
build folder whose stages it had built, so that it went on from the finish
stage; its regions are by unit and its clock tree by region. Run 14 was
built stage by stage in the build folder as the flow changed, and every stage
of its closing database has the inputs of commit 4632563; ``make signoff``
then ran the sign-off command, the project's checks and the ECO revisions on
it. It is the first run with SIGNOFF PASS.
Run 15 is ECO 1 on run 14's routed base and ECO 2 on ECO 1, with the ECO
scripts of commit 50d4f26; its row gives ECO 2's sign-off, and both
revisions gave SIGNOFF PASS. Its overflow is left blank because the ECO
stages route only the changed nets.
Run 16 is ``make signoff`` on a fresh clone of 8d9d9cf with a copy of the
build folder of runs 14 and 15, in which no stage was out of date; it is
release 1.0, and its row gives ECO 2's sign-off again.
Run 17 is ``make signoff`` on a fresh clone of 5108792 with an empty build
folder. It rebuilt the base and both ECO
revisions with databases equal to those of runs 14 and 15; its row gives
ECO 2's sign-off and the overflow of the base's global routing.
Run 18 is ``make signoff`` on a clone with the stage inputs of commit
1b524eb and a copy of run 17's build folder. It ran the repair stages after
detailed routing again, with databases equal to run 17's, wrote the views
of every revision again with scaled corner parasitics, and gave SIGNOFF
PASS on all three configurations; its row gives ECO 2's sign-off. Release
1.0 is commit 50193db, which records run 18.
Run 19 is a trial of a clock buffer for each SRAM, on the stage inputs of
1b524eb with the change that its record shows, from the clock tree stage
on; its row gives the base's sign-off. The change is not in the flow.
Run 20 rebuilt the base and both ECO revisions from an empty build folder
on per-design settings, to final databases equal to release 1.0's. Runs 21
and 22 are the derivative ``elblag_trig_b6``: run 21 its placement with the
band regions at 0.29, the kept one of two, and overflow that of a trial
global route; run 22 its routed database and sign-off without
``--record``, whose row gives the derivative's figures and its area at
sign-off with the SRAMs. Run 23 is ``make signoff`` of release 1.1 on a
clone of 9d18fdf with run 20's build folder: the released chain again
beside the derivative; its row gives ECO 2's sign-off. Run 24 is ``make
signoff`` of the mended transfers on a clone of f978a76 with an empty build
folder; its row gives the base's sign-off and the base's global routing,
since ECO 1 failed sign-off and the run was stopped. Run 25 is ``make
signoff`` of release 1.2 on a clone of e324956 with run 24's build folder,
which ran both ECO stages again; its row gives ECO 2's sign-off. Run 26 is
``make b6-signoff`` of release 1.2's derivative on a clone of ed9ddba from an
empty build folder, with a tie for each SRAM pin; its row gives the
derivative's sign-off and its global routing. Run 27 is ``make signoff``
of release 1.2's sources on a clone of afcd99b with the folders of runs 25
and 26, in which no stage ran; its row gives ECO 2's sign-off. Run 28
built release 1.3's base and ECO revisions with the flow of 4e2cdbb, with
the folders of runs 24 and 26 copied in, and ran ``make signoff`` on a clone
of 6b238c9, in which no stage ran; its row gives the base's sign-off and
global routing, and its area the base's cells with the SRAMs.

The routed base of run 28, release 1.3:

.. image:: img/routed_28.png
   :width: 720

RTL freeze: the RTL was frozen at commit 1d0747b, and run 12 is the first
whole run on it. After the freeze, an RTL change needs a reason from a
report, a review or a failing test. Run 14 is the first run on the one
change since, commit a922d75, whose reason is run 13's setup miss on the
write gates.

The routed base of run 24, release 1.2:

.. image:: img/routed_24.png
   :width: 720

The routed design of run 14:

.. image:: img/routed_14.png
   :width: 720

The routed design of run 13, with the SRAM rows, the Metal5 wires over the
centre rows and the TopMetal1 supply straps:

.. image:: img/routed_13.png
   :width: 720

The cells of run 13 coloured by unit after detailed placement and at the end
of the flow: the timing loop (interpolator yellow, timing loop light green),
carrier loop (green) and correlator (cyan) in their own regions of band B,
the write ports in strips along their macros, the west strip and the east
column as before:

.. image:: img/units_placed_13.png
   :width: 720

.. image:: img/units_routed_13.png
   :width: 720

The routed design of run 12:

.. image:: img/routed.png
   :width: 720

The cells of run 12 coloured by unit, after detailed placement and at the
end of the flow (``make unit-map``, from ``flow/unit_map.tcl`` and
``flow/unit_map.py``): the filter (red), ring (brown) and configuration
(pink) in the west strip; the correlator (cyan), interpolator (yellow),
timing loop (light green) and carrier loop (green) in band B; the capture
controller (violet) and buffer (blue) in the east column; the SRAMs' write
ports (white) along their macros; repair, tree and tie cells in grey:

.. image:: img/units_placed.png
   :width: 720

.. image:: img/units_routed.png
   :width: 720

The placed design of run 4:

.. image:: img/placed.png
   :width: 720

Stage times of run 4, rebuilt from a clean build folder with the same
results, on 8 threads (synthesis runs on one):

=========  ========
Stage      Time (s)
=========  ========
synth      102
floorplan  3
scan       2
grid       5
place      282
detail     80
=========  ========

The flow checks of ``make ci-flow`` take about 3 minutes more, and
sign-off's early run about 45 s.

Stage times of run 9 after placement. The stages up to detailed routing
shared the machine with the first sign-off run and were held to 4 cores,
and the first pass routed in 1,743 s on 8:

=============  ========
Stage          Time (s)
=============  ========
cts            262
cts_shift      47
global_route   769
route          2,789
extract        26
postroute      1,011
finish         166
views          298
=============  ========

The whole sign-off run took 81 minutes in run 8, 80 of them in DRC with the
extra rules, and 18 minutes in run 9 without them.
