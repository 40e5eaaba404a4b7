.. ============================================================================
.. interface.rst
.. Ports, registers, packets and resets of rxfe
.. ============================================================================

=====================================
berkane-rxfe Interface Specification
=====================================

1 Overview
==========

``rxfe_top`` corrects the I/Q skew and the I/Q imbalance of eight
polarization lanes of a four-channel DP-QPSK receiver. Each lane
(``rxfe_lane``, instances ``u_lane0`` to ``u_lane7``) takes one 32-bit ADC
word per clk_adc cycle, moves it into clk_core through an elastic buffer,
filters each tributary with a fractional-delay FIR, applies a 2x2 whitening
matrix and sends a 40-bit word with a valid to the equalizer. Lanes 2c and
2c+1 carry the two polarizations of channel c. The top accumulates each
lane's lag statistics in SRAM, estimates skew and covariance once per window
and writes new coefficients to every lane under automatic control. A host
reads and writes registers over the management link, and can take any lane
out of automatic control to set its coefficients itself.

All numbers are two's complement unless a field is called unsigned. Bit 0 is
the least significant bit. ``>>>`` is an arithmetic right shift, which rounds
toward minus infinity.

2 Ports
=======

2.1 Top ports
-------------

The ports of ``rxfe_top`` are listed below. N runs from 0 to 7.

=====================  ====  =====  ==========  ==========================================
Port                   Dir   Width  Clock       Description
=====================  ====  =====  ==========  ==========================================
``clk_core``           in    1                  core clock, 1.125 GHz
``rst_core_n``         in    1      async       core reset, active low
``clk_adcN``           in    1                  forwarded ADC clock of lane N, 1.125 GHz
``rst_adcN_n``         in    1      async       ADC reset of lane N, active low
``adcN_data``          in    32     clk_adcN    ADC word of lane N
``eqN_data``           out   40     clk_core    corrected word of lane N
``eqN_valid``          out   1      clk_core    ``eqN_data`` holds a word
``mgmt_in_data``       in    32     clk_core    management link to the block
``mgmt_in_valid``      in    1      clk_core
``mgmt_in_ready``      out   1      clk_core
``mgmt_out_data``      out   32     clk_core    management link from the block
``mgmt_out_valid``     out   1      clk_core
``mgmt_out_ready``     in    1      clk_core
``scan_clk``           in    1                  scan shift clock, 100 MHz
``scan_en``            in    1      scan_clk    shift enable
``test_mode``          in    1      static      test mode
``scan_in``            in    16     scan_clk    chain inputs
``scan_out``           out   16     scan_clk    chain outputs
=====================  ====  =====  ==========  ==========================================

Every input except the clocks is captured by a register right behind the
port, inside the lane for the ADC ports and in the top for the others.
Every output comes straight from a register. In the RTL the scan outputs are
driven low, and the chains are stitched after synthesis.

2.2 Lane ports
--------------

The ports of ``rxfe_lane`` are listed below. The lane's RTL has the
parameter ``FIR_TAPS``, whose default is set in ``rtl/rxfe_defines.vh`` and
is never overridden at instantiation.

=================  ====  =====  =========  ================================================
Port               Dir   Width  Clock      Description
=================  ====  =====  =========  ================================================
``clk_adc``        in    1                 ADC clock
``adc_rst_n``      in    1      async      ADC reset, active low
``adc_data``       in    32     clk_adc    ADC word
``clk_core``       in    1                 core clock (scan_clk in shift)
``core_rst_n``     in    1      clk_core   core reset, synchronous, active low
``eq_data``        out   40     clk_core   corrected word
``eq_valid``       out   1      clk_core
``cfg_data``       in    32     clk_core   configuration link, top to lane
``cfg_valid``      in    1      clk_core
``cfg_ready``      out   1      clk_core
``rsp_data``       out   32     clk_core   response link, lane to top
``rsp_valid``      out   1      clk_core
``rsp_ready``      in    1      clk_core
``stat_prod``      out   29     clk_half   lag product, unsigned
``stat_lag``       out   5      clk_half   lag index k of the product
``stat_first``     out   1      clk_half   product opens its lag in this window
``stat_bank``      out   1      clk_half   window parity
``stat_toggle``    out   1      clk_half   inverts with every new product
``slip_vote``      out   1      clk_core   this lane asks for a discard
``pair_vote``      in    1      clk_core   the partner lane asks for a discard
``test_mode``      in    1      static
``scan_en``        in    1      clk_core
``scan_in``        in    2      clk_core   chain inputs
``scan_out``       out   2      clk_core   chain outputs
=================  ====  =====  =========  ================================================

