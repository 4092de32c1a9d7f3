Run 27: release 1.2 in one make signoff
=======================================

Run 27 is ``make signoff`` on a clone of commit afcd99b, whose sources,
flow and checks are release 1.2's (commit ed9ddba), with run 25's build
folder and run 26's derivative folders copied into it. No stage was out of
date, so the target ran the sign-off command on all four configurations
with ``--record``, the project's checks of each, the reset transfer bench on
every revision, the derivative's strict antenna deck, proofs and bench
checks, and the views checks, from one command. It ended without an error
after 39 minutes.

::

   SIGNOFF PASS elblag_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_eco2: 30 passed; not applicable: rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_b6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   OPEN clock_tree: 3 clock pins over the bound, each within its figure in sram_clock_pin_edges in tb/pending
   PASS strict_antenna: 0 markers in 31 categories
   test-reset-tests: 13 passed, 0 failed

The clock tree line stands for the base and both ECO revisions alike. The
recorded figures came out equal to runs 25 and 26, so ``runs/signoff.csv``
did not change, and the reset transfer bench measured the same load windows
(at worst 4.97, 8.40 and 11.09 ``ring_clk`` periods against 6, 9 and 12).

Not run: the kit's extra DRC and density rules, and the strict antenna deck
on the base and the ECO revisions.
