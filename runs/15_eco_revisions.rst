Run 15: the ECO revisions on run 14's base
==========================================

Run 15 applies ECO 1 to run 14's routed base and ECO 2 to ECO 1, builds the
views of both revisions, and runs each revision's sign-off configuration
with ``--record`` and the project's scripts. It ran in run 14's build folder
on the ECO scripts of commit 50d4f26, whose stage inputs are those of the
release; the base's stages were up to date and were not run again. ECO 1's
patch, placement, repair, routing and finish had run at the end of run 14
(its record, section What was not run or not met); run 15 went on from its
views.

What ran
--------

In this order, each step a make target:

1. ``make eco1-signoff``: ECO 1's views (slow, typical and fast, then func
   and shift, one session each), its sign-off and the scan shift, clock tree
   and targets scripts on its database.
2. ``make eco2-signoff``: ECO 2's patched copy, synthesis, ECO stage, finish,
   stage slack before and after, views, sign-off and the same scripts.
3. ``make check-views`` on the base's views against ECO 2's, and on ECO 2's
   against the base's.
4. ECO 1's sign-off again, after the fix below (``make eco1-signoff``; its
   stages were up to date).

The kit's DRC deck with its extra rules ran beside them on run 14's GDS.

ECO 1
-----

The patch changed the data inputs of the 28 term registers of the carrier
loop filter, copied 82 cells of the resynthesized cone, proved 53 of them
against existing nets and reused 39 nets, 14 of them through an inverter:

::

   patch: 28 of 17368 endpoints differ
   patch: cells added: 96 (20 sg13g2_inv_1, 13 sg13g2_xor2_1, 13 sg13g2_nor2_1, ...)
   patch: cells removed: 1 logic, 0 antenna diodes
   patch: removed hold11038 (sg13g2_dlygate4sd3_1)
   eco: placed 96 new cells with 55645 cells locked, at most 16.9 um from their targets
   eco: repair added 10 cells, 140 start cells on new nets kept
   eco: 0 antenna violations
   eco: 0 routing markers
   eco: 106 cells added, 161 nets routed again
   finish: slow setup 0.343 ns, tns 0.000 ns, hold 0.114 ns
   finish: fast setup 2.131 ns, tns 0.000 ns, hold 0.038 ns

The first sign-off failed one item:

::

   FAIL  frozen       5 of 6 items passed, 442 s
           fail placement: 1 changes: hold11038 (removed)
   SIGNOFF FAIL elblag_trig_eco1 (not signed off): 29 passed; failed: frozen; not applicable: rebuilt, levels, faults, record

**Cause.** ``hold11038`` is the base's hold delay cell in front of the data
input of ``u_trigger_path.u_carrier.proportional_term[5]``. The patch
reconnects that input to the rounding logic, so the delay cell has no load
left, and the patch removes it with the rest of the dead logic. On run 13's
base that register had no hold cell and ECO 1 removed none, so ECO 1's
``[frozen]`` table listed no exception.

**Fix.** ``signoff/elblag_trig_eco1.toml`` names ``hold11038`` as an
exception of its ``[frozen]`` table, with the reason. The database did not
change. The second sign-off:

::

   PASS  frozen       7 of 7 items passed, 587 s
   PASS  lvs          10 of 10 items passed, 1391 s
   PASS  drc          3 of 3 items passed, 1438 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS elblag_trig_eco1: 30 passed; not applicable: rebuilt, levels, faults, record

ECO 2
-----

::

   patch: 4 of 17371 endpoints differ
   patch: new register overrun_flag$_DFF_PN0_: sg13g2_dfrbpq_1 becomes sg13g2_sdfrbpq_1
   patch: clock leaf clknet_4_1_0_clk_region_west_clk with 4 sinks, 164 um away, 2.900 ns against 2.857 ns for its 20 neighbours
   patch: scan: overrun_flag$_DFF_PN0_ joins chain 1 ahead of u_trigger_path.u_slice.slice_i\[1\]$_DFF_PN0_, clock arrivals 0.012 ns apart
   patch: cells added: 4 (2 sg13g2_nand2_2, 1 sg13g2_sdfrbpq_1, 1 sg13g2_nand2_1)
   patch: removed u_config_cdc.status_transfer\[66\]$_DFF_P__2649 (sg13g2_tielo)
   eco: placed 4 new cells with 55762 cells locked, at most 34.9 um from their targets
   eco: repair added 2 cells, 29 start cells on new nets kept
   eco: 0 antenna violations
   eco: 0 routing markers
   eco: 6 cells added, 15 nets routed again
   finish: slow setup 0.343 ns, tns 0.000 ns, hold 0.113 ns
   finish: fast setup 2.131 ns, tns 0.000 ns, hold 0.037 ns

