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
timed as one, and about 32,000 cells with twelve macros is well within what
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

============================  ===============================================  ==========  =====
Unit                          Function                                         Latency     Cells
============================  ===============================================  ==========  =====
``iq_slice``                  Input register, shift, saturation to 10 bits     2           300
``rrc_filter``                Symmetric RRC filter, ``TAPS`` of 11, 13 or 15,  4           7,500
                              signed 8-bit coefficients, both rails
``farrow_interp``             Piecewise-parabolic Farrow interpolator          3           2,500
``timing_loop``               Gardner detector, PI filter, NCO (mu, strobe)    loop 8      1,500
``carrier_loop``              Rotator, table NCO, phase detector, PI filter    2, loop 7   3,200
``sync_correlator``           32-symbol window, sync word and mask, grouped    7           8,000
                              sums, squared magnitude, crossing compare
``capture_ctrl``              Pointers, qualification, drain, skid buffer,     2 to 4      2,500
                              trigger pulse and index
``capture_buffer``            Twelve ``sram_2p_256x32``, write distribution,   2-cycle     600
                              read multiplexer                                 read
``ring_node``, ``ring_regs``  Ring node and register file on ``ring_clk``      2 per node  1,500
``config_cdc``                Configuration and status transfers               handshake   800
``raw_bus_pipe``              Two stages of the 128-bit raw bus and its valid  2           260
============================  ===============================================  ==========  =====

The loop bounds are 12 cycles for the timing loop and 9 for the carrier loop.
The estimates include each unit's own registers, about 3,400 flip-flops in
all, and add up to about 28,700 cells at 13 taps. The count is an estimate,
and ``TAPS`` is the parameter that moves it most. You synthesize the whole
design at 13 taps first and then set ``TAPS`` within 11 to 15 to the value
whose count comes nearest 32,000. Throughput does not depend on it. If the
count is still off at 11 or 15 taps, the planned size is corrected, and the
design is neither padded nor cut. The cell count by unit and the chosen
``TAPS`` are measured at synthesis, see runs.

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
``clk``       7.142 ns (140 MHz)  40 ns      About 2,900 flip-flops and the 24 SRAM clock pins
``ring_clk``  50 ns (20 MHz)      40 ns      About 500 flip-flops
============  ==================  =========  =================================================

In ``func``, ``scan_en`` and ``scan_mode`` are 0 and the two clocks are
asynchronous. In ``shift`` both are 1, and the tester drives both clock ports
from its one 25 MHz scan clock, so the clocks are related. Setup uncertainty
is 0.21 ns and hold uncertainty 50 ps in both modes, with 5% OCV derates.

Full scan has 8 chains, balanced to within one flip-flop and stitched by
placement. That is about 425 flip-flops a chain, measured at scan insertion,
see runs. Where a chain passes from one clock tree to the other
it goes through a lockup latch (sg13g2_dllrq_1, RESET_B tied high). No chain
ends on the first stage of a synchronizer. The scan ports stand in the RTL
with ``scan_out`` tied low and are listed as inserted.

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
2,787 x 1,394 um. The core is 2,800 x 1,400 um (3.92 mm2, 44.6% planned), and
the die is 2,840 x 1,420 um, with 20 um on the west and east and 10 um on the
north and south for the pins. The outline joins the limits at RTL freeze,
sized from the measured cell area. Utilization is measured at placement, see
runs. Coordinates below are in the core.

Regions
~~~~~~~

The SRAMs stand in four rows of three, each row 3 x 702.83 + 2 x 20 =
2,148.5 um long, from x = 500 to 2,648.5 um. That leaves a west strip of
500 um and an east column of 2,800 - 2,648.5 = 151.5 um. The core height holds
the four macro rows (4 x 136.97 = 548 um), an 8 um gap between the center rows
and two logic bands of 422 um. Every macro faces its pin edge to a band, and
no pin edge faces another macro. In R0 the
pins are on the bottom edge and face south, and in MX they face north.

================  ================  ================  ==================================================
Region            x (um)            y (um)            Contents
================  ================  ================  ==================================================
North row         500 to 2,648.5    1,263 to 1,400    Three SRAMs, R0, pins south
Band B            500 to 2,648.5    841 to 1,263      Interpolator and timing loop, carrier loop,
                                                      correlator (west to east), interface logic of
                                                      the six SRAMs facing it
Center upper row  500 to 2,648.5    704 to 841        Three SRAMs, MX, pins north
Center lower row  500 to 2,648.5    559 to 696        Three SRAMs, R0, pins south, back to back with
                                                      the upper row
Band A            500 to 2,648.5    137 to 559        Interface logic of the six SRAMs facing it,
                                                      capture write distribution, room for ECOs
South row         500 to 2,648.5    0 to 137          Three SRAMs, MX, pins north
West strip        0 to 500          0 to 1,400        Input register and slice, RRC filter, ring node
                                                      and registers, ``config_cdc``, raw bus corridor
East column       2,648.5 to 2,800  0 to 1,400        ``capture_ctrl``, skid buffer, last read
                                                      multiplexer stage, ``m_cap`` and ``trig``
                                                      registers
================  ================  ================  ==================================================

The two bands take 2 x 2,148.5 x 422 um (1.81 mm2), the west strip 0.70 mm2
and the east column 0.21 mm2. That is 2.73 mm2 for 0.59 mm2 of cells, about
22% on average, which leaves the wide adder trees of the filter and the
correlator room for their wires. The 20 um gaps between macros and the 8 um
gap between the center rows are blocked for placement. The west strip and the
east column join the two bands at their ends, so nothing has to cross a macro
row.

