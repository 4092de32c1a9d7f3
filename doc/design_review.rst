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
      stayed at its defaults, because the ring             after its reset. Transfer registers have  ``ring_reset`` runs, each
      side sent an image only after a ring                 no reset, and after a reset a side        reset edge between a request
      write. A ``ring_rst_n`` between request              raises a request only once the other      and its copy
      and copy cleared the transfer register               side's handshake reads idle. The load
      while the main domain copied it.                     time is stated.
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
