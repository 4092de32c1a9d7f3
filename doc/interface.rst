Elblag-TRIG interface specification
===================================

Elblag-TRIG watches one channel of decimated IQ for a programmed QPSK sync
word. When the squared correlation magnitude crosses a threshold, the block
sends a trigger pulse with the trigger sample's index to the chip's trigger
router, and it delivers a record of the raw samples around the trigger sample
on an AXI4-Stream output. It also carries the neighbouring digitizer's raw
sample bus through two pipeline stages. Configuration and status sit on a
daisy-chained register ring.

This document gives what you see at the ports and in the registers, in enough
detail to verify the block from it. The arithmetic of the trigger path is in
the Elblag-TRIG trigger path specification, and the floorplan, clocking and
budgets are in the Elblag-TRIG implementation plan.

Ports
-----

Every port has a register next to its pin, and no logic stands between that
register and the pin, except ``m_cap_tready`` (see `Capture stream`_).

.. list-table::
   :header-rows: 1
   :widths: 22 8 8 12 50

   * - Port
     - Dir
     - Edge
     - Clock
     - Function
   * - ``clk``
     - in
     - west
     -
     - Main clock, 140 MHz
   * - ``rst_n``
     - in
     - west
     - async
     - Main domain reset, active low
   * - ``s_iq_tvalid``
     - in
     - west
     - ``clk``
     - Input sample valid (AXI4-Stream without TREADY)
   * - ``s_iq_tdata[31:0]``
     - in
     - west
     - ``clk``
     - Q in bits 31:16, I in bits 15:0, two's complement
   * - ``m_cap_tvalid``
     - out
     - east
     - ``clk``
     - Record beat valid
   * - ``m_cap_tdata[31:0]``
     - out
     - east
     - ``clk``
     - Raw sample, as it arrived on ``s_iq_tdata``
   * - ``m_cap_tuser``
     - out
     - east
     - ``clk``
     - Marks the trigger sample's beat
   * - ``m_cap_tlast``
     - out
     - east
     - ``clk``
     - Marks the record's last beat
   * - ``m_cap_tready``
     - in
     - east
     - ``clk``
     - Sink ready
   * - ``trig_pulse``
     - out
     - east
     - ``clk``
     - One-cycle pulse for each accepted trigger
   * - ``trig_index[31:0]``
     - out
     - east
     - ``clk``
     - Sample index of the trigger sample, held until the next trigger
   * - ``pt_in_valid``
     - in
     - south
     - ``clk``
     - Raw bus valid
   * - ``pt_in_data[127:0]``
     - in
     - south
     - ``clk``
     - Raw bus data
   * - ``pt_out_valid``
     - out
     - north
     - ``clk``
     - Raw bus valid, two cycles later
   * - ``pt_out_data[127:0]``
     - out
     - north
     - ``clk``
     - Raw bus data, two cycles later
   * - ``ring_clk``
     - in
     - west
     -
     - Register ring clock, 20 MHz, asynchronous to ``clk``
   * - ``ring_rst_n``
     - in
     - west
     - async
     - Ring domain reset, active low
   * - ``ring_in_valid``
     - in
     - west
     - ``ring_clk``
     - Ring word valid
   * - ``ring_in_data[7:0]``
     - in
     - west
     - ``ring_clk``
     - Ring word
   * - ``ring_out_valid``
     - out
     - west
     - ``ring_clk``
     - Ring word valid, to the next node
   * - ``ring_out_data[7:0]``
     - out
     - west
     - ``ring_clk``
     - Ring word, to the next node
   * - ``scan_en``
     - in
     - west
     -
     - Scan shift enable; 0 in functional mode
   * - ``scan_mode``
     - in
     - west
     -
     - Scan mode, bypasses the reset synchronizers; 0 in functional mode
   * - ``scan_in[7:0]``
     - in
     - west
     -
     - Scan chain inputs
   * - ``scan_out[7:0]``
     - out
     - west
     -
     - Scan chain outputs; tied low in the RTL, driven by the chains after
       scan insertion

Clocks and resets
-----------------

