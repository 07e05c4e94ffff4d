GIENAH-BRX specification
========================

GIENAH-BRX is the return-link TDMA burst equalizer of a gateway channel unit. Samples of 2,048
carriers arrive from the channelizer at up to one per clk_chn cycle, two samples a symbol. A
dispatcher reads each user's delay and Doppler record, derotates and resamples every burst to one
sample a symbol, and loads it into one of four equalizer channels. Each channel estimates three
channel taps from the training sequence, runs a 16-state maximum-likelihood sequence estimator
(MLSE) and returns 4-bit soft values with the burst's tag. Each burst also returns a timing,
frequency and power measurement, from which the tracking unit updates the user's record.

The block is built in IHP SG13G2 as the top ``brx``, which contains four copies of the hardened
partition ``eq_channel`` (``u_channel0`` to ``u_channel3``). From release 1.2 the host can take
any of the channels out of service with a channel mask. This document is the reference for the
function. Ports and registers are listed in the interface specification, and the physical
plan is given at the end.

Numbers and notation
--------------------

All samples are complex, with 16-bit two's complement real (I) and imaginary (Q) parts. A 32-bit
word that carries a sample holds I in bits 15 to 0 and Q in bits 31 to 16. ``x >> n`` is an
arithmetic shift to the right (rounding towards minus infinity). ``sat16(x)`` limits x to the
range -32768 to 32767. ``clamp(x, lo, hi)`` limits x to the range lo to hi. Products are exact
before any shift.

Tags, formats and training sequences
------------------------------------

Every sample carries a 16-bit tag. Bits 15 to 5 are the carrier number, which is also the user
number (0 to 2047). Bits 4 to 0 are the slot number, which selects one of 32 burst formats.

A burst format holds the following fields.

========== ====== ==================================================================
field      bits   meaning
========== ====== ==================================================================
length_m1  8      burst length L in symbols, less one (L is 1 to 256)
train_pos  8      position P of the first training symbol in the burst
train_sel  3      training sequence used (one of 8)
modulation 1      0 for pi/4-QPSK, 1 for GMSK
========== ====== ==================================================================

A burst has 2L samples. A format is valid when P + 26 is at most L. The block does not check the
rule, and the soft values and measurements of a burst with an invalid format are undefined,
although the burst is framed, passed and counted normally. Because the centre tap puts each symbol
into a later received symbol, the decisions on the last one (pi/4-QPSK) or two (GMSK) symbols of a
burst are unreliable, so a format should end with tail symbols.

A training sequence is given by its 16-symbol core c[0] to c[15], held in one 32-bit register,
symbol i in bits 2i+1 and 2i. The 26 training symbols are the core with a cyclic extension of 5
symbols at each end: symbol P+i of the burst is c[(i + 11) mod 16] for i = 0 to 25.

Symbol values use these codes. A pi/4-QPSK symbol code has bit 0 for I and bit 1 for Q, and a set
bit stands for -1, so that code 0 is 1+j and code 3 is -1-j (values after the modulation's
rotation is removed, see below). A GMSK symbol is one bit, taken from bit 2i of the core, with 0
for +1 and 1 for -1.

The cores must have zero periodic autocorrelation at lags 1 to 4, so that the correlation in the
estimator is the least-squares estimate. The block does not check this rule. For pi/4-QPSK the
16-symbol Frank sequence (times 1+j) satisfies it at every lag.

Framing
-------

Framing is by length. A burst starts with the first sample after the previous burst ended, takes
that sample's tag, and ends after 2L samples of its format. A sample whose tag differs from the
open burst's tag before that count ends aborts the open burst and starts a new burst. An aborted
burst gives no soft values and no measurement, and increments the abort counter.

An open burst is also aborted when it has been open for 8,192 consecutive clk_core cycles (68 us)
in which the read side of the ingress FIFO was empty. The count restarts whenever the FIFO holds a
sample. This restores framing after a reset in mid-burst when only one carrier
is active, because bursts of one carrier are milliseconds apart. Gaps inside a burst must stay
shorter than that.

