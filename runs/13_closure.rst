Run 13: regions by unit and a tree built by region
===================================================

Run 13 starts from run 12's misses and changes the floorplan's regions, the
clock tree, the scan chain ends, the port buffers and the repair buffers,
with the RTL frozen at commit 1d0747b. Each change was judged at placement,
after the tree or on the global routes before the design was routed. The
stages up to the repair on the extracted routes ran in the build folder on 8
threads, with other work beside them, on the flow scripts of commit ec14065.
``make signoff`` then ran on a fresh clone of ec14065 with a copy of that
build folder: every stage's inputs matched, so it went on from the finish
stage to the GDS, the views, the sign-off command with ``--record``, the
project's checks and the ECO revisions.

Causes and fixes
----------------

**Clock tree.** Run 12's tree put the main clock's registers between 2.79 and
5.12 ns at the slow corner. Its 811 ungated registers were one net, with a
tree rooted near the die's centre whose branches to the west strip ran out
to the east column and back, 14 or 15 buffers deep. The clock gates stood up
to 630 um from their registers, and one gate clocked configuration bits in
three regions. The clock stage now gives each gate a copy in every other
region (west strip, east column, or one SRAM column of a band) where it
clocks 8 registers or more, stands every gate at the centre of its
registers, and drives the ungated registers of each clock port from a buffer
per region. Tried on run 12's placement at the tree alone (placement
parasitics, no derates):

=================================================  ===========  ===========  =========
Tree (clk registers, slow, ns)                     Min          Mean         Max
=================================================  ===========  ===========  =========
Run 12's settings, buffers every 100 um            2.963        3.587        4.817
Buffers every 300 um                               2.032        2.408        3.595
Every 300 um, gates centred, registers by region   2.236        2.616        3.113
Run 13, every 150 um, copies per column            3.072        3.229        3.463
=================================================  ===========  ===========  =========

At 300 um and at 200 um, the tree builder hung up to 32 leaf clusters of a
compact gated net (the pass-through stages, the status transfers) on one
buffer, and the clock stage stopped on its fanout check, so the buffers
stand every 150 um. A copy per band rather than per column left the
configuration bits of the correlator 0.39 ns later than the correlator's
registers on the global routes, and those paths were the worst (-0.477 ns
after repair); a copy per column took the worst slack before repair from
-0.893 to -0.630 ns.

A second balance on the global routes, with a buffer at the root of every
branch more than 0.1 ns ahead of the latest, made setup worse (-0.786 against
-0.630 ns before repair) and then stopped the stage (EST-0104, inconsistent
parasitics, after cells were added through the database). It is not in the
flow.

**Regions.** Band B held the interpolator, both loops, the correlator and six
write ports at 50%, each unit spread along 2.1 mm. The loops and the
correlator now have compact regions along the data flow, sized at a density
of 0.45, and each bank's write port a 20 um strip along its macro's pin
edge (the implementation plan, section Regions):

::

   fences: timing_loop  (519.4 911.6) to (1157.1 1299.7) um,  9945 cells, 45.0% of its area
   fences: carrier_loop (1157.1 911.6) to (1494.6 1299.7) um,  5431 cells, 45.0% of its area
   fences: correlator   (1494.6 911.6) to (2136.7 1299.7) um,  7530 cells, 45.0% of its area
   fences: bank_6       (519.4 891.6) to (1222.3 911.6) um,   336 cells, 33.9% of its area

