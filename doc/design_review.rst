Design review
=============

The plan was reviewed before design work by working concrete cases through it. Each finding below
gives the failing case, its severity, the fix taken into the plan and the specification, and the
test or run that covers it. Findings DR-14 to DR-18 come from a second reading of the plan against
the requirements, and DR-19 from the first timing of the trellis, which changed the tap table. The status column says whether the covering test or run exists and what it
showed in the run that the README names.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - Two 256-symbol bursts back to back on one channel: the traceback of the first overlaps the
       trellis of the second, which has already rebuilt the tap table, so soft values and the
       frequency error of the first burst use the wrong channel.
     - serious
     - The traceback keeps its own copy of the burst's taps and its own branch-metric path.
     - Bench run ``mixed``: back-to-back bursts of different users on every channel, soft values
       and the resulting records checked against the model.
   * - DR-2
     - GMSK on a flat channel: the correlation with the training already returns pulse-shaped
       taps, and convolving them with the pulse again gives 32 wrong expected values.
     - serious
     - GMSK correlates at five lags and maps them to three channel taps with one constant matrix,
       and the table convolves the pulse once.
     - Bench run ``gmsk`` (flat and three-tap channels) against the model, and the model test
       that a known channel is recovered.
   * - DR-3
     - 256-symbol burst: soft values packed from word 0 during a traceback that runs from the
       last step overwrite symbols that are still to be read.
     - serious
     - The soft values of step k go into word k after symbol k has been read.
     - Bench runs ``workload`` and ``gmsk`` (longest burst in each modulation) and ``mixed``
       (lengths that are not a multiple of 8).
   * - DR-4
     - A random 26-symbol training sequence has a lag-1 autocorrelation near 0.2, so the estimate
       leaks about 20% of each neighbouring tap.
     - minor
     - Training cores must have zero periodic autocorrelation at lags 1 to 4, as the
       specification states.
     - Model test of every training core that the bench uses.
   * - DR-5
     - A clk_chn reset or an early tag change after 60 of 148 symbols: the channel is never told,
       so the next burst completes the old one or the buffer is never freed.
     - serious
     - Framing by length. An early tag change, a clk_chn reset or the idle gap sends an abort on
       ``burst_``, which frees the buffer, gives no output and is counted.
     - Bench runs ``reset_chn`` and ``abort``, each followed by bursts that must come out right.
   * - DR-6
     - A gated region's registered ready stays 1 while its clock is stopped, so a sender sees a
       transfer accepted on an edge that the receiver never sees.
     - serious
     - Every ready or strobe leaving a gated region is ANDed with the region's registered enable,
       and the enable rises on the offered transfer.
     - RTL assertions that every accepted transfer is taken by its receiver, exercised by the
       bench run ``idle`` (first burst after idle, measurement into idle tracking, record read
       while idle).
   * - DR-7
     - rst_core_n alone in mid-traffic: core-held formats return to reset values and a reload is
       acknowledged and lost during the clear. Toggle handshakes invent a request at release.
     - serious
     - Configuration in the clk_cfg domain, core-side accesses wait for the core, four-phase level
       handshake.
     - Bench runs ``reset_core`` and ``reset_cfg`` with a register access in the first cycle after
       release, and bursts after the reset checked against the model.
   * - DR-8
     - Shift mode: a reset copied into another domain by a plain flop pair is shifted like data,
       so shifted zeros clear registers and the unload differs from the load.
     - serious
     - Every reset taken across domains is a ``reset_sync`` with the scan-mode bypass.
     - Scan shift simulation through every chain, and the sign-off crossing check.
   * - DR-9
     - A dispatcher register at 4.4 ns launching into a channel register at 3.9 ns with 1.2 ns of
       shared trunk gives 0.80 ns of skew with the 5% derate.
     - serious
     - Nominal leaf spread at most 0.3 ns, top taps from the H nodes, skew judged with the derate.
     - The project's clock script on the routed top, flat, at the slow corner.
   * - DR-10
     - The 512x64 SRAM's slow-corner clock-to-output leaves under 1 ns for 2 to 3 mm of wire to
       the dispatcher.
     - serious
     - Every SRAM wrapper registers its read data at the macro's pins.
     - Placed timing at the slow corner at both levels, then sign-off timing.
   * - DR-11
     - Four 0.97 mm partitions and three 60 um channels fill a 4.1 mm die with no margin.
     - minor
     - Top about 4.2 x 2.1 mm, partition outline adds only its core margins.
     - The floorplan check in CI.
   * - DR-12
     - Partition SRAMs stacked with all pins facing south open their pins into closed channels.
     - minor
     - The burst buffers face one shared pin channel and the survivor RAM faces the logic.
     - Partition global route with no overflow, and the layout picture.
   * - DR-13
     - One leaf range of 1.2 to 2.0 ns for both clk_chn and clk_cfg gives 0.8 ns of skew.
     - minor
     - Each clock within its own 0.3 ns range.
     - The project's clock script.
   * - DR-14
     - A clean pi/4-QPSK burst with taps near (0, 1, 0): the soft value of a bit taken at its own
       step compares two branches with the same expected value, so every soft value is 0 although
       the decisions are right.
     - serious
     - The soft value sums the metric differences over every step that contains the symbol, the
       other symbols kept as decided.
     - Model test of soft values on a (0, 1, 0) channel, and every bench run that checks soft
       values.
   * - DR-15
     - The host clears enable and rewrites loop gains while a burst in a channel still needs
       17 us of trellis, so its record update uses gains that change during a multiplication.
       rst_cfg_n alone does the same at once.
     - serious
     - Configuration writes while enabled have no effect, and while disabled wait until the core
       is drained. rst_cfg_n also resets the core domain.
     - Bench runs ``registers`` (write while enabled) and ``reset_cfg``.
   * - DR-16
     - A reset taken from another domain cleared flops asynchronously in mid-cycle inside logic
       that keeps running, leaving the dispatcher or the register handshake inconsistent.
     - serious
     - Such resets are synchronized on both edges and applied as synchronous clears, and a
       crossing request is held until the other side confirms it.
     - Bench runs ``reset_chn``, ``reset_core`` and ``reset_cfg``, and the sign-off crossing check.
   * - DR-17
     - A host write of user 5's record is acknowledged between tracking's read and write-back of
       the same record, and the write-back, computed from the old record, discards it.
     - serious
     - Every access to a user whose update is pending waits until tracking's write-back.
     - Bench run ``registers`` (record write during traffic).
   * - DR-18
     - A lone active carrier after rst_core_n in mid-burst: the rest of the burst and the start of
       the next one are framed as one burst, and framing stays wrong while no other tag arrives.
     - serious
     - An open burst is aborted after 8,192 clk_core cycles with no sample while the ingress FIFO
       is empty.
     - Bench runs ``abort`` (idle-gap abort followed by correctly framed bursts) and
       ``lone_carrier`` (one carrier, one tag, a reset of each domain in mid-burst, each half cleared
       by the idle abort before the next burst).
   * - DR-19
     - The stored tap table (64 entries in flops, banked by branch-metric unit) took 11,300 cells and
       2,300 flops, and its 8:1 read selects fanned out to about 768 loads, which gave the worst
       path of the trellis (7 ns short in a placed estimate).
     - serious
     - The tap table keeps the five operands of the burst's taps and computes, every cycle, the
       eight entries that the next ACS cycle needs, into one register per branch-metric unit. The
       expected values are unchanged, at 5,600 cells and 500 flops.
     - Bench runs that check soft values (every modulation and length), the trellis unit
       testbench, and placed timing of the partition.

