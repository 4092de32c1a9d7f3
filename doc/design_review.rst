Elblag-TRIG design review
=========================

The plan of Elblag-TRIG was worked through concrete cases before any design
work began: area and pin counts against the floorplan, timing budgets across
boundaries and corners, the clock and power plans, and the design's own
hazards. Only faults that could be shown with a failing case were kept. Each
one below is fixed in the implementation plan or the interface specification,
and the last column names the bench run, proof or flow run that covers it.
Bench runs are named by their ``+test`` argument.

Findings on the plan
--------------------

====  ========================================  =========  ========================================  ==============================
ID    Failing case                              Severity   Fix                                       Covered by
====  ========================================  =========  ========================================  ==============================
DR1   A beat is on the pins and the sink drops  serious    ``m_cap_tready`` drives the hold enable   ``stalls`` run, port timing of
      ``m_cap_tready`` for one cycle. A drain              of the 35 output registers in the same    ``m_cap_tready`` at sign-off
      that sees only a registered copy learns              cycle, within 3.33 ns, as the one
      of the stall a cycle late and loads the              exception to the port-register rule. A
      next beat over the held one.                         skid buffer of four beats takes the
                                                           reads in flight.
DR2   With pre 2,000 and post 100, a second     serious    The controller is busy from acceptance    ``busy`` and ``stalls`` runs
      trigger 200 samples after the first is               to the last beat and drops triggers
      drained after the first record, when its             meanwhile. The writer never overwrites
      oldest samples have been overwritten. A              an unread sample of the accepted record,
      long stall does the same to the record               and holds instead and sets
      in progress.                                         ``WRITER_HELD``.
DR3   With input every other cycle, pre 100     serious    The drain starts once the last            ``gapped``, ``workload`` (one
      and post 1,000, a drain started at                   post-trigger sample is stored. The        beat per cycle) and ``busy``  
      qualification catches the writer after               lengths are limited at acceptance by      runs (lengths at the limits
      about 280 beats and then gives one beat              PRE_MAX and SUM_MAX, derived in the       and above)
      in two cycles. With pre near 3,072 the               implementation plan.
      first beats lie beyond the oldest stored
      sample.
DR4   One record's last read and the next       serious    No bank is read in two consecutive        ``formal/bank_read.sby`` on
      record's first read fall on one bank in              cycles. The first read of a record waits  the read port, the bench
      consecutive cycles. The second read                  one cycle where needed, and a stall       assertion in the capture
      changes B_DOUT before the first is                   stops the reads instead of repeating      controller, ``busy`` and
      captured two cycles after its read,                  one.                                      ``stalls`` runs
      while timing passes on the multicycle
      path.
DR5   After ``rst_n`` alone the main domain     serious    The main domain requests a whole image    ``main_reset`` and
      stayed at its defaults, because the ring             after its reset and loads only one that   ``ring_reset`` runs, each
      side sent an image only after a ring                 the ring side took after it saw the       reset edge between a request
      write. A ``ring_rst_n`` between request              request. Transfer registers have no       and its copy, and the reset
      and copy cleared the transfer register               reset, and after a reset a side raises a  transfer bench
      while the main domain copied it.                     request only once the other side's
                                                           handshake reads idle. The load time is
                                                           stated.
DR6   ``ring_rst_n`` released just before a     serious    Frames are separated by an idle cycle,    ``ring_reset`` and ``ring``
      frame makes the node miss the hop count              and a node executes only complete         runs
      and command, take data bytes as a header             six-word frames and waits for an idle
      and stay out of step over back-to-back               cycle after its reset. The command byte
      frames. Six bytes left no bit for the                carries the done bit, the write bit and
      done mark.                                           a 6-bit address.
DR7   With pre 2,500 and a match at sample      moderate   A trigger qualifies only when pre + L +   ``main_reset`` run, with a
      1,000 after ``rst_n``, the record would              1 samples have been stored without a gap  match at the first sample that
      start at index -1,516, so its first                  since the reset or the last writer hold.  can qualify and one sample
      beats come from slots written before the             The first sample accepted after the       earlier
      reset or never written.                              reset is stated.
DR8   Rounding to nearest adds a 12- to 16-bit  serious    The stage that forms the truncated terms  Placement run record (slack of
      increment to each loop filter term,                  keeps at least 2.5 ns of slow-corner      that stage), base sign-off
      about 1.1 ns with a fast structure and               setup slack in the base, with room for
      2.3 to 2.9 ns as a ripple. With 0.5 ns               about 150 cells beside it. The ECO 1
      of slack and a frozen clock tree, ECO 1              patch is synthesized against the base
      cannot close.                                        early.
