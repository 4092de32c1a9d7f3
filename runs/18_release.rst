Run 18: release 1.0 with scaled corner parasitics and the new checks
=====================================================================

Run 18 is ``make signoff`` on a clone of main with the stage inputs of
commit 1b524eb, and a copy of run 17's build folder. Three changes since run
17 reached the flow:

- The repair on the extracted routes lost its port clock delay step, which
  had found no register to delay since run 14 (commit 278b6d2).
- The hand-off views write the slow and fast SPEF with the capacitance of
  maximum and minimum RC, scaled from the nominal extraction by 1.12 and
  0.88 as the repair does, and each corner's Liberty model is timed on its
  own file (commit 1b524eb). Run 17's three SPEF files held the same
  nominal parasitics.
- ``make signoff`` also runs the four-state script and the rounding and
  trigger path unit tests on each ECO revision, and the clock tree script
  times the typical corner too and prints the slowest clock edge at the
  registers and at the SRAM clock pins (commit 7590ad6). Detailed routing
  now starts only after ``scripts/route_gate.py`` passes the global routes.

The ``postroute`` stage, whose script had changed, ran first on its own
(``make route`` in the same build folder), then ``make signoff`` ran the
``pin_repair`` stage, whose settings had changed. Both wrote databases equal
byte for byte to run 17's, so no later stage of the base and no ECO stage
ran again. The views of the base,
ECO 1 and ECO 2 were written again. The sign-off command then ran on all
three configurations with ``--record``, and the project's checks on each
revision. The clone stood where the locked limits can be compared, so the
``lock`` item was judged in each configuration.

==================================  ==================================
Database                            Run 18 against run 17
==================================  ==================================
Base, ``postroute`` (odb)           equal (MD5 c773ed25...)
Base, ``pin_repair`` (odb)          equal (MD5 54243965...)
Base, ``final`` (odb)               not run again, equal inputs
ECO 1 and ECO 2 stages              not run again, equal inputs
==================================  ==================================

Sign-off
--------

::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  slack        39 of 39 items passed, 382 s
   PASS  clocks       16 of 16 items passed, 577 s
   PASS  lvs          10 of 10 items passed, 1152 s
   PASS  drc          3 of 3 items passed, 1166 s
   SIGNOFF PASS elblag_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 411 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS elblag_trig_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       7 of 7 items passed, 386 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS elblag_trig_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

==================================  ===========  ===========  ===========
Figure                              Base         ECO 1        ECO 2
==================================  ===========  ===========  ===========
Setup, worst mode and corner (ns)   +0.330       +0.330       +0.329
Hold, worst mode and corner (ns)    +0.063       +0.063       +0.063
Port skew (ns)                      0.143        0.143        0.142
Clock pin slew, typical (ps)        67           67           67
Static IR drop                      0.11%        0.11%        0.11%
Power (mW)                          66.3         66.3         66.3
Utilization, routed                 46.6%        46.7%        46.7%
Hold, shift, fast / slow (ns)       +0.063 /     +0.063 /     +0.063 /
                                    +0.153       +0.153       +0.155
Synthesized cells                   42,343       42,413       42,416
Standard cells routed (targets)     55,267       55,372       55,377
ECO cells added and moved           --           106, 0       6, 0
Coverage, lines and branches        98.5%,       98.5%,       98.5%,
                                    97.3%        97.3%        97.3%
Mutants caught, all and control     29 of 30,    29 of 30,    29 of 30,
                                    20 of 20     20 of 20     20 of 20
==================================  ===========  ===========  ===========

Every figure equals run 17's. The worst hold of each revision is in
``shift`` at the fast corner, 11 fs below the ``func`` figure.

The targets script, on the base and on ECO 2:

::

   targets: utilization 46.6% (cells and SRAMs over the core), held by check_floorplan at placement
   targets: scan chain lengths 557 557 557 557 557 557 557 557
   targets: 55267 standard cells, 42557 without buffers and ties
   targets: utilization 46.7% (cells and SRAMs over the core), held by check_floorplan at placement
   targets: scan chain lengths 557 558 557 557 557 557 557 557
   targets: 55377 standard cells, 42657 without buffers and ties

Run 18 reused run 17's placement, whose detail stage ended at
``detail: worst slack max 0.026`` and whose stitching ended the chains 55 to
688 um from their scan output pins (``stitch: chain 2 ends 55 um from its
scan output pin``, ``stitch: chain 7 ends 688 um from its scan output
pin``). The routed picture, unit map and worst paths of run 14
(``img/routed_14.png``, ``img/units_routed_14.png``) show run 18's base,
whose database is the same.

The ``record`` item reads not applicable in a run with ``--record``. A
second sign-off of the base without it, on run 18's build folder (``--out
build/signoff/record_check``), compared the figures with
``runs/signoff.csv``:

::

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS elblag_trig: 30 passed; not applicable: frozen, rebuilt, levels, faults

The ``--record`` figures equal those already in ``runs/signoff.csv``, so
the file did not change.

Worst paths of the base at sign-off, from its setup report at the slow
corner and hold report at the fast corner in ``func``:

