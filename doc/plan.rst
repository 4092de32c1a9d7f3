Elblag-TRIG implementation plan
===============================

Elblag-TRIG finds a programmed QPSK sync word in one channel of decimated IQ,
sends a trigger to the chip's trigger router and delivers the raw samples
around the trigger on an AXI4-Stream output. It is hardened once in IHP SG13G2
as one flat level, ``elblag_trig``, with twelve two-port SRAMs, and the ASIC
places two instances. The main clock runs at 140 MHz (7.142 ns) at the slow
corner (1.08 V, 125 C). The two late changes are configurations of the same
level, ``elblag_trig_eco1`` and ``elblag_trig_eco2``, with the same limits.

The block stays flat because the timing and carrier loops must be placed and
timed as one, and about 38,800 cells with twelve macros is well within what
the flow handles at one level. What you see at the ports and registers is
given in the Elblag-TRIG interface specification, and the arithmetic of the
trigger path in the Elblag-TRIG trigger path specification.

Units and pipeline
------------------

The trigger path advances one step for each accepted input sample and holds
while ``s_iq_tvalid`` is low, so its latency is a fixed number of samples.
The event register sits at depth L = 16 behind the input register (the
trigger path specification, section Advance and latency), and the capture
controller places the trigger sample at n - 16 for an event reported with
sample n. Loop latencies are counted in cycles at full rate.

============================  ===============================================  ==========  ========  ======
Unit                          Function                                         Latency     Estimate  Run 1
============================  ===============================================  ==========  ========  ======
``iq_slice``                  Input register, shift, saturation to 10 bits     2           300       361
``rrc_filter``                Symmetric RRC filter, ``TAPS`` of 11, 13 or 15,  4           7,500     10,873
                              signed 8-bit coefficients, both rails
``farrow_interp``             Piecewise-parabolic Farrow interpolator          3           2,500     5,307
``timing_loop``               Gardner detector, PI filter, NCO (mu, strobe)    loop 8      1,500     3,052
``carrier_loop``              Rotator, table NCO, phase detector, PI filter    2, loop 7   3,200     4,624
``sync_correlator``           32-symbol window, sync word and mask, grouped    7           8,000     6,933
                              sums, squared magnitude, crossing compare
``capture_ctrl``              Pointers, qualification, drain, skid buffer,     2 to 4      2,500     3,213
                              trigger pulse and index
``capture_buffer``            Twelve ``sram_2p_256x32``, write distribution,   2-cycle     600       971
                              read multiplexer                                 read
``ring_node``, ``ring_regs``  Ring node and register file on ``ring_clk``      2 per node  1,500     1,835
``config_cdc``                Configuration and status transfers               handshake   800       752
``raw_bus_pipe``              Two stages of the 128-bit raw bus and its valid  2           260       258
============================  ===============================================  ==========  ========  ======

The loop bounds are 12 cycles for the timing loop and 9 for the carrier loop.
The estimates include each unit's own registers, about 3,400 flip-flops in
all, and add up to about 28,700 cells at 13 taps. The count is an estimate,
and ``TAPS`` is the parameter that moves it most. You synthesize the whole
design at 13 taps first and then set ``TAPS`` within 11 to 15 to the value
whose count comes nearest 32,000. Throughput does not depend on it. If the
count is still off at 11 or 15 taps, the planned size is corrected, and the
design is neither padded nor cut.

The last column is the count of run 1 in the runs table, the first whole
synthesis at 13 taps, from a hierarchical mapping without the SRAMs. The flat
netlist of that run has 40,092 cells and 4,107 flip-flops. ``TAPS`` is
therefore 11, the allowed value nearest 32,000. At 11 taps the flat netlist
has 38,763 cells besides the SRAMs and 3,997 flip-flops (run 4), still far
above 32,000, so the planned size is corrected to about 38,800 cells. The
frozen RTL, with a write port register in each SRAM wrapper, maps flat to
39,008 cells; synthesis maps it unit by unit for the placement fences, which
gives 42,442 cells and 4,444 flip-flops (run 11). The
trigger path units count 31,150 cells against the 23,000 estimated, which is
most of the excess. The interpolator and the timing loop are about twice
their estimates, and the filter and the carrier loop about 45% over.

In the RTL, library cells are reached only through four wrappers: ``clock_gate``
(sg13g2_slgcp_1, test enable on ``scan_en``), ``sync_cell`` (two-flop
synchronizer), ``reset_sync`` (asynchronous assert, synchronous release,
bypassed by ``scan_mode``) and ``sram_2p_256x32``.

Memories
--------

The capture buffer is twelve RM_IHPSG13_2P_256x32_c2_bm_bist macros, each
702.83 x 136.97 um (96,267 um2). Port A only writes and port B only reads.
The wrapper ties A_DLY and B_DLY to 1, A_BM to all ones, and the BIST enables,
the BIST inputs, A_REN, B_WEN, B_DIN and B_BM to 0. That leaves 52 timed
inputs on each macro.

Each wrapper registers its own write port beside its macro: the write
enable, and the address and data behind a clock gate that opens in every
cycle of that bank's turn, that is while the write pointer names the bank.
The write enable follows the commit, so the bank is written only when a
sample is committed to it, and the address and data that its registers took
in a cycle without a commit are never written. The gate's enable is a decode
of a second register of the write pointer in ``capture_ctrl``, which drives
only the write ports. With the gate opened by the commit itself, the enable
ran through the pointer comparison and the write address broadcast's fanout
buffers to gates up to 2.2 mm away, and the clock gating checks missed setup
by 0.612 ns at the slow corner (run 13); a proof shows that the copy of the
pointer always equals the pointer (``formal/bank_range.sby``). The first routed design had one write address and data
register for all twelve banks, which drove the write bus across the die and
round the center rows; with the delay cells that the macros' input hold
needs behind it, that bus was the worst setup path (run 9). The copies cost
440 flip-flops and 11 clock gates more, and each bank's hold delay cells now
sit between its own register and its macro. The read address stays one
register, whose paths to the macros had slack in run 9.

Buffer position p (0 to 3071) is word p div 12 of bank p mod 12, so
consecutive positions fall in consecutive banks and a record drained in order
visits each bank once in 12 cycles. The macro's clock-to-output is 5.25 ns at
the slow corner, which leaves too little of one period for the wire to the
east column and the multiplexer. The read register therefore captures two
cycles after the read edge, under a multicycle path of 2 from B_CLK. The
macro holds B_DOUT between reads, so its data stays valid for the whole
window as long as the same bank is not read in the next cycle.