The top connects ``slip_vote`` of lane 2c, through one register, to
``pair_vote`` of lane 2c+1, and the other way round.

2.3 Word formats
----------------

An ADC word holds two complex samples, the earlier one in the low half. An
equalizer word holds the two corresponding output samples.

==========  =========  ======  =========================
Word        Bits       Width   Field
==========  =========  ======  =========================
ADC         7:0        8       I of sample 0
ADC         15:8       8       Q of sample 0
ADC         23:16      8       I of sample 1
ADC         31:24      8       Q of sample 1
Equalizer   9:0        10      I of sample 0
Equalizer   19:10      10      Q of sample 0
Equalizer   29:20      10      I of sample 1
Equalizer   39:30      10      Q of sample 1
==========  =========  ======  =========================

3 Lane datapath
===============

3.1 Elastic buffer
------------------

The ADC word is registered on every clk_adc edge and written into an
8-entry buffer while the write side runs. The read side sees the write
pointer through a two-stage Gray synchronizer and works on the synchronized
fill F (write count minus read count, as seen in clk_core). Reading starts
once F is 2 or more. After that, on each clk_core cycle:

========  =========================================  ============
F         Action                                     Valid
========  =========================================  ============
0         hold, nothing is read                      low
1 to 2    read one word                              high
3 and up  read one word, or discard one (3.2)        high
========  =========================================  ============

A discard advances the read pointer by two and presents the second word, so
``eq_valid`` stays high and one word is lost. Holds and discards are counted
in the SLIPS register. The output has no ready, so the equalizer must take
every valid word.

Words consumed by the read side (read or discarded) are numbered from 0,
starting at the first word after the read side leaves reset. The number is
kept modulo 16 and is called the word count.

3.2 Paired discards
-------------------

Lanes 2c and 2c+1 must lose the same word numbers, because the equalizer
pairs the two polarizations by count. A lane therefore discards only the
word whose count is 0 modulo 16, and only when either lane of the pair has
voted for it:

1. When a lane consumes the word with count 5, it sets ``slip_vote`` to 1
   if F is 3 or more at that cycle, else to 0. ``slip_vote`` then holds
   until the next word with count 5.
2. When a lane is about to consume the word with count 0, it discards it if
   its own ``slip_vote`` or its ``pair_vote`` input is 1.

``pair_vote`` reaches a lane three cycles after the partner's vote changes.
The rule gives both lanes the same decision while the partner consumes the
same word number no more than 8 cycles earlier or later, which holds when
both ADC clocks have the same frequency and both lanes left reset from one
core reset. After a reset of one lane's ADC side alone, the pair's word
numbers are no longer aligned and the equalizer must align them again. A
lane whose partner has a faster ADC clock also discards on the partner's
votes and then holds more often. A discard at F = 1, which only a partner's
vote can cause, drops the word and leaves ``eq_valid`` low for that cycle.
It is counted as a discard, not as a hold. No word is discarded at F = 0.

3.3 FIR
-------

Each tributary (I and Q) is filtered by its own ``FIR_TAPS``-tap FIR with
10-bit coefficients ``c[0]`` to ``c[FIR_TAPS-1]``. With x(j) the raw sample
sequence of one tributary (two samples per valid word, sample 0 first),

    y(n) = sat10((sum over k of c[k] * x(n-k) + 32) >>> 6)

where sat10 limits to -512 to 511. The history advances only on valid words
and is cleared by the core reset. The reset coefficients are
``c[(FIR_TAPS-1)/2] = 256`` and 0 elsewhere, so at reset every output sample
is four times the input sample ``(FIR_TAPS-1)/2`` samples earlier.

3.4 Whitening
-------------

The whitening matrix has four 12-bit coefficients (``w11``, ``w12``,
``w21``, ``w22``), in units of 1/256. For each output sample,

    I' = sat10((w11 * I + w12 * Q + 128) >>> 8)
    Q' = sat10((w21 * I + w22 * Q + 128) >>> 8)

The reset matrix is ``w11 = w22 = 256`` and ``w12 = w21 = 0``.

3.5 Latency
-----------

