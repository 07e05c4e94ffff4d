GIENAH-BRX interface
====================

This document lists what is seen at the ports of ``brx`` and of the partition ``eq_channel``, and
the registers. The function behind them is given in the specification.

Ports of brx
------------

================ ===== ========= ====================================================================
port             width clock     meaning
================ ===== ========= ====================================================================
clk_core         1               main clock, 120 MHz
clk_chn          1               sample clock, 24 MHz to 96 MHz
clk_cfg          1               register port clock, 50 MHz
scan_clk         1               shift clock, 25 MHz
rst_core_n       1               core reset, active low, asynchronous assertion
rst_chn_n        1               sample-side reset, active low, asynchronous assertion
rst_cfg_n        1               configuration reset, active low, asynchronous assertion
in_valid         1     clk_chn   sample offered
in_ready         1     clk_chn   sample taken when in_valid and in_ready are both 1
in_i, in_q       16    clk_chn   sample, two's complement
in_tag           16    clk_chn   carrier (bits 15 to 5) and slot (bits 4 to 0)
out_valid        1     clk_core  soft-value word offered
out_ready        1     clk_core  word taken when out_valid and out_ready are both 1
out_soft         64    clk_core  16 soft values of 4 bits, value n in bits 4n+3 to 4n
out_tag          16    clk_core  tag of the burst that the word belongs to
cfg_req          1     clk_cfg   access request, held with the fields below until cfg_ack
cfg_write        1     clk_cfg   1 for a write
cfg_addr         16    clk_cfg   word address
cfg_wdata        32    clk_cfg   write data
cfg_ack          1     clk_cfg   high for one cycle at the end of the access
cfg_rdata        32    clk_cfg   read data, valid while cfg_ack is 1
scan_mode        1               1 in scan modes: selects scan_clk and bypasses reset synchronizers
scan_en          1     scan_clk  1 while shifting
scan_in          24    scan_clk  chain inputs
scan_out         24    scan_clk  chain outputs
================ ===== ========= ====================================================================

Each reset is asserted and released independently. It must be held low for at least eight clk_cfg
cycles (160 ns) with all three functional clocks running, because the synchronizers that carry a
reset into the other domains clear on clock edges. The output data fields (out_soft, out_tag,
cfg_rdata) are defined only while their valid or acknowledge is 1 and may be unknown otherwise.

Chains 0 to 15 pass through the channels (channel k holds chains 4k to 4k+3), chains 16 to 20 hold
the top's clk_core registers, chain 21 its clk_chn registers and chains 22 and 23 its clk_cfg
registers.

Samples
~~~~~~~

A sample is taken on a rising clk_chn edge with in_valid and in_ready both 1. in_ready is 0 while
either side of the ingress FIFO is in reset, while the core is in reset or clearing the user
records, while the enable bit is 0, and while the FIFO is full. The sender may change its
sample only after it has been taken. in_ready falls within three clk_chn cycles after rst_core_n
or rst_cfg_n is asserted, and samples taken in those cycles are dropped with the open burst. It
falls within four clk_core and four clk_chn cycles after cfg_ack of the write that clears the
enable bit, and samples taken until then are processed normally. Framing is described in the
specification.

Soft values
~~~~~~~~~~~

A word is taken on a rising clk_core edge with out_valid and out_ready both 1. The words of one
burst leave in symbol order, with no word of another burst between them, and out_valid may be 0
between two words of a burst. A word that is offered stays offered while out_ready is 0. The one exception is a burst whose channel is masked while its words
are leaving, which is cut as the specification describes (Channel mask). A burst's soft values
leave only after its whole burst has been received and equalized. Bursts from different channels
may leave in an order other than the order in which they were received, and the tag identifies
each word.

Register port
~~~~~~~~~~~~~

The host raises cfg_req with cfg_write, cfg_addr and cfg_wdata, and holds them until cfg_ack is 1
for one cycle. The host then lowers cfg_req for at least one cycle before its next access. cfg_ack
is never given twice for one request. Every access is acknowledged, also to an address that holds
no register (reads return 0, writes have no effect).

An access to a clk_cfg register is acknowledged within four clk_cfg cycles of the first rising
edge that sees cfg_req. An access that needs the core (the counters, CHANNEL_MASK and the user
records) crosses to clk_core by a four-phase level handshake and is acknowledged after it
completes there. While the core is in reset or clearing the user
records such an access waits, and it completes after the clear. An access to the core that is in
flight when rst_core_n is asserted is acknowledged once. If the core completed it before the
reset, cfg_ack can follow the assertion by up to three clk_cfg cycles and the clear erases a record
that it wrote. Otherwise it completes after the clear. When rst_cfg_n is asserted during
an access, the access is abandoned: no cfg_ack is given for it, and a write of the core side that
was started is either completed once or not done, never repeated.

Registers
---------

Addresses are word addresses. Reset values are 0 except where stated.