When the enable bit is cleared, ``in_ready`` falls within four clk_core and four clk_chn cycles
after cfg_ack of the write that clears it, and samples taken until then are processed normally.
An open burst is aborted once the FIFO has been empty for 16 clk_core cycles. A sample that arrives
after that opens a burst of its own, which is aborted and counted in the same way.

Dispatcher signal path
----------------------

The dispatcher reads the user's record at the start of each burst and holds its delay d, Doppler
f and Doppler rate r for the whole burst. Samples of the burst are numbered n = 0 to 2L-1.

Derotation. A 24-bit phase and a 24-bit frequency are kept in units of 2^-24 cycle::

    phase[0] = 0
    freq[0]  = sign_extend(f) << 8                      (mod 2^24)
    phase[n+1] = phase[n] + freq[n] + step               (mod 2^24)
    freq[n+1]  = freq[n] + sign_extend(r)                (mod 2^24)

where step is 0x100000 for pi/4-QPSK (a sixteenth of a cycle a sample, pi/4 a symbol) and 0x200000
for GMSK (pi/2 a symbol). The
sine and cosine tables have 1,024 entries, indexed by phase bits 23 to 14::

    COS[k] = round(32767 * cos(2 pi k / 1024))
    SIN[k] = round(32767 * sin(2 pi k / 1024))

with round-half-away-from-zero. The derotated sample is::

    u_I[n] = sat16((x_I[n] * COS + x_Q[n] * SIN) >> 15)
    u_Q[n] = sat16((x_Q[n] * COS - x_I[n] * SIN) >> 15)

Interpolation. The delay d is a 16-bit unsigned number of samples in units of 2^-15, from 0 to
just under 2. Its bit 15 is the whole sample offset n0 and bits 14 to 0 are the fraction mu. Symbol
k (0 to L-1) is interpolated from the four samples v_m = u[2k + n0 + m] for m = -1, 0, 1, 2, with u
taken as 0 outside 0 to 2L-1. The interpolator is the cubic convolution (Catmull-Rom) kernel in
Farrow form, computed separately on I and Q::

    a3 = v_2 - v_-1 + 3 v_0 - 3 v_1
    a2 = 2 v_-1 - 5 v_0 + 4 v_1 - v_2
    a1 = v_1 - v_-1
    t2 = ((a3 * mu) >> 15) + a2
    t1 = ((t2 * mu) >> 15) + a1
    t0 = ((t1 * mu) >> 15) + 2 v_0
    y[k] = sat16(t0 >> 1)

The symbols y[0] to y[L-1] are the received symbols of the channel.

Channel estimation
------------------

The estimator correlates the received symbols with the training symbols a[n] over the 16
positions n = P+5 to P+20, at lags l = 0 to 2 for pi/4-QPSK and 0 to 4 for GMSK::

    r_l = sum over n of y[n] * conj(a[n - l])

For pi/4-QPSK the channel taps are h_l = sat16(r_l >> 5) on each part (the sum of 16 products with
symbols of energy 2). For GMSK the five lags give g_l = sat16(r_l >> 4), and the three channel taps
are the least-squares solution for the pulse below::

    h_m = sat16((sum over l of M[m][l] * g_l) >> 12)        (complex products, exact)

with M in units of 2^-12:

=== ============================ ============================
m   real part of M[m][0..4]      imaginary part of M[m][0..4]
=== ============================ ============================
0   0, 4071, 0, -216, 0          -1171, 0, -1072, 0, -207
1   612, 0, 4594, 0, 612         0, 995, 0, -995, 0
2   0, -216, 0, 4071, 0          207, 0, 1072, 0, 1171
=== ============================ ============================