The pipeline from the elastic-buffer output register to the top's
equalizer port is the same in every lane: 4 clk_core cycles of FIR, 3 of
whitening (the last register is the lane's output register) and 1 of top
retiming, 8 in all. Latency counts from the clk_adc edge that registers a
word at the ADC port to the clk_core edge that presents the output word
whose newest FIR input is that word. It is at most 16 cycles at every fill
that the read rules allow. The FIR's own delay of (FIR_TAPS-1)/2 samples is
not part of the latency.

3.6 Coefficient banks and commit
--------------------------------

Every coefficient has a shadow register, written by the configuration link,
and an active register, used by the datapath. A commit copies the FIR
shadows to the active FIR registers on one clk_core edge and the whitening
shadows to the active whitening registers exactly 4 cycles later, so every
output sample is computed with one coefficient set. The shadows keep their
values. The lane accepts no further packet (``cfg_ready`` low) until the
whitening copy is done, so a second commit or a shadow write can never fall
between the two copies.

4 Statistics and estimation
===========================

4.1 Statistic samples
---------------------

Valid words at the elastic-buffer output are numbered from 0 after the core
reset. The statistics take the words with an even number, one sample in
four. An ADC reset alone does not restart the numbering. For statistic word
w (raw samples x(2w) and x(2w+1)) the lane forms:

- the lag product ``p = I(2w-16)^2 * Q(2w-16-lag)^2`` on raw samples, 29
  bits unsigned, where raw samples before the core reset count as 0;
- the covariance terms ``I_f^2``, ``Q_f^2`` and ``I_f * Q_f`` of sample 0 of
  the FIR output word with the same number (``I_f``, ``Q_f`` are FIR
  outputs, before whitening).

The statistic sample number s counts within the window from 0. The lag
index is ``k = (s >> 1) mod 32`` and the lag is ``k - 16``, so each lag is
held for two products and all 32 lags are swept again and again. The
``stat_first`` flag is set on the products with s below 64 and s even,
which are the first product of each lag in the window.

4.2 Window
----------

A window is S = L/4 statistic samples, where L is 65,536 (code 0), 32,768
(code 1) or 16,384 (code 2) ADC samples, set by the WINDOW register. A new
code takes effect at the next window boundary. At the last sample of a
window the lane latches the three sums (40 bits each), the code of that
window and the window number into the SUMS registers, clears its sums and
inverts ``stat_bank`` for the next window. The first window after the core
reset has bank 0 and number 0.

The products leave the lane on the clk_half ports, one per clk_half cycle at
most, each marked by an inversion of ``stat_toggle``. The clk_half divider
runs during the core reset, so every clk_half register sees it. On the first
clk_core cycle after the lane's core reset ends the divider is set to 0,
which holds it low one cycle longer at most, and clk_half rises two cycles
later in every lane.

4.3 Accumulation
----------------

Each lane's ``top_acc`` adds every product into word k of the SRAM of its
bank (``u_ram_a`` for bank 0, ``u_ram_b`` for bank 1). The update takes two
clk_core cycles. A product with ``stat_first`` set is written without the
old word. The read for the next product of the same lag falls on the edge
of this write, so the registered copy of the last written word is used in
place of the SRAM's data. A bank is complete when the first product of the
other bank arrives, and that cycle is the lane's window end.

4.4 Skew estimate
-----------------

The true lag is a minimum of the lag curve, since at the true lag
``E[I^2 Q^2]`` is lower than the product of ``E[I^2]`` and ``E[Q^2]``. With
y[k] the 32 words of a complete bank (40 bits, unsigned), ``top_est``
computes:

1. ``k0``, the index of the smallest y (lowest index on a tie), and ``ymax``
   and ``ymin``.
2. ``c = y[k0-1] - 2*y[k0] + y[k0+1]`` and ``d = y[k0-1] - y[k0+1]``.
3. ``f = sign(d) * floor(|d| * 32 / c)``, in 1/64 sample, from -32 to 32.
4. ``s = (k0 - 16) * 64 + f``, the skew in 1/64 sample. If ``|s|`` exceeds
   ``SMAX = 32 * (FIR_TAPS - 1)``, s is set to the nearer limit and the
   clamp flag is set.
5. ``t = (s + 4) >>> 3``. Q gets the FIR set of table entry t and I the set
   of entry -t.

Table entry t (from ``-4*(FIR_TAPS-1)`` to ``4*(FIR_TAPS-1)``) is the
Lagrange fractional delay of D = (FIR_TAPS-1)/2 + t/16 samples:

    h[k] = product over m != k of (D - m) / (k - m)
    c[k] = clamp(floor(256 * h[k] + 0.5), -512, 511)

The table is generated by ``model/coef_table.py`` into ``rtl/top_coef_rom.v``.

On the model's reference QPSK signal (two samples a symbol, 40 LSB RMS, no
I/Q imbalance), one window of code 0 gives s within 0.22 sample of the true
skew with a fixed carrier and within 0.375 sample with a carrier that turns
three times in 8,192 samples, at 3 and 5 taps (``make model``). No accuracy
is promised for other signals or window codes. An I/Q imbalance biases the
estimate, because the lag products are taken on raw samples, before the
whitening.