``capture_ctrl`` never reads one bank in two consecutive cycles. Within a
record the banks come in turn, so only the first read of a record can meet
the bank read last, and the controller then waits one cycle. During a stall
on ``m_cap`` it stops reading rather than repeating a read. A bench assertion
in the capture controller and the formal property ``formal/bank_read.sby`` on
the read port hold this, across back-to-back records and stalls.

Capture and records
-------------------

The writer stores every accepted sample at the next buffer position. An event
qualifies when ``CONTROL.ENABLE`` is 1, a configuration image has been copied
since the main reset, and the samples from the record's first to the newest
one have been stored without a gap. A qualified event that finds the
controller idle is accepted, latches the record lengths and makes the
controller busy until the record's last beat is taken. One that finds it
busy is dropped and sets ``STATUS.TRIGGER_DROPPED``.

The drain starts once the record's last post-trigger sample is in the buffer,
and it then gives one beat in every cycle that ``m_cap_tready`` is high,
whatever the input rate was. The writer never overwrites an unread sample of
the accepted record. If a long stall brings it there, it holds, sets
``STATUS.WRITER_HELD`` and restarts its count of samples stored without a
gap, so no record is ever cut or corrupted.

``m_cap_tready`` drives the hold enable of the 35 ``m_cap`` output registers
directly, as AXI4-Stream requires, and a registered copy stops the reads. A
skid buffer of at least four beats ahead of the output registers takes the
beats still in flight from the two-cycle read, the read register and the
multiplexer stage.

Record length limits
~~~~~~~~~~~~~~~~~~~~

The buffer has 3,072 positions, and a record occupies pre + 1 + post of them.
To qualify, the samples from the record's first to sample n must all be in
the buffer, which is pre + L + 1 positions.

The drain starts a few cycles after the record's last post-trigger sample is
stored. When post is L or less that sample is already stored at
qualification, and the drain starts right after it. At that moment the stored
samples from the record's first to the newest take pre + max(post, L) + 1
positions. From the first read on, with ``m_cap_tready`` high, the reader frees one position for
each one the writer fills, so the distance between them stays as it was.
Reserving 31 positions, several times what the start-up takes, lets the
writer run at full input rate through the start-up cycles without reaching the
record's first unread sample, and keeps the reader and writer off one address
in every cycle. This gives two limits:

.. code-block:: text

   pre + max(post, L) + 1  <=  3072 - 31
   SUM_MAX = 3072 - 32     = 3040      limit on pre + post
   PRE_MAX = SUM_MAX - L   = 3024      limit on pre, L = 16

Qualification alone would allow pre up to 3071 - L (3,055). That bound leaves
no margin for the start-up when post is L or less, and it lies above SUM_MAX,
so the tighter PRE_MAX is the one that holds the writer off the record. The
limits apply to the lengths latched at acceptance, pre first and then post to
what remains, and the ring registers read back as written.

Clocks, resets and modes
------------------------

============  ==================  =========  =================================================
Clock         ``func``            ``shift``  Sinks
============  ==================  =========  =================================================
``clk``       7.142 ns (140 MHz)  40 ns      3,778 registers and the 24 SRAM clock pins
``ring_clk``  50 ns (20 MHz)      40 ns      682 registers
============  ==================  =========  =================================================

In ``func``, ``scan_en`` and ``scan_mode`` are 0 and the two clocks are
asynchronous. In ``shift`` both are 1, and the tester drives both clock ports
from its one 25 MHz scan clock, so the clocks are related. Setup uncertainty
is 0.21 ns and hold uncertainty 50 ps in both modes, with 5% OCV derates.

The sink counts are those of run 18's clock tree script, lockup latches
included.

Full scan has 8 chains, balanced to within one flip-flop. Every flip-flop is
replaced by a scan flip-flop before the power grid, and the chains are
stitched right after global placement. The main domain's flip-flops are cut
into eight horizontal bands, one for each chain, and each chain runs east
along the upper half of its band and back west along the lower half, so that
it ends near its scan output on the west edge, on the register nearest that
pin. Run 14 cut eight chains of 557, which hold all 4,456 flip-flops, and
each ends 55 to 688 um from its pin (the same in runs 17 and 18). Where
a chain passes from one clock tree to the other it goes through a lockup
latch (sg13g2_dllrq_1, RESET_B tied high). The 680 ``ring_clk`` flip-flops sit
inside chains 0 and 1, each of which has two lockup latches, so every chain
starts and ends on a ``clk`` register. No chain ends on the first stage of a
synchronizer. The scan ports stand in the RTL with ``scan_out`` tied low, and
each scan output is driven through a sg13g2_buf_2 at its pin, like every
other output port.

Clock trees
~~~~~~~~~~~

Port budgets count from the mean clock arrival at the registers, and sign-off
holds every register on a port path within 500 ps of that mean (3% of the
period with macros, or 500 ps) at every corner. A register-to-register stage
loses whatever skew its capture clock is early. The trees are therefore built
for a small spread of arrivals at every register and SRAM clock pin, gated or
not, with a few hundred picoseconds as the aim at the slow corner, and for a
short insertion delay, since the derates grow with it.

Run 12 built ``clk`` with a buffer every 100 um on the upper levels. Its
registers saw arrivals from 2.79 to 5.12 ns at the slow corner (mean
3.81 ns). Three faults of the tree's shape caused that spread:

- The 811 ungated registers, in the west strip and the east column, were one
  net, whose tree was rooted near the die's centre. Leaf clusters in the west
  strip hung on branches that ran out to the east column and back, 14 or 15
  buffers deep.
- The clock gates stood where placement left them, up to 630 um from their
  registers, and each gate's tree started from there.
- The configuration copy gate clocked bits in the west strip, band B and the
  east column from one leaf net.