DR9   The unit estimates already held their     moderate   The estimate is restated with registers   First synthesis run record
      registers, and 3,400 flip-flops were                 inside the units (28,700 cells at 13      (cells by unit, ``TAPS``)
      added again to reach 32,000. The area                taps) and the core sized from 0.60 mm2
      left out the clock tree and repair, so               of cells. ``TAPS`` is set from the first
      the first core came out about 2 points               synthesis, and the design is neither
      over 45%.                                            padded nor cut. Run 1 measured 40,092
                                                           cells at 13 taps, so ``TAPS`` is 11
                                                           and the planned size is corrected to
                                                           about 38,800 cells.
====  ========================================  =========  ========================================  ==============================

Severity is serious where the fault loses or corrupts data, hangs the block
or misses a target, and moderate where it is confined to a corner case or an
estimate.

Cases settled in the specification
----------------------------------

A second pass over the plan found five more cases. Each was settled in the
interface specification before the RTL was written.

===  ============================================  =========  ============================================  ============================
No.  Failing case                                  Severity   Fix                                           Covered by
===  ============================================  =========  ============================================  ============================
1    Clamping pre + post when a length register    serious    The registers keep the values as written.     Directed case in the
     is written makes a legal setting depend on               The limit applies at acceptance, to pre       ``config`` run
     the order of the writes. From pre 3,000 and              first and then to post within what remains.
     post 40, a change to pre 100 and post 2,900
     that writes ``POST_LENGTH`` first leaves
     post at 40.
2    A post length cut below the samples already   serious    The lengths are latched at acceptance and     Directed cases in the
     written after the trigger, while the record              stay with the record. A ring reset lets a     ``config`` and
     is being filled, leaves the record without               record that is still being filled complete    ``ring_reset`` runs
     an end, so the controller hangs. A ring                  through its last beat.
     reset, whose defaults reach the main domain,
     does the same.
3    After a main reset, an idle status            moderate   The main domain waits 36 ``clk`` cycles,      Directed case in the
     acknowledge does not prove that the old                  five ``ring_clk`` periods, before it looks    ``main_reset`` run
     status request has finished. A new request               at the acknowledge.
     can then overwrite the transfer register
     while the ring side copies it and tear a
     status value.
4    A plain threshold compare fires on every      serious    One single-cycle event when the magnitude     Directed case in the
     symbol while the magnitude stays above the               goes from below to at or above the threshold  ``config`` run, reference
     threshold, where one event per crossing is               between consecutive symbols, never repeated   model
     required.                                                by a pipeline hold.
5    An arm bit in ``CONTROL`` had no defined      moderate   The bit is removed. Every qualified trigger   Directed case in the
     effect on when a trigger starts a record.                that finds the controller idle while          ``busy`` run
                                                              ``ENABLE`` is 1 starts a record.
===  ============================================  =========  ============================================  ============================

For case 4 the trigger path harness also compares every event of the RTL
with the reference model.

Review of the regions and the clock tree
----------------------------------------

The band B regions and the clock tree plan of run 13 replaced those of run
12 and were reviewed against the specification, the plan and run 12's record
alone. The findings and what was done with each:

==  =======================================  ========  ========================================  =============================
ID  Failing case                             Severity  Fix                                       Covered by
==  =======================================  ========  ========================================  =============================
R1  The write data still runs 2.1 to 2.8 mm  serious   Not changed in the RTL. Without the       Run 13: no write port path
    from ``sample_data`` to the 12 write               tree's skew and the sg13g2_buf_1 fanout   among the worst setup paths
    ports in one cycle. Without run 12's               buffers, which repair no longer uses,     on the global routes; the
    1.67 ns of skew the path is still about            the broadcast is repaired with strong     sign-off figure is in the run
    -0.28 ns at sign-off. A register stage             buffers. A register stage per band        record
    per band would cure it.                            stays the fix if sign-off still fails
                                                       it.
R2  The tree builder's balance is assumed,   serious   Gates stand at their registers, gates     Run 13, clock and global
    and run 12 showed it leaving gated                 get a copy per region and ungated         route stages, and the clock
    branches 1.67 ns short.                            registers a buffer per region, so every   tree script on the routed
                                                       branch is compact. A second balance on    design
                                                       the global routes was tried and made
                                                       setup worse. The clock stage fails on a
                                                       clock net over the fanout limit.
R3  Buffers every 150 um put more leaf       moderate  The clock stage counts the loads of       Run 13, clock stage; clock
    clusters in reach of one buffer than at            every clock net and stops above 8; it     pin slew at sign-off
    100 um, over the fanout limit, and                 passed at 150 um and failed at 200 um.
    longer segments slow the clock edges.              Clock pin slew is held at sign-off.