4.5 Whitening estimate
----------------------

``top_cordic`` takes the sums SII, SQQ and SIQ and the window code of a
lane. With n = 14 - code and g the TARGET register:

1. ``P = SII - SQQ``, ``R = 2 * SIQ``, ``S = SII + SQQ``.
2. Vectoring CORDIC on (P, R), 20 iterations, x and y of 44 bits, angle z in
   units of pi/2^22. If P is negative the vector is first turned by 90
   degrees: (x, y, z) = (R, -P, 2^21) when R is 0 or more, else
   (-R, P, -2^21). Otherwise (x, y, z) = (P, R, 0). Then for i = 0 to 19:
   if y is 0 or more, ``x += y >>> i``, ``y -= x_old >>> i``, ``z += A[i]``,
   else the opposite signs. ``A[i] = round(atan(2^-i) * 2^22 / pi)``.
   The results are X and phi = z.
3. ``r = (X * 10188014) >> 24`` (10188014 is round(2^24/K) for 20
   iterations).
4. Rotation CORDIC, 16 iterations, from (19898, 0) with z = phi, after a
   first turn by 90 degrees when phi is beyond 2^21 (start (0, 19898),
   z = phi - 2^21) or below -2^21 (start (0, -19898), z = phi + 2^21). For
   i = 0 to 15: if z is 0 or more, ``x -= y >>> i``, ``y += x_old >>> i``,
   ``z -= A[i]``, else the opposite signs. cos(phi) and sin(phi) are x and
   y in units of 2^-15.
