Elblag-TRIG integration notes
=============================

Elblag-TRIG is one hardened block, ``elblag_trig``, which you place twice on
the ASIC, once for each input channel. It takes decimated IQ from the
decimator on its west edge, sends records and triggers from its east edge,
and passes the neighbouring digitizer's raw bus from its south edge to its
north edge two cycles later. The ports and registers are specified in the
Elblag-TRIG interface specification, and the floorplan and budgets in the
Elblag-TRIG implementation plan. Figures below name the run in the runs
table that made them.

Revisions
---------

Two revisions are delivered. The base goes to the customer who qualified it,
and the ECO revision, ``elblag_trig_eco2``, goes to the next stepping. The
ECO revision is reached through ``elblag_trig_eco1``, which carries the first
change alone and has its own sign-off configuration, but is not delivered.
The changes are described in the Elblag-TRIG ECO revisions document.
Release 1.0, commit 50193db, holds both delivered revisions. Release 1.1
added the derivative ``elblag_trig_b6`` (section Derivative) and gave the
Liberty models the earliest clock-to-output arcs. Release 1.2 mended the
configuration and status transfers after a reset of one domain, so every
revision was laid out again. Release 1.3 laid out the base and its ECO
revisions once more (run 28), with a clock buffer beside each SRAM, and
release 1.4 does so again (run 29), with antenna checks that count the
metal inside the cells and SRAMs, so that every revision is clean under the
strict antenna deck. The derivative is release 1.2's (run 26). The
release's commit is named in the README, and the figures below are run
29's for the base and the ECO revisions unless they name another run.

================  =====================  ===================================================
Revision          Configuration          Change against the base
================  =====================  ===================================================
Base              ``elblag_trig``        None
Step              ``elblag_trig_eco1``   Carrier loop filter terms round to nearest, ties
                                         upward, instead of truncating
ECO revision      ``elblag_trig_eco2``   The rounding, and the sticky ``STATUS.OVERRUN`` flag
================  =====================  ===================================================

The rounding changes no port and no register. It removes a small static
phase offset of the carrier loop. ``OVERRUN`` is ``STATUS`` bit 2, which
reads 0 in the base. It is set when a trigger qualifies while the record in
progress still has post-trigger samples to store, and cleared by writing 1
to it, like the other sticky bits.

The outline, pins, supply pins, SRAM placement and clock tree are frozen
between the revisions, so the LEF abstract and the pin order file are the
same files in both. The GDS, netlist, parasitics, timing models and
constraints differ. Both revisions keep the cell and module name
``elblag_trig``, so you must take every view from one revision's folder and
never mix two. To confirm that two folders share their LEF and pin order,
run:

.. code-block:: text

   make check-views VIEWS=build/views/elblag_trig_eco2 VIEWS_OTHER=build/views/elblag_trig

``make signoff`` builds the views of all three revisions, and in run 18 the
views check passed both ways between the base and ECO 2.

Deliverables
------------

``make views`` writes the base views to ``build/views/elblag_trig/``, and
``make eco2-views`` writes the ECO revision's to
``build/views/elblag_trig_eco2/``.
Each folder holds these files (CORNER is ``slow``, ``typ`` or ``fast``, MODE
is ``func`` or ``shift``):

============================  ============================================================
File                          Content
============================  ============================================================
``elblag_trig.gds``           Layout, with the SRAMs as the kit's cells
``elblag_trig.v``             Scan-inserted netlist of the routed design
``elblag_trig_CORNER.spef``   Extracted parasitics
``elblag_trig.lef``           Abstract (outline, pins, supply pins, obstructions)
``elblag_trig_CORNER.lib``    Liberty timing model, with the block's OCV derates
``elblag_trig_MODE.sdc``      The block's own constraints, written out in full
``elblag_trig.pins``          Pin order, with the edge, layer and offset of every pin
============================  ============================================================