::

   setup  0.330  m_cap_tready (input port clocked by clk) -> u_capture_ctrl.m_cap_tdata[22]$_DFFE_PN0P_
   setup  0.333  m_cap_tready (input port clocked by clk) -> u_capture_ctrl.m_cap_tdata[6]$_DFFE_PN0P_
   setup  0.344  m_cap_tready (input port clocked by clk) -> u_capture_ctrl.m_cap_tdata[7]$_DFFE_PN0P_
   hold   0.063  u_capture_buffer.read_enable_q[3]$_DFF_PN0_ -> u_capture_buffer.g_bank[3].u_sram.u_macro
   hold   0.114  u_capture_buffer.g_bank[0].u_sram.write_data_q[18]$_DFF_P_ -> u_capture_buffer.g_bank[0].u_sram.u_macro

The worst setup paths are the ``m_cap_tready`` hold enables of the capture
output registers, which have the 3.33 ns inside the port budget. The worst
hold path is a read enable into bank 3, whose clock pin is behind the slow
edge described below.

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

On ECO 1 and on ECO 2 the scan shift, four-state, clock tree and targets
scripts passed, and so did each revision's unit tests, which ``make
signoff`` runs from this run on:

::

   rounding_check: terms 262144 passed, 0 failed, 32766 ties among them
   rounding_check: mean residual phase -0.32 degrees over 2499 symbols (limit 1.0 degrees)
   262145 passed, 0 failed
   16 passed, 0 failed

The views check, on the base's folder against ECO 2's and on ECO 2's
against the base's:

::

   check_views: elblag_trig.lef: identical in both folders (3319 lines)
   check_views: elblag_trig.pins: identical in both folders (482 lines)
   check_views: slow: 1100 arcs compared, largest difference 1 ps against the block with the func SDC's derates, 248.3 ps against it without them
   check_views: fast: 1100 arcs compared, largest difference 1 ps against the block with the func SDC's derates, 108.3 ps against it without them
   PASS check_views: every model arc within 20 ps of the block at slow and fast, both SDC files stand alone, LEF and pin order identical

The earliest output change ahead of the model's clock-to-output arc grew
from 540 ps (run 17) to 562 ps (``pt_out_data[17]`` at slow), since the slow
model is now timed on the scaled parasitics.

Each project check failed on its bad input, for example:

::

   test-checks: route_gate failed on route_gate_late as it must: 3 congestion markers are left; slow setup -0.812 ns is below -0.36 ns
   test-checks: clock_tree failed on clock_tree_no_spef as it must: no file build/checks/missing_slow.spef
   test-checks: targets failed on targets_bad as it must: scan chains differ by more than one flip-flop
   test-check-views: failed on views_bad as it must: slow: arc m_cap_tready setup rise: model [-0-9.]+ ns, block [-0-9.]+ ns, off by -1[0-9]{3} ps

Each of these lines is printed only after the check's own ``FAIL`` line and
the expected message were found in its log.

Clock trees on the scaled parasitics
------------------------------------

The clock tree script now reads the hand-off SPEF of each corner, so its
slow figures are later and its fast figures earlier than run 17's on the
nominal files:

========  ======  =========  =====  =====  =====  =====  ===============
Tree      Corner  Sinks      Min    Mean   Max    Skew   Run 17 skew,
                                                         mean
========  ======  =========  =====  =====  =====  =====  ===============
clk       slow    registers  2.805  3.051  3.383  0.578  0.549, 2.975
clk       slow    SRAM pins  3.059  3.164  3.442  0.383  0.355, 3.092
clk       typ     registers  1.821  1.977  2.196  0.375  --
clk       fast    registers  1.272  1.382  1.545  0.273  0.290, 1.422
ring_clk  slow    registers  3.138  3.308  3.379  0.241  0.242, 3.262
ring_clk  fast    registers  1.296  1.380  1.439  0.143  0.148, 1.398
========  ======  =========  =====  =====  =====  =====  ===============

::

   clock_tree: slowest clock pin edge, rise or fall (ps)
   clock_tree: slow   registers     97.1  u_config_cdc.config_transfer[253]$_DFF_P_/CLK
   clock_tree: slow   SRAM pins    402.8  u_capture_buffer.g_bank[6].u_sram.u_macro/B_CLK
   clock_tree: typ    registers     67.7  u_config_cdc.config_active[95]$_DFF_PN0_/CLK
   clock_tree: typ    SRAM pins    329.9  u_capture_buffer.g_bank[6].u_sram.u_macro/B_CLK
   clock_tree: fast   registers     50.8  u_config_cdc.config_active[95]$_DFF_PN0_/CLK
   clock_tree: fast   SRAM pins    270.0  u_capture_buffer.g_bank[6].u_sram.u_macro/B_CLK

On ECO 2 the script gave arrivals within 2 ps of the base's and these
lines:

