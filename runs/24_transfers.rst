Run 24: the mended transfers from an empty build folder
=======================================================

Run 24 is ``make signoff`` on a clone of commit f978a76 with an empty build
folder. That commit mends ``config_cdc``, which is the same in the base and
in every revision, so every stage of the base, both ECO revisions and the
derivative ran again, the released chain and the derivative side by side on
8 threads each and the ECO stages on 4. The base and the derivative were
signed off. ECO 1 failed sign-off, and the run was stopped during ECO 2's
sign-off, whose start database was that ECO 1. Run 25 is the release run
after the repair below.

The faults and the mend
-----------------------

After ``rst_n`` the old main side held its load request high through the
reset, so the ring side took an image early in a long reset, before ring
writes made during it, and the main side counted that transfer, or one that
the reset cut, as the load after the release. After ``ring_rst_n`` the ring
side copied the status request that the main side had held up through the
ring reset, with an image loaded before it.

The mended main side raises its load request, and a ready flag with it, only
after the release and once the ring side reports that it has seen the
reset. The ring side takes no image while it sees the main side not ready,
marks every image taken while it sees the load request, and may take the
next image as soon as the acknowledge falls. The main side acknowledges
without copying every transfer until one arrives that is marked and whose
request it first sees at least 7 ``clk`` cycles after raising its own. After
``ring_rst_n`` the ring side acknowledges without copying a status request
that was up at its release. The new handshake signals, ``main_ready``,
``main_seen`` and ``config_load``, go through ``sync_cell`` instances and
join the synchroniser crossings of every sign-off configuration.

The other crossings were read for the same pattern, a transfer whose data is
older than a reset, completed after it and used as current. A configuration
transfer that ``ring_rst_n`` cuts carries writes made before the ring reset,
and the main domain keeps its configuration through a ring reset until the
reset values arrive, so that image is not older than what it replaces. The
status that the ring side shows during a main reset is the state from before
it, which the interface specification now states, with its bound of 9
``ring_clk`` periods after the release. No other signal crosses between the
domains.

A scratch simulation of ``config_cdc`` alone (Icarus, two free-running
clocks, 3,000 random resets at each of 8 seeds, not kept) found no load with
an image older than the release and gave these worst loads, which the
interface specification's figures cover. The reset transfer bench measures
them on the whole block.

==============================================  ============================
Case                                            Worst load seen
==============================================  ============================
Reset of 3 periods or more, nothing in flight   5.1 periods after the rise
Reset of 3 periods or more, transfer in flight  8.1 periods after the rise
Reset shorter than 3 periods                    11.3 periods after the fall
==============================================  ============================

The base and the derivative
---------------------------

::

   SIGNOFF PASS elblag_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS elblag_trig_b6: 29 passed; not applicable: frozen, rebuilt, levels, faults, record

=====================================  ============  ============  ============
Figure                                 Base,         Base,         Derivative,
                                       release 1.1   run 24        run 24
=====================================  ============  ============  ============
Setup, worst mode and corner (ns)      +0.330        +0.315        +0.577
Hold, worst mode and corner (ns)       +0.063        +0.076        +0.000019
Synthesized cells                      42,343        42,716        42,076
``clk`` skew, mean at slow (ns)        0.578, 3.051  0.898, 3.387  0.488, 2.006
Slowest register clock edge, typ (ps)  67            90            67
Power (mW)                             66.3          66.4          60.7
Static IR drop                         0.11%         0.15%         0.10%
=====================================  ============  ============  ============

The derivative's worst hold path ends on bank 2's ``B_ADDR[0]``, whose
library hold time at the fast corner is 0.325 ns, and meets it with 19 fs
(sign-off's ``hold.rpt``, func, fast). The flow repairs hold with the kit's
Liberty, revision 0.1.4, and sign-off times with the platform's 0.1.3, whose
cells are faster.

The base's tree came out deeper than release 1.1's. The clock tree script
found three SRAM clock pins over 150 ps at the typical corner:

::

   clock_tree: clock pin u_capture_buffer.g_bank[6].u_sram.u_macro/A_CLK has a 353.9 ps edge at the typical corner, over 150 ps
   clock_tree: clock pin u_capture_buffer.g_bank[6].u_sram.u_macro/B_CLK has a 353.6 ps edge at the typical corner, over 150 ps
   clock_tree: clock pin u_capture_buffer.g_bank[8].u_sram.u_macro/B_CLK has a 216.5 ps edge at the typical corner, over 150 ps

Both of bank 6's pins hang on ``delaybuf_99_clk``, a sg13g2_buf_16 beside
bank 4 that also drives bank 4's ``B_CLK``, and bank 8's ``B_CLK`` on
``delaybuf_41_clk``, about 570 um away. Sign-off's ``clocks`` items count
4,499 clock pins and its slew items 4,475, so sign-off still leaves the 24
SRAM clock pins out of its slew check, as in release 1.1, and the derivative
shows the same (4,241 and 4,229). The open row in ``tb/pending`` now names
the three pins with these figures.

The derivative's clock tree script, strict antenna deck and bench checks
passed as in run 23.

ECO 1
-----

::

   SIGNOFF FAIL elblag_trig_eco1 (not signed off): 28 passed; failed: frozen, slack; not applicable: rebuilt, levels, faults, record
   fail hold/func/fast_1p32V_m40C: -0.079971 ns (at least 0), u_config_cdc.config_active[87]$_DFF_PN0_/Q to u_trigger_path.u_carrier.proportional_term[0]$_DFF_PN0_/D; 3 of 9279 endpoints miss, by 0.1362 ns in all
   fail placement: 2 changes: hold11425 (removed), hold11436 (removed)
   fail listed: 1 frozen.except names that match no change: hold11038

The three misses are ``proportional_term[0]`` to ``[2]``, each fed from
``config_active[87]`` through three of the ECO's new cells. The ECO's repair
had timed every net on placement estimates, the routed clock tree included,
and there the path had +0.211 ns of hold at the fast corner, above the
0.2 ns margin, so it was left alone. With the base's routed parasitics on
the start nets the same path has -0.219 ns. ``eco/eco.tcl`` now reads the
start parasitics again after the estimate, so that only the new nets are
estimated. On run 24's base the repair then saw -0.147 ns on
``proportional_term[0]``, inserted 5 hold buffers, and ECO 1 passed
sign-off's ``slack`` and ``frozen`` items with 110 cells changed (a run of
those items alone, outside this run).

The patch removes the hold delay cells in front of the old data inputs of
the term registers that it reconnects. On this base they are ``hold11425``
(``integral_term[12]``) and ``hold11436`` (``proportional_term[9]``), where
release 1.1's base had ``hold11038``, so ECO 1's frozen exceptions name the
new two.

What was not run
----------------

- ECO 2's sign-off and checks, and the views checks of the released chain,
  since the run was stopped.
- The kit's extra DRC rules, the density rules and the strict antenna deck
  on the base.

The routed base:

.. image:: img/routed_24.png
   :width: 720

The routed derivative:

.. image:: img/routed_b6_24.png
   :width: 720