(die coordinates). Timing-driven global placement then stopped in its own
buffering on the same carrier loop pin every time (RSZ-2008, "wire step
options empty"), with the default and with other reweighting points, and at
a region density of 0.40. Placement is no longer timing driven; the detail
stage repairs setup to +0.031 ns before the tree (run 12: -0.061 ns).

.. image:: img/units_placed_13.png
   :width: 720

**Write broadcast and weak buffers.** Repair no longer uses sg13g2_buf_1,
and adds repeaters beyond 1,500 um. No write port path is among the worst 20
setup paths on the global routes.

**Scan chain ends.** The chains are cut into horizontal bands that run east
and back, and each ends on the main-domain register nearest its scan
output, 102 to 752 um from the pin (run 12: up to about 2 mm).

**Port buffers.** ``buffer_ports`` now buffers the outputs as well as the
inputs, 398 buffers in all, and the scan outputs take theirs there too.

Stage by stage
--------------

::

   detail: worst slack max 0.031
   cts: 5 clock gate copies for registers in other regions
   cts: final slow setup 0.067 ns, tns 0.000 ns, hold 0.117 ns, SRAM input hold 0.117 ns
   cts: final fast setup 2.056 ns, tns 0.000 ns, hold 0.046 ns, SRAM input hold 0.052 ns
   cts_shift: hold repair added 360 cells
   global_route: routed slow setup -0.630 ns, tns -27.326 ns, hold -0.294 ns
   global_route: timing repair slow setup -0.344 ns, tns -1.285 ns, hold -0.048 ns

=====================================  =============  =============
On the global routes, after repair     Run 12         Run 13
=====================================  =============  =============
Setup, slow (ns)                       -0.706         -0.344
Setup TNS, slow (ns)                   -16.76         -1.29
Hold, worst corner (ns)                -0.550         -0.063
Stage time (s)                         2,584          621
Buffers and ties                       --             13,622
=====================================  =============  =============

The worst paths on the global routes run from the sync word bits of the
configuration (``config_active[152]`` to ``[191]``) through the correlator's
window sums into ``imag_group``, about 6.4 ns of logic, and from the
interpolator's ``mu_delayed`` to ``y_i`` (-0.076 ns).

On the extracted routes the worst setup slack was +0.080 ns before repair,
and the stage repaired setup with a margin of 0.3 ns, since sign-off reads
the slow corner on max RC, 12% above the flow's nominal extraction. The
postroute stage found no port register more than 0.25 ns ahead of its
clock's mean, so its port clock delays added nothing.

::

   postroute: extracted slow setup 0.080 ns, tns 0.000 ns, hold -0.054 ns
   postroute: repair added 284 cells and changed 1706 nets
   postroute: 0 antenna violations
   finish: slow setup -0.366 ns, tns -1.034 ns, hold 0.171 ns

The finish stage's own report, on a fresh nominal extraction after the
repair's routing and antenna rounds, is worse than the repair's estimate:
the worst paths are now the clock gating checks of the write gates (below).

Sign-off
--------

The whole command in both modes, at the slow, typical and fast corners, with
``--record`` and run 12's pending list:

::

   SIGNOFF FAIL elblag_trig (not signed off): 25 passed; failed: slack, clocks, electrical; not applicable: lock, frozen, rebuilt, levels, faults, record

``clocks`` failed only on the pending rows that nothing failed under any more
(port skew, clock pin slew), and ``electrical`` on those of slew and port
buffers besides capacitance. With the new pending list, a ``--only`` run of
slack, clocks and electrical gave OPEN, OPEN and PASS.

=====================================  =====================  =====================
Item                                   Run 12                 Run 13
=====================================  =====================  =====================
Setup, func, slow (ns)                 -1.944 (73)            -0.612 (23)
Setup TNS, func, slow (ns)             -45.89                 -4.587
Output setup, func, slow (ns)          -0.127 (1, scan_out)   met
Hold, worst mode and corner (ns)       +0.004                 +0.099
Port skew, slow (ns)                   1.408 (69 of 376)      0.194
Clock pin slew, typ (ps)               266 (2 pins)           64
Slew, slow (pins over)                 26                     0
Capacitance, slow (pins over)          45                     9
Ports without a buffer                 153                    0
Static IR drop (%)                     0.23 / 0.20            0.11
Power (mW)                             73.7                   66.5
Cells at the end                       64,432                 56,708
Utilization, routed                    48.4%                  47.2%
=====================================  =====================  =====================

The number of failing endpoints or pins is in parentheses. DRC (main deck),
LVS, routing, antennas, crossings, equivalence, gate-level simulation,
coverage, mutants, the RTL comparison and the rest passed.

The worst setup paths are the clock gating checks at the write gates of
banks 9, 0, 2, 10 and 1:

::

                            3.036    3.036   clock network delay (propagated)
     3    0.082    0.527    0.682    3.718 ^ u_capture_ctrl.write_word[2]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_1)
     8    0.196    0.625    0.599    4.816 ^ fanout12359/X (sg13g2_buf_2)
     8    0.208    0.666    0.752    5.568 ^ fanout12358/X (sg13g2_buf_2)
     1    0.127    0.834    0.819    8.830 ^ u_capture_buffer.write_select[9]_sg13g2_nor2_1_Y/Y (sg13g2_nor2_2)
                   0.120    0.050    9.453 ^ u_capture_buffer.g_bank[9].u_sram.u_write_gate.u_gate/GATE (sg13g2_slgcp_1)
                            2.246    9.388   clock network delay (propagated)