``clk`` runs at 140 MHz and ``ring_clk`` at 20 MHz, asynchronous to each other.
While ``ring_rst_n`` is high, ``ring_clk`` must run continuously at 20 MHz.
In scan shift both are driven from the tester's 25 MHz clock. Each domain has
its own reset, which is asserted asynchronously and released through a
two-flop synchronizer in its own clock. With ``scan_mode`` at 1 the
synchronizers are bypassed.

Main reset
~~~~~~~~~~

While ``rst_n`` is low, and until its synchronizer releases the main domain:

- samples on ``s_iq`` are neither stored nor counted, and ``pt_in`` is not
  accepted,
- ``m_cap_tvalid``, ``m_cap_tuser``, ``m_cap_tlast``, ``trig_pulse`` and
  ``pt_out_valid`` are 0, ``m_cap_tdata`` and ``trig_index`` are 0, and
  ``m_cap_tready`` is ignored,
- a record in progress is abandoned,
- the ring registers keep their values, and the ring keeps working.

If ``rst_n`` rises before rising edge 1 of ``clk`` (with the usual recovery
time), the main domain leaves reset at rising edge 2. The first sample the
block accepts is one that is valid at rising edge 3, and it gets sample index 0.
The pass-through bus also accepts its first word at rising edge 3.

After the release the main domain requests a whole configuration image from
the ring side. Until that image has been copied, no trigger is accepted.
Until the first image is copied, the trigger path works with an all-zero
configuration. Only an image that the ring side takes after it has seen this
request counts as the load. A transfer that the reset cut may complete first,
but no trigger is accepted with its image. Ring writes made during the reset
are carried by the load.

The load lands at most 6 ``ring_clk`` periods after ``rst_n`` rises. When a
configuration transfer is in progress as ``rst_n`` falls, or starts less than
3 ``ring_clk`` periods after it, the load lands at most 9 periods after
``rst_n`` rises. After a reset shorter than 3 ``ring_clk`` periods it lands at
most 12 periods after ``rst_n`` falls. The trigger count and the sticky status
bits start at 0.

Ring reset
~~~~~~~~~~

While ``ring_rst_n`` is low the node accepts no ring word and drives
``ring_out_valid`` and ``ring_out_data`` low, and the ring registers return to their reset values,
in which ``CONTROL.ENABLE`` is 0. The main domain keeps its active
configuration, and a record that has been accepted is completed through its
last beat, whether it is still being filled or already being drained. After
the release, the ring side transfers its reset values to the main domain as
a whole image, which disables the trigger. While the main domain is out of
reset, that image is copied at most 9 ``ring_clk`` periods after
``ring_rst_n`` rises.

If ``ring_rst_n`` rises before rising edge 1 of ``ring_clk``, the node leaves
reset at rising edge 2 and samples ``ring_in`` from rising edge 3 on.
After its release the node ignores ring words, and forwards none, until it
has seen one cycle with ``ring_in_valid`` low. The first frame it takes is
the one that starts after that idle cycle.

Sample path and trigger
-----------------------

Every accepted sample (``s_iq_tvalid`` high at a rising edge of ``clk``
while the main domain is out of reset) gets the next sample index, counting
from 0 after each main reset. The index is 32 bits wide and wraps. Every
accepted sample advances the trigger path by exactly one step, and nothing
else does, so the trigger path's latency is a fixed number of samples, L.
L is given in the trigger path specification.

The trigger path raises a trigger event when the squared correlation
magnitude of the last 32 symbols reaches ``THRESHOLD`` on one symbol after it
was below it on the previous symbol. An event is reported together with an
accepted sample, sample n say. Its trigger sample is sample n - L.

An event qualifies when all of the following hold:

- ``CONTROL.ENABLE`` is 1 in the active configuration,
- the main domain has loaded a configuration image since its reset,
- the samples from n - L - pre to n have been stored without a gap, where
  pre is the effective pre-trigger length below. After a main reset, with no
  writer hold, this means n >= pre + L, so that the record's first sample is
  sample 0 at the earliest.

A qualified event is accepted if the capture controller is idle, and dropped
otherwise, setting ``STATUS.TRIGGER_DROPPED``. An accepted event makes the
controller busy, raises ``trig_pulse`` for one cycle, sets ``trig_index`` to
n - L, counts in ``TRIGGER_COUNT`` and ``TRIGGER_INDEX``, and starts a record.
``trig_pulse`` and the new ``trig_index`` appear together on the pins.

