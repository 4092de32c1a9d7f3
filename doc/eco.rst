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

The patch also adds case ``rounding`` to the revision's ``test=levels``. It
sets a carrier Ki of 0xDF, whose shift of 13 no other case uses, so that a
wrong rounding bit at that shift (bit 12 of ``product_i``) changes the
squared magnitude of its events.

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
in the frozen netlist. The base netlist already holds both flip-flops of bit
66, ``u_config_cdc.status_transfer[66]`` with its data input tied low and
``ring_status[66]`` behind it, so ECO 2 adds one flip-flop, ``overrun_flag``,
and drives the data input of ``status_transfer[66]`` from it.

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
   * - ``eco1``, ``eco2``
     - The revision's routed database and GDS in ``build/ecoN/flow/final``
       (below)
   * - ``eco1-views``, ``eco2-views``
     - Hand-off views in ``build/views/elblag_trig_ecoN``
   * - ``eco1-signoff``, ``eco2-signoff``
     - The sign-off command with ``--record`` into
       ``build/signoff/elblag_trig_ecoN``, then the scan shift, clock tree
       and target checks on the revision's database
   * - ``ci-eco``
     - The lock, design and bench checks of both revisions, for CI

A copy is made again only when the content of a patch or of a base file
changes. A patch must apply exactly (``patch -p1 --fuzz=0``). If a hunk is
rejected, the target fails, names the patch and removes the partial copy.
When a base file that a patch touches changes, update the patch before you
build the revision.

The unit test compares the patched RTL with the patched model advance by
advance, as it does for the base. On the ECO 1 copy it passes 16 of 16 cases
at 11 taps (commit 60fc953) and 90 of 90 at 11, 13 and 15 taps with 24
random cases each. With the 14 cases that it had before the last two were
added, the base RTL failed all 14 against the patched model, and the patched
RTL failed all 14 against the base model; this was not repeated with 16. The
rounding test passes all 262,144 combinations of product and shift and fails
188,416 of them on the base RTL.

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
implementation plan sets. In this synthesis ECO 2 has three flip-flops and
about six logic cells more than ECO 1. The frozen netlist already holds the
two flip-flops of status bit 66, so on the routed database ECO 2 adds one
flip-flop, ``overrun_flag``. The term cone differs by 11 cells between ECO 1
and ECO 2 although its RTL is the same, which shows how far ABC's mapping
varies from run to run.

Applying a change to the routed database
----------------------------------------

Each revision is built from the routed database of the revision before it:
ECO 1 from the base's final database and parasitics (make variable
``ECO_BASE_FLOW``, default ``build/flow``), and ECO 2 from ECO 1's. Its
stages run under ``build/ecoN/flow``. Like the base's stages, each is redone
when the content of its inputs changes, and writes its log and its run time
in seconds (``seconds``) beside its result.

================  ========================================  ============================================
Stage             Script                                    Result
================  ========================================  ============================================
``synth``         ``flow/synth.tcl`` on ``build/ecoN/src``  The revision's netlist, its ``files.synth``
``stage_before``  ``eco/stage_slack.tcl``                   Term stage slack on the start database
``eco``           ``eco/eco.tcl`` and ``eco/patch.py``      Patched, placed and routed database
``final``         ``flow/finish.tcl``                       Database, DEF, netlist, SPEF and GDS
``stage_after``   ``eco/stage_slack.tcl``                   Term stage slack on the ECO database
views             ``flow/views.tcl``                        ``build/views/elblag_trig_ecoN``
================  ========================================  ============================================

The ``final`` stage runs the base's own finish script, which reads the
``pin_repair`` checkpoint. In an ECO that checkpoint is a link to the ECO
stage's database. The synthesis stage follows the content of the copy's RTL
alone, so an edit of a document or a test in the base does not synthesize
and route the revision again. The term stage slack is timed at the slow
corner with the functional constraints (OCV derates included), propagated
clocks and the nominal extraction that the finish script writes.

Finding the patch
~~~~~~~~~~~~~~~~~

No tool computes a functional patch, so ``eco/patch.py`` works it out from
the two netlists. Register names match between them, because synthesis
names each register after its output, while gate and net names do not.

1. The database's connectivity and the revision's synthesized netlist are
   simulated over the same 8,192 random patterns, some of them biased
   towards 0 or 1. Each start point gets the same values in both: a register
   or latch output by its instance name, an input port, a macro output. A
   clock gate's output depends on its inputs alone, so the copies that the
   clock tree stage makes of a gate match the gate of the netlist.
   ``scan_en`` and ``scan_mode`` stay free, so that scan paths count too.
2. Every register, latch, clock gate and macro input and every output whose
   values differ is a changed endpoint, as is every register that only the
   new netlist has. The scan outputs are left out. On an unchanged netlist
   no endpoint differs, and the patch stops.