The clock stage (``flow/cts.tcl``, settings in ``flow/settings/cts.tcl``
and the design's ``flow/designs/NAME.tcl``) prepares the sinks before the
tree builder runs:

1. Each clock gate gets a copy in every other region where it clocks a
   register, with the same clock, enable and test enable. The regions are
   the west strip, the east column, and the three SRAM columns of each band,
   about 700 um wide. A register left alone in a region would otherwise stay
   on its gate's main net, on a leaf up to 1.1 mm away. The base's tree has
   5 copies.
2. Every clock gate stands at the centre of its registers.
3. The ungated registers of each clock port are split by region, and each
   group is driven by a sg13g2_buf_16 at its centre.
4. Both clock pins of each SRAM are moved to a net of their own, driven by a
   sg13g2_buf_4 15 um off the macro's pin edge, on the side of the logic.

The tree builder then builds a top tree from the port to the clock gates, the
region buffers and the 12 SRAM clock buffers, and a tree below each of them.
Leaves take at most 8 registers within 60 um, for the Liberty's fanout limit
of 8, and the upper levels have a buffer (sg13g2_buf_4, _8 or _16) every
300 um. The builder balances the latency of every branch against the longest
with delay buffers, so the gated and ungated registers and the SRAM clock
buffers are balanced against each other, and a port register is at the mean
like any other. Each SRAM buffer is balanced as one sink, so the SRAM edge
comes with the registers that it talks to, and its net to the two pins is a
short one beside the macro. Left to the builder as sinks of the register
tree, the SRAM clock pins shared delay buffers with other sinks, up to
870 um from the macro, with edges up to 354 ps at the typical corner.

Where the builder still leaves a clock net with more than 8 loads, the stage
sorts the loads along the longer side of their spread and cuts them into
halves by count until each group has at most 8, and drives each group from
a sg13g2_buf_8 at its centre. With a buffer every 300 um the builder leaves
the root nets of nine compact gated trees over the limit (16 or 32 loads,
split into 2 or 4 groups). The stage stops if a net would need more than 8
groups.

The routed trees, from the project's clock tree script on run 29's database
and hand-off parasitics (arrivals without derates, registers only):

============  =======  =====  =============  ==============  ==============
Tree          Buffers  Gates  Buffer levels  Slow: skew,     Fast: skew,
                              to the sinks   mean (ns)       mean (ns)
============  =======  =====  =============  ==============  ==============
``clk``       1,266    33     9 to 18        0.693, 2.260    0.328, 1.016
``ring_clk``  194      2      10 to 13       0.267, 2.410    0.115, 1.010
============  =======  =====  =============  ==============  ==============

The buffer levels count every buffer between the port and a sink, the
builder's delay buffers included. At the slow corner the SRAM clock pins see
the edge 2.20 to 2.72 ns after the port, and the registers 1.98 to 2.67 ns.
Every clock pin meets the 150 ps that sign-off holds register clock pins to
and that this plan applies to every clock pin: at the typical corner the
slowest SRAM clock pin edge is 24.3 ps and the slowest register clock edge
74.6 ps. The ECO revisions keep the base's tree.

The mean insertion delay of the registers, 2.26 ns at the slow corner, is
32% of the period, and the 5% derate acts on the whole part of it that a
launch and a capture path do not share. With a buffer every 150 um the same
placement gave 18 to 26 buffer levels and 3.39 ns: the clock enters on the
west edge at mid-height, the builder roots the top tree at the centre of its
sinks, about 1,475 um east, and a branch back to the west strip passed five
sg13g2_buf_16 in a row before it divided.

The builder balances on its own estimate of the wires. On the global routes
of run 13 the main clock's registers spread from 2.77 to 3.52 ns at the slow
corner, where the placement estimate had given 3.04 to 3.47 ns. A second
balance on the global routes, a buffer at the root of every branch more than
0.1 ns ahead of the latest, was tried in run 13 and made the worst setup
slack worse (-0.786 against -0.630 ns), so the tree is left as the builder
and the sink preparation make it. The project's clock tree script measures
the routed trees, and its figures are in the README.

A leaf takes at most 8 registers, so ECO 2's new flip-flop joins a leaf of
its own clock with fewer than 8, and the ECO cells of ECO 1 are placed at the centre of the
cells they connect to, inside or beside the carrier loop region, whose
density of 0.45 leaves room for them.

In ``shift`` the paths between the two trees are timed for hold, and run 8
failed them by up to 1.40 ns. The clock tree stage therefore delays the
``ring_clk`` tree at its root until its mean insertion delay is within 0.1 ns
of the ``clk`` tree's at the slow corner, and repairs hold with the ``shift``
constraints as well. The match is made on placement estimates. Routed, the
``ring_clk`` mean is 0.150 ns later than the ``clk`` mean at the slow corner
and 0.006 ns earlier at the fast corner (run 29), and sign-off passes hold in
``shift`` with +0.086 ns.

Resets and crossings
~~~~~~~~~~~~~~~~~~~~

Each domain has its own reset through its own ``reset_sync``. A reset of one
domain alone is specified in the interface specification, section Clocks and
resets. In short, the main domain reloads the whole configuration image from
the ring side after ``rst_n``, and the ring side returns to its reset values,
which disable the trigger, after ``ring_rst_n`` while a record already
accepted runs to its last beat.

Configuration crosses from the ring registers to the main domain by a request
and acknowledge handshake. The ring side holds a transfer register stable
from request to acknowledge, and the main domain copies it on the
synchronized request. Status (``STATUS``, ``TRIGGER_COUNT``,
``TRIGGER_INDEX``) returns the same way. The transfer registers have no
reset, so a reset on one side never changes data that the other side is
copying. After a reset a side waits a quiet time before it looks at the other
side's handshake. The main domain waits 36 ``clk`` cycles, which is five
``ring_clk`` periods (5 x 50 / 7.142 = 35.0, rounded up), so that a status
request in flight has finished. The ring side waits 4 ``ring_clk`` cycles.

A transfer that was taken before a reset must not be used after it as
current. After ``rst_n`` the main side raises a load request, and a ready
flag with it, once the ring side reports that it has seen the reset. The
ring side takes no image while the ready flag is low, so writes made during
the reset wait, and it marks each image taken while it sees the load
request. The main side acknowledges every request without copying until one
arrives that is marked and first seen at least 7 ``clk`` cycles after its
own request rose. A transfer in flight at the release, or taken before the
ring side saw the reset, reaches the main side earlier, so its image is
dropped. The round trip of such a dropped transfer makes the load's worst
case 9 ``ring_clk`` periods after the release instead of 6. After ``ring_rst_n`` the ring side
acknowledges without copying a status request that was already up at its
release, so the first status it shows is taken after the release.
Every crossing has a ``set_max_delay`` of one destination period with
``-ignore_clock_latency``, and its hold check is cut.

Clock gates serve the sample-rate stages of each trigger path unit, the loop
state and correlator window (on the symbol strobe), the configuration copies,
the pass-through data registers (on ``pt_in_valid``) and the capture data
registers.

Register ring
-------------

The ring carries 8-bit words with a valid flag on ``ring_clk``, in frames of
six words (hop count, command, four data bytes). Every node passes each word
on two ``ring_clk`` cycles later, and the node reached at hop count zero
executes the frame, so the block needs no address strap. The frame rules,
the register map and the transfers are in the interface specification,
sections Register ring and Configuration transfer. The ring node and
registers sit in the west strip next to the ring pins.

Floorplan
---------

Area and outline
~~~~~~~~~~~~~~~~

The standard-cell area follows from the flip-flop count and the cell
estimate. A scan flip-flop (sg13g2_sdfrbpq_1) is 63.504 um2. The other cells
average about 11 um2, one and a half nand2 (7.26 um2), and even 100 clock
gates (sg13g2_slgcp_1, 30.84 um2) would add only 0.003 mm2.

===================================  ======  ==========  =========
Item                                 Count   Each        Area
===================================  ======  ==========  =========
Scan flip-flops                      3,400   63.504 um2  0.216 mm2
Other cells                          25,300  11 um2      0.278 mm2
Clock tree, repair and hold buffers  20%                 0.099 mm2
Standard cells                                           0.593 mm2
SRAMs                                12      96,267 um2  1.155 mm2
Placed area                                              1.748 mm2
===================================  ======  ==========  =========

At 45% utilization the core needs 1.748 / 0.45 = 3.89 mm2, which at 2:1 is
2,787 x 1,394 um. The first core was 2,800 x 1,400 um (3.92 mm2, 44.6%
planned) in a die of 2,840 x 1,420 um.

The placed design is larger than this estimate. On the first core, run 3
measured 0.627 mm2 of cells after scan insertion, and the same rule (a fifth
more for the clock tree, repair and hold buffers) gave 48.7%. Besides the
larger cell count, scan flip-flops and tie cells add 0.09 mm2 to the area of
synthesis. The core is sized again by the same rule:

.. code-block:: text

   (1.2 x 0.627 + 1.155) / 0.45 = 4.24 mm2 of core at 2:1
   core  2,911.7 x 1,455.3 um  (6,066 sites by 385 rows)
   die   2,952 x 1,476 um

The die leaves about 20 um on the west and east and 10 um on the north and
south for the pins.

=================================  =============  =============  ======
Figure                             2,800 x 1,400  2,912 x 1,455  Run
=================================  =============  =============  ======
Core (mm2)                         3.92           4.24
Utilization, plan's formula        48.7%          45.1%          3, 4
Utilization as placed              45.5%          42.1%          3, 4
Utilization at sign-off                           44.8%          8
=================================  =============  =============  ======

At RTL freeze (commit 1d0747b) the cells of synthesis and scan insertion
measure 0.655 mm2, mapped by unit (run 11). By the formula that gives
(1.2 x 0.655 + 1.155) / 4.237 = 45.8% on the present core, within a point of
the target, so the outline stands, and the limits take it from there. Coordinates below are in the core.

Regions
~~~~~~~

The SRAMs stand in four rows of three, each row 3 x 702.83 + 2 x 20 =
2,148.5 um long from x = 500 um (499.7 to 2,648.3 um on the site grid). That
leaves a west strip of 500 um and an east column of 2,911.7 - 2,648.3 =
263 um. The south and north rows stand on the core edges. The center rows
stand back to back around the middle, 8 um apart rounded up to whole cell
rows, which gives 10.5 um. The two logic bands share the remaining
1,455.3 - 4 x 136.97 - 10.5 = 897 um, 449 um in band A and 448 um in band B.
Every macro faces its pin edge to a band, and no pin edge faces another
macro. In R0 the pins are on the bottom edge and face south, and in MX they
face north. The table gives the places of run 4's floorplan, and the units
that the fences of run 13 put in each region.

================  ================  ================  ==================================================
Region            x (um)            y (um)            Contents
================  ================  ================  ==================================================
North row         500 to 2,648      1,318 to 1,455    Three SRAMs, R0, pins south
Band B            500 to 2,648      870 to 1,318      Timing loop, carrier loop and correlator regions,
                                                      write port strips of the six SRAMs facing it
Center upper row  500 to 2,648      733 to 870        Three SRAMs, MX, pins north
Center lower row  500 to 2,648      586 to 723        Three SRAMs, R0, pins south, back to back with
                                                      the upper row
Band A            500 to 2,648      137 to 586        Write port strips of the six SRAMs facing it,
                                                      room for ECOs
South row         500 to 2,648      0 to 137          Three SRAMs, MX, pins north
West strip        0 to 500          0 to 1,455        Input register and slice, RRC filter, ring node
                                                      and registers, ``config_cdc``, raw bus corridor
East column       2,648 to 2,912    0 to 1,455        ``capture_ctrl``, skid buffer, last read
                                                      multiplexer stage, ``m_cap`` and ``trig``
                                                      registers
================  ================  ================  ==================================================

The 20 um gaps between macros and the gap between the center rows are
blocked for placement, with a 10 um keep-out around every SRAM. The west
strip and the east column join the two bands at their ends, so no net has to
cross a macro row as long as each unit stays in its region.

Metal1 to Metal4 are blocked over the SRAMs, and Metal5 runs horizontally, so
a net from one side of a macro row to the other must run through a gap
between macros or round a row end. Unfenced, the placer of run 4 put the
trigger path into the two bands, left most of the west strip empty, and
placed stages of the filter, the loops and the correlator on both sides of
the center rows. Their detours were the worst paths on the global routes
(run 7) and most of the setup, slew and capacitance failures of the first
two sign-off runs (runs 8 and 9).

Global placement therefore fences each unit to a region of its own
(``flow/fences.tcl``, with the lists in ``flow/settings/place.tcl``). All
fences are exclusive, hold during global placement only, and leave repair and
legalization free to place new cells. Synthesis maps each unit on its own and
flattens the netlist at the end, so that every cell keeps its instance path
for the fences.

Run 12 fenced the interpolator, both loops, the correlator and six write
ports to the whole of band B. With the placer's padding that band was 50%
full, each unit spread along its 2.1 mm, and the interpolator's
``mu_delayed`` to ``y_i`` paths were at -0.8 ns after routing. The units of
band B therefore get compact regions, laid out from the west end of the band
in the order of the data flow, so that each loop's stages sit together and
the filter in the west strip feeds the interpolator across the strip's edge:

1. The timing loop region holds the interpolator and the timing loop, whose
   ``mu`` returns to the interpolator.
2. The carrier loop region holds the rotator, phase detector, loop filter and
   NCO.
3. The correlator region holds the window, the grouped sums and the compare,
   whose event goes on to the east column.

Each region spans the height of band B less the write port strips, and its
width is its cells' area at synthesis and scan insertion divided by a density
of 0.45 and by that height. At the global placer's target density of 0.60,
0.45 leaves room for its padding of one site on each side of a cell. The
configuration register bits stand with their consumers: loop gains in their
loop's region, sync word, mask and threshold in the correlator's, lengths and
enable in the east column, the rest in the west strip with ``config_cdc``.

=================  ==========  ==========  ================  ==========
Region             Cells       Cell area   x (um)            Width (um)
=================  ==========  ==========  ================  ==========
Timing loop        9,945       0.111 mm2   500 to 1,137      638
Carrier loop       5,431       0.059 mm2   1,137 to 1,475    338
Correlator         7,530       0.112 mm2   1,475 to 2,117    642
=================  ==========  ==========  ================  ==========

The regions run from y = 900 to 1,288 um (388 um), between the write port
strips of the center upper row (880 to 900 um) and of the north row (1,288 to
1,308 um), and together take 1,617 um of the band's 2,149 um. The east end of band B and all of band A outside the
write port strips stay free for repair buffers and the ECO cells. Band A
stays free of units because a unit there reaches the others only through the
macro gaps or round a row end: moving the correlator to band A left the
loops' stages 1.4 mm apart and was worse at placement (run 11).

Each write port (enable, address and data registers, the clock gate and the
macro's tie cells, 336 cells) takes a strip 20 um deep along its own macro's
pin edge, beyond the 10 um keep-out, so that the hold cells and registers of
a bank sit between its macro and the broadcast. A strip is 34% full at
placement.

The write broadcast is the write data (32 bits, the slice's
``sample_data`` register) and the write address (8 bits, from
``capture_ctrl``), both in the west strip, to the registers of all twelve
write ports, 480 loads up to 2.8 mm away, and it has a whole cycle, since every
bank registers its own port. Repair at placement builds its fanout tree from
sg13g2_buf_2 and stronger buffers and puts a repeater on any wire longer than
1,500 um (``flow/settings/place.tcl``). The weakest buffer is left out
because, as a fanout buffer of the broadcast, it drove 0.2 to 0.5 pF with
3 ns edges in run 12. A register stage per SRAM row was kept in reserve and
was not needed: from run 14 on no write port path is among the 20 worst
setup paths on the global routes or at sign-off.

The raw bus runs in a corridor at x = 190 to 436 um of the west strip, where
no macro stands. The first stage's registers sit at the south edge and the
second stage's at the north edge, about 1,455 um apart, and the 129 wires
cross the west-to-east datapath on Metal2 and Metal4. They need
129 x 0.48 = 62 um of Metal4 tracks, a quarter of the corridor, so the
corridor also holds west-strip logic.

Pins
~~~~

The north and south pins are on Metal2 and the east and west pins on Metal3.
The floorplan puts the tracks of Metal1 to Metal5 on the cells' grid, 0.48 um
across and 0.42 um up. On the south edge, 129 pins in the 250 um span allow a
pitch of up to 250 / 128 = 1.95 um. The largest multiple of the 0.48 um
vertical track pitch below that is 1.92 um, so the bus takes
128 x 1.92 = 246 um from x = 190 um, and each ``pt_out`` bit sits at the x of
its ``pt_in`` bit. The west and east edges have room to spare and use a pitch
of 5.04 um (twelve Metal3 tracks).

======  ===========================================  ====  =======  ===================================
Edge    Ports (pins)                                 Pins  Pitch    Placement
======  ===========================================  ====  =======  ===================================
West    ``s_iq`` (33), ``clk``, ``rst_n``,           73    5.04 um  ``s_iq``, ``clk`` and ``rst_n`` at
        ``ring_clk``, ``ring_rst_n``, ``ring_in``                   mid-height, ring above, scan below
        (9), ``ring_out`` (9), scan (18)
East    ``m_cap`` (36), ``trig`` (33)                69    5.04 um  Mid-height
South   ``pt_in`` (129)                              129   1.92 um  x = 190 to 436 um
North   ``pt_out`` (129)                             129   1.92 um  Same span
======  ===========================================  ====  =======  ===================================

Power grid
~~~~~~~~~~

Signals route on Metal1 to Metal5. The block grid has Metal1 followpins on
every row, joined by via stacks straight to vertical TopMetal1 straps
(2.2 um wide at a pitch of 75.6 um for each net, VDD and VSS 37.8 um apart).
Over the SRAMs, horizontal Metal5 straps (3 um wide, a VDD and VSS pair every
30 um) cross the macros' Metal4 supply pins and connect to them, VDD! and
VDDARRAY! to VDD and VSS! to VSS, and the TopMetal1 straps cross them. Run 5
found a via of this grid on every Metal4 supply stripe of every SRAM. The
block's supply pins are its TopMetal1 straps, and TopMetal2 is left to the
chip.

Metal5 straps stand only over the SRAM rows. The first grid ran them across
the whole core, and pdngen could not join the Metal1 rails under them to
TopMetal1 (PDN-0179, run 2). Outside the SRAM rows Metal5 is left to the
long east-west signals.

Static IR drop is at most 3% per rail (36 mV at the typical 1.20 V). In a
hierarchy the drops of the levels add, so the limit has to be shared out. The
3% is taken as this block's own share, from its TopMetal1 pins to the cell
rails and SRAM pins, with every TopMetal1 pin fed as a source at the power of
the workload run. The chip's TopMetal2 grid, bumps and package lie above the
pins and add their own drop, which the chip's budget must hold on top of
these 3%. The first whole sign-off measured 0.27% (3.3 mV) at 70.3 mW
(run 8).

Antennas
~~~~~~~~

The kit's antenna rule holds a gate's cumulative ratio of metal to gate area
to 200. The flow checks and repairs with OpenROAD, whose checker divides
only the routed metal on a gate's net by the pin's ``ANTENNAGATEAREA``. The
kit's deck counts the metal inside the cell or macro that joins the gate as
well, and the project's strict copy of the deck (``make strict-antenna``)
also counts a layer's metal as unprotected until a diffusion joins the net
on that layer or below. An SRAM pin's own wiring is a large share of the
ratio: the macro's Metal2 from an address pin to its input gate gives up to
85 by the SRAM's LEF (``ANTENNAPARTIALMETALAREA`` and ``ANTENNAMAXAREACAR``).
A standard cell's own Metal1 on an input pin gives at most 6.83 (the LEF's
pin shapes).

The floorplan stage therefore reads run-time copies of the cell and SRAM
LEFs, written by ``flow/antenna_lef.py``, in which each input pin's gate
area g becomes g x (1 - 0.02 - r / 200), r being the ratio of the pin's own
metal. OpenROAD's ratio of the routed metal passes 200 where the deck's
count of routed and own metal passes 196, so every antenna check and repair
of the flow and of the ECO stages works to the deck's count with a margin of
2% of the limit. The global route stage repairs at a margin of a further 20%
on the global routes; after detailed routing the route, repair and ECO
stages repair what ``check_antennas`` finds, since ``repair_antennas``'s
margin does not widen what it finds on detailed routes. The copies change
only the gate areas, which no stage before global routing reads (run 29's
global routes passed the timing gate with run 28's figures to the
picosecond), and the GDS is streamed with the kit's LEFs.

The folded area holds an SRAM pin's own metal only while the SRAM's gate is
alone on the partial net. Where a buffer's gates join the net on a higher
layer before any diffusion, the checker divides by their area too, while
the deck still adds the SRAM's own ratio: bank 6's ``B_ADDR[0]`` read 173.51
in the checker and 202.81 in the deck on run 29's first layout (44.9 of it
the macro's own metal). The SRAM input stage therefore reads the checker's
ratios of every SRAM input pin (``check_antennas -verbose``), adds the pin's
own ratio to its cumulative ratio on the last metal layer before a
diffusion joins, which bounds the deck's count from above since the
checker's gate areas are the smaller, and puts a diode beside each pin
where the sum reaches 196, off the macro's pin edge, then routes the
changed nets again (``flow/sram_antenna.py``, ``flow/pin_repair.tcl``).
On run 29's base the step put diodes beside bank 4's ``B_ADDR[2]`` and
bank 6's ``B_ADDR[0]``, and the base has 361 diodes in all. The ECO stages
do not run this step; the strict deck judges every revision in ``make
signoff`` and found no marker on the base or either ECO revision (run 29).
The
derivative reads the kit's LEFs and has no such step (section Ties and
antennas).