If sample n was accepted at rising edge t, ``trig_pulse`` is high from edge
t + 2 to edge t + 3. The event finds the controller idle if the previous
record's last beat was taken at edge t + 1 or earlier.

Record lengths
~~~~~~~~~~~~~~

The lengths are taken from ``PRE_LENGTH`` and ``POST_LENGTH`` of the active
configuration when the event is accepted, and they stay with the record until
its last beat, whatever is written on the ring meanwhile. The limits apply to
these copies and never to the registers, which always read back as written:

.. code-block:: text

   pre  = min(PRE_LENGTH, PRE_MAX)
   post = min(POST_LENGTH, SUM_MAX - pre)

with PRE_MAX = 3040 - L and SUM_MAX = 3040. The implementation plan derives
both from the 3,072-sample buffer. A record has pre + 1 + post beats.

Capture buffer
~~~~~~~~~~~~~~

The buffer holds 3,072 samples in twelve banks. Stored samples take
consecutive positions 0 to 3071 and wrap. Position p is word p div 12 of bank
p mod 12.

The writer stores every accepted sample, except when it would overwrite a
sample of the accepted record that has not yet been read out of the buffer.
In that case the sample is not stored, ``STATUS.WRITER_HELD`` is set, and the
count of samples stored without a gap restarts at 0. A beat counts as read out
once the buffer has read it, and the reads run at most 7 beats ahead of the
beats taken on ``m_cap``. Sample indices still advance. With ``m_cap_tready``
held high the writer never holds, at any legal record length.

Capture stream
~~~~~~~~~~~~~~

The record is drained once its last post-trigger sample has been stored.
For an event reported with the sample accepted at edge t, the first beat is on
the pins at most 9 ``clk`` cycles after the later of edge t + 1 and the edge
that accepts the record's last sample. Its beats are samples n - L - pre to
n - L + post in order. ``m_cap_tuser`` is 1 on the trigger sample's beat and
``m_cap_tlast`` on the last beat. The drain delivers one beat in every cycle
in which ``m_cap_tready`` is high, whatever the input rate was, from its first
beat to its last.

``m_cap`` follows AXI4-Stream. While ``m_cap_tvalid`` is 1 and
``m_cap_tready`` is 0, the beat on the pins holds. ``m_cap_tready`` drives
the hold enable of the output registers directly in the same cycle, which is
the one exception to the port-register rule. ``m_cap_tvalid`` may fall only
after a beat has been taken.

The controller is busy from the accepted event to the cycle in which the last
beat is taken (``m_cap_tvalid``, ``m_cap_tready`` and ``m_cap_tlast`` high
at a rising edge).

The buffer never reads one bank in two consecutive cycles. Within a record
the banks are read in turn, so only the first read of a record can meet the
bank read last, and the controller then waits one cycle. While the stream is
stalled the controller stops reading rather than repeating a read.

Pass-through bus
----------------

``pt_out_valid`` and ``pt_out_data`` repeat ``pt_in_valid`` and
``pt_in_data`` exactly two ``clk`` cycles later. While ``pt_out_valid`` is 0,
``pt_out_data`` holds the last valid word. The data registers have no reset,
so ``pt_out_data`` is undefined until the first valid word has passed.

Register ring
-------------

The ring carries 8-bit words with a valid flag on ``ring_clk``. Every node,
this one included, passes each word from ``ring_in`` to ``ring_out`` exactly
two ``ring_clk`` cycles later, so the same block works at any place on the
ring and needs no address strap. ``ring_out_data`` is 0 while
``ring_out_valid`` is 0.

Frame
~~~~~

A frame is six consecutive valid words. Frames are separated by at least one
idle cycle, and a frame starts with the first valid word after an idle cycle.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Word
     - Name
     - Content
   * - 0
     - Hop count
     - Nodes still to pass before the target
   * - 1
     - Command
     - Bit 7 done, bit 6 write (1) or read (0), bits 5:0 register address
   * - 2 to 5
     - Data
     - Register bits 31:24, 23:16, 15:8 and 7:0

A node handles each frame as follows.