R4  The regions as written (912 to 1,300)    moderate  The table gave die coordinates where the  Plan, Regions (core
    overlap the north write port strips.               plan uses core ones. The fences run from  coordinates)
                                                       900 to 1,288 um in the core, between the
                                                       strips.
R5  At a density of 0.45 the padded cells    moderate  Kept: global placement converged in the   Run 13, placement and detail
    fill the regions to the placer's target            regions and the detail stage met setup    stages
    of 0.60, with no margin.                           before the tree (+0.031 ns). A denser
                                                       unit would fail placement visibly.
R6  Leaves of 8 registers leave no room for  moderate  ECO 2's flip-flop joins a leaf with       ECO 2 record
    ECO 2's flip-flop within the fanout                fewer than 8 registers; many leaves
    limit.                                             have fewer.
R7  ECO 1's cells would go to band B's east  moderate  The plan now states that ECO 1 places     ECO 1 record (stage slack)
    end, 640 um from the carrier loop.                 its cells at the centre of the cells
                                                       they connect to, in or beside the
                                                       carrier loop region.
==  =======================================  ========  ========================================  =============================

The review also found that the plan left some figures out of date or
unstated: the sink counts and chain lengths of runs 4 and 5, the corner at
which ``ring_clk`` is matched to ``clk`` (slow only, so the means can differ
by about 0.35 ns at the fast corner), and the gating of the first
pass-through stage on ``pt_in_valid``, which puts an input pin on a clock
gate enable. The plan now gives the sink counts and chain lengths, and the
routed means are 0.257 ns apart at slow and equal at fast (run 18). The
matching corner and the gated pass-through stage stay open and are listed
in the README.

Rows R2 and R3 describe the clock stage as run 13 had it, which stopped on a
clock net over the fanout limit. On run 14's netlist the tree builder hung 16
loads on the root buffer of three compact gated nets, and the stage now
splits such a net by place into buffered groups of at most 8 instead of
stopping. That step was reviewed on its own, below.

Review of the clock tree split
------------------------------

The split of clock nets over the fanout limit, added in run 14, was
reviewed against the specification, the plan and run 14's record alone. The
split itself gave no failing case: halving by count turns at most 64 loads
into at most 8 groups of at most 8, and port skew and hold were measured
after it. The findings on the tree as a whole:

==  =======================================  ========  ========================================  =============================
ID  Failing case                             Severity  Fix                                       Covered by
==  =======================================  ========  ========================================  =============================
S1  Bank 6's ``B_CLK`` is over 0.40 ns at    serious   Closed in release 1.3. The clock tree     Clock tree script (every
    slow, and the plan gives no typical                script prints the slowest SRAM clock      clock pin within 150 ps at
    figure for the SRAM clock pins. The                edge at each corner and fails on any      typical, ``make
    builder hung the clock pins of banks 3,            clock pin over 150 ps at typical. The     test-clock-tree-bound``);
    4 and 6 on one delay buffer across                 base now drives each SRAM's clock pins    run 28
    700 um of wire, so the pin is likely               from a buffer beside the macro, with
    far over 150 ps at typical.                        upper levels buffered every 300 um and
                                                       a gate copy in every region with a
                                                       register, as the derivative does: the
                                                       slowest SRAM clock edge is 24.2 ps at
                                                       typical, and the registers spread over
                                                       0.720 ns at slow with a mean of
                                                       2.270 ns (run 28).
S2  A port register may sit up to 0.5 ns     moderate  No change. Sign-off times every port      Sign-off slack and port skew
    before its clock's mean, and with the              path on the routed tree with its          items
    clock's 5% derate on a 3 ns insertion              derates, and the plan's budget table is
    delay, ``m_cap_tdata[22]`` keeps                   the split of the period at the mean
    2.95 ns of the 3.33 ns budget. At the              arrival. Sign-off measured 0.143 ns
    limit of the skew rule its +0.330 ns               of port skew in run 14.
    would be about -0.1 ns.
S3  ECO 2 adds three flip-flops to eight     moderate  ECO 2 adds one flip-flop to the frozen    ECO 2 record (chains, frozen)
    full chains of 557, one perhaps on                 netlist, ``overrun_flag`` on ``clk``,
    ``ring_clk``, with no rule for its                 since both flip-flops of status bit 66
    chain or leaf.                                     are in the base. It joins a ``clk`` leaf
                                                       with room and chain 1, which then holds
                                                       558, within the one flip-flop that the
                                                       balance allows.