Timing budgets
--------------

A register-to-register stage at the slow corner has 7.142 - 0.21 = 6.93 ns,
less the 5% derates on its own cells and wires. Port budgets count from the
mean clock arrival at the port registers.

=========================================================  ==================================
Path                                                       Budget at the slow corner
=========================================================  ==================================
``s_iq`` pins to first register                            7.142 - 2.9 - 0.21 = 4.03 ns
Register to ``m_cap`` pins, ``m_cap_tready`` to enables    7.142 - 3.6 - 0.21 = 3.33 ns
Register to ``trig`` pins                                  7.142 - 3.9 - 0.21 = 3.03 ns
``pt_in`` pins to stage 1, stage 2 to ``pt_out`` pins      7.142 - 3.2 - 0.21 = 3.73 ns
Raw bus stage 1 to stage 2, about 1,455 um                 One period, 6.93 ns
SRAM B_CLK to read register, multicycle 2                  2 x 7.142 - 0.21 - 5.51 = 8.56 ns
Ring ports                                                 50 - 25 - 0.21 = 24.8 ns
Crossings                                                  One destination period
=========================================================  ==================================

The SRAM row takes the 5.25 ns clock-to-output derated by 5% (5.51 ns). The
``m_cap_tready`` row covers the hold enables of the 35 output registers and
the registered copy.