3. For each changed pin the script builds the new function backwards from
   the database. A database net with the same values is reused once an
   exhaustive simulation over all values of its start points (at most 20)
   proves it equal. A net with the inverted values is reused through a new
   inverter. Otherwise the synthesized gate is copied, and its inputs are
   treated in the same way. Among equal nets it takes one with room for a
   load under the fanout limit of 8 and not a port's own net, with the
   fewest buffers ahead of it, or for resets, scan enables and ties the
   nearest. A start point whose nets are full gets a buffer that takes over
   its nearest load.
4. A new register takes the scan twin that the base uses for its cell and
   the nearest net of its reset. It joins a clock leaf of its clock with
   room for one more sink, chosen by distance and by how far the leaf's
   insertion delay at the slow corner lies from the mean of the registers
   that it exchanges data with (1 ns counts as 1,000 um). The delays come
   from the start database and its parasitics. It joins a scan chain
   shorter than the longest, between two registers whose clocks arrive
   close to its own, so that both new shift paths are as safe for hold as
   the link that they replace, and where it adds little wire. A lockup latch
   goes wherever the clock domains of its neighbours differ. The script
   writes the chain report that the scan shift check reads
   (``build/ecoN/flow/eco/scan_chains.rpt``).
5. The gates that fed only the old pins are removed, with the antenna
   diodes on their nets.

The stage stops when the patch adds more than 150 cells or leaves a net
over the fanout limit. Each new cell starts at the mean place of the pins
that it connects, moved off the SRAMs and their keep-out, and takes a name
with the revision's prefix in the unit of the gate that it copies
(``u_trigger_path.u_carrier.eco1_cell27``).

Placing and routing
~~~~~~~~~~~~~~~~~~~

``eco/eco.tcl`` removes the filler cells, starts incremental global routing
and applies the patch. Every cell of the start database is then set
``LOCKED``, detailed placement legalizes the new cells, and the others are
set ``PLACED`` again, so that no start cell moves.

The new cells and nets are then repaired on their own, on placement
estimates for the new nets and the start database's parasitics for the
others, which the stage reads again after the estimate so that the routed
clock tree is timed as routed: every net and cell of the start database is
marked
``dont_touch``, except the start cells on a new net, which buffering must
reach. ``repair_design`` fixes slew, capacitance and wires over 800 um, and
``repair_timing`` works to a setup margin of 0.3 ns and a hold margin of
0.2 ns (``eco/settings.tcl``). The setup margin is wide because sign-off
extracts at maximum RC; the hold margin, because the estimate misses a new
register's routed clock branch (with 0.05 ns, ``overrun_flag`` missed hold at
the fast corner by 0.111 ns on run 12's base). On estimates alone, without
the start parasitics, run 24's ECO 1 left ``proportional_term[0]`` 0.21 ns
inside the hold margin, and sign-off found it 0.08 ns outside hold at the
fast corner, because the estimates put the launching clock branch later
than its routes do. A start cell that the repair
resizes is put back, and the stage stops if the repair removes one. The
overrun flag needs this step: its event comes from ``capture_ctrl`` in the
east column and its clear from the west strip, 2.2 mm apart. On run 12's
database, with the flag placed midway and its nets unbuffered, it missed
setup by 2.66 ns.

The wires of every net whose pins changed are destroyed, and global routing
ends and detailed routing runs on the whole design, which routes only those
nets. Antenna violations are repaired in up to three rounds of diodes and
detailed routing, again with the start cells locked, and the rows are
filled. The stage stops if the cells added, diodes included, are more than
150.

Sign-off configurations
~~~~~~~~~~~~~~~~~~~~~~~

``signoff/elblag_trig_eco1.toml`` and ``signoff/elblag_trig_eco2.toml``
include the locked limits of the base unchanged and repeat its modes, port
budgets, scan, crossings and allowances. Each names the revision's design
description (``build/ecoN/design.json``, which make writes from
``design.json`` with the paths of the patched copy), its own synthesized
netlist as ``files.synth``, so that ``equiv`` and ``rtl`` compare the ECO
netlist with the revision's RTL, and its own routed database and GDS. Its
``[frozen]`` table compares the result with its start database and keeps
the ports, pins, pin order, outline, clock tree and the place of every start
cell, SRAMs included. Its goal ``eco_cells_changed``, the cells added plus
the start cells moved, is at most 150.

The exceptions name what the patch changes on purpose, each with a comment.
ECO 1 lists none: on the bases of releases 1.3 and 1.4 its patch only adds cells.
Where a base holds hold delay cells in front of the old data inputs of the
term registers, the patch leaves them without a load and removes them, and
the exceptions must name them (``hold11425`` and ``hold11436`` on release
1.2's base). ECO 2 lists ``overrun_flag``, a new sink of the clk tree, and
the tie cell of ``u_config_cdc.status_transfer[66]``, which the patch
removes. The patch log (``build/ecoN/flow/eco/eco.log``) lists every cell
that a patch removes, so check the exceptions against it when the start
database is rebuilt.

``ECO_BASE_FLOW`` reaches the ECO 1 configuration as ``-D base=...``.
``make ci-eco`` runs the lock, design and bench checks of both
configurations, which need only the patched sources.

