Run 19: a clock buffer for each SRAM, a trial on the base
=========================================================

Cause
-----

Run 18's clock tree script showed a 330 ps edge at bank 6's ``B_CLK`` at the
typical corner, 403 ps at slow, while the slowest register clock pin had
68 ps. The tree builder took the 24 SRAM clock pins as sinks of the top tree
beside the clock gates and region buffers, and hung the pins of banks 3, 4
and 6 on one delay buffer:

::

   Net delaynet_104_clk
    Wire capacitance: 0.334-0.334
   Driver pins
    delaybuf_104_clk/X output (sg13g2_buf_16) (1227, 580)
   Load pins
    u_capture_buffer.g_bank[3].u_sram.u_macro/A_CLK input (RM_IHPSG13_2P_256x32_c2_bm_bist) 0.004 (886, 597)
    u_capture_buffer.g_bank[4].u_sram.u_macro/B_CLK input (RM_IHPSG13_2P_256x32_c2_bm_bist) 0.004 (1579, 597)
    u_capture_buffer.g_bank[6].u_sram.u_macro/B_CLK input (RM_IHPSG13_2P_256x32_c2_bm_bist) 0.004 (856, 882)

Fix tried
---------

Before the tree builder runs, the clock stage moves each SRAM's ``A_CLK``
and ``B_CLK`` to a net of their own, driven by a sg13g2_buf_4 at the middle
of the two pins, 15 um beyond the macro's pin edge, whose input is on
``clk``. The builder then sees twelve buffer inputs in place of 24 macro
pins. The change, in ``flow/cts.tcl`` ahead of ``clock_tree_synthesis``,
with ``sram_clock_buffer`` set to sg13g2_buf_4 and
``sram_clock_buffer_offset`` to 15.0 in ``flow/settings/cts.tcl``:

::

   if {$sram_clock_plan eq "delay"} {
     set buffered 0
     foreach inst [$block getInsts] {
       if {[[$inst getMaster] getName] ne $sram_master} continue
       set iterms [lmap pin $sram_clock_pins {$inst findITerm $pin}]
       set net [[lindex $iterms 0] getNet]
       if {![regexp {g_bank\\?\[(\d+)\\?\]} [$inst getName] -> bank]} {
         error "cts: cannot read the bank of [$inst getName]"
       }
       set buffer [split_sinks $sram_clock_buffer sram_clock_$bank $iterms [list A $net] X]
       set xs {}
       set ys {}
       foreach iterm $iterms {
         lassign [$iterm getAvgXY] found x y
         lappend xs $x
         lappend ys $y
       }
       set box [$inst getBBox]
       set offset [expr {round($sram_clock_buffer_offset * $dbu)}]
       set x [expr {round([tcl::mathop::+ {*}$xs] / [llength $xs])}]
       set y [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
       set y [expr {2 * $y < [$box yMin] + [$box yMax] ? [$box yMin] - $offset : [$box yMax] + $offset}]
       $buffer setLocation $x $y
       incr buffered
     }
     puts "cts: $buffered SRAM clock buffers"
     global_connect
     detailed_placement -max_displacement $max_displacement
   }

Run 19 is ``make signoff`` in a clone with this change on top of the stage
inputs of commit 1b524eb, on a copy of run 17's build folder, so it ran
every stage from the clock tree on. The change was never committed, so
the row of run 19 in the runs table names the commit it was applied to. The
base gave SIGNOFF PASS and ECO 1 on it did not. The change is not in the
flow of release 1.0.

Results
-------

====================================  ============  ============
Figure (base)                         Run 18 (the   Run 19
                                      database of
                                      runs 14, 17)
====================================  ============  ============
Setup, worst mode and corner (ns)     +0.330        +0.363
Hold, worst mode and corner (ns)      +0.063        +0.114
Port skew (ns)                        0.143         0.183
Register clock pin slew, typ (ps)     67            68
Slowest SRAM clock edge, typ (ps)     330           24
Slowest SRAM clock edge, slow (ps)    403           38
``clk`` registers, slow: skew, mean   0.578, 3.051  0.839, 3.062
``clk`` registers, fast: skew, mean   0.273, 1.382  0.429, 1.394
``clk`` tree buffers, levels          1,357, 18-26  1,299, 17-25
Setup after repair, global routes     -0.109        -0.201
Standard cells routed (sign-off)      55,646        55,589
Static IR drop                        0.11%         0.12%
Power (mW)                            66.3          65.1
ECO 1 stage, nominal extraction (ns)  2.701         2.314
====================================  ============  ============

::

   SIGNOFF PASS elblag_trig: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   clock_tree: clk       slow   registers    3778   2.703   3.062   3.542   0.839
   clock_tree: typ    SRAM pins     24.1  u_capture_buffer.g_bank[4].u_sram.u_macro/A_CLK
   route_gate: slow setup -0.201 ns, hold 0.112 ns on the global routes
   route_gate: no overflow and timing near met on the global routes, detailed routing may start

The buffers took every SRAM clock edge under 40 ps, and setup, hold and
power improved. The spread of the ``clk`` registers grew by half, to
0.839 ns at the slow corner, against the aim of a few hundred picoseconds,
and the port skew rose to 0.183 ns, still within 0.5 ns. The carrier loop
stage that ECO 1 lands on fell to 2.314 ns (``integral_term``), under the
2.5 ns that the plan keeps in the base:

::

   FIGURE proportional_term_slack_ns 2.572
   FIGURE integral_term_slack_ns 2.314
   FIGURE stage_slack_ns 2.314

ECO 1 then ran on run 19's base. Its patch and repair added 111 cells,
and the stage came out at -0.243 ns, where run 15 had +0.573 ns on run 14's
base:

::

   eco: placed 96 new cells with 55588 cells locked, at most 19.3 um from their targets
   eco: repair added 15 cells, 139 start cells on new nets kept
   FIGURE proportional_term_slack_ns 0.491
   FIGURE integral_term_slack_ns -0.243
   FIGURE stage_slack_ns -0.243

Its sign-off failed on that stage and on the frozen table, whose exception
names the hold delay cell of run 14's base that the patch removes:

::

   FAIL  slack        38 of 39 items passed, 275 s
           fail setup/func/slow_1p08V_125C: -0.10365 ns (at least 0), u_config_cdc.config_active[92]$_DFF_PN0_/Q to u_trigger_path.u_carrier.integral_term[13]$_DFF_PN0_/D; 2 of 9573 endpoints miss, by 0.11 ns in all
   FAIL  frozen       5 of 7 items passed, 340 s
           fail placement: 1 changes: hold11070 (removed)
           fail listed: 1 frozen.except names that match no change: hold11038
   SIGNOFF FAIL elblag_trig_eco1 (not signed off): 28 passed; failed: frozen, slack; not applicable: rebuilt, levels, faults, record

With the frozen tree and SRAM placement, the ECO cannot win that back, so
the base of run 19 could not take ECO 1. Why the builder's balance came out
wider with the buffers, and why the stage lost 0.39 ns in the base, was
not traced. Until it is, the
change stays out of the flow, and the SRAM clock edges stay an open item in
the README.

The routed design of run 19:

.. image:: img/routed_19.png
   :width: 720

What was not run
----------------

- Run 19 was stopped after ECO 1's sign-off, so ECO 2 was not applied to
  it.
- DRC with the extra rules, the density rules and the strict antenna deck
  were not run on run 19's GDS.
- On the base the project's scan shift, four-state, clock tree and targets
  scripts passed, and each check failed on its bad input. The views check
  between the base and ECO 2 needs ECO 2's views and had not run.