The first placed design, with scan flip-flops, clock gates, OCV and
uncertainty, must reach a WNS no worse than -0.36 ns (5% of the period)
before the flow goes on to the clock tree. Run 4 reached -0.045 ns (TNS
-0.170 ns, 7 failing endpoints) with no change to the RTL, because the detail
stage repairs setup before legalization. Without that repair the carrier
loop's rotator paths failed by up to 0.501 ns on the first core (run 3).

Timing on the routed design is measured at sign-off. Run 14 met setup at
the slow corner with +0.330 ns in ``func``, hold at every corner and mode
with at least +0.063 ns, and the port skew limit with 0.143 ns. The first
whole sign-off (run 8) had failed setup by 1.888 ns, mostly on the nets
across the centre SRAM rows described under Regions, and run 12 by 1.944 ns,
on the write port broadcast and the skew of the gated write clocks.

ECO 1 lands in the carrier loop stage that forms ``proportional_term`` and
``integral_term`` from the products (the trigger path specification, section
Truncation in the loop filter). Rounding to nearest adds an increment of 12
to 16 bits to each term (14 in this design), about 1.1 ns at the slow corner
with a fast structure and over 2 ns as a ripple. The loop can take no extra
stage and the clock tree will be frozen, so in the base revision that stage
keeps at least 2.5 ns of setup slack at the slow corner, and band B keeps
room for about 150 cells beside it. The ECO 1 patch is synthesized against
the base before the netlist freezes to confirm its size.

