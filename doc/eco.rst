Elblag-TRIG ECO revisions
=========================

Two functional changes reach Elblag-TRIG after the base revision signs off.
They are applied in order to the routed database as engineering change
orders (ECOs). The base ships to the customer who qualified it, and the ECO
revision, with both changes, goes to the next stepping. The base RTL, tests
and flow scripts stay as they are, so that make can always rebuild the base
database. Each change is a patch in ``eco/`` that make applies to a copy of
the sources.

================  =====================  ==================================  ======================================
Revision          Configuration          Change                              Patches
================  =====================  ==================================  ======================================
Base              ``elblag_trig``        None                                None
ECO 1             ``elblag_trig_eco1``   Carrier loop terms round to         ``eco/eco1.patch``
                                         nearest
ECO 2             ``elblag_trig_eco2``   Sticky ``STATUS.OVERRUN`` flag      ``eco/eco1.patch``, ``eco/eco2.patch``
================  =====================  ==================================  ======================================

The outline, pins, supply pins, SRAM placement and clock tree are the same in
every revision, so the LEF abstract and the pin order do not change.

ECO 1: rounding in the carrier loop filter
------------------------------------------

ECO 1 changes no port and no register. ``LOOP_GAINS`` keeps its fields, and
only the carrier loop's use of the two shift fields changes. In the base the
proportional and integral terms are the products shifted right, which
truncates toward minus infinity and leaves the loop with a small static phase
offset. In ECO 1 they round to nearest, with ties upward. With s the shift
field of ``cfg_carrier_kp`` or ``cfg_carrier_ki``:

.. code-block:: text

   proportional_term = (product_p + 2^(s-1)) >> s      s = 1 .. 15
   integral_term     = (product_i + 2^(s-1)) >> s      s = 1 .. 15

At s = 0 the term is the product, as in the base. The hardware adds bit s - 1
of the product to the truncated result, which is the same value. For example,
at s = 2:

=======  ===========  =====  =====
Product  Exact value  Base   ECO 1
=======  ===========  =====  =====
5        1.25         1      1
6        1.5          1      2
7        1.75         1      2
-5       -1.25        -2     -1
-6       -1.5         -2     -1
-7       -1.75        -2     -2
=======  ===========  =====  =====

With the reset gains the proportional term (shift 2) rounds, and the integral
term (shift 0) is unchanged. The timing loop still truncates.

Ties go upward rather than away from zero because upward rounding needs only
the one highest dropped bit as the carry into a 14-bit increment. Rounding
half away from zero would also need the sign and an OR of every lower dropped
bit, a variable-width OR in front of the carry on the same tight stage. The
bias left by upward ties is small. On products spread evenly over the dropped
bits, truncation averages -(1 - 2^-s)/2 of the term's least significant bit
and upward rounding +2^-(s+1), that is -0.375 against +0.125 at s = 2 and
-0.469 against +0.031 at s = 4.

The patch changes ``rtl/carrier_loop.sv`` (the two term registers), the
reference model (``round_shift`` in ``model/trigger_path.py``), and the
trigger path specification, whose section Rounding in the loop filter gives
the rule above. The test cases in ``tests/cases`` keep their event lists,
because the rounding moves no event in them.

ECO 2: overrun flag
-------------------

ECO 2 gives meaning to ``STATUS`` bit 2, which reads 0 in the base.

=====  ===========  ======  ===========================================================
Bit    Name         Access  Function
=====  ===========  ======  ===========================================================
2      ``OVERRUN``  RO W1C  Sticky. Set when a trigger event qualifies while the record
                            in progress still has post-trigger samples to store
=====  ===========  ======  ===========================================================

For a record accepted at sample n0 with the effective post-trigger length
post, a qualified event reported with sample n sets ``OVERRUN`` when
n < n0 - L + post, that is before the record's last sample is stored. The
controller is busy then, so the event is also dropped and sets
``TRIGGER_DROPPED``. An event reported with the record's last sample, or while
the record is being read out, sets only ``TRIGGER_DROPPED``. Both bits are
set at the edge at which an accepted event would raise ``trig_pulse``.

``OVERRUN`` behaves as the other sticky bits do. Writing 1 to bit 2 of
``STATUS`` clears it, writing 0 leaves it, and a flag that is set in the cycle
in which its clear arrives stays set. The main reset clears it. It reaches the
ring side through the status transfer, with the same read and clear latencies
as ``WRITER_HELD`` and ``TRIGGER_DROPPED``. After a ring reset alone it reads
0 until the next status transfer brings the main domain's value back.

The patch changes ``rtl/elblag_trig.sv`` and the interface specification
(register map, trigger qualification and the table of requests that meet).
It adds the ``overrun_flag`` register and puts it in the status image. The
base RTL already provides the rest: ``qualified_trigger`` and
``record_filling`` from ``capture_ctrl``, the synchronized ``overrun_clear``,
bit 2 of the clear request and of the ring read data, and bit 66 of the
status transfer. The first three nets carry ``keep``, so they exist by name
in the frozen netlist. Bit 66 of the status transfer is constant in the base,
so the base netlist has no flip-flops for it, and ECO 2 adds them.

Building the revisions
----------------------