S4  The plan matches the mean of             moderate  Kept as an open item. Every crossing      README, open items; the clock
    ``ring_clk`` to ``clk`` within 0.1 ns,             between the trees in a chain has a        tree script prints both means
    and routed they are 0.287 ns apart at              lockup latch, and sign-off passes hold
    slow (run 14).                                     in shift with +0.063 ns. Run 18 has
                                                       0.257 ns at slow and 0 at fast.
==  =======================================  ========  ========================================  =============================

Review of the write port turn and the read data buffers
-------------------------------------------------------

After run 13 each bank's write address and data registers load in every
cycle of that bank's turn, a second register of the write pointer drives the
write ports, and every SRAM read data output gets a buffer at its pin. The
change was reviewed against the specification, the plan, run 13's record and
the change itself.

These cases were worked through cycle by cycle, and none failed: a writer
hold and an input gap within a turn, a sample in the first cycle after
``rst_n``, ``rst_n`` asserted between a commit and its write, commits to bank
11 and then bank 0 as ``write_word`` wraps from 255 to 0, and ``scan_en`` at
1, which opens every write gate. A bank's registers change only while the
port copy names that bank, and its turn ends at the commit edge, so the macro
writes the committed address and data at the next edge. The copy and the
pointer share their reset, next state and enable, so only a scan shift can
set them apart, until the next main reset. The write still follows the
commit by one edge, so a read at the writer's position still comes one edge
before the write there. The same cases ran in a simulation of the two units
with behavioural macro and clock gate models, which is not kept in the
repository (eight seeds of 200,000 cycles, up to 111 main resets). Every
macro write matched its commit, the copy equalled the pointer in every cycle,
and every beat was right.

====================================  ==========================================  =========================
Check, slow corner                    Budget                                      Estimate
====================================  ==========================================  =========================
Gate enable, bank 9                   7.142 + 2.246 - 0.21 - 0.09 = 9.09 ns       About 6 ns, +3 ns (+2.7 ns
                                      required, from Q at 3.72 ns                 on max RC)
Write enable register                 7.142 + 2.83 - 0.21 - 0.30 - 0.14 derate    About 8.2 ns on max RC,
                                      = 9.32 ns required                          +1.1 ns
Read data, multicycle of 2            8.56 ns for wire and multiplexer            At most 0.35 ns more
====================================  ==========================================  =========================

The gate's required time is the one that gives run 13's -0.366 ns on the
finish report, and its path now has 5.37 ns for about 2.2 mm of wire and a
4-bit compare. The write enable register takes run 13's gate path less the
two broadcast fanout buffers ahead of the comparison (1.85 ns), on a register
clock (2.83 ns at the earliest) instead of the gate's 2.246 ns. The macro's
read delay falls from 5.39 to 5.28 ns as its load drops from 64 to about
7 fF, and the sg13g2_buf_4 adds 0.3 to 0.45 ns. The buffer only adds delay
to the hold check at the read edge, and the multicycle rests on the order of
the bank reads, which it does not change.

One bank's 40 write port registers are now clocked in every cycle whatever
the input rate, and the copy adds 12 registers. At about 30 fJ for each
register clock (sg13g2_sdfrbpq_1, typical corner) and 0.35 pF for the open
gated clock net, that is 0.05 mW at one sample per cycle and 0.3 mW with no
input, against 66.5 mW in run 13. The 384 buffers and 12 registers add
6,336 um2, 0.15% of the core.

Some weaknesses could not be shown with a failing case. The proofs use a
stand-in of the SRAM wrapper that gains only the ``write_turn`` port, so only
the bench covers the new load rule. A write gate that opens in more cycles
than its turn passes every test, as before the change, and would show only
in power. The buffer's 3.0 um offset lies inside the 10 um keep-out, so
legalization moves each buffer into the write port strip. The change moves
the lines of ``capture_ctrl.sv`` after line 149 by 28 and updates the two
proof patches but no ECO patch, and whether the ECO patches still apply was
not checked. The timing figures are estimates from run 13's paths, because
the flow was not run on the change. Run 14 then ran the flow on it and
signed it off, and run 15 applied both ECO patches to it.

Review of the derivative plan
-----------------------------

The plan's section on the derivative with six 512x32 SRAMs was read against
the requirements and the built base (bench, flow, constraints, ECO
machinery, floorplan and run records). Three faults were found. The memory
logic held up: six banks divide the 3,072 samples, and the 512x32's 6.56 ns
read fits the two-cycle window.