The matrix is (P^H P)^-1 P^H for the 5 by 3 convolution matrix P of the linearized GMSK pulse
p = (j/4, 1, -j/4) at one sample a symbol, rounded to the nearest unit.

Tap h0 is the early tap and h2 the late tap: a received symbol is modelled as::

    pi/4-QPSK:  y[k] = h0 a[k] + h1 a[k-1] + h2 a[k-2]
    GMSK:       y[k] = sum over i = 0 to 4 of g'_i b[k-i],  g' = h convolved once with p

Expected values and branch metrics
----------------------------------

The expected value of a pi/4-QPSK hypothesis (a[k], a[k-1], a[k-2]) is the sum of h_i a[k-i],
formed with sign changes and adds only and limited by sat16 on each part. For GMSK the five
coefficients are::

    g'_0 = q(j h0),  g'_1 = h0 + q(j h1),  g'_2 = h1 + q(j h2) + q(-j h0),
    g'_3 = h2 + q(-j h1),  g'_4 = q(-j h2)

where q() shifts each part right by 2 and each sum is limited by sat16, and the expected value of
(b[k], ..., b[k-4]) is the sum of g'_i b[k-i], limited by sat16 on each part.

The branch metric of received symbol y against expected value e is::

    d_I = clamp((y_I - e_I) >> 6, -255, 255),   d_Q likewise
    BM  = (d_I^2 + d_Q^2) >> 7

BM is at most 1016 and fits 10 bits.

Trellis
-------