- Hop count not 0: the frame passes with the hop count decreased by one.
  The node forwards the hop count before the command word has arrived, so
  this holds whether the done bit is set or not.
- Done bit set and hop count 0: the frame passes unchanged.
- Done bit clear and hop count 0: the node is the target. It forwards the
  frame with the done bit set. A read replaces the four data words with the
  register's value as it stood just after the rising edge that sampled the
  command word, including a write that takes place at that edge. A write
  takes place only for a complete frame, six valid words followed by an idle
  cycle. If the idle cycle is sampled at rising edge e of ``ring_clk``, the
  register takes the new value at edge e + 1. A shorter or longer frame
  writes nothing. A frame of fewer than six words is forwarded in the same
  way, and a read replaces the data words that it has.

Words after the sixth pass unchanged. A frame that a reset cuts reaches the
ring master short or not at all, and the master repeats it.

Register map
~~~~~~~~~~~~

Addresses not listed read 0 and ignore writes. Unused bits read 0.

.. list-table::
   :header-rows: 1
   :widths: 8 18 10 16 48

   * - Addr
     - Name
     - Access
     - Reset value
     - Fields
   * - 0x00
     - ``CONTROL``
     - RW
     - 0x00000000
     - Bit 0 ``ENABLE``: triggers are accepted while 1
   * - 0x01
     - ``STATUS``
     - RO, W1C
     - 0x00000000
     - Bit 0 ``WRITER_HELD`` (sticky), bit 1 ``TRIGGER_DROPPED`` (sticky),
       bit 2 reserved for ``OVERRUN`` (reads 0), bit 8 ``BUSY``, bit 9
       ``LOADED``
   * - 0x02
     - ``SHIFT``
     - RW
     - 0x00000000
     - Bits 3:0, arithmetic right shift ahead of the 10-bit slice
   * - 0x03
     - ``THRESHOLD``
     - RW
     - 0xFFFFFFFF
     - Squared correlation magnitude threshold, unsigned
   * - 0x04
     - ``SYNC_WORD_LO``
     - RW
     - 0x00000000
     - Sync word bits 31:0
   * - 0x05
     - ``SYNC_WORD_HI``
     - RW
     - 0x00000000
     - Sync word bits 63:32
   * - 0x06
     - ``SYNC_MASK``
     - RW
     - 0xFFFFFFFF
     - Bit k includes symbol k in the correlation
   * - 0x07
     - ``PRE_LENGTH``
     - RW
     - 0x00000000
     - Bits 11:0, pre-trigger samples as written
   * - 0x08
     - ``POST_LENGTH``
     - RW
     - 0x00000000
     - Bits 11:0, post-trigger samples as written
   * - 0x09
     - ``LOOP_GAINS``
     - RW
     - 0x0327114A
     - Bits 7:0 timing Kp, 15:8 timing Ki, 23:16 carrier Kp, 31:24 carrier Ki
   * - 0x0A
     - ``COEF_LO``
     - RW
     - 0xF0F6467F
     - Coefficients c0 (bits 7:0, centre tap) to c3 (bits 31:24), signed
   * - 0x0B
     - ``COEF_HI``
     - RW
     - 0x01FD0307
     - Coefficients c4 (bits 7:0) to c7 (bits 31:24), signed; taps beyond
       the filter's length are stored and not used
   * - 0x0C
     - ``TRIGGER_COUNT``
     - RO
     - 0x00000000
     - Triggers accepted since the main reset, wraps
   * - 0x0D
     - ``TRIGGER_INDEX``
     - RO
     - 0x00000000
     - ``trig_index`` of the last accepted trigger

Writing 1 to a sticky bit of ``STATUS`` clears it, and writing 0 leaves it.
A sticky bit that is set in the same cycle as its clear arrives stays set.
``BUSY`` shows that a record is in progress and ``LOADED`` that the main
domain has loaded a configuration image since its reset. The status registers
(``STATUS``, ``TRIGGER_COUNT``, ``TRIGGER_INDEX``) are copies that the main
domain sends to the ring side (see `Status transfer`_), so a read shows the
main domain's state of at most 11 ``ring_clk`` periods earlier. During a main
reset, and until the first status transfer after it, at most 9 ``ring_clk``
periods after ``rst_n`` rises, the status registers show the state from before
the reset. A cleared bit reads 0 at most 14 ``ring_clk`` periods after its
write when no configuration transfer is in progress, and at most 21 when one
is.

