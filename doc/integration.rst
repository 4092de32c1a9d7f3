Elblag-TRIG integration notes
=============================

Elblag-TRIG is one hardened block, ``elblag_trig``, which you place twice on
the ASIC, once for each input channel. It takes decimated IQ from the
decimator on its west edge, sends records and triggers from its east edge,
and passes the neighbouring digitizer's raw bus from its south edge to its
north edge two cycles later. The ports and
registers are specified in the Elblag-TRIG interface specification, and the
floorplan and budgets in the Elblag-TRIG implementation plan.

Deliverables
------------

Two revisions are delivered, the base and the ECO revision. Both keep the
cell and module name ``elblag_trig``, so you take one revision's folder as a
whole. ``make views`` writes the base views to ``build/views/elblag_trig/``.
The ECO revision's views will go to ``build/views/elblag_trig_eco2/`` from the
ECO flow, which is not written yet. Each folder holds these files (CORNER is
``slow``, ``typ`` or ``fast``, MODE is ``func`` or ``shift``):

============================  ============================================================
File                          Content
============================  ============================================================
``elblag_trig.gds``           Layout, with the SRAMs as the kit's cells
``elblag_trig.v``             Scan-inserted netlist of the routed design
``elblag_trig_CORNER.spef``   Extracted parasitics for the slow, typical and fast corners
``elblag_trig.lef``           Abstract (outline, pins, supply pins, obstructions)
``elblag_trig_CORNER.lib``    Liberty timing model, one for each corner
``elblag_trig_MODE.sdc``      Constraints for ``func`` and ``shift``
``elblag_trig.pins``          Pin order, with the edge, layer and offset of every pin
============================  ============================================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit's extraction rules have one RC model, so the three
SPEF files hold the same nominal parasitics; sign-off itself times the slow
corner with maximum and the fast corner with minimum RC. For flat timing at the chip, read the netlist, link the SRAM
views from the kit and read each SPEF with ``-path`` set to the instance.

Outline and pins
----------------

The die is 2,952 x 1,476 um, with the long edges north and south, around a
core of 2,911.7 x 1,455.3 um. It was sized from the cell area that run 3 in
the runs table measured. The LEF from ``make views`` is the reference. At RTL
freeze the measured cell area gave 45.8% by the plan's formula on this core,
so the outline stands. Every input enters through an sg13g2_buf_2 at its
pin, and every port has a register next to its pin except ``m_cap_tready``,
which drives 35 register enables.

======  ==========================================================  =======  ========
Edge    Ports                                                       Layer    Pitch
======  ==========================================================  =======  ========
West    ``s_iq``, ``clk``, ``rst_n`` at mid-height, ring ports      Metal3   5.04 um
        above, scan ports below (73 pins)
East    ``m_cap`` and ``trig`` at mid-height (69 pins)              Metal3   5.04 um
South   ``pt_in`` (129 pins), x = 190 to 436 um of the core         Metal2   1.92 um
North   ``pt_out`` (129 pins), each above its ``pt_in`` bit         Metal2   1.92 um
======  ==========================================================  =======  ========

You can place the block in R0, MX, MY or R180. A quarter turn would make its
TopMetal1 straps parallel to your TopMetal2 straps, which could then not
connect.

Power
-----

The block has two supplies, ``VDD`` and ``VSS``. Its supply pins are its
vertical TopMetal1 straps across the whole width, 2.2 um wide at a pitch of
75.6 um for each net, with ``VDD`` and ``VSS`` 37.8 um apart. The SRAMs'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the block. You must
run a TopMetal2 grid over each instance and connect it by vias to every
TopMetal1 strap of both nets. The block routes signals on Metal1 to
Metal5 and uses TopMetal1 for its grid, and TopMetal2 above it is yours.

