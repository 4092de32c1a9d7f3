Elblag-TRIG trigger path specification
======================================

The trigger path turns the raw IQ stream into trigger events. It slices each
sample to 10 bits, filters it with a root-raised-cosine matched filter,
recovers the symbol timing with a Gardner loop around a Farrow interpolator,
removes the carrier phase with a decision-directed QPSK loop, and correlates
the last 32 soft symbols with the programmed sync word. An event is raised
when the squared correlation magnitude crosses ``cfg_threshold``.

This document gives the arithmetic of every stage exactly, so that you can
reproduce every register bit from it. The reference model
(``model/trigger_path.py``) implements it and is the arbiter where a sentence
here is read two ways. Ports and registers of the block are in the Elblag-TRIG
interface specification.

Advance and latency
-------------------

The path is a pipeline that advances exactly once for each accepted sample.
The input register captures ``s_iq_tvalid`` and ``s_iq_tdata`` at every rising
edge of ``clk`` and drives them as ``sample_valid`` and ``sample_data``. Every
other register of the path loads only at an edge at which ``sample_valid`` is
high (an advance), and holds otherwise. Gaps in the input therefore change no
result, and the model knows nothing of them.

Number the accepted samples n = 0, 1, 2 ... from the main reset. While sample
n is on ``sample_data``, a register at depth d holds a value whose newest input
is sample n - d. The event register is at depth L = 16, and
``trig_event = sample_valid & event``. If ``trig_event`` is high while sample n
is on ``sample_data``, the trigger sample is n - 16. It is the newest raw sample
that fed the last symbol of the matched sync word. The centre of that symbol
lies about (TAPS - 1) / 2 + 2 samples before the trigger sample (the filter's
group delay and the interpolator's look-ahead), 8 samples for 13 taps. L does
not depend on ``TAPS``.

.. list-table:: Stage depths
   :header-rows: 1
   :widths: 10 22 68

   * - Depth
     - Unit
     - Registers
   * - 0
     - ``iq_slice``
     - Input register: ``sample_valid``, ``sample_data``
   * - 1
     - ``iq_slice``
     - Slice, I and Q, 10 bits
   * - 2
     - ``rrc_filter``
     - Pre-adder sums
   * - 3
     - ``rrc_filter``
     - Products
   * - 4
     - ``rrc_filter``
     - Accumulator
   * - 5
     - ``rrc_filter``
     - Filter output, 12 bits (interpolator input)
   * - 6
     - ``farrow_interp``
     - Farrow coefficients
   * - 7
     - ``farrow_interp``
     - First Horner step, delayed mu, symbol strobe
   * - 8
     - ``farrow_interp``
     - Interpolant y, 12 bits, with its strobe (rotator and detector input)
   * - 9
     - ``carrier_loop``
     - Rotator products
   * - 10
     - ``carrier_loop``
     - Rotated sample z, 11 bits, with its strobe
   * - 11
     - ``sync_correlator``
     - Soft symbol window (loads on a strobe only)
   * - 12
     - ``sync_correlator``
     - Group sums
   * - 13
     - ``sync_correlator``
     - Magnitudes of the real and imaginary sums
   * - 14
     - ``sync_correlator``
     - Squares
   * - 15
     - ``sync_correlator``
     - Squared magnitude
   * - 16
     - ``sync_correlator``
     - Event

The loop registers (Gardner detector, loop filters, NCOs) are not in this
table because they form feedback paths. They are listed with their loops.

Notation
--------

All values are two's complement integers. ``x >> k`` is an arithmetic right
shift, which rounds toward minus infinity (truncation). ``sat_b(x)`` clamps x
to the range of a signed b-bit number, -2^(b-1) to 2^(b-1) - 1. A flag
travels with the data of each stage (``strobe`` marks an interpolant that is a
symbol centre), and a loop state register loads only on an advance in which
the flag of the stage that feeds it is set. Every register of the path is
reset to 0 by ``rst_n``, except the crossing state below.

Input register and slice
------------------------

The input register has no logic in front of it. It loads at every edge, and
``sample_valid`` is 0 while ``rst_n`` is low. The slice register computes,
for each rail, ``slice = sat_10(raw >> cfg_shift)`` with raw the signed 16-bit
I (bits 15:0) or Q (bits 31:16) of ``sample_data``.

Matched filter
--------------

The filter is symmetric with TAPS taps (11, 13 or 15) and centre index
C = (TAPS - 1) / 2. Coefficient c_j is byte j of ``cfg_coef``, signed, and
weighs the two taps j places from the centre. Bytes above j = C are not used.
With w_0 the slice register and w_k the slice k advances earlier:

.. code-block:: text

   p_0 = w_C                                  11 bits
   p_j = w_(C-j) + w_(C+j),  j = 1 .. C       11 bits
   m_j = c_j * p_j                            19 bits
   acc = m_0 + m_1 + ... + m_C + 32           22 bits
   x   = sat_12(acc >> 6)                     filter output

The default coefficients are an RRC pulse with roll-off 0.35 at two samples
per symbol, scaled to a centre tap of 127:

.. list-table:: Default coefficients
   :header-rows: 1

   * - c0
     - c1
     - c2
     - c3
     - c4
     - c5
     - c6
     - c7
   * - 127
     - 70
     - -10
     - -16
     - 7
     - 3
     - -3
     - 1

As words, ``cfg_coef`` is 0x01FD0307_F0F6467F. These are the reset values of
the ``COEF_LO`` and ``COEF_HI`` registers. With a shift of 4 and the default
coefficients, an input whose symbols have amplitude A in each rail (16-bit
units) gives about A / 5 in each rail of the interpolant at the symbol
centres. Choose the shift so that this lands between about 300 and 900. The
generated test cases use a shift of 4 (``SHIFT`` itself resets to 0).

Interpolator
------------

``farrow_interp`` is a piecewise-parabolic Farrow interpolator (alpha = 1/2)
in Horner form. It keeps the last four filter outputs, x_2 (the newest, the
filter output register) to ``x_-1``, and computes the value at fraction mu between
x_0 and x_1. mu is an 8-bit unsigned fraction M / 256 from the timing NCO.
The coefficients are doubled to stay integer:

.. code-block:: text

   depth 6:  a_2 = x_2 - x_1 - x_0 + x_-1              14 bits
             a_1 = -x_2 + 3 x_1 - x_0 - x_-1           15 bits
   depth 7:  t   = (a_2 * M + a_1 * 256) >> 6          18 bits
   depth 8:  y   = sat_12((t * M' + x_0 * 2048 + 1024) >> 11)

M is the NCO output in the advance that computes t, and M' is the same value
one advance later (it travels with t). y is therefore the interpolant rounded
to nearest, ties upward. The strobe that travels with t and y is the NCO's
strobe from the advance that used M.

Timing loop
-----------

The NCO is a 16-bit register eta, a fraction of a symbol. Each advance it
decreases by the step W = 32768 + v, where v is the loop filter output, so at
the nominal step it wraps once every two samples. The strobe and mu come from
eta alone:

.. code-block:: text

   strobe = (eta < W)                   an interpolant at a symbol centre
   M      = eta[14:7]                   mu = frac(2 eta), for every interpolant
   eta   <= (eta - W) mod 65536

The interpolants between strobes use the same M, which then places them half a
symbol from the symbol centres, as the Gardner detector needs. With a sample
clock offset, mu drifts and wraps now and then. The strobes are then one or
three samples apart for one symbol, and that symbol's midpoint is the
interpolant just before it.

The Gardner detector works on the interpolants y (depth 8). ``prev`` is the
interpolant one advance earlier and ``sym`` the interpolant of the last strobe.
At an advance with the strobe set:

.. code-block:: text

   d     = (y - sym) >> 5                         8 bits, each rail
   mid   = prev >> 5                              7 bits, each rail
   e     = mid_I * d_I + mid_Q * d_Q              16 bits, one advance later

The loop filter is proportional plus integral. Its gains are described in
`Gain encoding`_. G(e, k) is the gain term of error e with gain field k.

.. code-block:: text

   p     = G(e, cfg_timing_kp)                    20 bits
   i     = G(e, cfg_timing_ki)                    20 bits
   v    <= sat_13(p + (integrator >> 8))          on the strobe
   integrator <= sat_20(integrator + i)           on the strobe

The proportional and integral terms use the integrator value from before the
update, so the integral path carries one symbol more delay. v ranges from
-4096 to 4095, which lets W move by 12.5 percent and covers any sample clock
offset the block sees.

.. list-table:: Timing loop latency, counted in advances (cycles at full rate)
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register holding the effect of sample x_2
   * - 0
     - x_2 enters the interpolator (filter output register)
   * - 1
     - a_2, a_1
   * - 2
     - t
   * - 3
     - y and strobe
   * - 4
     - d and mid
   * - 5
     - e
   * - 6
     - p and i
   * - 7
     - v and integrator
   * - 8
     - eta, so M and the strobe change in this cycle and the new fractional
       interval is applied to the interpolant computed now

The loop therefore applies a new fractional interval 8 cycles after a sample
enters the interpolator, within the bound of 12.

Carrier loop
------------

The rotator multiplies the interpolant by the conjugate of the NCO phasor.
Its input is the interpolant without its two lowest bits, u = y >> 2 (10 bits),
and cos and sin are 8-bit table values (see `Phase table`_) held in registers:

.. code-block:: text

   depth 9:   P_ic = u_I * cos,  P_qs = u_Q * sin,  P_qc = u_Q * cos,  P_is = u_I * sin   17 bits
   depth 10:  z_I = (P_ic + P_qs + 64) >> 7                                           11 bits
              z_Q = (P_qc - P_is + 64) >> 7

so z is about a quarter of the interpolant. The decision-directed QPSK phase
detector uses the signs of z as decisions. With c = z >> 2 (9 bits, each
rail), on a strobe:

.. code-block:: text

   e_c = (c_I >= 0 ? c_Q : -c_Q) - (c_Q >= 0 ? c_I : -c_I)     11 bits
   product_p = e_c * (cfg_carrier_kp[3:0])                      14 bits
   product_i = e_c * (cfg_carrier_ki[3:0])                      14 bits
   proportional_term = product_p >> cfg_carrier_kp[7:4]         14 bits
   integral_term     = product_i >> cfg_carrier_ki[7:4]         14 bits
   theta      <= (theta + proportional_term * 4 + (integrator >> 4)) mod 65536
   integrator <= sat_20(integrator + integral_term)
   cos, sin   <= table(theta[15:8])

theta is a 16-bit phase in units of 2^-16 turn, and the integrator holds the
frequency in units of 2^-20 turn per symbol, so it covers half a turn per
symbol. Each step is one register stage:

.. list-table:: Carrier loop latency, counted in advances (cycles at full rate)
   :header-rows: 1
   :widths: 10 90

   * - Cycle
     - Register holding the effect of sample y
   * - 0
     - y enters the rotator (interpolant register)
   * - 1
     - rotator products
   * - 2
     - z
   * - 3
     - e_c
   * - 4
     - product_p, product_i
   * - 5
     - ``proportional_term``, ``integral_term``
   * - 6
     - theta and integrator
   * - 7
     - cos and sin, applied to the sample in the rotator in this cycle

The loop applies a new phase 7 cycles after a sample enters the rotator,
within the bound of 9.

Truncation in the loop filter
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The carrier loop filter truncates in exactly one place: the arithmetic right
shifts that form ``proportional_term`` and ``integral_term`` from
``product_p`` and ``product_i`` (cycle 4 to 5 above). That stage is a 4-level
shifter and nothing else, so the rounding to nearest that ECO 1 brings (adding
bit ``shift - 1`` of the product, which is a 14-bit increment on each term)
fits in it. The registers carry the names ``proportional_term`` and
``integral_term`` in ``carrier_loop``.

Phase table
~~~~~~~~~~~

The table is built from 65 quarter-wave values
Q_k = floor(127 sin(2 pi k / 256) + 1/2), k = 0 to 64, which run from 0 to 127.
For an index i (0 to 255), with quadrant q = i div 64 and r = i mod 64:

.. list-table::
   :header-rows: 1

   * - q
     - sin(i)
   * - 0
     - Q_r
   * - 1
     - Q_(64-r)
   * - 2
     - -Q_r
   * - 3
     - -Q_(64-r)

and cos(i) = sin(i + 64 mod 256). After reset cos and sin are 0 for one
advance, so the first rotated sample is 0.

Correlator
----------

The soft symbol is ``w = max(-31, min(31, z >> 3))`` for each rail, so every
soft value and its negation fit in 6 bits. The window holds the last 32 soft
symbols, w_0 the oldest and w_31 the newest, and shifts on each advance in
which z carries a strobe. Symbol k of the sync word is bits 2k+1:2k of
``cfg_sync_word``, {sign Q, sign I}, where a 1 means a negative component,
and it is compared with w_k. So the word's symbol 0 is the first sent. Bit k
of ``cfg_sync_mask`` includes symbol k. With s_I = 1 - 2 bit_2k and
s_Q = 1 - 2 bit_2k+1, the correlation with the conjugate word is

.. code-block:: text

   re = sum over masked k of ( s_I w_k,I + s_Q w_k,Q)
   im = sum over masked k of ( s_I w_k,Q - s_Q w_k,I)
   magnitude = re^2 + im^2                                      23 bits, unsigned

The window stores each symbol as A = w_I + w_Q and B = w_Q - w_I (7 bits
each). Because the word's symbols are rotations by multiples of 90 degrees, each
symbol then adds exactly one stored value to each part:

.. list-table:: Contribution of window symbol k
   :header-rows: 1

   * - {bit 2k+1, bit 2k}
     - Word symbol
     - Real part
     - Imaginary part
   * - 00
     - 1 + j
     - A
     - B
   * - 01
     - -1 + j
     - B
     - -A
   * - 10
     - 1 - j
     - -B
     - A
   * - 11
     - -1 - j
     - -A
     - -B

The sums are formed in four groups of eight symbols (10 bits each) at depth
12. The groups are added and the absolute values taken (11 bits) at depth 13,
the squares follow at depth 14 and the magnitude (23 bits) at depth 15. The
magnitude does not depend on the carrier phase, so the loop's four-fold phase
ambiguity and any residual phase do not matter to the trigger.

Crossing rule
~~~~~~~~~~~~~

A one-bit register ``above`` holds the comparison of the previous symbol.
At an advance in which the magnitude of a new symbol reaches depth 15:

.. code-block:: text

   event <= (magnitude >= cfg_threshold) & ~above
   above <= (magnitude >= cfg_threshold)

At every other advance ``event`` is cleared and ``above`` holds. ``above`` is
1 after reset, so the path must first see a symbol below the threshold, and a
threshold of 0 never fires. Because ``event`` changes only on an advance and
``trig_event`` is ``event`` qualified by ``sample_valid``, an event is one
single-cycle pulse, and a held pipeline never repeats it. The window is all
zero after reset, so the first symbols compare a magnitude of partly empty
windows.

Gain encoding
-------------

Each of the four 8-bit gain fields holds a 4-bit mantissa m (bits 3:0) and a
4-bit shift s (bits 7:4). The gain term of an error e is
``G(e, k) = (e * m) >> s``, a product with the mantissa truncated by the
shift. m = 0 switches the term off. The terms enter the loops at the positions
given above, which sets the units:

.. list-table:: Gain fields and defaults
   :header-rows: 1
   :widths: 22 14 10 54

   * - Field
     - Ring bits
     - Default
     - Effect of the default
   * - ``cfg_timing_kp``
     - ``LOOP_GAINS`` 7:0
     - 0x4A
     - v gets 10/16 of e
   * - ``cfg_timing_ki``
     - ``LOOP_GAINS`` 15:8
     - 0x11
     - integrator gets 1/2 of e, that is 1/512 of e in units of v
   * - ``cfg_carrier_kp``
     - ``LOOP_GAINS`` 23:16
     - 0x27
     - ``proportional_term`` is 7/4 e_c, so theta moves by 7 e_c in
       2^-16 turn
   * - ``cfg_carrier_ki``
     - ``LOOP_GAINS`` 31:24
     - 0x03
     - integrator gets 3 e_c in 2^-20 turn

The reset value of ``LOOP_GAINS`` is therefore 0x0327114A. With the generated
test signal (symbol amplitude near 630 in each rail of the interpolant, a
timing offset of 0.7 samples, 40 ppm of sample clock offset and a carrier
offset of 0.0008 cycles per symbol) the timing loop settles in about 200
symbols and the carrier loop in about 150, to a residual phase jitter of 1 to
3 degrees.

Configuration changes
---------------------

The configuration inputs are read combinationally by the stage that uses
them, so a new value takes effect at the next advance in each stage. During
the L samples after a change, stages further down may still hold results
computed with the old value, which can produce or suppress one event. A change
of gains does not reset the loop state. ``cfg_sync_word``, ``cfg_sync_mask``
and ``cfg_threshold`` act at the next symbol's group sums and comparison. The
``above`` register keeps the comparison made with the old threshold.

Clock gating and reset
----------------------

The advance is implemented by clock gates (``clock_gate``, enable
``sample_valid``, test enable ``scan_en``) rather than by load enables. A gate
serves each unit's sample-rate registers. The loop state registers and the
correlator window have gates of their own whose enable is ``sample_valid``
and the flag of the stage that feeds them, so they are clocked only on
symbols. All registers, including the pure data registers, have an
asynchronous reset to 0 (``above`` to 1), which makes the path's output a
function of the accepted samples alone and lets the model start from a known
state.

Verification
------------

``model/gen_cases.py`` writes the test cases into ``tests/cases`` (the format
is described there), with the model's event list for each. The unit harness in
``tests/trigger_path`` runs the RTL of ``trigger_path`` and the model on the
generated cases and on random configurations and random input, with random
gaps in ``s_iq_tvalid``, a main reset in mid-stream after which the stream
starts again, and thresholds of 0 and 1 to check the state of ``above`` after
reset. It compares, advance by advance, the filter output, mu, the
interpolant and its strobe, the rotated sample and its strobe, the squared
magnitude and every trigger event, and ends with a line giving the number of
cases passed and failed. Run it with ``make trigger-path-test``.
