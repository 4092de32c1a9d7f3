Run 16: release 1.0
===================

Run 16 is ``make signoff`` on a fresh clone of commit 8d9d9cf, with a copy of
the build folder of runs 14 and 15. Every stage of the base and of both ECO
revisions was up to date by the content of its inputs, so make ran no stage
of the flow again. It applied both ECO patches to fresh copies (ECO 1's patch
had gained case ``rounding`` in commit 60fc953, which changes no RTL, so
neither revision was synthesized or routed again), then ran the sign-off
command on all three configurations with ``--record``, the project's checks
of each revision, the checks' bad inputs, and the views check both ways
between the base and ECO 2. The clone stood where the locked limits can be
compared, so the ``lock`` item was judged in each configuration.

Until run 18, release 1.0 was the commit that records this run. It differs from commit
8d9d9cf only in this record, ``runs/README.rst``, the README and the
integration notes, none of which is an input of a stage or of the sign-off
command.

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 280 s
   PASS  lvs          10 of 10 items passed, 895 s
   PASS  drc          3 of 3 items passed, 917 s
   SIGNOFF PASS elblag_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lock         1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 244 s
   PASS  frozen       7 of 7 items passed, 326 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS elblag_trig_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  lock         1 of 1 items passed, 0 s
   PASS  mutants      2 of 2 items passed, 608 s
   SIGNOFF PASS elblag_trig_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ===========  ===========  ===========
Figure                              Base         ECO 1        ECO 2
==================================  ===========  ===========  ===========
Setup, worst mode and corner (ns)   +0.330       +0.330       +0.329
Hold, worst mode and corner (ns)    +0.063       +0.063       +0.063
Synthesized cells                   42,343       42,413       42,416
Standard cells routed               55,267       55,372       55,377
ECO cells added and moved           --           106          6
Power (mW)                          66.3         66.3         66.3
Mutants caught, all modules         29 of 30     29 of 30     29 of 30
Mutants caught, control logic       20 of 20     20 of 20     20 of 20
==================================  ===========  ===========  ===========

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
passed, ECO 2 with chain lengths 557 to 558. The views check on the base's
folder against ECO 2's, and on ECO 2's against the base's:

::

   check_views: slow: 1100 arcs compared, largest difference 1 ps against the block with the func SDC's derates, 242.0 ps against it without them
   check_views: fast: 1100 arcs compared, largest difference 1 ps against the block with the func SDC's derates, 111.3 ps against it without them
   PASS check_views: every model arc within 20 ps of the block at slow and fast, both SDC files stand alone, LEF and pin order identical

The figures that ``--record`` wrote to ``runs/signoff.csv`` are those that
runs 14 and 15 had written, to the last digit, so the file did not change.
In each ECO revision the one mutant left is the read bank mutant that the
project's bank range proof shows to be equivalent; the survivor in the
rounding that run 15's sign-off left is caught by the case ``rounding``.

What was not run
----------------

- No stage of the flow ran in this run. The base's database is run 14's and
  the ECO revisions' are run 15's, each rebuilt by make only when the
  content of its inputs changes. ``make signoff`` from a clean checkout with
  an empty build folder was last run in run 12, on earlier flow scripts and
  on the RTL before commit a922d75.
- The kit's extra DRC rules and ``make strict-antenna`` are not part of
  ``make signoff``; they ran on run 14's GDS only (run 15 and run 14's
  record).