The corners are slow (1.08 V, 125 C), typical (1.20 V, 25 C) and fast
(1.32 V, -40 C). The kit's extraction rules have one nominal RC model. The
typical SPEF holds it, and the slow and fast files hold its capacitance
scaled by 1.12 and 0.88, the maximum and minimum RC of sign-off, which
scales the same way. Each corner's Liberty model is timed on its own file.

The flow and the views time the standard cells with the kit's Liberty
(``libs.ref``, revision 0.1.4). Sign-off reads the copy in the flow
scripts' platform folder, revision 0.1.3, whose cells are faster. On the
base's slow SPEF the worst setup slack is +0.180 ns with the kit's files
and +0.330 ns with sign-off's, and the extraction makes no difference (run
20's database, in run 23's record). The worst paths differ as well,
``config_active[152]`` to a correlator group sum with the kit's files and
``m_cap_tready`` to ``m_cap_tdata[22]`` with sign-off's. The models are therefore more
pessimistic than sign-off, by 19 to 73 ps on a setup arc and 30 to 45 ps
earlier on an earliest output change at slow.

The GDS holds the cells, the SRAMs as the kit's cells, the routing and the
filler cells, but no metal or Activ fill. The GDS of both delivered
revisions is clean under the kit's main rules (sign-off) and its extra rules
(``make extra-drc``, ``make eco2-extra-drc``) in run 29. The kit's antenna
deck passes, and so does its stricter copy (``make strict-antenna``), in
which a gate's metal counts as unprotected until a diffusion joins its net
on that layer or below, on every revision (run 29).
The density rules were not run on release 1.4. They fail on the block alone
(``make density-drc`` on run 14's GDS, which equals run 18's): the global minimum
density of Activ, Metal1 to Metal5, TopMetal1 and TopMetal2, and the 25%
coverage of Metal1 to Metal5 in 800 um windows. Your fill must therefore
cover the block's area on every layer, and TopMetal2 is yours in any case.

Connecting the block
--------------------

=====================================  =============================  ==========================================
Ports                                  Connect to                     Notes
=====================================  =============================  ==========================================
``clk``, ``rst_n``                     Main clock tree and reset      140 MHz, see Clocks and Resets
``s_iq_tvalid``, ``s_iq_tdata``        Decimator, abutting the west   AXI4-Stream without TREADY: the block
                                       edge                           takes every valid sample
``m_cap_*``                            Record sink, east              AXI4-Stream with TREADY. ``m_cap_tready``
                                                                      drives 35 register enables directly
``trig_pulse``, ``trig_index``         Trigger router, across the     Put a buffer within 30 fF of the pins
                                       die                            and carry the long route from there
``pt_in_*``, ``pt_out_*``              Digitizer bus, south to        Two ``clk`` cycles later on the north edge
                                       north
``ring_*``                             Register ring, west            20 MHz, asynchronous to ``clk``
``scan_*``                             Test controller                See Scan
``VDD``, ``VSS``                       Your TopMetal2 grid            See Power
=====================================  =============================  ==========================================

The block is one node of the register ring and works at any position on it,
with no address strap. Each node passes every word on two ``ring_clk``
cycles later. A frame for the k-th node after the ring master carries hop
count k - 1, and a frame that passes all N nodes reaches the master again 2N
cycles after it left. The frame format and the register map are in the
interface specification, sections Register ring and Register map.

Outline and pins
----------------

The die is 2,952 x 1,476 um, with the long edges north and south, around a
core of 2,911.7 x 1,455.3 um. The LEF is the reference. Every input enters
through an sg13g2_buf_2 at its pin, and every output leaves through one
(run 14).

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

Clocks and port timing
----------------------

``clk`` runs at 140 MHz (7.142 ns) and ``ring_clk`` at 20 MHz (50 ns),
asynchronous to each other. The block's constraints assume that each clock
port is driven by a sg13g2_buf_8. In scan shift both ports take the tester's
25 MHz scan clock.

The port budgets count from the mean arrival of the port's clock at the
block's registers, not from the clock pin. "Outside" is your share of
the period and "Inside" the block's, after 0.21 ns of setup uncertainty.
Minimum delays are 0 ns, so the block meets hold with no outside delay.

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