=================================================  ==========  =================
Stage slack at the slow corner                     Slack (ns)  Run
=================================================  ==========  =================
Base, synthesis                                    5.0         ECO 1 sizing
ECO 1, synthesis                                   2.9         ECO 1 sizing
Base at placement, into ``proportional_term``      3.59        4
Base at placement, into ``integral_term``          4.18        4
Base routed, into ``proportional_term``            2.701       14
ECO 1 routed, into the term registers              0.573       15
Base routed, release 1.4                           4.231       29
ECO 1 routed, release 1.4                          1.139       29
=================================================  ==========  =================

The rounding takes 2.1 ns of the stage at synthesis. The base keeps the
reserve at synthesis, at placement and routed. The routed figures are timed
by ``eco/stage_slack.tcl`` on each database with the flow's nominal
extraction at the slow corner with OCV, and sign-off's worst setup slack of
the whole design, on maximum RC, is +0.330 ns in the base and in ECO 1.

The SRAM's Liberty asks for up to 0.99 ns of hold on its inputs at the slow
corner and 0.45 ns at the fast corner, on 52 inputs of each macro, against
register clock-to-output times of about 0.3 and 0.2 ns. Either the macros are
clocked ahead of their launching registers or delay cells are placed on those
inputs. Run 6 built both on the same placed design. A tree of their own put
the SRAM clocks 0.8 ns ahead at the slow corner but only 0.07 ns at the fast
corner, because its two long wires do not speed up with the cells. The fast
corner still needed delay cells, and the early clock saved only 256 cells.
The SRAM clock pins therefore stay in the balanced tree, and hold repair puts
delay cells on their inputs at both corners.