The trellis has 16 states. For pi/4-QPSK (memory 2) the state after step k is
s = 4 a[k] + a[k-1]. For GMSK (memory 4) it is s = 8 b[k] + 4 b[k-1] + 2 b[k-2] + b[k-3]. The
predecessors of state s' at step k are, for x = 0 to 3 (pi/4-QPSK) or x = 0 to 1 (GMSK)::

    pi/4-QPSK:  s = 4 (s' mod 4) + x,   hypothesis (a[k], a[k-1], a[k-2]) = (s' div 4, s' mod 4, x)
    GMSK:       s = 2 (s' mod 8) + x,   hypothesis bits (b[k], ..., b[k-4]) = (bits of s', x)

Path metrics are 14-bit numbers taken modulo 2^14. All 16 are 0 before step 0, because the
symbols before the burst are unknown. At step k = 0 to L-1, each state takes::

    c_x = PM[s_x] + BM(y[k], e(hypothesis x))       (mod 2^14)
    PM'[s'] = c_w,   survivor[k][s'] = w

where w is the first minimum: the smallest x such that c_x is less than every c_y with y < x and
not greater than any c_y with y > x. Metric a is less than b when bit 13 of (a - b) mod 2^14 is
set. The spread of the path metrics stays below 2^13 (at most 4 x 1016), so the order is exact.

After step L-1 the best state is found by a scan: best = 0, then for s = 1 to 15 best becomes s if
PM[s] is less than PM[best].

The survivor RAM holds one 32-bit word a step, with survivor[k][s] in bits 2s+1 and 2s (bit 2s+1
is 0 for GMSK). A channel writes step k at address k for its even-numbered bursts and at address
255-k for its odd-numbered bursts (counting only the bursts that enter its trellis, not aborted
ones), so that the traceback of one burst reads ahead of the next
burst's writes.

Traceback and soft values
-------------------------

The traceback starts from the best state after step L-1 and walks back to step 0. At step k the
state s' and its survivor x give the symbols of the step's hypothesis and the state before it. The
decided symbols are a[-2] to a[L-1] for pi/4-QPSK and b[-4] to b[L-1] for GMSK.

The soft value of a bit of symbol k is the increase in metric when only that bit is inverted and
every other symbol stays as decided. It is summed over every step that contains the symbol, which
is steps k to k+2 for pi/4-QPSK and k to k+4 for GMSK, and only steps up to L-1 are counted::

    D = sum over steps j of [ BM(y[j], e(decided with the bit inverted)) - BM(y[j], e(decided)) ]

Summing over the steps matters because a channel with taps near (0, 1, 0) puts each symbol's
energy in the step after it, so that the difference at the symbol's own step alone is near 0 for
correct decisions. D is never negative, because the decided sequence has the least total metric.

The 4-bit soft value is two's complement, positive for a decided 0 bit (symbol value +1)::

    m = min(D >> 8, 7),   soft = +m for a decided 0 and -m for a decided 1

The magnitude that a clean decision reaches is derived under Main sizes and margins.

A pi/4-QPSK symbol gives two soft values, the I bit first. A GMSK symbol gives one.

Measurement
-----------

Each burst that is not aborted gives one measurement, computed from the channel taps h0 to h2 (for
GMSK the three taps mapped by M) and the decided symbols::

    E_i    = h_i,I^2 + h_i,Q^2
    timing = sat16((E_2 - E_0) >> 12)
    power  = min((E_0 + E_1 + E_2) >> 12, 65535)

For the frequency error the received symbols are correlated with the decided symbol of the centre
tap, a[k-1] for pi/4-QPSK and b[k-2] for GMSK (whose centre coefficient is g'_2), over the first
half (k = 0 to floor(L/2)-1) and the second half (k = floor(L/2) to L-1)::

    C1 = sat16((sum over the first half of y[k] * conj(centre symbol)) >> 8)     on each part
    C2 = sat16((sum over the second half of y[k] * conj(centre symbol)) >> 8)    on each part
    freq = sat16((C2_Q C1_I - C2_I C1_Q) >> 16)

Timing and freq are signed, power is unsigned.

Output format
-------------

Soft values leave in 64-bit words, 16 values a word, value n in bits 4n+3 to 4n, in symbol order.
A burst of L symbols gives 2L values for pi/4-QPSK and L for GMSK, in ceil(values / 16) words, and
the unused values of the last word are 0. Every word carries the burst's tag. The words of one
burst leave with no word of another burst between them, marked by ``soft_last`` on the last word
inside the partition, except when
the burst's channel is masked while its words are leaving (see Channel mask). Bursts from
different channels may leave in any order.

User records and tracking
-------------------------

A user record is 64 bits: delay in bits 15 to 0 (unsigned), Doppler in bits 31 to 16, Doppler rate
in bits 47 to 32 and power in bits 63 to 48 (unsigned), the others signed. User u is held at
address u mod 512 of SRAM u div 512. Every record is 0 after the clear that follows a core reset.

For each measurement of user u the tracking unit reads the record, computes::

    delay'   = clamp(delay + ((K_d * timing) >> 12), 0, 65535)
    doppler' = sat16(doppler + ((K_f * freq) >> 12))
    rate'    = sat16(rate + ((K_r * freq) >> 12))
    power'   = clamp(power + ((K_p * (power_meas - power)) >> 12), 0, 65535)

with the signed 16-bit loop gains of the configuration, and writes the record back. The four
products share one multiplier whose results are registered on a one-in-four enable.

The user-state SRAMs have one port each. Requests are served in the order tracking write,
dispatcher read, register-port access. From tracking's read of user u until its write-back, every
other access to user u waits (the dispatcher's read and the register port's read or write), so
that no acknowledged host write is lost and no read returns a record that is about to change. A
dispatcher read of a record therefore returns the record after every update whose read came first.

Channel assignment and output merge
-----------------------------------

The dispatcher sends each burst to the lowest-numbered channel in service that reports a free
buffer, and waits when none does. Every channel is in service unless the channel mask takes it
out. A channel holds two bursts at most: one loading or in the trellis, and one in traceback or
output. The output merge takes whole bursts from the channels in service in round-robin order,
starting after the channel it served last, that is, the one whose burst's last word it took last.

Configuration
-------------

The configuration (enable, formats, training cores and loop gains) lives in the clk_cfg domain. It
is static while the enable bit is 1, and the clk_core logic reads it as quasi-static data behind
the synchronized enable. A configuration write while enable is 1 is acknowledged with no effect
and sets the sticky status bit ``write_ignored``. A configuration write while enable is 0 waits
until the core reports that it is drained, so that no burst in flight sees its format or gains
change. The core's ``drained`` flag is set after 31 consecutive clk_core cycles in which the core
is out of reset and clear, has seen enable low, and holds no open burst, no sample in the ingress
FIFO, and no work in the dispatcher, the tracking unit, the output merge or any channel in service.
Work held by a masked channel is not counted, so it is outside this rule (see Channel mask).

Clocks, resets and modes
------------------------

clk_core (120 MHz), clk_chn (24 MHz to 96 MHz) and clk_cfg (50 MHz) are asynchronous to each
other. clk_chn must not be slower, because below 24 MHz a sample taken in the three clk_chn cycles
after admission stops can reach the core after drained has risen or after a core reset has ended.
Each clock passes a clock mux that selects scan_clk when scan_mode is 1. Each domain has its own active-low
reset, asserted asynchronously and released through a two-stage synchronizer. A reset that a
domain takes from another domain is synchronized on both edges and applied as a synchronous clear,
because the domain keeps running and an asynchronous clear in mid-cycle would leave its logic
inconsistent. A request that crosses domains is held until the other side confirms it.

The core domain's reset is rst_core_n or rst_cfg_n: a configuration reset returns the formats and
gains to their reset values, which bursts in flight must not see.

=============== ============================================================================
reset alone     effect
=============== ============================================================================
rst_chn_n       The ingress FIFO is emptied on both sides. The dispatcher aborts a burst that
                is partly read and counts it in ABORT_COUNT, and the channel that was loading
                it frees the buffer.
                ``in_ready`` is low from the reset until both FIFO sides are out of reset.
rst_core_n      Every clk_core register except ``CHANNEL_MASK`` is reset, the four channels
                (masked ones too) and the counters included, and an open burst is dropped
                without being counted. The FIFO write side is held empty. ``in_ready``
                falls within three clk_chn cycles after the assertion, and samples taken
                in those cycles are dropped with the open burst. After release the
                user-state SRAMs are cleared (512 cycles), and ``in_ready`` then rises if
                the enable bit is 1. The configuration and the
                channel mask survive. A register access that needs the core waits until the
                clear has ended.
rst_cfg_n       The configuration returns to its reset values (enable 0) and an access in
                flight is abandoned. The core domain is reset as for rst_core_n, ``in_ready``
                falls and samples are dropped in the same way, and ``CHANNEL_MASK`` returns
                to 0.
=============== ============================================================================

The register port uses a four-phase level handshake to the core, which returns to idle from a
reset of either side without inventing or repeating an access.

In ``shift`` mode scan_mode and scan_en are 1, every clock is scan_clk, every regional clock gate
is open and every reset synchronizer passes its pin, so that no shifted pattern resets a register.

Channel mask
------------

From release 1.2 the register ``CHANNEL_MASK`` (address 0x0005) takes channels out of service. A
masked channel is offered no burst, its outputs are ignored, and its regional clock gate stays
closed, so its clock tree draws no dynamic power. A channel that fails at chip test can then be
left out even when its outputs are stuck, and a product with a lighter load can run on fewer
channels.

Release 1.2 is made as an ECO on the routed top of release 1.1. The partition, the floorplan and
the clk_core trunk are unchanged, and the ECO adds the register and the mask terms to the top's
logic (its size is derived under Main sizes and margins). With the mask at 0 the block behaves as
release 1.1, apart from the address 0x0005 itself, which held no register before.

Register
~~~~~~~~

Bit k of ``CHANNEL_MASK`` takes channel k (``u_channelK``) out of service when it is 1. Bits 31 to
4 read 0 and are ignored on a write. The register is held in the core side of the register file,
in the clk_core domain, and is reached through the register port's handshake to the core, as
ABORT_COUNT is. An access that goes to the core therefore waits while the core is in reset or
clearing the user records, and completes after the clear.

The reset value is 0, so every channel is in service after the block is reset. Only rst_cfg_n
clears the mask, through the synchronized copy of that reset in the clk_core domain
(``u_clock_reset.u_sync_cfg_core``). rst_core_n alone and rst_chn_n alone leave the mask as it is,
so a channel that was taken out stays out across a core reset. Note that rst_cfg_n resets the core
domain as well, so after it the channels, the core and the mask are all reset.

Writes
~~~~~~

To take a channel out of service or return it, the host clears the enable bit, waits until
STATUS.drained is 1, writes ``CHANNEL_MASK`` and sets the enable bit again. A write is treated as
follows.

================================= =================================================================
write                             outcome
================================= =================================================================
while enable is 1                 acknowledged within four clk_cfg cycles without effect, and sets
                                  ``write_ignored``
bits 3 to 0 equal to 0xF          acknowledged within four clk_cfg cycles without effect, and sets
                                  ``write_ignored``, whatever the enable bit is
any other value while enable is 0 crosses to the core and takes effect in the clk_core cycle after
                                  the core takes it. The register port then holds the acknowledge
                                  until STATUS.drained is 1
================================= =================================================================

A value of 0xF is refused because with no channel in service the ingress FIFO could never drain.
``write_ignored`` is cleared by a write to CONTROL, as after a configuration write.

drained is counted in each cycle over the channels in service, so from the cycle after the write
it counts over the new value. The register port waits on its synchronized copy (STATUS bit 3),
which lags the core's flag by up to three clk_cfg cycles. A channel that the write masks is not
waited for, because a failed channel may never report idle. A channel that the write returns to
service resumes whatever work it held, and drained counts that work from the cycle after the write.
The acknowledge then comes either at once or after that work has left, depending on the clock
phases, even if drained was 1 when the core took the write.

A masked channel
~~~~~~~~~~~~~~~~

A masked channel is never offered a burst, because the dispatcher chooses only among the channels
in service. Its ``status_busy``, ``status_free``, ``soft_valid`` and ``meas_valid`` are ignored
everywhere in the top: in its gate request, in the idle and drained terms, at the output merge, at
the tracking unit and at the dispatcher. A stuck output can therefore neither hold its gate open
nor stall the block. The readies into a masked channel (``soft_ready`` from the output merge and
``meas_ready`` from the tracking unit) are held at 0. The gate enable is registered, so the
channel is clocked once more in the cycle after its mask takes effect, and with the readies at 0
it completes no hand-over in that cycle that the top would not see.

The gate request of a masked channel is only a burst transfer offered to it. A burst that the
dispatcher is loading into a channel when the mask takes effect is loaded to its last symbol or
its abort and then held, and the gate then closes. In ``func`` the gate stays closed from then on. In ``shift`` every gate is open as before,
because the gate's test enable is scan_en, so the channel's chains still shift.

Work that the channel holds when the mask takes effect (a loaded or equalized burst, soft-value
words, an untaken measurement) stays frozen in it while it is masked. No soft values leave from it,
and no measurement is taken from it, so the user's record is not updated for that burst. An abort of
a burst being loaded is counted as usual, and nothing is counted for the work that a masked
channel holds. A core reset (rst_core_n
alone, or rst_cfg_n) clears the held work. If the channel is returned to service without a core
reset in between, it resumes where it stopped, and its remaining soft-value words and its
measurement leave then. That measurement is applied with the loop gains and to the record as they
stand at that time, and writes made while the channel was masked may have changed them, because
drained did not count the channel. The host avoids all of this by waiting for drained before it
masks a working channel.

Cut burst
~~~~~~~~~

If the words of a burst are leaving at ``out_`` when the mask of its channel takes effect, the
output merge drops its grant on that channel in the next clk_core cycle. The words that the merge
has already taken (at most two, in the port register and the skid register) still leave. The rest
of the burst stays in the channel and does not leave while the channel is masked, so the burst has
no last word at ``out_`` and is not counted in BURST_COUNT. The merge then serves the other
channels in round-robin order from the channel after the one it served last, because a cut
burst's channel does not count as served. If the channel is returned to service without a core reset, the rest
of the burst leaves then and is counted when its last word has left.

The merge drops its grant on a masked channel whenever it holds one, so a stuck ``soft_valid``
cannot hold the merge either.

Main sizes and margins
----------------------

Throughput. The input carries at most one sample a clk_chn cycle, two samples a symbol, so
48 Msym/s. A trellis step serves two states a cycle with 8 branch-metric units, so a step takes 8
clk_core cycles for either modulation. A 256-symbol burst then takes 2,048 cycles of trellis, and
with the estimate of the next burst running during the trellis and about 30 cycles of hand-over, a
channel completes one such burst every 2,080 cycles. Four channels give 4 x 256 x 120 MHz / 2,080 =
59 Msym/s, 23% above the input rate. The traceback of a burst runs beside the next burst's trellis
at 4 cycles a step (two branch-metric evaluations a cycle), so it takes half the trellis time and
frees the buffer in time for the next load. 12 branch-metric units would give 6 cycles a step and
more area for throughput that the input cannot use.

Masked channels. A channel in service carries at most 256 x 120 MHz / 2,080 = 14.8 Msym/s, about
15 Msym/s. With one channel masked the block therefore carries at most about 45 Msym/s (44.3 by the
same count), which is below the 48 Msym/s of a full input, so such a load is held back at
``in_ready``.

Dispatcher. The dispatcher takes one sample a clk_core cycle, 25% above the highest input rate, and
loses about 7 cycles at each burst start to the record read and the header. The 16-word ingress
FIFO absorbs that loss, so ``in_ready`` stays 1 on back-to-back 256-symbol bursts.

Path metrics. With branch metrics of at most 1016, the spread of the 16 path metrics stays below
4 x 1016 = 4,064 for memory 4, which a 14-bit modular metric (half range 8,192) orders exactly.

Soft values. A clean decision on one tap of the nominal size (components of about 8,192) costs
one saturated branch metric (1016), so its magnitude is 3 for pi/4-QPSK and about 4 for GMSK.
Magnitudes above that need the symbol's energy in more than one tap.

Idle abort. 8,192 clk_core cycles (68 us) are far longer than any gap inside a burst and far
shorter than the 10.9 ms between two bursts of one carrier.

User-record clear. The four SRAMs of 512 words are cleared in parallel in 512 cycles (4.3 us) after
a core reset.

Channel-mask ECO. The ECO of release 1.2 is estimated at about 108 added standard cells, made up
as below. Its own sign-off goals are at most 200 cells added, which is below twice the estimate,
and no start cell moved (``cells_moved`` = 0).

==================== ========= =====================================================================
part                 cells     contents
==================== ========= =====================================================================
mask register        8         4 scan flops and their 4 multiplexers
clk_cfg side         about 17  address decode, ignore condition, state, acknowledge and
                               ``write_ignored`` terms
core side            about 8   decode and the held acknowledge
core read data       32        28 gates that clear bits 31 to 4, and 4 multiplexers
channel terms        16        ``status_busy``, ``status_free``, ``soft_valid`` and ``meas_valid``
                               of the four channels, each gated by its mask bit
channel readies      8         ``soft_ready`` and ``meas_ready`` into the four channels, each gated
                               by its mask bit
output merge         about 7   the grant drop
clock                1         one clock buffer for the new flops
repair               about 10  timing and hold repair
total                about 108
==================== ========= =====================================================================

The floorplan, the power grid, the clocking and the derivation of their sizes are given in the
GIENAH-BRX physical design document.