=============== ============ ====== ======== =====================================================
address         name         access domain   contents
=============== ============ ====== ======== =====================================================
0x0000          ID           RO     clk_cfg  0x42525801
0x0001          CONTROL      RW     clk_cfg  bit 0 enable. A write also clears write_ignored
0x0002          STATUS       RO     clk_cfg  bit 0 enable, bit 1 write_ignored, bit 2
                                             core_ready, bit 3 drained
0x0003          ABORT_COUNT  RO     clk_core aborted bursts, 32 bits, wraps
0x0004          BURST_COUNT  RO     clk_core bursts whose last soft-value word has left, wraps
0x0005          CHANNEL_MASK RW     clk_core bits 3 to 0, bit k = 1 takes channel k out of
                                             service. Present from release 1.2, reset by
                                             rst_cfg_n only
0x0008          GAIN_TRACK0  RW     clk_cfg  bits 15 to 0 K_d, bits 31 to 16 K_f (signed)
0x0009          GAIN_TRACK1  RW     clk_cfg  bits 15 to 0 K_r, bits 31 to 16 K_p (signed)
0x0020 + n      FORMAT[n]    RW     clk_cfg  n = 0 to 31: bits 7 to 0 length_m1, bits 15 to 8
                                             train_pos, bits 18 to 16 train_sel, bit 24 modulation
0x0040 + n      TRAIN[n]     RW     clk_cfg  n = 0 to 7: training core, symbol i in bits 2i+1
                                             and 2i
0x1000 + 2u     RECORD_LO[u] RW     clk_core u = 0 to 2047: bits 15 to 0 delay, bits 31 to 16
                                             Doppler
0x1001 + 2u     RECORD_HI[u] RW     clk_core bits 15 to 0 Doppler rate, bits 31 to 16 power
=============== ============ ====== ======== =====================================================

Bits that a register does not hold read 0. core_ready is 1 when the core is out of reset and the
user-record clear has ended. drained is 1 when the core has seen the enable bit low and holds no
open burst, no sample in the ingress FIFO, and no work in a channel in service, the tracking queue
or the output merge. STATUS bits 2 and 3 are synchronized copies of core flags and lag them by up
to three clk_cfg cycles.

Writes to GAIN_TRACK0, GAIN_TRACK1, FORMAT and TRAIN are configuration writes. While enable is 1 a
configuration write is acknowledged without effect and sets write_ignored. While enable is 0 it
waits until drained is 1, then takes effect and is acknowledged. A write to CONTROL always takes
effect at once.

Channel mask
~~~~~~~~~~~~

CHANNEL_MASK is present from release 1.2. In release 1.1 the address 0x0005 held no register. A
read goes to the core and returns the mask in bits 3 to 0. A write while enable is 1, or a write
whose bits 3 to 0 are 0xF, is acknowledged within four clk_cfg cycles without effect and sets
write_ignored. Any other write while enable is 0 goes to the core, takes effect in the clk_core
cycle after the core takes it, and is acknowledged once STATUS.drained is 1, counted over the
channels in service under the new value. The mask is cleared by rst_cfg_n only and survives rst_core_n and
rst_chn_n. What a masked channel does, and what becomes of the work that it holds, are given in
the specification (Channel mask).

Requests that meet
------------------

