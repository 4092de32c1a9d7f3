Run 22: the derivative's clock tree, ties and first routed database
===================================================================

Run 22 took the derivative ``elblag_trig_b6`` from run 21's placement (band
regions at 0.29) through the clock tree, routing and the finish stage in the
working tree, in three passes: a first tree with the base's tree settings,
then the settings of commit 52074ae, and then again from placement with the
tie fix of commit 6cd2b48. The last pass is the database below. It ended
with the sign-off command on the routed database (``--out
build/signoff/b6_try``, without ``--record``) and the strict antenna deck on
its GDS.

The first tree
--------------

The first tree had the base's settings: upper levels buffered every 150 um,
a clock gate copied only into regions where it clocks 8 registers or more,
and a sg13g2_buf_4 beside each SRAM's clock pins ahead of the tree builder.
On placement estimates at the slow corner the ``clk`` registers spread from
2.532 to 2.988 ns (0.455 ns, mean 2.712 ns) at 15 to 21 buffer levels, and
four register clock pins had edges over 150 ps at the typical corner, the
worst 401 ps. A trace of the clock paths (earliest, latest and one SRAM):

::

   earliest u_capture_buffer.g_bank[2].u_sram.write_enable$_DFF_PN0_/CLK 2.532
     wire6909 (757, 714) 0.166, clkbuf_0_clk (1432, 687) 0.468, delaybuf_49_clk 0.649,
     clkbuf_1_1_0..3_clk 0.754 to 1.136, ... clk_region_band_b_2 1.760, five levels to 2.363
   latest u_config_cdc.config_active[44]$_DFF_PN0_/CLK (468, 680) 2.988
     ... u_config_cdc.u_config_active_gate.u_gate (1166, 774) 1.636, seven levels,
     clkbuf_4_9__f_u_config_cdc.config_active_clk (1556, 551) 2.629, then 1.1 mm of wire
   u_capture_buffer.g_bank[0].u_sram.u_macro/B_CLK 2.875
     ... clkbuf_1_0_3_clk 1.032, delaybuf_48, _45, _46, _47, _44, _42, _43, _41 (1.153 to 2.397),
     sram_clock_0 (812, 245) 2.521, clkbuf_0_sram_clock_0_clk 2.663, clkbuf_1_0__f_sram_clock_0_clk 2.779

What the trace shows:

- The latest register is a configuration bit at x = 468 um, just west of
  the rows' west end, so the gate copy step counted it in the west strip,
  where its gate clocks fewer than 8 registers. It stayed on the gate's main
  net, whose last leaf stands 1.1 mm away.
- The tree builder took each SRAM buffer's input as a sink of ``clk``,
  built a two-buffer tree of its own below the buffer, and balanced the
  buffer against the registers with a chain of five to eight delay buffers.
  The SRAM pins arrived at 2.78 to 2.88 ns, within the registers' spread.
- The builder put 50 delay buffers into the tree. Some drive a top branch,
  such as ``delaybuf_49_clk`` ahead of ``clkbuf_1_1_0_clk``, which feeds half
  of the tree, so that a delay meant for one sink delays every register
  below the branch. Delay buffers placed for the SRAM buffers can widen the
  register spread in this way, which fits run 19's 0.839 ns on the base.
  Run 19's database was not kept, so this was not shown there.

The first tree's global routes came to -0.092 ns of setup at the slow corner
after repair, with no overflow.

The second tree
---------------

Commit 52074ae set the derivative's upper levels to a buffer every 300 um
and a gate copy in every region where a gate clocks a register. The SRAM
buffers stayed. On placement estimates at the slow corner the ``clk``
registers then spread from 1.919 to 2.308 ns (0.388 ns, mean 2.168 ns) at 8
to 14 buffer levels, with 35 delay buffers, and no clock pin was over
150 ps at the typical corner (105 ps at the registers, 24 ps at the SRAMs).
The latest register now sits below a split buffer of the clock stage, which
adds a level after the builder's balance:

::

   latest u_trigger_path.u_interp.g_rail[1].x_0_a[0]$_DFF_PN0_/CLK 2.308
     ... delaybuf_25..26 1.313 to 1.433, the interpolator's gate copy 1.551,
     its root 1.762, clock_split_7_0 1.923, a leaf 2.137