Metal1 to Metal4 are blocked over the SRAMs, and Metal5 runs horizontally, so
no signal crosses a macro row from south to north. The raw bus therefore runs
in a corridor at x = 190 to 440 um of the west strip. The first stage's
registers sit at the south edge and the second stage's at the north edge,
about 1,400 um apart, and the 129 wires cross the west-to-east datapath on
Metal2 and Metal4. They need 129 x 0.42 = 54 um of Metal4 tracks, a fifth of
the corridor, so the corridor also holds west-strip logic.

Pins
~~~~

The north and south pins are on Metal2 and the east and west pins on Metal3.
On the south edge, 129 pins in the 250 um span allow a pitch of up to
250 / 128 = 1.95 um. The largest multiple of the 0.42 um Metal2 track pitch
below that is 1.68 um, so the bus takes 215 um centered in the span, and each
``pt_out`` bit sits at the x of its ``pt_in`` bit. The west and east edges
have room to spare and use a pitch of 4.8 um (ten Metal3 tracks).

======  ===========================================  ====  =======  ===================================
Edge    Ports (pins)                                 Pins  Pitch    Placement
======  ===========================================  ====  =======  ===================================
West    ``s_iq`` (33), ``clk``, ``rst_n``,           73    4.8 um   ``s_iq``, ``clk`` and ``rst_n`` at
        ``ring_clk``, ``ring_rst_n``, ``ring_in``                   mid-height, ring above, scan below
        (9), ``ring_out`` (9), scan (18)
East    ``m_cap`` (36), ``trig`` (33)                69    4.8 um   Mid-height
South   ``pt_in`` (129)                              129   1.68 um  x = 190 to 440 um
North   ``pt_out`` (129)                             129   1.68 um  Same span
======  ===========================================  ====  =======  ===================================

Power grid
~~~~~~~~~~

Signals route on Metal1 to Metal5. The block grid has Metal1 followpins on
every row, TopMetal1 straps running vertically (2.2 um wide, 75.6 um pitch)
and Metal5 straps running horizontally over the macro rows. In the logic
regions the followpins connect to TopMetal1 by via stacks, which keeps Metal5
there for signals. Over each macro row four VDD and VSS pairs of Metal5
(2.2 um) cross the SRAMs' Metal4 supply pins and connect to them, VDD! and
VDDARRAY! to VDD and VSS! to VSS, and the TopMetal1 straps cross the Metal5
straps. The block's supply pins are its TopMetal1 straps, and TopMetal2 is
left to the chip.

Static IR drop is at most 3% per rail (36 mV at the typical 1.20 V). In a
hierarchy the drops of the levels add, so the limit has to be shared out. The
3% is taken as this block's own share, from its TopMetal1 pins to the cell
rails and SRAM pins, with every TopMetal1 pin fed as a source at the power of
the workload run. The chip's TopMetal2 grid, bumps and package lie above the
pins and add their own drop, which the chip's budget must hold on top of
these 3%. The drop is measured at sign-off, see runs.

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
Raw bus stage 1 to stage 2, about 1,400 um                 One period, 6.93 ns
SRAM B_CLK to read register, multicycle 2                  2 x 7.142 - 0.21 - 5.51 = 8.56 ns
Ring ports                                                 50 - 25 - 0.21 = 24.8 ns
Crossings                                                  One destination period
=========================================================  ==================================

The SRAM row takes the 5.25 ns clock-to-output derated by 5% (5.51 ns). The
``m_cap_tready`` row covers the hold enables of the 35 output registers and
the registered copy.

The first placed design, with scan flip-flops, clock gates, OCV and
uncertainty, must reach a WNS no worse than -0.36 ns (5% of the period)
before the flow goes on to the clock tree. Long paths found there are fixed
in the RTL. The placed WNS is measured at placement, see runs.

ECO 1 lands in the carrier loop stage that forms ``proportional_term`` and
``integral_term`` from the products (the trigger path specification, section
Truncation in the loop filter). Rounding to nearest adds an increment of 12
to 16 bits to each term (14 in this design), about 1.1 ns at the slow corner
with a fast structure and over 2 ns as a ripple. The loop can take no extra
stage and the clock tree will be frozen, so in the base revision that stage
keeps at least 2.5 ns of setup slack at the slow corner, and band B keeps
room for about 150 cells beside it. The ECO 1 patch is synthesized against
the base before the netlist freezes to confirm its size. The stage's slack is
measured at placement, see runs.

The SRAM inputs need up to 1.0 ns of hold at the slow corner and 0.4 ns at
the fast corner, on 52 inputs of each macro. Either the macros are clocked
ahead of their launching registers or delay cells are placed on those inputs.
The choice is made at the clock tree from measurements and kept in its run
record.

Late changes
------------

After the base signs off, its netlist is frozen and two changes are applied
in order to its routed database. The base ships to the customer who
qualified it, and the ECO revision, with both changes, goes to the next
stepping.

ECO 1 makes the carrier loop filter's proportional and integral terms round
to nearest instead of truncating, which removes a small static phase offset.
It is about 60 gates. The base provides the slack reserve and the placement
room described above.

ECO 2 adds a sticky overrun flag at ``STATUS`` bit 2, set when a trigger
qualifies while a post-trigger record is still being written and cleared by
writing 1 to it. In the base such a trigger is dropped and bit 2 reads 0. The
base provides the reserved bit, the synchronized clear, the status transfer,
and the qualified-trigger and record-busy signals in ``capture_ctrl``.

Each ECO is a script on the routed database of the revision before it. SRAM
placement, the clock tree and the ports stay frozen, and each ECO adds or
moves at most 150 cells. New flip-flops join existing clock leaves and scan
chains, each on a chain shorter than the longest so that the chains stay
balanced. The RTL and test changes are patches in ``eco/``, which make applies
to a copy, and each ECO has its own sign-off configuration with the base's
limits and a table of what is frozen.