====  ========================================  =========  ========================================  ==============================
ID    Failing case                              Severity   Fix                                       Covered by
====  ========================================  =========  ========================================  ==============================
DB1   The plan named the derivative's netlist   serious    The RTL top, the synthesized and the      The derivative's ``bench``
      module ``elblag_trig_b6``. The locked                sign-off netlists keep ``elblag_trig``.   and ``gatesim`` items (run 22:
      bench instantiates ``elblag_trig`` as                Only the hand-off views name the macro    pass), the views check with
      ``dut``, and sign-off runs it on both                ``elblag_trig_b6``, and the views check   the sign-off netlist and GDS
      netlists, so the build stops before any              shows that they differ from the           (run 22: pass), its bad
      run.                                                 sign-off netlist and GDS in that name     folder (a netlist cell and a
                                                           alone.                                    GDS shape changed: fails).
                                                                                                     Closed.
DB2   The shared flow names the design and the  serious    Each design's values stand in             Run 20: the base and both ECO
      256x32 master, the floorplan and its                 ``flow/designs/NAME.tcl``, and the SRAM   revisions' final databases
      check expect twelve macros, and the SRAM             read exception matches every two-port     equal release 1.0's by MD5;
      read exception filters on the 256x32's               SRAM. The released revisions are rebuilt  the derivative's ``sdc`` and
      name. The derivative fails at synthesis,             once and compared with release 1.0 by     ``slack`` items (run 22:
      or times its 6.56 ns read as one cycle               MD5.                                      pass). Closed; run 23 rebuilt
      and misses by 1.5 to 2 ns. Editing these                                                       them again.
      files reruns every base and ECO stage.
DB3   The die falls from 1,476 to about         serious    The west and east groups keep the base's  The views check with the
      1,380 um, so the mid-height group moves              offsets from the south edge and the raw   base's views (run 22: pins at
      down by about 48 um, and the abutting                bus keeps its x places, set in the        the base's places), its bad
      decimator lands on the wrong pins                    derivative's settings.                    folder (``trig_pulse`` moved
      although the order is kept.                                                                    one pitch: fails). Closed.
====  ========================================  =========  ========================================  ==============================

The buffer for each SRAM clock pin is run 19's change, whose widening of
the register spread on the base was not traced there. The plan asked for
the cause on the derivative's first tree, and run 22 traced it: the tree
builder balances each SRAM buffer against the registers with chains of delay
buffers, and some of its delay buffers drive a whole top branch. With upper
levels every 300 um and a gate copy in every region with a register, the
derivative's tree spreads its ``clk`` registers over 0.453 ns at slow,
against release 1.1's base's 0.578 ns, with a mean of 1.862 ns against
3.051 ns. The base takes the same settings in release 1.3, and its routed
``clk`` registers spread over 0.720 ns at slow with a mean of 2.270 ns
(run 28).

What the released bench cannot check on six banks
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The derivative is signed off against the released bench, unchanged. It
checks the ports at transaction level, so some of the derivative's rules are
invisible to it. Each is covered elsewhere, as the table gives.

=========================================  ==========================================  ==========================================
Rule                                       Why the released bench cannot see it        Covered by
=========================================  ==========================================  ==========================================
No bank read in two consecutive cycles     The SRAM model returns the same word for    The RTL assertion in ``capture_buffer``
                                           a repeated read, so every beat stays        (on in sign-off's bench), ``make
                                           right                                       b6-formal``, the bank checker of ``make
                                                                                       b6-tests`` (its mutant fails)
Read data taken two cycles after the read  In zero-delay simulation B_DOUT is valid    The two-cycle check of ``make b6-tests``,
                                           in the read cycle, and static timing        which hides B_DOUT until the second edge
                                           times the multicycle as two cycles          (its mutant passes every released run
                                                                                       and fails only this check)
Position p in bank p mod 6, word p div 6   The bench sees samples, not positions       The read order check of ``make b6-tests``
                                                                                       and the range proof of ``make
                                                                                       b6-formal``
The wait at a record's start               No run reaches it, because the cycle        The formal proof of the read rule, and
                                           before a record's first read never holds    the start wait check of ``make b6-tests``
                                           a read (plan, Memories and the read)        (its mutant fails on one record)
Records that wrap the buffer               The bench has no notion of positions        Counted by ``make b6-tests`` (3 to 5
                                                                                       wraps in each of four runs)
A stall stops the reads                    A repeated read is invisible                As the first row
``OVERRUN`` set and cleared in one cycle   The ports cannot tell it from a clear a     ``formal/overrun_flag.sby`` on the ECO 2
                                           cycle earlier                               copy; not run on the derivative's copy,
                                                                                       whose patch leaves that logic unchanged
The 512x32's read time and input hold      Timing only                                 Sign-off's ``slack`` items
=========================================  ==========================================  ==========================================