The top Makefile includes the ECO targets with ``include eco/eco.mk``.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Target
     - Result
   * - ``eco1-src``
     - ``build/eco1/src``, a copy of ``rtl``, ``model``, ``doc``, ``tests``
       and ``tb`` with ``eco1.patch`` applied
   * - ``eco2-src``
     - ``build/eco2/src``, the same copy with ``eco1.patch`` and then
       ``eco2.patch`` applied
   * - ``eco1-trigger-path-test``
     - Trigger path unit test on the ECO 1 copy
   * - ``eco2-trigger-path-test``
     - The same on the ECO 2 copy
   * - ``eco1-rounding-test``
     - Both terms against the model for every product and shift
   * - ``eco-sizing``
     - Synthesis of all three revisions and timing of the term stage

A copy is made again only when the content of a patch or of a base file
changes. A patch must apply exactly (``patch -p1 --fuzz=0``). If a hunk is
rejected, the target fails, names the patch and removes the partial copy.
When a base file that a patch touches changes, update the patch before you
build the revision.

The unit test compares the patched RTL with the patched model advance by
advance, as it does for the base. On the ECO 1 copy it passes 14 of 14 cases
at 11 taps and 90 of 90 at 11, 13 and 15 taps with 24 random cases each. The
base RTL fails all 14 cases against the patched model, and the patched RTL
fails all 14 against the base model. The rounding test passes all 262,144
combinations of product and shift and fails 188,416 of them on the base RTL.

Sizing
------

The figures below come from run ``eco-sizing`` (the run record ECO 1 sizing),
synthesized with the slow Liberty and timed by OpenSTA at 7.142 ns with
0.21 ns uncertainty and 5% derate, with ideal clocks and no wire load.

==========================================================  =======  =======  =======
Figure                                                      Base     ECO 1    ECO 2
==========================================================  =======  =======  =======
Setup slack of the stage that forms the terms (ns)          5.024    2.905    2.900
Logic cells in the fan-in cone of the 28 term registers     194      267      278
Flip-flops                                                  3,997    3,997    4,000
Logic cells of the overrun flag behind the kept nets                          3
==========================================================  =======  =======  =======

ECO 1 adds about 70 cells and costs the stage 2.1 ns. The base keeps 5.0 ns
on that stage at synthesis, above the reserve of 2.5 ns that the
implementation plan sets. ECO 2 adds three flip-flops and about six logic
cells. The term cone differs by 11 cells between ECO 1 and ECO 2 although
its RTL is the same, which shows how far ABC's mapping varies from run to
run.

What remains on the routed database
-----------------------------------

Each revision needs an ECO script that works on the routed database of the
revision before it, and its own sign-off configuration. The scripts follow
the same steps:

1. Read the routed database and its extracted parasitics.
2. Synthesize the revision's patched RTL (``build/ecoN/src``) with the flow's
   synthesis script. Register names match the base, and gate and net names do
   not.
3. Copy the logic that feeds the changed registers into the database and
   sweep the gates that no longer drive anything.
4. Place the new cells with every unchanged cell locked, then unlock them.
5. Reroute only the nets whose pins changed, with incremental global routing
   and detailed routing, then repair antennas, fill and connect supplies.
6. Write the database, netlist, parasitics and GDS of the revision.

Both scripts must keep the SRAM placement, the clock tree and the ports
frozen, and add or move at most 150 cells each, buffers from repair included.

For ECO 1, a copy of the whole fan-in cone of the term registers would place
267 cells. Keep the base shifter instead, whose outputs are the nets on the
term registers' D pins, and insert only the round-bit selection and the
increment between those nets and the registers. That is about 73 cells,
placed in the room that band B keeps beside the carrier loop.

For ECO 2, tap the kept nets ``qualified_trigger``, ``record_filling`` and
``overrun_clear`` for the flag's three gates, and connect
``status_transfer[66]`` and ``ring_status[66]`` to the flag and to the
``STATUS`` read multiplexer. The three new flip-flops join existing clock
leaves: ``overrun_flag`` a leaf of ``clk``, ``status_transfer[66]`` a leaf of
the status transfer gate and ``ring_status[66]`` a leaf of the status copy
gate. Choose leaf buffers that drive fewer than 8 sinks, because the Liberty
fanout limit of 8 binds the clock tree. Each flip-flop becomes a scan
flip-flop on a chain shorter than the longest, ``ring_status[66]`` on a
``ring_clk`` segment, so that the chains stay balanced within one flip-flop.

The configurations ``elblag_trig_eco1`` and ``elblag_trig_eco2`` include the
same locked limits as ``elblag_trig``. Their design description lists the
revision's copy of the RTL and testbench, and ``files.synth`` is the
synthesis of the patched RTL, so that equivalence compares the ECO netlist
with it. Each has a ``[frozen]`` table whose start is the routed database of
the revision before it:

.. code-block:: toml

   [frozen]
   start = "build/flow/final/elblag_trig.odb"
   keep = ["ports", "pins", "pin_order", "outline", "clock_tree", "placement"]
   reason = "ECO 1 on the routed base: SRAM placement, clock tree and ports frozen"

For ECO 2 the start is the ECO 1 database. Its three new flip-flops are
listed under ``except``, because the clock tree check counts an added sink,
and so is any cell that the change of the ``STATUS`` read multiplexer
replaces, because the placement check counts a removed cell.

The system testbench is not patched yet. Its ECO 2 hunk must model
``OVERRUN`` as it models ``TRIGGER_DROPPED``, because the ``busy`` run plays
the ``close`` case, whose sync words arrive while a record is being filled,
and would otherwise read bit 2 as 1 where it expects 0. It must also cover an
event one sample before the record's last sample (``OVERRUN`` set), an event
with the last sample and one during the read-out (only ``TRIGGER_DROPPED``),
a clear of bit 2 alone, a clear that meets a new overrun in the same cycle,
and each reset alone while the flag is set.