``clk`` reaches the block's registers 1.98 to 2.67 ns after the edge at the
sg13g2_buf_8 in front of its pin at the slow corner (mean 2.26 ns), and 0.88
to 1.21 ns at the fast corner (mean 1.02 ns), without derates on the views'
parasitics (run 29); ``ring_clk`` reaches its registers 2.23 to 2.50 ns and
0.93 to 1.04 ns after its edge. The ECO revision's arrivals are within
2 ps of these (run 29). Your clock tree
must allow for this insertion delay when it balances the block against its
neighbours.

Sign off the chip with the block timed flat. Read the block's netlist, link
the kit's SRAM Liberty with the standard cells, and read each SPEF with
``-path`` set to the instance. Constrain the block's ports from your own
SDC. The block's SDC files serve to time the block alone. They source
nothing and name no file, and their port delays refer to one register's
clock pin, which stands for the mean clock arrival of its clock. That
register is the one whose routed clock arrival at the typical corner lies
nearest the mean.

The Liberty models are meant for planning. Each holds a setup and hold arc
on every input and two clock-to-output arcs on every output, from the clock
pin: the latest output change, and the earliest in the mode
``output_change`` (value ``earliest``). With no mode set, as timers read a
model by default, both arcs are active, so a timer takes the later arc for
setup and the earlier one for hold. OpenSTA reads them that way, which the
views check shows by timing a model instance in a small top. Other timers
were not tried. Every one of these arcs carries the block's own OCV, the 5% derates of
its functional SDC. A setup arc takes the late data path against the early
clock, a hold arc the early data path against the late clock, and a
clock-to-output arc the late clock and data path, and an earliest arc the
early ones. Each clock-to-output table
is timed at every load of its index. The transition tables stay nominal,
because derates scale delays and not slews, and so do the clock pin's clock
tree arcs, which give the insertion delay that your tree balances against.

Because the arcs already hold the block's OCV, your own derates must not act
on them again. OpenSTA applies a design-wide ``set_timing_derate
-cell_delay`` to the model's clock-to-output arcs (not to its setup and hold
arcs), so set each instance of the block (INSTANCE) back to 1.0 when you
time with the models:

.. code-block:: text

   set_timing_derate -early -cell_delay 1.0 [get_cells INSTANCE]
   set_timing_derate -late -cell_delay 1.0 [get_cells INSTANCE]

``make check-views`` compares every arc with the block's own timing of the
same path on its netlist and SPEF, with the functional SDC and its derates,
and allows 20 ps, the earliest arcs included. On the base's views of run 23
it compared 1,512 arcs at each corner:

======================================  ===============================  ==============
Figure (base's views of run 23)         Slow                             Fast
======================================  ===============================  ==============
Arcs against the block, with derates    Within 1 ps                      Within 1 ps
The same arcs without the derates       Up to 248 ps apart               Up to 108 ps
Earliest arc before the latest          Up to 562 ps                     Up to 248 ps
======================================  ===============================  ==============

The second row is the block's OCV that the arcs hold. The block's earliest
output change, with the early derates, comes up to 562 ps before its latest
at slow (``pt_out_data[17]``), and the earliest arcs carry it, so hold at
your receivers is not optimistic with the models. Sign off the chip flat
all the same. An output pin of the model carries
the capacitance of the block's own net from its output buffer to the pin
(at most 5.2 fF at slow, 4.6 fF at typical and 4.1 fF at fast, on
``trig_index[17]``), and your timer adds it to your
load, as the model intends. The models leave out the clock port's
driving cell, so their arcs start at the pin.

Power
-----

The block has two supplies, ``VDD`` and ``VSS``. Its supply pins are its
vertical TopMetal1 straps across the whole width, 2.2 um wide at a pitch of
75.6 um for each net, with ``VDD`` and ``VSS`` 37.8 um apart. The SRAMs'
``VDD!`` and ``VDDARRAY!`` are joined to ``VDD`` inside the block. You must
run a TopMetal2 grid over each instance and connect it by vias to every
TopMetal1 strap of both nets. The block routes signals on Metal1 to Metal5
and uses TopMetal1 for its grid, and TopMetal2 above it is yours.

Static IR drop is limited to 3% per rail (36 mV at the typical 1.20 V). In a
hierarchy the drops of the levels add, so the limit is shared out. The block's
share is the drop from its TopMetal1 pins to its cell rails and SRAM pins,
with every TopMetal1 pin fed as a source at the power of the block's workload
run. Its sign-off holds that share to 3%, and run 29 measured 0.15% (1.8 mV)
at 63.5 mW in the base and in the ECO revision. The drop in your
TopMetal2 grid, bumps and package up to the block's pins adds to it. If the
chip holds 3% from bump to cell, that leaves 2.85% for your share. If your
grid reaches only some of the straps, the block's own drop rises above what
was signed off.

Resets
------

``rst_n`` and ``ring_rst_n`` are active low, asserted asynchronously and
released through a two-flop synchronizer in their own clock, so you can drive
them from any source, and either can be asserted alone. In ``func`` each
reset pin is timed to its synchronizer within one period of its clock, with
no hold check.

While ``rst_n`` is low, and until its synchronizer releases the main domain,
the block stores and counts no ``s_iq`` sample, takes no ``pt_in`` word,
holds ``m_cap_tvalid``, ``trig_pulse`` and ``pt_out_valid`` at 0, ignores
``m_cap_tready`` and abandons a record in progress. The ring registers keep
their values and the ring keeps working. If ``rst_n`` rises before rising
edge 1 of ``clk``, a sample valid at rising edge 3 is the first one accepted,
with sample index 0. The main domain then loads its configuration from the
ring side and accepts no trigger until then. The load holds every ring write
made during the reset and lands at most 6 ``ring_clk`` periods after ``rst_n``
rises; at most 9 periods after ``rst_n`` rises when a configuration transfer
is in progress as ``rst_n`` falls or starts less than 3 ``ring_clk`` periods
after it; and, after a reset shorter than 3 ``ring_clk`` periods, at most 12
periods after ``rst_n`` falls (interface specification, section Main reset).
``ring_clk`` must keep running at 20 MHz while ``ring_rst_n`` is high.

While ``ring_rst_n`` is low the node takes no ring word and drives
``ring_out_valid`` and ``ring_out_data`` low, and the ring registers return
to their reset values, in which the trigger is disabled. The main domain
keeps its configuration, and a record already accepted runs to its last beat
on ``m_cap``. After the release the reset values reach the main domain and
disable the trigger, so firmware must write the configuration again. The
node forwards nothing until it has seen one cycle with ``ring_in_valid``
low, so a frame cut by the reset is lost and the ring master must repeat it.

With ``scan_mode`` at 1 the synchronizers are bypassed and the reset pins
reach the flip-flops directly.

Scan
----

The block has 8 scan chains on ``scan_in[7:0]`` and ``scan_out[7:0]``, with
``scan_en`` and ``scan_mode``. In the base chains 0 to 6 hold 559
flip-flops each and chain 7 holds 558, 4,471 in all. In the ECO revision
chain 7 holds 559 as well, with ``overrun_flag`` in it (run 29). Each ``scan_out`` pin is driven through a
sg13g2_buf_2. Hold ``scan_en`` and ``scan_mode`` at 0 in functional mode.

To shift, set both to 1 and drive ``clk`` and ``ring_clk`` from the same
25 MHz tester clock. Lockup latches join the two clock trees inside the
block where a chain crosses between them, and every chain starts and ends on
a ``clk`` register clocked on the rising edge. If you join a chain of
another clock tree to a ``scan_in`` or ``scan_out`` pin, put a lockup latch
at that joint. In shift the scan ports have 10 ns outside the block at
40 ns. Capture (``scan_en`` at 0 with ``scan_mode`` at 1) is not a timed mode
of the block's constraints.

Figures that rest on the kit's SRAM views
-----------------------------------------

The twelve SRAMs are the kit's RM_IHPSG13_2P_256x32_c2_bm_bist, and the
figures below are only as good as its views. Take them as estimates.

The figure marked "views" was timed on run 18's routed database with the
slow SPEF of its views and the functional SDC, and not by sign-off. On the
nominal SPEF the same path has +4.21 ns. These figures were not measured
again on release 1.4, whose SRAM clock pins see the edge 2.20 to 2.72 ns
after the port at slow (run 29).

=========================================  ==================================  ================================
Figure                                     Rests on                            Run 18 (release 1.0)
=========================================  ==================================  ================================
Hold at the SRAM inputs, and the delay     SRAM Liberty hold, slow and fast    +0.215 ns slow, +0.063 ns fast
cells in front of them                                                         (sign-off)
Capture buffer read, multicycle of 2       SRAM Liberty clock-to-output        +3.91 ns setup slack at slow
                                           (5.25 ns at slow)                   (views)
SRAM clock pin arrival                     SRAM Liberty pin capacitance        3.06 to 3.44 ns at slow
Every fast figure through the SRAMs        SRAM Liberty at -55 C, with the
                                           cells at -40 C
Static IR drop and power                   SRAM Liberty power, no drop inside  0.11% at 66.3 mW
                                           the macros
DRC and LVS                                Kit GDS for DRC, the SRAMs as       Clean
                                           black boxes in LVS
=========================================  ==================================  ================================

Derivative
----------

``elblag_trig_b6`` is the trigger of the ECO revision (rounding and
``STATUS.OVERRUN``) with its 3,072-sample buffer in six 512x32 two-port
SRAMs. It is a block of its own for the family's next ASIC, placed twice
like the base. Its ports, registers and behaviour are those of the ECO
revision, so the interface specification with the ECO 2 changes holds for
it, and so do the sections above on connecting the block, clocks and port
timing, power, resets and scan, with the figures below.

``make b6-views`` writes its views to ``build/views/elblag_trig_b6/``, the
files of section Deliverables named ``elblag_trig_b6`` in place of
``elblag_trig``. The macro is ``elblag_trig_b6`` in the GDS top cell, the LEF
macro, the Liberty library and cell, the netlist module, the SDC and the
SPEF. Inside the block's own databases and sign-off netlists the module is
still ``elblag_trig``, and the views check shows that the views differ from
them in that name alone.

The die is 2,746 x 1,373 um, long edges north and south, around a core of
2,706.24 x 1,353.24 um. The pins stand where the base's stand, measured
from the die's south-west corner: the west and east groups at the base's
heights, and the raw bus at the base's x places on the south edge and on
the derivative's own north edge. An abutting decimator and the raw bus
neighbours of the base therefore fit unchanged. The supply pins are the
base's TopMetal1 straps at the same pitch and offset, across the
derivative's width.

===========================================  ==========================  ==========================
Figure (runs 29 and 26)                      Base                        Derivative
===========================================  ==========================  ==========================
Die                                          2,952 x 1,476 um            2,746 x 1,373 um
SRAMs                                        12 x 256x32                 6 x 512x32
Setup slack, sign-off, slow                  +0.362 ns                   +0.585 ns
Hold slack, sign-off, worst                  +0.086 ns                   +0.090 ns
``clk`` mean insertion delay, slow / fast    2.260 / 1.016 ns            1.992 / 0.884 ns
``ring_clk`` mean insertion delay, slow      2.410 ns                    2.267 ns
Power at the workload run                    63.5 mW                     60.6 mW
Static IR drop                               0.15%                       0.09%
===========================================  ==========================  ==========================

In both, each SRAM's clock pins are driven by a buffer beside them, and
every clock pin has an edge within 150 ps at the typical corner. Both GDS
are clean under the strict antenna deck, and neither has metal or Activ
fill.