Eight nets were split, against three in the base, because the longer buffer
distance leaves more nets with 16 or 32 loads.

Ties
----

Commit 52074ae shares the tie cells. After global placement the place stage
groups the constant loads of each polarity within 30 um, at most 8 cell
pins or 4 SRAM pins to a group, and keeps one tie at each group's centre.
Eight SRAM pins on one tie had shown 0.44 ns edges at the fast corner
against the macro's 0.38 ns limit in the first pass. The second pass then
left four SRAM pins of bank 0 open in the routed database, which the
``pin_repair`` stage found (``invalid command name "NULL"``): the sharing
had used the tie on the scan output ports as a group's tie, and the scan
stitch disconnects every load of that net when it drives the port from its
chain. Commit 6cd2b48 leaves the ties on ports out.

::

   ties: sg13g2_tielo from 1339 to 338 cells, groups within 30.0 um
   ties: sg13g2_tiehi from 1376 to 391 cells, groups within 30.0 um

The routed database holds 733 tie cells for 2,719 constant pins, and the
farthest pin is 56.8 um from its tie. The base routes 4,466 ties, one for
each of its 4,466 constant pins, the farthest 94.8 um away.

Results
-------

==========================================  =============  =============
Figure, slow corner unless named            Base (run 18)  Derivative
==========================================  =============  =============
Setup after repair, global routes (ns)      -0.109         -0.153
Setup, extracted, before repair (ns)        --             +0.294
Setup at sign-off, worst mode (ns)          +0.330         +0.522
Hold at sign-off, worst mode and corner     +0.063         +0.071
(ns)
Port skew, ``clk`` (ns)                     0.143          0.171
``clk`` registers: skew, mean (ns)          0.578, 3.051   0.453, 1.862
``clk`` registers, fast: skew, mean (ns)    0.273, 1.382   0.179, 0.829
``ring_clk``: skew, mean (ns)               0.241, 3.308   0.314, 2.127
Buffer levels to the ``clk`` sinks          18 to 26       8 to 14
Slowest register clock edge, typical (ps)   67.7           73.7
Slowest SRAM clock edge, typical (ps)       330            23.5
Tie cells                                   4,466          733
Detailed routing markers                    0              0
Strict antenna markers                      8              0
Die (um2)                                   4,357,152      3,770,258
Utilization at sign-off                     46.6%          45.1%
Power (mW)                                  66.3           60.6
Static IR drop                              0.11%          0.13%
==========================================  =============  =============

The clock tree figures are the project's clock tree script on the hand-off
parasitics, without derates. The routed ``ring_clk`` mean is 0.265 ns later
than ``clk``'s at the slow corner, as in the base, where the two are matched
on placement estimates.

::

   PASS  slack        39 of 39 items passed, 199 s
   PASS  lvs          10 of 10 items passed, 452 s
   PASS  drc          3 of 3 items passed, 482 s
   SIGNOFF FAIL elblag_trig_b6 (not signed off): 29 passed; failed: record; not applicable: frozen, rebuilt, levels, faults
   PASS strict_antenna: 0 markers in 31 categories

The ``record`` item fails because ``runs/signoff.csv`` holds no row of the
derivative yet, which only a run with ``--record`` writes (run 23). Sign-off
counts 4,226 clock pins in its ``clocks`` tree item and 4,214 in its
typical-corner slew item, so its slew figure (70.0 ps) leaves out the 12
SRAM clock pins here as well, and the project's clock tree script holds
them to 150 ps (23.5 ps).

.. image:: img/routed_b6_22.png
   :width: 720

.. image:: img/units_routed_b6_22.png
   :width: 720

Stage times on 8 threads, beside the rebuild of run 20 and a CI run: place
79 s, detail 134 s, clock tree about 160 s, global route 172 s, detailed
routing 872 s, repair on the extracted routes 409 s, pin repair 161 s,
finish 80 s.

What was not run
----------------

The derivative's project checks, bench checks, proofs and the views check
ran in run 23. The typical corner's earliest arcs are written but not
compared by the views check, which compares slow and fast.