::

   clock_tree: clk       slow   registers    3779   2.807   3.052   3.385   0.578
   clock_tree: clk       fast   registers    3779   1.273   1.382   1.546   0.273
   clock_tree: ring_clk  slow   registers     682   3.138   3.308   3.378   0.240
   clock_tree: ring_clk  fast   registers     682   1.296   1.380   1.439   0.143
   clock_tree: typ    SRAM pins    333.3  u_capture_buffer.g_bank[6].u_sram.u_macro/B_CLK

The structure of the base's trees, with the sink counts, lockup latches
included:

::

   clock_tree: clk: 1357 buffers and 33 clock gates, 3802 sinks at 18 to 26 buffer levels, largest fanout 8 on clknet_2_3_0_u_raw_bus_pipe.stage1_clk
   clock_tree: ring_clk: 202 buffers and 2 clock gates, 682 sinks at 15 to 19 buffer levels, largest fanout 8 on clock_split_0_1_clk

The registers' 67.7 ps at the typical corner is sign-off's clock pin slew
figure (67.3 ps). The SRAM clock pins are not in that figure. The tree
builder hung the clock pins of banks 3, 4 and 6 on one delay buffer
(``delaybuf_104_clk``, a sg13g2_buf_16 at x = 1,227 um) with 334 fF of wire
to pins up to 700 um away, so bank 6's ``B_CLK`` sees a 330 ps edge at the
typical corner, bank 3's ``A_CLK`` 181 ps and bank 8's ``B_CLK`` 165 ps. The
SRAM's Liberty takes these slews into its clock-to-output and checks, and
sign-off's Liberty slew limits pass. Run 19 tries a clock buffer for each
SRAM.

Timing on the hand-off views
----------------------------

These figures were timed by short OpenSTA sessions on run 18's databases
and views, which are not kept in the project:

- ECO 1's stage with ``eco/stage_slack.tcl`` on the views' slow SPEF
  instead of the finish stage's nominal one: ``FIGURE stage_slack_ns
  2.686`` on the base, 0.442 on ECO 1 and 0.444 on ECO 2, against 2.701,
  0.573 and 0.574 on the nominal extraction (runs 14 and 15). On the same
  file the worst setup slack of the whole base is ``FIGURE setup_slack_ns
  0.180``, against sign-off's +0.330 ns on its own maximum RC.
- The capture buffer read, multicycle of 2, at the slow corner with the
  functional SDC: +3.907 ns on the slow SPEF, +4.212 ns on the nominal one.
- The registers that the views' SDC takes for the mean clock arrival, at
  the slow and fast corners without derates: the ``clk`` register
  (``g_bank[7].u_sram.write_enable``) at 3.094 and 1.377 ns against means of
  3.051 and 1.382 ns, and the ``ring_clk`` register
  (``u_ring_regs.cfg_threshold[12]``) at 3.307 and 1.383 ns against 3.308
  and 1.380 ns.
- The largest output pin capacitance of the models: 5.2 fF at slow, 4.6 fF
  at typical and 4.1 fF at fast, on ``trig_index[17]``.

Density rules
-------------

``make density-drc`` ran the kit's density rules on run 14's base GDS, which
equals run 18's in every record but the dates. They fail, because the block
has no metal or Activ fill:

::

   FAIL  drc          3 of 16 items passed, 1876 s
           fail rule/AFil.g: 1 of '5.6. AFil.g: Min. global Activ density [%]: 35.00.'
           fail rule/M1.j: 1 of '5.16. M1.j: Min. global Metal1 density [%]: 35.00.'
           fail rule/M2Fil.h: 21 of '5.18. M2Fil.h: Min. Metal2 and Metal2:filler coverage ratio for any 800.0 x 800.0 µm2 chip area [%]: 25.00'
           fail rule/TM2.c: 1 of '5.25. TM2.c: Min. global TopMetal2 density [%]: 25.00.'

The other failing rules are the global minimum density of Metal2 to Metal5
and TopMetal1 (M2.j to M5.j, TM1.c) and the 800 um window coverage of Metal1
and Metal3 to Metal5 (M1Fil.h, M3Fil.h to M5Fil.h). TopMetal2 belongs to
the chip. The integration notes leave the fill to the chip.

CI
--

``.ci/run`` on a fresh clone with an empty HOME printed ``ci: 6 passed, 0
failed`` on commit 1b524eb after 27 minutes, beside runs 18 and 19 on the
same machine, and on commit 3c9ceb8, the first that records run 18, after
26 minutes, beside run 19. Both are over the 20 minutes that CI aims at,
with the machine shared.

Stage times
-----------

==============  ========
Stage           Time (s)
==============  ========
postroute       1,963
pin_repair      656
views (base)    470
views (ECO 1)   466
views (ECO 2)   480
==============  ========

The whole ``make signoff`` took 105 minutes after ``postroute``, which had
run beforehand in the same build folder (``make route``), shared the
machine with run 19 and with CI, and took 33 minutes.

What was not run
----------------

- No stage before ``postroute`` ran again: their databases are run 17's,
  built from an empty build folder on commit 5108792.
- The extra DRC rules and the strict antenna deck were not run again. Their
  results of runs 15 and 17 stand for run 18's GDS, which equals theirs in
  every record but the dates.
- The density rules ran on run 14's GDS, not on run 18's.
