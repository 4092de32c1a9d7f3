Run 23: release 1.1
===================

Run 23 is ``make signoff`` on a clone of commit 9d18fdf, release 1.1, with
run 20's build folder. The design settings of the base had changed since
run 20 (the clock buffer distance and gate copy count moved into them), so
every stage of the base and of both ECO revisions ran again. The target
built the released chain (base, ECO 1, ECO 2) and the derivative
``elblag_trig_b6`` side by side, each on 8 threads and the ECO stages on 4,
ran the sign-off command on all four configurations with ``--record``, the
project's checks of each, and the views checks. The clone stood where the
locked limits can be compared, so the ``lock`` item was judged. The whole
run took 126 minutes.

The rebuilt databases
---------------------

==============================  ==============  ==============  =========
File (MD5, first 12 digits)     Release 1.0     Run 23          Result
==============================  ==============  ==============  =========
Base, ``final`` odb             d110b8dc4270    d110b8dc4270    equal
ECO 1, ``final`` odb            cd24ce5be09e    cd24ce5be09e    equal
ECO 2, ``final`` odb            d22c78f750d8    d22c78f750d8    equal
Base, final netlist             --              a705381ac5a2    run 20's
Derivative, ``final`` odb       --              98ae308be8c3    run 22's
==============================  ==============  ==============  =========