5. ``l1 = (S + r) >> 1``, ``l2 = (S - r) >> 1`` or 0 when r is not below S.
6. For each l: ``l' = l << (n mod 2)``, ``m = (n + n mod 2) / 2``,
   ``q = isqrt(l')`` (floor), ``t = floor((g << (16 + m)) / q)``.
7. ``hs = (t1 + t2) >>> 1``, ``hd = (t1 - t2) >>> 1``,
   ``a = (cos * hd) >>> 15``, ``b = (sin * hd) >>> 15``.
8. ``w11 = hs + a``, ``w22 = hs - a``, ``w12 = w21 = b``, each then
   ``(w + 128) >>> 8`` and limited to -2048 to 2047, which sets the clamp
   flag.

4.6 Rejection
-------------

An estimate is rejected, and the lane's coefficients are left as they are,
when the first of these rules holds (its number is the reason code):

====  ============  ==================================================
Code  Rule          Condition
====  ============  ==================================================
1     flat          ``(ymax - ymin) >> 8`` below FLAT_FLOOR
2     edge          k0 is 0 or 31
3     curvature     c is 0 or less
4     eigenvalue    l2 is 0, or ``l2 >> 8`` below EIG_FLOOR
====  ============  ==================================================

An idle or constant input, an all-zero window and I equal to Q are all
rejected by these rules, so no division by zero reaches the coefficients.
A large constant input is rejected by rule 2 rather than rule 1, because
the lags next to the start of the first window lose products to the zero
history. Rule 3 cannot hold for a minimum found with the lowest-index tie
rule, since y[k0-1] is then above y[k0]. It is kept as a guard.

A rejected estimate is recorded with s = 0 and the clamp flag clear. The
clamp flag of an accepted estimate is set by the skew limit of 4.4 or by a
limited whitening coefficient of 4.5.

4.7 Update sequence
-------------------

For each lane whose window has ended, in lane order, ``top_seq`` reads the
32 words of the complete bank, reads the SUMS registers over the lane's
link, runs ``top_est`` and ``top_cordic``, and records the result in the
lane's ESTIMATE register. A lane is automatic when AUTO is 1 and the lane's
LANE_MANUAL bit is 0 (section 6.2). If the lane is automatic and the
estimate is accepted, the sequencer then sends, as one burst that no host
packet interrupts, a write of the I FIR shadows, a write of the Q FIR
shadows, a write of the whitening shadows and a commit. A lane that is not
automatic is measured and estimated in the same way, and its ESTIMATE,
REJECTS and STATUS fields are written as for an automatic lane, but it is
sent no burst and no commit.

The burst starts in the cycle in which the estimate is recorded, and whether
the lane is automatic is decided from the value of CONTROL in that cycle.
The start of the lane's update is not used for this decision, because the
host may change CONTROL and then write the lane while the estimate is being
formed. A burst holds the lane's link against every host request decoded
after the cycle in which it starts (section 5.3), and host requests are
decoded one at a time in arrival order, each after every earlier CONTROL
write has taken effect (section 6.2). The host and the sequencer therefore
act on the same value of CONTROL. A host that makes a lane manual and then
writes and commits the lane is served either after a burst that started
earlier or with no burst to follow, and its set is never replaced by the
sequencer. A burst that has started always completes, although its first
packet can wait for a host packet that is already on the lane's link.

An update ends with the last response of its burst, which is the response
to the commit. For a lane that is sent no burst, because its estimate was
rejected or the lane is not automatic, the update ends when the estimate is
recorded in ESTIMATE, at the point where the burst of an automatic lane
would start. The update of all eight lanes must end within 8,192 cycles of
the window end, whichever lanes are automatic.

5 Management link
=================

5.1 Handshake
-------------

The management, configuration and response links are valid/ready links. A
word moves on a clk_core edge where valid and ready are both high. Valid
never waits for ready, and data holds while valid is high and ready low.
A packet is a header and its data words, and packets are never interleaved
on one link.

5.2 Packet format
-----------------

A header word is laid out as below.

=======  =======  =========================================================
Bits     Field    Meaning
=======  =======  =========================================================
31:28    op       1 read, 2 write, 3 commit; a response sets bit 31
27:24    target   0 to 7 lane, 8 top registers
23:20    count    data words minus one (1 to 16 words); 0 for a commit
19:10             zero
9:8      status   in responses: 0 done, 1 refused, 2 error; 0 in requests
7:0      address  first register address
=======  =======  =========================================================

A write carries count+1 data words for consecutive addresses. A read and a
commit carry none. A commit has count and address 0. A request that breaks
this format is forbidden. Every request gets exactly one response, whose
header echoes op (with bit 31 set), target, count and address. A done read
response carries count+1 data words. Any other response carries none.

A request is answered with status 2 (error) and has no effect when its op
is not 1 to 3, its target is above 8, a commit goes to the top, or any
address of the range is not readable (read) or writable (write). A request
with an unknown op is taken as a header alone. The data words of a refused
or failed write are taken and dropped. Where a request would be both
refused and failed, status 2 is given.

5.3 Host access and ownership
-----------------------------

The sequencer owns the shadow registers and the commit of every automatic
lane (section 4.7). A host write that touches address 0x00 to 0x13 of an
automatic lane, or a host commit to an automatic lane, is answered with
status 1 (refused) and has no effect. ``top_mgmt`` decides this from the
value of CONTROL when it decodes the request. Host reads, and host writes
to the WINDOW register, are always served. The host owns the shadows and
the commit of every lane that is not automatic, and the sequencer only
measures that lane.

``top_mgmt`` takes a whole host packet before it forwards it, and forwards
a request to a lane only when it has room for the whole response, so no
lane link ever waits on the host. Host packets and sequencer packets meet on
a lane link only at packet boundaries, and a sequencer burst is never
split. A sequencer packet that waits for a lane link is served before any
host packet to that lane that has not yet been forwarded, and the same
holds on a tie. One request is outstanding on each lane link at a time.
Host requests are served one at a time in arrival order, so their responses
leave in the order of the requests.

6 Registers
===========

6.1 Lane registers
------------------

The lane registers are listed below, as a lane sees them (target 0 to 7).
Fields narrower than 32 bits are sign extended (coefficients) or zero
extended (the rest) when read. A write keeps the field's low bits and
ignores the others. Taps from ``FIR_TAPS`` to 6 do not exist.

=========  ===============  ====  ======================================  ===========
Address    Name             Mode  Contents                                Reset
=========  ===============  ====  ======================================  ===========
0x00+k     FIR_I_SHADOW     RW    I tap k, 10 bits                        center 256
0x08+k     FIR_Q_SHADOW     RW    Q tap k, 10 bits                        center 256
0x10-0x13  WHITEN_SHADOW    RW    w11, w12, w21, w22, 12 bits             256,0,0,256
0x20+k     FIR_I_ACTIVE     RO    active I tap k                          center 256
0x28+k     FIR_Q_ACTIVE     RO    active Q tap k                          center 256
0x30-0x33  WHITEN_ACTIVE    RO    active w11, w12, w21, w22               256,0,0,256
0x40       WINDOW           RW    [1:0] window code (3 acts as 2)         0
0x41       SLIPS            RO    [15:0] discards, [31:16] holds, both    0
                                  saturating
0x42       LANE_INFO        RO    [3:0] FIR_TAPS                          FIR_TAPS
0x48-0x49  SUM_II           RO    sum of I_f^2, low 32 and high 8 bits    0
0x4A-0x4B  SUM_QQ           RO    sum of Q_f^2                            0
0x4C-0x4D  SUM_IQ           RO    sum of I_f * Q_f                        0
0x4E       SUM_INFO         RO    [1:0] window code used (3 reads as      0
                                  2), [31:16] window number
=========  ===============  ====  ======================================  ===========

A commit to a lane (op 3) copies the shadows into the active registers as
section 3.6 gives.

6.2 Top registers
-----------------

The top registers (target 8) are listed below.

=========  ===============  ====  ======================================  ===========
Address    Name             Mode  Contents                                Reset
=========  ===============  ====  ======================================  ===========
0x00       CONTROL          RW    [0] AUTO, [15:8] LANE_MANUAL (bit       1
                                  8+N for lane N)
0x01       FLAT_FLOOR       RW    [31:0]                                  1
0x02       EIG_FLOOR        RW    [31:0]                                  1
0x03       TARGET           RW    [9:0] g, output RMS in output LSBs      128
0x04       STATUS           W1C   [7:0] rejected, [15:8] clamped, per     0
                                  lane, sticky
0x05       UPDATE_CYCLES    RO    [15:0] cycles from the first window     0
                                  end of a round to the end of its last
                                  lane's update (4.7), saturating
0x08+N     REJECTS          RO    [15:0] rejected estimates of lane N,    0
                                  saturating
0x10+N     ESTIMATE         RO    [15:0] s, [16] done (set by the         0
                                  lane's first estimate after the core
                                  reset), [17] rejected, [18] clamped,
                                  [21:19] reason
0x20       BLOCK_INFO       RO    [3:0] FIR_TAPS, [7:4] lanes - 1         FIR_TAPS, 7
=========  ===============  ====  ======================================  ===========

Bits of a top register outside its named fields read as 0, and writes to
them are ignored.

A round starts at a window end while none runs and ends when an update ends
with no lane waiting, so lanes whose windows end meanwhile join it.

A lane is automatic when AUTO is 1 and its LANE_MANUAL bit is 0. While AUTO
is 0 no lane is automatic, and the LANE_MANUAL bits are kept and read back
but have no effect until AUTO is set. A write of 1 to CONTROL sets AUTO and
clears every LANE_MANUAL bit, which makes every lane automatic, and CONTROL
reads 1 after reset. A host that writes only 0 and 1 to CONTROL therefore
has every lane automatic whenever AUTO is 1. LANE_MANUAL is present from
release 1.1.

A write to CONTROL changes AUTO and LANE_MANUAL together, on one clk_core
edge, so no refusal and no sequencer decision sees one field new and the
other old. Every host request that follows the write in arrival order is
decoded with the new value, including a request that had already been taken
from the management link when the write was decoded, and a read of CONTROL
returns it. The sequencer decides whether a lane gets a burst in the cycle
in which the lane's estimate is recorded (section 4.7), and that decision
uses the new value in every cycle after the first cycle in which the write's
response header is presented on ``mgmt_out_data`` (``mgmt_out_valid`` high),
and the old value in every cycle up to the one in which the write's last
data word is taken from the management link. A decision between these two
points can use either value.

7 Resets
========

7.1 Core reset
--------------

``rst_core_n`` is synchronized once in the top and reaches the top logic
and every lane through the same number of register stages, so all of them
leave reset on one clk_core cycle. From 8 clk_core cycles after the core
reset is asserted until its release has passed those stages,
``mgmt_in_ready``, ``mgmt_out_valid``, every ``eqN_valid`` and every lane's
``cfg_ready`` are low, the registers of sections 3 and 6 take their reset
values, the FIR histories, statistics and windows are cleared, and each
lane's read side of the elastic buffer is held in reset. Before that the
ports may go on as in operation. A packet on either management link, or a
request still owed its response, is dropped. The clk_half divider keeps
running. The minimum length is 16 clk_core cycles.

7.2 ADC reset
-------------

``rst_adcN_n`` is synchronized into clk_adcN and into clk_core inside lane
N, and the lane also synchronizes its core reset into clk_adcN. While
either copy is asserted the buffer is empty and ``eqN_valid`` is low. Words
at the ADC port are dropped while the write side does not run. Only the
elastic buffer of lane N is reset. The FIR history, the statistics, the
registers and the other lanes go on.

The two sides of the buffer hand the reset over so that no pointer changes
while the other side reads it:

1. On a reset, the write side stops writing and holds its pointer.
2. The read side enters reset and shows this to the write side through a
   synchronizer.
3. The write side then clears its pointer and shows that it is idle.
4. The read side leaves reset once its own resets are released and it sees
   the write side idle, and shows this to the write side.
5. The write side starts writing once its own reset is released and it sees
   the read side running.

Reading starts at F = 2 (section 3.1). The minimum length is 16 cycles of
clk_adcN and 16 of clk_core. The first valid word after the reset is an ADC
word written after the reset.

7.3 Test mode
-------------

``test_mode`` forces every synchronized reset inactive, selects
``scan_clk`` at the top's clk_core root and selects the lane's clk_core
port at each lane's clk_adc and clk_half roots.

8 Order where requests meet
===========================

The cases where two requests can meet on one register, bank or address are
listed below with their outcome. A lane is automatic as section 6.2
defines. A host request comes after a CONTROL write when it follows the
write in arrival order at the management link.

==================================================  ==============================================
Case                                                Outcome
==================================================  ==============================================
Host write to a shadow of an automatic lane         refused, status 1, no effect
Host commit to an automatic lane                    refused, status 1, no effect
Host packet to a lane during a sequencer burst      waits until the burst and its responses end
Host and sequencer reads of one lane                served one packet at a time in arrival order
                                                    at the lane link
AUTO cleared during an update                       a lane whose burst has not started is only
                                                    measured, because the decision is taken where
                                                    the burst would start (4.7), and a started
                                                    burst completes
CONTROL written while a lane is estimated           the lane gets a burst exactly when it is
                                                    automatic by the value in effect when its
                                                    estimate is recorded (6.2)
CONTROL written during a lane's burst               the write is served at once, the burst
                                                    completes with its commit, and the new value
                                                    applies from the lane's next update
Write or commit to lane N after making N manual     served once any burst to N that started
                                                    earlier has ended, so the host's set is the
                                                    last one written
Write or commit to lane N after making N automatic  refused, status 1, no effect
Packet to lane N buffered behind a CONTROL write    decoded with the new value, as in the two rows
                                                    above
AUTO and a LANE_MANUAL bit changed in one write     both change on one edge, and no refusal or
                                                    decision sees one field new and the other old
LANE_MANUAL bits set while AUTO is 0                kept and read back, no effect until AUTO is 1,
                                                    after which the lanes named stay manual
Write of 1 to CONTROL with LANE_MANUAL bits set     every lane automatic, CONTROL reads 1
Write to bits 31:16 or 7:1 of CONTROL               ignored, these bits read 0
TARGET, FLAT_FLOOR or EIG_FLOOR written while a     the estimate uses the old or the new value of
lane is estimated                                   each, one value throughout
STATUS bit cleared in the cycle in which an         stays set
estimate sets it
Commit while a commit is pending                    the second waits (``cfg_ready`` low)
Shadow write while a commit is pending              waits, so it never reaches the active set
SRAM read and write of one address on one edge      the read data is never used, the registered
                                                    last word replaces it
Window code change in mid-window                    applies from the next window
Host read of SUMS across a window end               the words of one read can come from two
                                                    windows, check the window number
Slip votes of a pair after one ADC reset            word numbers no longer match (3.2)
==================================================  ==============================================