Channel mask
------------

The channel mask of release 1.2, made as an ECO on the routed top of release 1.1, was reviewed in
the same way against the requirements, the plan of the change and the block as released. Findings
ECO-1 to ECO-3 come from that review. Findings ECO-4 to ECO-8 were found while the specification of
the mask was written, and the plan was corrected where a row says so. ECO-9 was found on the patched
RTL after the first ECO top (run M9) had been built.

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 26 26

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - ECO-1
     - Channel 2 fails at chip test with ``status_busy`` stuck at 1, and the host clears enable
       and writes 0x4 to ``CHANNEL_MASK``. Handled as a configuration write, the write waits for
       drained, which needs every channel idle, so it is never acknowledged and the register port
       hangs. Even once the mask is set, ``status_busy`` in the gate request keeps gate 2 open, and
       a stuck ``soft_valid`` holds the output merge's grant on channel 2, which stops the output
       of every channel.
     - serious
     - The mask is a clk_core register behind the core handshake. A masked channel's
       ``status_busy``, ``status_free``, ``soft_valid`` and ``meas_valid`` are ignored ahead of
       its gate request, the idle and drained terms, the output merge, tracking and the
       dispatcher. Only rst_cfg_n clears the mask, so it survives a core reset. When the write
       takes effect is corrected by ECO-4.
     - Bench runs ``mask_stuck`` and ``mask_writes``, ``make mask-stuck-forced`` (``status_busy``,
       ``soft_valid`` and ``meas_valid`` of a masked channel forced to 1, on the patched RTL and on
       the ECO netlist), and ``reset_chn +mask``, ``reset_core +mask`` and ``reset_cfg +mask``.
   * - ECO-2
     - The four mask flops are hung on a nearby clk_core leaf beside the register file. Those
       leaves already drive 5 to 8 sinks, so they reach 9 to 12 against the fanout limit of 8 and
       sign-off's electrical check fails. Resizing the leaf buffer does not lower a fanout count.
     - moderate
     - Each flop is hung on the nearest leaf within 150 um that has room under 8 sinks, as the
       flow's tree does, or else on a clock buffer of its own. clk_core latency and skew are
       measured again on the ECO top.
     - Sign-off electrical and clocks checks on the ECO top, and ``make clock-report``.
   * - ECO-3
     - The repair of the ECO on extracted wires resizes drivers and locks only unchanged cells, so
       the detailed placer moves resized cells of the routed top, and sign-off's frozen check fails
       on placement against the goal of no start cell moved.
     - moderate
     - The channel-mask ECO resizes a start cell only where the larger cell fits in place, and then
       locks it. Elsewhere it adds a buffer.
     - Sign-off frozen check on the ECO top (``cells_moved`` = 0).
   * - ECO-4
     - The plan had a mask write while disabled wait for the block to drain and then take effect.
       The wait was meant to count only the channels that the new value leaves in service, but
       drained counts the channels in service under the mask in force, which until then include
       the channel being masked. With channel 2's ``status_busy`` stuck at 1 the write of 0x4
       never completes, which is the hang of ECO-1 again. A channel masked while it held work is
       frozen with its gate closed, so a later write of 0x0 that returns it waits for it to go
       idle and never completes either, whichever count is used.
     - serious
     - The plan was corrected. The mask takes effect in the clk_core cycle after the core takes
       the write, and the acknowledge is held until drained is 1, counted over the channels in
       service under the new value. A returned channel resumes its work.
     - Bench runs ``mask_stuck`` and ``mask_writes``, and ``make mask-stuck-forced``.
   * - ECO-5
     - Channel 1 is masked while the third of its burst's words is leaving at ``out_``. The output
       merge holds its grant until the burst's last word, which never comes because the channel's
       gate is closed and its ``soft_valid`` is ignored, so no channel's words leave again and
       drained never rises. The plan did not cover a grant held when the mask takes effect.
     - serious
     - The merge drops its grant on a masked channel in the next clk_core cycle, whenever it holds
       one. The words already taken (at most two) leave, the burst is cut and not counted, and the
       round robin goes on from the channel after the one served last.
     - Bench runs ``mask_writes`` (write while the burst's words leave) and ``mask_stuck``, and
       ``make mask-stuck-forced``.
   * - ECO-6
     - With the fix of ECO-4 the mask can take effect while the dispatcher is still loading a burst
       into the channel being masked, from samples left in the ingress FIFO. If the mask closed the
       gate outright, ``burst_ready``, which is ANDed with the gate's registered enable, would stay
       0, the dispatcher would wait forever and drained would never rise.
     - serious
     - The gate request of a masked channel keeps the burst transfer offered to it, so a transfer
       in progress completes, and the gate closes after it.
     - Bench run ``mask_writes``, with the write made while the dispatcher is loading the channel
       being masked.
   * - ECO-7
     - Channel 1 is masked while it holds a burst. drained does not count it, so a following write
       of GAIN_TRACK0 and a host write of that burst's user record take effect at once. When the
       channel is returned to service, its measurement updates the record that the host wrote, with
       the new gains, and its soft values leave long after the rest of the traffic.
     - minor
     - None in the RTL, because a stuck channel must not hold drained. The specification states
       the outcome, and the host waits for drained before it masks a working channel.
     - Bench run ``reset_core +mask``, in which a core reset drops the work held by a masked
       channel. The return steps of ``mask_writes`` and ``mask_stuck`` return a channel that holds
       work to service, with no configuration or record write while it is masked.
   * - ECO-8
     - The plan says that with the mask at 0 the block behaves as release 1.1, but 0x0005 held no
       register in release 1.1. The ``registers`` run of release 1.1 writes all ones there and
       expects a read of 0, and a read of 0x0005 now goes to the core and waits during the
       user-record clear.
     - minor
     - Bits 31 to 4 are ignored and a write of 0xF is refused, so that write has no effect on the
       mask, although it now sets ``write_ignored``. The specification excepts the address itself
       from the claim.
     - The bench runs of release 1.1, ``registers`` among them, on the patched RTL.
   * - ECO-9
     - The mask gates every valid that leaves a channel, but not the readies that go back into it
       (``soft_ready`` from the output merge, ``meas_ready`` from tracking). The gate enable is
       registered, so a channel is clocked once more after its mask takes effect, and a ready of 1
       in that cycle completes a hand-over that the top does not see. A soft-value word of a cut
       burst, or a measurement, is then lost, and the user's record misses the burst's update.
     - serious
     - Both readies into each channel are gated by its mask bit. The other inputs of a channel are
       the burst transfer, which the dispatcher completes by design (ECO-6), the reset and the scan
       ports. Assertions in ``brx`` check that a channel completes a hand-over exactly when the
       top takes it.
     - Bench runs ``mask_writes`` (16 cuts and returns, kind 4) and ``mask_stuck`` (24
       measurements masked and returned, kind 5), which fail on the RTL without the gating.