.. list-table::
   :header-rows: 1
   :widths: 34 66

   * - requests
     - outcome
   * - tracking write and dispatcher read, any user
     - the tracking write is served first
   * - dispatcher read and register access
     - the dispatcher read is served first
   * - tracking read and register access
     - the tracking read is served first
   * - any access to user u while u's update is pending (after tracking's read of u)
     - waits until tracking has written u's record back, and then sees the updated record; a
       register write then changes the updated record
   * - register write and tracking update of u
     - the write is applied either before tracking's read of u or after its write-back, never lost
   * - clear after a core reset
     - every other user-record access waits until the clear ends
   * - access to the core in flight when rst_core_n is asserted
     - acknowledged once. If the core completed it before the reset, cfg_ack can follow the
       assertion by up to three clk_cfg cycles and the clear erases a record that it wrote.
       Otherwise it completes after the clear.
   * - two bursts ready at the output merge
     - round robin over the channels in service, from the channel after the one served last,
       that is, the one whose burst's last word the merge took last
   * - channel assignment
     - the lowest-numbered channel in service with a free buffer
   * - burst buffer of a channel
     - the loading burst, the trellis, the traceback and the output each own one buffer at a time;
       a buffer is loaded again only after its soft values have left or its burst was aborted
   * - survivor RAM of a channel
     - traceback of a burst reads ahead of the next burst's writes, by the even and odd addressing
       order
   * - configuration write while enabled
     - acknowledged without effect, write_ignored set
   * - configuration write while disabled
     - waits for drained, then takes effect
   * - CHANNEL_MASK write while enabled
     - acknowledged without effect, write_ignored set
   * - CHANNEL_MASK write of 0xF in bits 3 to 0
     - acknowledged without effect, write_ignored set, whatever the enable bit is
   * - CHANNEL_MASK write while disabled and drained
     - takes effect when the core takes it and is acknowledged without further wait, unless it
       returns a channel holding work to service (below)
   * - CHANNEL_MASK write while disabled, while a working channel that it masks still holds a burst
     - The mask takes effect when the core takes the write. The channel keeps the burst and gives
       no soft values and no measurement while it is masked. The write is acknowledged once the
       rest of the block is drained.
   * - CHANNEL_MASK write while the words of that burst are leaving at ``out_``
     - The output merge drops its grant on the channel in the next clk_core cycle. The words that
       it has already taken (at most two) leave, and the rest stay in the channel. The burst has no
       last word at ``out_``, is not counted in BURST_COUNT, and the merge goes on in round-robin
       order from the channel after the one served last.
   * - CHANNEL_MASK write that returns a channel holding work to service
     - The mask takes effect when the core takes the write. The channel resumes its work, and its
       remaining words and measurement leave. The write is acknowledged at once or after that work
       has left, even if drained was 1 when the core took the write.
   * - CHANNEL_MASK write and a tracking update
     - The write is acknowledged only after tracking is idle (drained). An update already taken
       completes and writes its record. A measurement still held by a masked channel is not taken.
   * - CHANNEL_MASK write and a user-record access
     - They cannot overlap at the port, which serves one host access at a time. A dispatcher
       record read while the write waits for drained is served as usual.
   * - CHANNEL_MASK read, or write while disabled, while the core is in reset or clearing the user
       records
     - waits for the end of the clear, then proceeds as at any other time
   * - ``status_busy``, ``soft_valid`` or ``meas_valid`` of a masked channel held at 1, traffic on
       the other channels
     - ignored, so the masked channel's gate stays closed in ``func``, and dispatch, the output
       merge, tracking and drained go on over the channels in service
   * - rst_chn_n alone with a mask set
     - The mask is kept. The ingress FIFO and framing behave as in release 1.1.
   * - rst_core_n alone with a mask set
     - The mask is kept. Every channel, masked ones too, is reset, so work held by a masked channel
       is dropped.
   * - rst_cfg_n alone with a mask set
     - The mask returns to 0 and the core is reset, as in release 1.1. An access in flight is
       abandoned.
   * - access in the first cycle after rst_chn_n ends
     - served as at any other time, and a read of CHANNEL_MASK returns the kept mask
   * - access in the first cycle after rst_core_n ends
     - an access that goes to the core waits for the user-record clear, then completes, and a read
       of CHANNEL_MASK returns the kept mask
   * - access in the first cycle after rst_cfg_n ends
     - an access that goes to the core waits for the user-record clear, then completes, and a read
       of CHANNEL_MASK returns 0

Ports of eq_channel
-------------------

All ports are on clk_core, which is the partition's gated clock.

================ ===== ====================================================================
port             width meaning
================ ===== ====================================================================
clk_core         1     gated core clock of the partition (scan_clk in shift mode)
rst_core_n       1     synchronized core reset, active low
burst_valid      1     transfer offered by the dispatcher
burst_ready      1     transfer taken when burst_valid and burst_ready are both 1
burst_data       32    header word or symbol (I in bits 15 to 0, Q in bits 31 to 16)
burst_header     1     1 on the three header words of a burst
burst_abort      1     1 on an abort transfer, which ends the burst being loaded
soft_valid       1     soft-value word offered
soft_ready       1     word taken when soft_valid and soft_ready are both 1
soft_data        64    16 soft values
soft_tag         16    the burst's tag
soft_last        1     1 on the burst's last word
meas_valid       1     measurement offered
meas_ready       1     measurement taken when meas_valid and meas_ready are both 1
meas_tag         16    the burst's tag
meas_timing      16    timing error, signed
meas_freq        16    frequency error, signed
meas_power       16    power, unsigned
status_free      1     a new burst may be started now (a buffer is free and no burst is loading)
status_busy      1     the channel holds a burst, a soft-value word or an untaken measurement
scan_en          1     shift enable
scan_in          4     chain inputs
scan_out         4     chain outputs
================ ===== ====================================================================

soft_data, soft_tag and soft_last are defined only while soft_valid is 1, and the ``meas_`` fields only
while meas_valid is 1. soft_last is held by a register without reset, so it is unknown after reset
until the first word.

A burst is sent as three header words followed by L symbol words. Header word 0 holds the tag in
bits 15 to 0, length_m1 in bits 23 to 16 and the modulation in bit 24. Header word 1 holds
train_pos in bits 7 to 0. Header word 2 holds the training core. The dispatcher starts a burst
only when status_free is 1. status_free falls in the cycle after a header word is taken, so the
dispatcher keeps the channel it is loading reserved until the burst's last transfer is taken. An
abort transfer may follow any word of a burst before its last symbol, and the channel then frees
the buffer and gives no soft values and no measurement. An abort transfer while no burst is
loading is ignored, and burst_header has no meaning on an abort transfer.