=============================================  ===============  ===============
Run 6, placement parasitics                    Early clock      Delay cells
=============================================  ===============  ===============
Input hold before repair, slow / fast (ns)     +0.320 / -0.246  -0.901 / -0.617
Cells added by hold repair                     756              1,013
Setup slack after the stage, slow (ns)         +0.067           +0.066
Hold slack after the stage, slow / fast (ns)   +0.119 / +0.024  +0.056 / +0.037
=============================================  ===============  ===============

Late changes
------------

After the base signs off, its netlist is frozen and two changes are applied
in order to its routed database. The base ships to the customer who
qualified it, and the ECO revision, with both changes, goes to the next
stepping.

ECO 1 makes the carrier loop filter's proportional and integral terms round
to nearest instead of truncating, which removes a small static phase offset.
The ECO 1 sizing run puts it at 73 cells in the fan-in cone of the 28 term
registers. A copy of the whole cone would place 267 cells, over the 150 that
an ECO may add or move, so the ECO 1 script keeps the base shifter and
inserts only the round-bit selection and the increment behind it. The base
provides the slack reserve and the placement room described above.

ECO 2 adds a sticky overrun flag at ``STATUS`` bit 2, set when a trigger
qualifies while a post-trigger record is still being written and cleared by
writing 1 to it. In the base such a trigger is dropped and bit 2 reads 0. The
base provides the reserved bit, the synchronized clear, the status transfer,
and the qualified-trigger and record-busy signals in ``capture_ctrl``. The
ECO 1 sizing run counts three new flip-flops for ECO 2 (``overrun_flag`` and
bit 66 of the two status transfer registers) and about nine cells in all.

Each ECO is a script on the routed database of the revision before it. SRAM
placement, the clock tree and the ports stay frozen, and each ECO adds or
moves at most 150 cells. New flip-flops join existing clock leaves and scan
chains, each on a chain shorter than the longest so that the chains stay
balanced. The RTL and test changes are patches in ``eco/``, which make applies
to a copy, and each ECO has its own sign-off configuration with the base's
limits and a table of what is frozen.

Derivative with six 512x32 SRAMs
--------------------------------

``elblag_trig_b6`` is the family's next block. It is the same trigger with
the ECO revision's function built in (rounded loop filter terms and the
sticky ``STATUS.OVERRUN``), and it holds the 3,072-sample buffer in six
RM_IHPSG13_2P_512x32_c2_bm_bist macros (685.49 x 219.77 um, 0.904 mm2
together) in place of the twelve 256x32 (1.155 mm2). It is a hardened block
of its own, with its own floorplan, tree and sign-off configuration, at
every target of the base.

Its RTL top, synthesized netlist and sign-off netlist keep the module name
``elblag_trig``, because the released bench instantiates that name and
sign-off runs it on both netlists. Only the hand-off views name the macro
``elblag_trig_b6``: the GDS top cell, the LEF macro, the Liberty cell and
the delivered netlist.

Sources
~~~~~~~

Make builds the derivative's RTL in ``build/b6/src`` from the base's sources
with ``eco/eco1.patch``, ``eco/eco2.patch`` and ``b6/b6.patch`` applied in
order. Only the derivative reads ``b6/``. The bench is the ECO revision's,
unchanged, and the derivative's own checks are in ``tb/b6_checks.sv`` and
``tb/b6_overrun_tb.sv`` (``make b6-tests``).

The flow, its settings and the constraints are shared. What differs between
the two designs stands in a settings file for each, ``flow/designs/NAME.tcl``,
which ``FLOW_CONFIG`` names and every stage reads: the SRAM master and
count, outline, SRAM rows, the band between them, pin places, fences and
regions, ties, clock buffer distance and gate copies, the SRAM clock plan
and the antenna margin. The SRAM read exception in ``constraints/func.sdc``
matches every two-port SRAM of the kit by name, so it holds for either
macro. The derivative runs in ``build/b6/flow`` (``make b6-place``,
``make b6-finish`` and the other ``b6-`` targets).

Memories and the read
~~~~~~~~~~~~~~~~~~~~~

Position p lives in bank p mod 6 at word p div 6, nine address bits. The
write and read pointers count banks 0 to 5 and then step the word. The
capture controller splits the record's start offset (pre + L) into word
and bank with an exact divide by 6 for every value below 4,096:
q = ((span div 2) x 683) div 2,048, and the bank is formed from the low bits
of span - 6q. The wrapper ties the macro's inputs as the base's does
(A_DLY and B_DLY high, the bit masks and BIST inputs constant), and each
macro has its write port registers beside it, as in the base.

The read keeps its two cycles. A read issued in cycle c is registered at the
macros in c + 1, the macro reads at the edge that ends c + 1, and the read
register takes B_DOUT two edges later. The read data are registered by row,
banks 0 to 2 and banks 3 to 5, each behind its own clock gate, and a 2:1
stage then feeds the skid buffer, so banks 0 to 2 must stand in one macro
row and 3 to 5 in the other. At the slow corner the 512x32's clock-to-output
is 6.56 ns, 6.89 ns with the 5% derate, which leaves 2 x 7.142 - 0.21 - 6.89
= 7.19 ns for the wires and the multiplexer inside the multicycle path.

No bank is read in two consecutive cycles. Inside a record the reads step
through the six banks, and a stall stops the reads. A record's first read
waits one cycle when its bank is the bank read in the cycle before. That
wait is a guard. A record is accepted only after the previous record's last
beat is taken and its first read follows a fill cycle, so the cycle before
a record's first read never holds a read, and the wait does not occur in any
bench run (the derivative's checks count no start wait, on twelve banks or
six). ``make b6-formal`` proves the rule and the bank range on the
derivative's copy, and each proof fails on its mutant.

Floorplan
~~~~~~~~~

The standard cells of synthesis and scan insertion measure 0.616 mm2
(0.549 mm2 at synthesis, 42,698 cells). By the base's rule:

.. code-block:: text

   (1.2 x 0.616 + 0.904) / 0.45 = 3.65 mm2 of core at 2:1
   core  2,706.24 x 1,353.24 um  (5,638 sites by 358 rows)
   die   2,746 x 1,373 um, 3.770 mm2, 13% less than the base's 4.357 mm2