From commit 6cd2b48 the GDS is written without the time of the run. Run
23's GDS files are therefore the reference of release 1.1: base
ae7925ab6c40, ECO 1 d887b64a69b8, ECO 2 26a1f63c3126, derivative 656193f5b48e (equal to
run 22's).

Sign-off
--------

::

   SIGNOFF PASS elblag_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_b6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

With ``--record`` the ``record`` item writes the figures and compares none,
so it reads not applicable. The base's and the ECO revisions' figures in
``runs/signoff.csv`` came out as release 1.0's to the last digit, so their
rows did not change, and the derivative's rows are new:

::

   elblag_trig_b6: setup_slack_ns 0.5223, hold_slack_ns 0.070637, die_area_um2 3.77026e+06,
   cell_area_um2 747016, power_mw 60.6434, synth_cells 42698, wire_length_um 2.88394e+06

=====================================  ============  ============  ============
Figure                                 Base          ECO 2         Derivative
=====================================  ============  ============  ============
Setup, worst mode and corner (ns)      +0.330        +0.329        +0.522
Hold, worst mode and corner (ns)       +0.063        +0.063        +0.071
Port skew, ``clk``, slow (ns)          0.143         0.142         0.171
Synthesized cells                      42,343        42,416        42,698
Power (mW)                             66.3          66.3          60.6
Static IR drop                         0.11%         0.11%         0.13%
=====================================  ============  ============  ============

The project's checks
--------------------

On the base, with ECO 1 and ECO 2 alike:

::

   PASS scan_shift: 8 chains shift the pattern unchanged, lengths as stitched
   PASS four_state: no control output is unknown after reset, through 3573 clk and 508 ring_clk cycles with 2 records
   OPEN clock_tree: 3 clock pins over the bound, listed open as sram_clock_pin_edges in tb/pending
   PASS targets: outline, scan chains and cell count within their targets
   test-checks: every check failed on its bad input
   test-check-views: the views check failed on both bad folders

``make test-clock-tree-bound`` failed the clock tree script on the base's
bank 6 ``B_CLK`` without the open row, as it must. On the derivative:

::

   PASS scan_shift: 8 chains shift the pattern unchanged, lengths as stitched
   PASS four_state: no control output is unknown after reset, through 3573 clk and 508 ring_clk cycles with 2 records
   PASS clock_tree: both trees are built, every register and SRAM clock pin is clocked, and every clock pin edge is within 150 ps at the typical corner
   PASS targets: outline, scan chains and cell count within their targets
   PASS strict_antenna: 0 markers in 31 categories
   b6-formal: 5 passed
   b6-tests: 10 passed, 0 failed
   test-b6-tests: 5 passed, 0 failed
   b6-rounding-test: 262145 passed, 0 failed
   b6-trigger-path-test: 16 passed, 0 failed

The views
---------

The views check passed on the base's folder against ECO 2's and on ECO 2's
against the base's, each with its own sign-off netlist and GDS, and on the
derivative's folder with the base's pin places and its own sign-off files:

::

   PASS check_views: ... LEF and pin order identical, pins at the base's places, netlist and GDS are the sign-off files' but for the name elblag_trig
   PASS check_views: ... LEF and pin order identical, pins at the base's places, netlist and GDS are the sign-off files' but for the name elblag_trig
   signoff: running make check-views on the derivative against the base
   check_views: slow: 1512 arcs compared, largest difference 0 ps against the block with the func SDC's derates, 188.1 ps against it without them
   check_views: slow: earliest clock-to-output arcs up to 434 ps before the latest; OpenSTA read 824 output arrivals through the model in a top
   PASS check_views: ... pins at the base's places, netlist and GDS are the sign-off files' but for the name elblag_trig_b6

Run by hand on run 23's folders, the base's views against the derivative's
pin places passed as well, so the pin rule holds both ways:

::

   PASS check_views: every model arc, the earliest ones too, within 20 ps of the block at slow and fast, OpenSTA reads the earliest arcs for hold, both SDC files stand alone, LEF and pin order identity not run, pins at the base's places, netlist and GDS are the sign-off files' but for the name elblag_trig

Against the views of release 1.0 written from the same databases, the text
of the base's and ECO 2's views changes in the three Liberty models alone:
each gains an earliest clock-to-output group for every output with its
mode definition (4,498 lines) and a reworded comment. The SPEF files differ
in their date, and the GDS, LEF, netlist, pin file and both SDC files are
equal. The SDC written from release 1.0's ``func.sdc`` equals the one
written with the new SRAM read filter.

The earliest arcs
-----------------

A small top with one model instance driving a sg13g2_dfrbp_1 from
``pt_out_data[17]`` at the slow corner, in OpenSTA:

=========================  =======================  =======================
Model                      Hold path arrival (ns)   Setup path arrival (ns)
=========================  =======================  =======================
Release 1.1                4.396 (earliest arc)     5.167
Release 1.0's format       4.931                    5.167
=========================  =======================  =======================

The views check now times a model instance in such a top at the slow and
fast corners, and fails on a model without the earliest arcs (``make
test-check-views``).

The views' slack against sign-off's
------------------------------------

Release 1.0's README put the views' +0.180 ns against sign-off's +0.330 ns on
the corner parasitics. Timed on run 20's base, with sign-off's constraint
order (parasitics, then constraints):

==========================================  ============  =============  ===========
Standard-cell Liberty                       SPEF          Worst slack    ``m_cap_tready``
                                                          (ns)           path (ns)
==========================================  ============  =============  ===========
Kit ``libs.ref``, revision 0.1.4 (flow,     views' slow   +0.180         +0.232
views)
Kit ``libs.ref``, revision 0.1.4            sign-off's    +0.180         +0.232
Platform copy, revision 0.1.3 (sign-off)    views' slow   +0.330         +0.330
Platform copy, revision 0.1.3               sign-off's    +0.330         +0.330
==========================================  ============  =============  ===========

The parasitics make no difference to 0.1 ps. Sign-off's timing script reads
``$FLOW_HOME/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib``,
revision 0.1.3, and the flow and the views read the kit's ``libs.ref``,
revision 0.1.4, whose cells are slower (a sg13g2_xnor2_1 stage 0.356 ns
against 0.333 ns on the views' worst path). With the kit's files the worst
path is ``config_active[152]`` to ``real_group[37]`` (+0.180 ns), with
sign-off's ``m_cap_tready`` to ``m_cap_tdata[22]`` (+0.330 ns). The flow
keeps the kit's files, so the models stay the more pessimistic: against
models written with sign-off's files, by 19 to 73 ps on a setup arc at slow
and 14 to 45 ps at fast.

CI
--

``.ci/run`` passed on a fresh clone of 9d18fdf with an empty HOME in 14
minutes, while run 23 ran beside it.

What was not run
----------------

- The kit's extra DRC rules and density rules were not run on the
  derivative's GDS.
- The overrun flag's proof was not run on the derivative's copy.
- The typical models' earliest arcs are written but not compared.
- Release 1.0's GDS files were not compared record by record, since they
  are not kept (run 20).