Static IR drop inside the block is signed off at 3% per rail (36 mV at the
typical 1.20 V), with every TopMetal1 pin fed as a source and at the power of
the block's workload run. Drops in a hierarchy add, so this 3% is the block's
share only. The drop in your TopMetal2 grid, bumps and package up to the
block's pins must fit in your own budget on top of it. If your grid reaches
only some of the straps, the block's own drop rises above what was signed
off. The first whole sign-off measured 0.27% (3.3 mV) at 70.3 mW (run 8).
``make signoff`` writes the block's power and drop figures to
``build/signoff/elblag_trig/report.json``.

Clocks and port timing
----------------------

``clk`` runs at 140 MHz (7.142 ns) and ``ring_clk`` at 20 MHz (50 ns),
asynchronous to each other. The block's constraints assume that each clock
port is driven by a sg13g2_buf_8. In scan shift both ports take the tester's
25 MHz scan clock.

The port budgets below count from the mean arrival of the port's clock at the
block's port registers, not from the clock pin. The Liberty model gives the
clock insertion delay from the pin to those registers, so your clock tree
must allow for it when it balances the block against its neighbours.
"Outside" is your share of the period and "Inside" the block's, after
0.21 ns of setup uncertainty. Minimum delays are 0 ns, so the block meets hold
with no outside delay.

==============================  ========  ========  ==================================
Ports                           Outside   Inside    Drive or load
==============================  ========  ========  ==================================
``s_iq_*``                      2.9 ns    4.03 ns   Driven like sg13g2_buf_2
``m_cap_*`` outputs             3.6 ns    3.33 ns   15 fF
``m_cap_tready``                3.6 ns    3.33 ns   Driven like sg13g2_buf_2
``trig_pulse``, ``trig_index``  3.9 ns    3.03 ns   30 fF
``pt_in_*``                     3.2 ns    3.73 ns   Driven like sg13g2_buf_2
``pt_out_*``                    3.2 ns    3.73 ns   15 fF
``ring_in_*``, ``ring_out_*``   25 ns     24.8 ns   Like the ports above, on
                                                    ``ring_clk``
==============================  ========  ========  ==================================

Because the router is across the die, put a buffer within the 30 fF of the
``trig`` pins and carry the long route from there.

Register ring
-------------

The block is one node of the register ring and works at any position on it,
with no address strap. Each node passes every word on two ``ring_clk`` cycles
later. A frame for the k-th node after the ring master carries hop count
k - 1, and a frame that passes all N nodes of the ring reaches the master
again 2N cycles after it left. The two instances are two nodes, addressed by
their positions. The frame format and the register map are in the interface
specification, sections Register ring and Register map.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a synchronizer in their own clock, so you can drive them
from any source, and either can be asserted alone.
After ``rst_n`` the block reloads its configuration from the ring side within
8 ``ring_clk`` periods, and no trigger is accepted until then. If ``rst_n``
rises before rising edge 1 of ``clk``, a sample valid at rising edge 3 is the
first one accepted. After ``ring_rst_n`` the registers return to their reset
values with the trigger disabled, and firmware must write the configuration
again. With ``scan_mode`` at 1 the synchronizers are bypassed and the reset
pins reach the flip-flops directly.

Scan
----

The block has 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with
``scan_en`` and ``scan_mode``. Five chains hold 500 flip-flops and three hold
499, 3,997 in all (run 4). Shift runs at 25 MHz with the same tester clock on
``clk`` and ``ring_clk``, and lockup latches join the two clock trees where a
chain crosses between them. Every chain starts and ends on a ``clk``
register. Hold ``scan_en`` and ``scan_mode`` at 0 in functional mode. The
``scan_out`` pins are tied low in the RTL and driven by the chains only in
the delivered netlist.

Revisions
---------

The base revision goes to the customer who qualified it. The ECO revision adds
two changes for the next stepping: the carrier loop filter rounds to nearest
instead of truncating, and ``STATUS`` bit 2 becomes the sticky ``OVERRUN``
flag, set when a trigger qualifies while a post-trigger record is still being
written and cleared by writing 1. In the base that bit reads 0. The outline,
pins, supply pins, SRAM placement and clock tree are the same in both, so the
LEF and the pin order file do not change. The GDS, netlist, parasitics and
Liberty models do, and you must take them from the revision that you build.