The die keeps the base's margins for the pins. The two macro rows stand on
the south and north core edges, each 3 x 685.49 + 2 x 20 = 2,096.5 um long
from x = 450 um of the core, so that the raw bus corridor west of them
keeps the base's pin span (x = 209 to 455 um of the die). Every pin edge
faces the one band between the rows, 853.7 um tall once the write port
strips are taken off. The west strip is 450 um wide and the east column
150 um. The fences of run 21 put these units in each region (coordinates in
the die):

================  ================  ================  ==========================================
Region            x (um)            y (um)            Contents
================  ================  ================  ==========================================
North row         469 to 2,566      1,145 to 1,365    Banks 3 to 5, R0, pins south
Band              469 to 2,566      241 to 1,135      Write port strips of the six banks along
                                                      both pin edges, then from west to east the
                                                      input and filter, timing loop, carrier
                                                      loop, correlator and capture controller
South row         469 to 2,566      11 to 231         Banks 0 to 2, MX, pins north
West strip        20 to 460         11 to 1,365       Ring node and registers, configuration
                                                      crossing, raw bus, reset synchronizers
East column       2,576 to 2,726    11 to 1,365       Read data registers and multiplexer,
                                                      ``m_cap`` and ``trig`` output registers
================  ================  ================  ==========================================

The configuration bits are fenced with their consumers, as in the base: the
filter coefficients and the shift with the input region, the loop gains
with the loops, the sync word, mask and threshold with the correlator, and
the lengths and enable with the capture controller.

The band's regions were judged at placement in run 21 against one
alternative. The first idea sized each region from its cells at the base's
density of 0.45. That left the east 780 um of the band empty, and the
capture controller 790 um from the read multiplexer in the east column. The
alternative sizes the regions at 0.29, the density at which they fill the
band:

=====================================  ==============  ==============
Run 21, placed and on a trial route    Regions at      Regions at
                                       0.45            0.29
=====================================  ==============  ==============
Worst setup slack, placed (ns)         +0.029          +0.016
Capture controller paths in the 20     2               none
worst
Wire length, placed (HPWL, m)          2.56            2.67
Wire length, trial global route (m)    3.52            3.67
Overflow, trial global route           0               0
Global route usage, Metal2 / Metal3    35.4% / 29.7%   38.7% / 30.2%
=====================================  ==============  ==============

Both route and meet timing. The first idea packs the loops, the correlator
and the filter into the west 60% of the band, where the trial route's
congestion map is red over most of it, and leaves the capture controller
790 um from the read multiplexer and the ``m_cap`` registers. The regions at
0.29 spread the congestion over the whole band and put the capture
controller beside the east column, for 4% more wire. The flow keeps them.

Pins
~~~~

The decimator abuts the west edge and the neighbours of the base are
reused, so the pins keep the base's places and not only its order. The
main group is centred on the clock pin at y = 737.94 um of the west edge,
as in the base, with the ring ports above it and the scan ports below, and
the ``m_cap`` and ``trig`` group at the same height on the east edge. The
raw bus keeps x = 209.28 um upwards at a 1.92 um pitch on the south and the
north edge. The derivative's settings give these places directly
(``pin_middle_y`` and ``pin_bus_x``), and the views check compares the
derivative's pins with the base's.

Clock tree
~~~~~~~~~~

Every clock pin, the twelve SRAM clock pins included, is held to a 150 ps
edge at the typical corner, and the tree aims at a few hundred picoseconds
of skew and a short mean insertion delay. The derivative's tree is built as
the base's (section Clock trees), with the same settings: upper levels
buffered every 300 um, a copy of a clock gate in every region where it
clocks a register, and a sg13g2_buf_4 beside each SRAM's clock pins. The
derivative took these settings first. Run 22 traced its first tree, built
with 150 um, the release 1.1 base's gate copies and a buffer at each SRAM,
on placement estimates at the slow corner. The latest register was a
configuration bit that stood alone in a region and hung on its gate's leaf
1.1 mm away (2.99 ns, with a 400 ps edge), the earliest a write port
register of bank 2 (2.53 ns). The builder put each SRAM buffer at the end of
a chain of five to eight delay buffers, and some of its delay buffers drive
a top branch (one before ``clkbuf_1_1_0_clk``, which feeds half the tree),
so a delay meant for one sink also delays every register below that branch.
That is the way in which buffers at the SRAMs can widen the register
spread. With the three settings the tree of run 22 has 35 delay buffers
against the first tree's 50:

=====================================  ===========  ===========
Placement estimates, slow corner       Derivative,  Derivative,
                                       first tree   run 22
=====================================  ===========  ===========
``clk`` registers, mean (ns)           2.71         2.17
``clk`` registers, skew (ns)           0.455        0.388
SRAM clock pins, mean (ns)             2.82         2.21
Buffer levels to the sinks             15 to 21     8 to 14
Slowest clock pin edge, typical (ps)   401          105
=====================================  ===========  ===========

Routed, on the hand-off parasitics without derates (run 26), the ``clk``
registers spread over 0.476 ns at the slow corner with a mean of 1.992 ns,
against the base's 0.693 ns and 2.260 ns (run 29), and over 0.195 ns at fast
(mean 0.884 ns). The SRAM clock pins arrive at 1.88 to 2.14 ns at slow,
within the registers' spread, with edges of 23.6 ps at the typical corner,
and the slowest register clock edge is 62.1 ps. The ``ring_clk`` mean is
0.275 ns later than ``clk``'s at slow, since the two are matched on
placement estimates.

Ties and antennas
~~~~~~~~~~~~~~~~~

The base has a tie cell for each of its 4,467 constant pins. The derivative
shares them among standard cells: after global placement the place stage
groups the constant loads of each polarity within 30 um, at most 8 cell pins
to a group, and keeps one tie at the group's centre (``flow/ties.tcl``).
Each SRAM pin keeps a tie of its own. Four SRAM pins on one tie joined their
gates to 59 um2 of Metal2 before the route reached the tie's diffusion on
Metal3, a cumulative ratio of 223.57 in the strict antenna deck (run 24),
and eight on one tie had 0.44 ns edges at the fast corner, over the macro's
0.38 ns. Ties on ports are left alone, because the scan stitch takes over
the nets of the scan outputs' ties. The routed derivative has 1,846 ties for
2,720 constant pins (run 26).

The global route stage puts antenna diodes on the routes with a ratio
margin of 20%, as in the base, but the derivative's checks read the kit's
LEFs, not the copies with the pins' own metal folded into the gate areas
(section Antennas), so that its layout stays as released. Its GDS is clean
under the strict antenna deck (``make b6-strict-antenna``, runs 26 and 29).
