Run 25: release 1.2, the released chain
=======================================

Run 25 is ``make signoff`` on a clone of commit e324956 with run 24's build
folder. Since run 24 the ECO stage reads the start database's parasitics
again after the placement estimate, and ECO 1's frozen exceptions name the
two hold delay cells that its patch removes on run 24's base. The base's and
the derivative's stages were up to date and did not run. Both ECO stages
ran again on run 24's base, and the sign-off command ran on all four
configurations with ``--record``, with the project's checks of each, the
reset transfer bench on every revision and the views checks. The whole run
took 70 minutes.

Sign-off
--------

::

   SIGNOFF PASS elblag_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_b6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

The derivative's database was run 24's, whose strict antenna deck fails, so
``b6-signoff`` and with it ``make signoff`` ended with an error. Run 26
builds the derivative again with a tie for each SRAM pin.

=====================================  ============  ============  ============
Figure                                 Base          ECO 1         ECO 2
=====================================  ============  ============  ============
Setup, worst mode and corner (ns)      +0.315        +0.315        +0.315
Hold, worst mode and corner (ns)       +0.076        +0.076        +0.076
Port skew, ``clk``, slow (ns)          0.239         0.239         0.239
Synthesized cells                      42,716        42,786        42,789
Cells added and moved                  --            110, 0        7, 0
Power (mW)                             66.4          66.5          66.5
Static IR drop                         0.15%         0.15%         0.15%
=====================================  ============  ============  ============

ECO 1's repair, with the start parasitics on the start nets, saw
``proportional_term[0]`` at -0.147 ns of hold on placement estimates and
inserted 5 hold buffers (``build/eco1/flow/eco/eco.log``). Sign-off's worst
hold in ECO 1 is now the base's, an output hold path of ``m_cap_tdata[24]``
at the fast corner. The carrier loop stage had 3.129 ns of slack on the base
and 0.287 ns after the rounding. ECO 2's patch added the overrun flag
register and three gates, the repair three buffers, 7 cells in all, and the
patch removed the tie of ``status_transfer[66]``.

The project's checks
--------------------

On the base, with ECO 1 and ECO 2 alike:

::

   PASS scan_shift: 8 chains shift the pattern unchanged, lengths as stitched
   PASS four_state: no control output is unknown after reset, through 3573 clk and 508 ring_clk cycles with 2 records
   OPEN clock_tree: 3 clock pins over the bound, each within its figure in sram_clock_pin_edges in tb/pending
   PASS targets: outline, scan chains and cell count within their targets
   test-checks: every check failed on its bad input
   test-check-views: the views check failed on both bad folders

``make test-clock-tree-bound`` failed the clock tree script on the base
without the open row, on a row that leaves out bank 8's ``B_CLK`` and on one
that holds bank 6's ``A_CLK`` at 300 ps, as it must. The targets script
counted 55,914 standard cells in the base, 42,926 without buffers and ties,
1.34 times the locked limit of 32,000.

The reset transfer bench passed all seven tests at 8 seeds on the base, ECO
1, ECO 2 and the derivative's sources (``make reset-tests``), and ``make
test-reset-tests`` passed its 13 expected catches on the three bad copies:

::

   reset-tests: eco2: main_reset_enable: pass at seeds 1, 2, 3, 4, 5, 6, 7, 8; load after 3.88 to 4.54 and by 4.31 to 4.97, ... bound 6
   reset-tests: eco2: main_reset_cut: pass at seeds 1, 2, 3, 4, 5, 6, 7, 8; load after 3.89 to 7.97 and by 4.32 to 8.40, ... bound 9
   reset-tests: eco2: main_reset_short: pass at seeds 1, 2, 3, 4, 5, 6, 7, 8; load after 2.73 to 10.66 and by 3.16 to 11.09, ... bound 12
   test-reset-tests: reset_transfer_unmended: main_reset_load: passes at 8 of 8 seeds, not counted (with no write during the reset the image that it copies at the release equals the one requested, and it loads that image within the bound)
   test-reset-tests: reset_transfer_unmended: ring_reset_status: caught at every seed, as it must be: RESET TEST FAIL: TRIGGER_INDEX reads 276 in frame 1 after the ring reset, neither 0 nor a value of the main domain within 11 ring periods (13413.2 ns)

The views check passed on the base's folder against ECO 2's and on ECO 2's
against the base's, each with its own sign-off netlist and GDS.

What was not run
----------------

- The kit's extra DRC rules, the density rules and the strict antenna deck
  on the base and the ECO revisions.
- The typical models' earliest arcs are written but not compared.