Its sign-off:

::

   PASS  equiv        6 of 6 items passed, 210 s
   PASS  slack        39 of 39 items passed, 335 s
   PASS  frozen       7 of 7 items passed, 382 s
   PASS  rtl          7 of 7 items passed, 763 s
   PASS  lvs          10 of 10 items passed, 1160 s
   PASS  drc          3 of 3 items passed, 1216 s
   PASS  goals        3 of 3 items passed, 0 s
   SIGNOFF PASS elblag_trig_eco2: 30 passed; not applicable: rebuilt, levels, faults, record

Its ``rtl`` item notes that 60 of 17,437 compare points, correlator
``imag_group`` bits, rest on 20,000 random cycles and not on a proof.

In run 13, ``overrun_flag`` missed setup by 0.506 ns at the slow corner. On
ECO 2's routed database, with the nominal SPEF of its views and the
functional SDC, its data input has +2.03 ns of setup slack at slow and
+0.29 ns of hold slack at fast; the flag now joins a leaf whose arrival is
within 43 ps of its neighbours', and the ECO repair places and sizes its
drivers.

Results
-------

Sign-off figures (``runs/signoff.csv``), and the ECO stage's own counts:

=====================================  ===========  ===========  ===========
Figure                                 Base         ECO 1        ECO 2
=====================================  ===========  ===========  ===========
Verdict                                PASS (14)    PASS         PASS
Setup, worst mode and corner (ns)      +0.330       +0.330       +0.329
Hold, worst mode and corner (ns)       +0.063       +0.063       +0.063
Cells added (patch + repair)           --           96 + 10      4 + 2
Start cells removed                    --           1            1
Start cells moved                      --           0            0
Nets routed again                      --           161          15
ECO 1 stage slack, slow, OCV (ns)      2.701        0.573        0.574
Synthesized cells                      42,343       42,413       42,416
Power (mW)                             66.3         66.3         66.3
Scan chain lengths                     8 x 557      8 x 557      557, 558
=====================================  ===========  ===========  ===========

The ECO 1 stage slack is the worst setup slack into the 28 term registers,
from ``eco/stage_slack.tcl`` on the finish stage's extraction at the slow
corner with the functional SDC's derates; in all three it is the path from
``config_active[84]`` into ``proportional_term``. The ECO stages took 1,355 s
and 1,646 s, most of it in detailed routing of the changed nets, and the
finish stages 213 s and 167 s.

The project's scripts on both revisions:

::

   PASS scan_shift: 8 chains shift the pattern unchanged, lengths as stitched
   PASS clock_tree: both trees are built and every register and SRAM clock pin is clocked
   PASS targets: outline, scan chains and cell count within their targets

On ECO 2 the clock tree script gives the same figures as on the base, with
one more ``clk`` register: 3,779 registers from 2.737 to 3.286 ns at slow
(mean 2.977 ns, skew 0.549 ns) and 1.309 to 1.599 ns at fast. The targets
script counts 55,377 standard cells, 42,657 of them neither buffers nor
ties.

The views check on both folders:

::

   check_views: slow: 1100 arcs compared, largest difference 1 ps against the block with the func SDC's derates, 242.0 ps against it without them
   check_views: fast: 1100 arcs compared, largest difference 1 ps against the block with the func SDC's derates, 111.3 ps against it without them
   PASS check_views: every model arc within 20 ps of the block at slow and fast, both SDC files stand alone, LEF and pin order identical

The kit's extra DRC rules on run 14's GDS (``--only drc`` with
``decks.extra_rules = true``, 4,766 s):

::

   PASS  drc          3 of 3 items passed, 4766 s
           note: density was not checked

What was not run
----------------

- ``make signoff`` was not run from an empty build folder for this record:
  the base's stages are run 14's, and ECO 1's stages ran at the end of run
  14 on the same ECO scripts.
- The kit's extra DRC rules were not run on either ECO revision's GDS.
- ``make strict-antenna`` was not run on either ECO revision's GDS.