A read of a configuration register returns the value written on the ring,
even before it has reached the main domain.

Configuration transfer
~~~~~~~~~~~~~~~~~~~~~~

The main domain works from an active copy of the configuration registers.
The ring side sends it the whole image through a request and acknowledge
handshake. The ring side loads its transfer register from the ring registers,
holds it unchanged from request to acknowledge, and raises the request. The
main domain copies it when the synchronized request arrives and acknowledges.

A transfer starts when the ring side is idle and either a ring write to a
configuration register (or a write of 1 to a sticky bit) has taken place since
the last transfer started, the main domain requests a load after its reset, or
the ring side has just left its own reset. From at most 3 ``ring_clk`` periods
after ``rst_n`` falls until the ring side sees the main domain's load request,
no transfer starts, and the writes wait for the load. A write that arrives
during a transfer goes to the ring register at once and is carried by the next
transfer, so the main domain sees writes in their order, never a mixture of
two images. A write reaches the main domain at most 3 ``ring_clk`` periods
after its frame's write takes place when no transfer is in progress, and at
most 10 when one is.

A clear of a sticky bit travels with the next transfer and acts once.

Status transfer
~~~~~~~~~~~~~~~

The main domain repeatedly sends ``STATUS``, ``TRIGGER_COUNT`` and
``TRIGGER_INDEX`` to the ring side through the same kind of handshake, a new
transfer each time the previous one has completed.

Resets during a transfer
~~~~~~~~~~~~~~~~~~~~~~~~

Either reset can arrive in the middle of a transfer. Transfer registers have
no reset, so a reset on one side never changes data that the other side is
copying. After a reset, a side waits before it raises a new request, and it
then raises it only once the other side's handshake reads idle:

- after ``rst_n``, the main domain waits 36 ``clk`` cycles (five
  ``ring_clk`` periods) before it looks at the status acknowledge, so that
  the ring side has finished any request that was in flight,
- after ``rst_n``, the main domain requests the load only once the ring side
  has seen the reset, and it acknowledges without copying every
  configuration transfer that the ring side started before it saw the
  request,
- after ``ring_rst_n``, the ring side waits 4 ``ring_clk`` cycles before it
  looks at the configuration acknowledge, and it acknowledges without
  copying a status request that was already up at its release.

After ``rst_n`` the main domain copies no configuration transfer that the
reset cut, and it loads the next whole image. A transfer that ``ring_rst_n`` cuts is
either completed with the data it started with or not copied at all, and the
main domain then receives the reset values. A status transfer that either
reset cuts is completed or not copied, and after ``ring_rst_n`` the first
status copied is taken after the ring side's release.

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Case
     - Outcome
   * - Ring write while a configuration transfer is in progress
     - The register takes the value at once; the transfer in progress keeps
       its image; the next transfer carries the write.
   * - Qualified trigger event while the controller is busy
     - Dropped; ``STATUS.TRIGGER_DROPPED`` is set; no pulse, no count.
   * - Trigger event whose sample is accepted one edge before the last beat
       is taken (edge t, last beat at edge t + 1)
     - Accepted; ``trig_pulse`` follows at edge t + 2.
   * - Same bank due in two consecutive reads
     - The second read waits one cycle.
   * - Stream stalled
     - Reads stop; the beat on the pins and the beats in flight are held.
   * - Writer reaches the oldest unread sample of the record
     - The sample is not stored; ``STATUS.WRITER_HELD`` is set.
   * - ``PRE_LENGTH`` or ``POST_LENGTH`` written during a record
     - The record keeps its lengths; the next record uses the new ones.
   * - ``rst_n`` during a transfer
     - See `Resets during a transfer`_.
   * - ``ring_rst_n`` during a record
     - The record completes; the reset values then disable the trigger.
   * - Access in the first cycle after ``rst_n`` is released
     - A sample valid at rising edge 3 is accepted as sample 0.
   * - Ring word in the first cycle after ``ring_rst_n`` is released
     - Ignored, as is every word until an idle cycle has been seen.
   * - Sticky bit set and cleared in the same cycle
     - It stays set.