(the finish stage's report, -0.366 ns; sign-off reads -0.612 ns on max RC).
The enable of each bank's write gate is decoded from ``write_word`` in the
east column and crosses up to 2.2 mm of the die, and the gate's clock pin
leads its registers by its own subtree, 0.8 ns at slow. The write data
broadcast itself, run 12's worst path, now meets timing. The 9 capacitance
misses are SRAM read data outputs (B_DOUT, limit 64 fF) on their wires to
the read multiplexer in the east column, at up to 71.4 fF on max RC.

Both misses stay in ``signoff/pending``. Setup has had three attempts: the
write port registers in each wrapper (run 9 to 12), the tree by region and
the regions by unit (run 13), and the repair margin on the extracted routes
(run 13). What limits it now is the gate enable's length, which a register
of the bank select in each wrapper, ahead of the gate, would take off the
path, at the cost of an RTL change and one cycle of write latency. The
capacitance misses want a buffer at each SRAM read data output, or repair
on max RC.

The project's scripts
---------------------

::

   PASS scan_shift: 8 chains shift the pattern unchanged, lengths as stitched
   PASS four_state: no control output is unknown after reset, through 3573 clk and 508 ring_clk cycles with 2 records
   PASS clock_tree: both trees are built and every register and SRAM clock pin is clocked
   PASS targets: outline, scan chains and cell count within their targets

Skew and insertion delay from the clock tree script, rising arrivals without
derates, on the routed parasitics of the views (ns):

========  ======  =========  =====  =====  =====  =====
Tree      Corner  Sinks      Min    Mean   Max    Skew
========  ======  =========  =====  =====  =====  =====
clk       slow    registers  2.827  2.971  3.314  0.487
clk       slow    SRAM pins  2.914  3.112  3.362  0.448
clk       fast    registers  1.312  1.411  1.683  0.371
clk       fast    SRAM pins  1.379  1.471  1.635  0.255
ring_clk  slow    registers  3.174  3.278  3.336  0.162
ring_clk  fast    registers  1.341  1.394  1.421  0.080
========  ======  =========  =====  =====  =====  =====

Run 12's ``clk`` registers spread from 2.793 to 5.118 ns at slow (2.324 ns).
The tree has 1,333 buffers and 33 clock gates on ``clk``; the largest fanout
of any clock net is 8.

The ECO 1 stage, the carrier loop's term registers, has 3.980 ns of setup
slack at slow with OCV on run 13's routed database, on the flow's
extraction (eco/stage_slack.tcl), against the 2.5 ns it must keep.

Buffers by cause
----------------

``make buffer-causes`` on the database after the repair on the extracted
routes, against run 12's final database:

===================  ======  ======
Cause                Run 12  Run 13
===================  ======  ======
Port buffers         184     398
Fanout repair        984     3,187
Slew and long wires  871     2,265
Setup repair         10,192  191
Hold repair          3,655   1,992
Clock tree           1,442   1,314
Antenna diodes       392     269
Ties                 4,466   4,466
Logic                42,572  42,613
===================  ======  ======

Run 12's setup repair count holds the 8,000 or so buffers that its
timing-driven placement added, which run 13 does not use; repair_design at
the detail stage adds the fanout and slew buffers instead. Hold buffers
halved with the balanced tree.

Time
----

Stage times (s): synth 74, floorplan 5, scan 2, grid 9, place 79, detail
261, cts about 370, cts_shift 46, global_route 621 (run 12: 2,584), route
3,195, extract 18, postroute 2,342 (run 12: 3,762), finish 146. The
sign-off command took 974 s.

The kit's DRC with its extra rules (``make extra-drc``) passed on run 13's
GDS in 3,725 s:

::

   PASS  drc          3 of 3 items passed, 3725 s

Not run: the stricter antenna deck of the closing notes.

ECO revisions
-------------

``make signoff`` then applied ECO 1 to run 13's base and ECO 2 to ECO 1, on
the ECO scripts of commit ec14065:

::

   eco: eco1 starts from build/flow/final/elblag_trig.odb, 232247 instances
   eco: placed 96 new cells with 56708 cells locked, at most 12.7 um from their targets
   eco: 96 cells added, 151 nets routed again
   eco: eco2 starts from build/eco1/flow/final/elblag_trig.odb, 232279 instances
   eco: placed 4 new cells with 56815 cells locked, at most 22.5 um from their targets
   eco: 5 cells added, 13 nets routed again

The ECO 1 stage's slack went from 3.980 ns in the base to 1.159 ns (integral
term; 1.389 ns on the proportional term), at slow with OCV on the flow's
extraction. The ECO stages took 954 s and 1,776 s, most of it in detailed
routing of the whole design.

ECO 1's sign-off gave:

::

   SIGNOFF FAIL elblag_trig_eco1 (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, rebuilt, levels, faults, record

with the base's two misses and nothing else: setup -0.612 ns on the same 23
endpoints and the same 9 SRAM read data pins. The RTL comparison, the
equivalence of the resynthesized netlist, the frozen table and the 150-cell
goal passed. The scan shift, clock tree and targets scripts passed on both
ECO databases, and the views check passed on the base's and ECO 2's views,
with identical LEF and pin order.

ECO 2's sign-off stopped at once in ``make signoff``: the ECO make file gave
it the base's folder as a variable, which its configuration does not have
(``SIGNOFF ERROR: -D base: [vars] has no such entry``). It was run again by
hand, without the variable, on the same clone and database:

::

   SIGNOFF FAIL elblag_trig_eco2 (not signed off): 27 passed; failed: slack, electrical; not applicable: lock, rebuilt, levels, faults, record

Setup misses by 0.621 ns on 25 endpoints: the base's write gate checks, moved
by 9 ps by the ECOs' rerouting, and the new ``overrun_flag`` register at
-0.506 ns from ``record_fill`` in the capture controller. The capacitance
misses are the base's. ECO 2 added 4 cells and removed 1 (the tie cell of
bit 66 of the status transfer), and moved none; hold is +0.099 ns. The RTL
comparison, equivalence, the frozen table, the cell goal, the bench with the
directed ECO 2 cases and gate-level simulation passed.
