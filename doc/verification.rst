Verification
============

The function of ``brx`` is verified by one self-checking testbench, ``brx_tb``, which drives the
top through its ports only and compares what leaves it with the cases that the reference model
writes into ``tests/cases``. The partition ``eq_channel`` is tested where it stands, as
``u_channel0`` to ``u_channel3`` of the top, so the same runs serve both levels. The rules for
functions, ports and registers are those of the GIENAH-BRX specification and the GIENAH-BRX
interface, and the case files follow the format described beside them.

Testbench
---------

The testbench runs the four clocks below. Every input changes 1 ns after the edge of its own clock,
because Verilator lets a flop take a value that a process waiting on the same edge assigns.

========= ========= =========================================================================
clock     period    remark
========= ========= =========================================================================
clk_core  8.333 ns  taken from ``+period_ns``, which the sign-off run appends to every run
clk_chn   10.416 ns
clk_cfg   20 ns
scan_clk  40 ns     toggled in the ``registers`` run with ``scan_mode`` held at 0, and in the
                    ``scan_mode`` run as a copy of clk_cfg (20 ns)
========= ========= =========================================================================

All three resets fall together at 1 ns, so that every asynchronous clear sees an edge whatever the
start state, and each rises about 200 ns later, half a cycle away from its clock's rising edge. The
ports are judged, and the first sample is offered, only from 100 ns on, once the resets taken across
domains have passed their synchronizers. ``scan_en`` and ``scan_in`` stay 0 in every run, and
``scan_mode`` stays 0 except in the ``scan_mode`` run.

The register driver follows the four-phase handshake of the interface. It raises ``cfg_req`` with
the address, direction and data, holds them until it sees ``cfg_ack``, and then keeps ``cfg_req``
low for one cycle. The acknowledge must arrive within the limits below, counted in clk_cfg edges
from the first edge that sees the request.

=========================================================== ===========
access                                                      limit
=========================================================== ===========
clk_cfg register (ID, CONTROL, STATUS, configuration)       4 cycles
the same, first access after a release of rst_cfg_n         6 cycles
the same first access with ``scan_mode`` at 1               4 cycles
configuration write while enable is 0 (waits for drained)   40,000
counter, user record or unmapped address                    4,000
=========================================================== ===========

The sample driver offers the samples of ``samples.hex`` with their gaps and holds each one until it
is taken. A gap of 0xFFFF is a wait of 10,000 clk_core cycles, at whose end ABORT_COUNT is read and
compared with the testbench's own framing of the stream (by format length, tag change, idle gap and
event). Sample 0 is offered from time 0, so that every run checks that neither a reset nor a clear
enable bit lets a sample in. A case can list resets in ``events.hex``, each of which the testbench
applies before it offers the sample that the entry names, in the same way as the reset run of that
domain.

The output monitor takes a word at every rising clk_core edge with ``out_valid`` and
``out_ready`` both 1. ``out_ready`` is held at 1, except in the ``backpressure`` run and around
the core resets of the reset runs. The scoreboard matches each burst to the first burst of
``bursts.hex`` with the tag of its first word that has not left yet, and then compares every word
with ``soft.hex`` in order. The bursts of one carrier share a tag, and they are far enough apart in
every case to leave in the order in which they were sent.

At the end of a case the testbench waits for every required burst, clears the enable bit and polls
STATUS until drained is 1. It then reads ABORT_COUNT, BURST_COUNT, both halves of every record in
``records.hex``, and the records of the unused users that it wrote itself. A watchdog ends a run
after 3 ms of simulated time (``+watchdog_us`` changes it). The last line is ``BENCH PASS`` only
when no check failed. Otherwise the run ends with ``BENCH FAIL`` and the first 25 errors are printed
before it.

Checks in every run
-------------------

=================================== =======================================================================
check                               failure
=================================== =======================================================================
samples held back                   a sample is taken while the enable bit is 0 or while the logic behind
                                    ``in_ready`` is in reset (see the reset runs for the windows)
soft values                         a word differs from ``soft.hex``, or its tag is in no burst of the case
bursts whole and in order           a word of another tag arrives inside a burst, or the bursts of a tag
                                    leave more often than they were sent
burst after its input               the first word of a burst leaves before its last sample was taken
required and optional bursts        a required burst is missing, or an optional one leaves incomplete
                                    outside a core reset
output handshake                    ``out_valid`` falls while ``out_ready`` is 0, or is 1 during a core reset
register handshake                  ``cfg_ack`` arrives without a request, or later than its limit
counters                            ABORT_COUNT differs from the case, or BURST_COUNT from the bursts that
                                    left since the last core reset
records                             a record differs from ``records.hex``, or an unused user's record differs
                                    from what the testbench wrote
drained                             STATUS does not show drained with enable 0 once the stream has ended
=================================== =======================================================================

Runs
----

Each run is chosen by ``+test=NAME``. The ``registers`` run uses the ``mixed`` case, the
``scan_mode`` run reads the ``mixed`` case only to choose unused users and offers no
sample, and every other run uses the case of its own name.

The cases with records have loop gains of 4096 (1.0 in Q12) or more on timing and frequency, so
every unit of a measured timing or frequency error changes a record that the testbench reads back.
The ``gmsk``, ``mixed`` and ``backpressure`` cases also hold loud bursts (centre tap of twice the
nominal magnitude), whose received values come near full scale so that expected values, branch-
metric differences and their squares saturate, and noisy bursts at 2 dB, whose soft values are
mostly 0 to 3 and whose decisions contain errors. All three add GMSK bursts of 33 symbols, whose
last soft-value word holds a single value.

.. list-table::
   :header-rows: 1
   :widths: 12 70 18

   * - run
     - events and checks beyond those of every run
     - review findings
   * - workload
     - 48 pi/4-QPSK bursts of 256 symbols at one sample every clk_chn cycle. The throughput over
       bursts 8 to 40 must be at least 47.5 Msym/s, and the run gives the activity for power.
     - DR-3, DR-14
   * - gmsk
     - GMSK bursts of 148 and 256 symbols on flat and three-tap channels, two of them loud, six
       of 256 symbols noisy, and two of 33 symbols.
     - DR-2, DR-3, DR-14
   * - mixed
     - Both modulations, lengths 256, 148, 100, 61, 37 and 33, back to back on every channel, with
       records and loop gains. Three bursts are loud and six of 256 symbols are noisy.
     - DR-1, DR-3, DR-14
   * - backpressure
     - 32 bursts of both modulations and every length of ``mixed``, two of them directed (see
       below). ``out_ready`` is held at 0 from the start until the eighth burst has been taken, and
       the case pauses for 200 clk_chn cycles before each of bursts 1 to 8, so that channel
       0 takes bursts 0 and 1, channel 1 bursts 2 and 3, channel 2 bursts 4 and 5 and channel 3
       bursts 6 and 7. The first four bursts to leave must then be 0, 2, 4 and 6, one from each
       channel in turn. After that ``out_ready`` is 1 in 70% of cycles, chosen at random, and held at
       0 for 3,000 cycles from the first word of burst 2, a GMSK burst of 33 symbols.
     - DR-1
   * - reset_chn
     - rst_chn_n for 8 cycles in the middle of burst 6, after a pause of 200 clk_chn cycles. The
       event sample is offered during the reset and must not be taken before the third clk_chn edge
       after release. A record read in the first clk_cfg cycle after release must return the value
       written before. Six record writes to the user of the first burst after the event start with
       its first output word, so that they meet its tracking update. Because the loop gains are 0,
       the last written value must stand.
     - DR-5, DR-16, DR-17
   * - reset_core
     - rst_core_n for about 150 ns, with ``out_ready`` held at 0 around it. A read of an unused
       user's record in the first clk_cfg cycle after release must wait for the clear and return 0.
       CONTROL and the formats must survive. No sample may be taken until 512 clk_core cycles after
       release.
     - DR-7, DR-16
   * - reset_cfg
     - A record write is left in flight when rst_cfg_n falls for about 160 ns. The first access
       after release must find CONTROL at 0, the configuration is written again, and the record
       must read 0, so the cut write was neither kept nor repeated after the clear. No sample may
       be taken before the enable bit is written.
     - DR-7, DR-15, DR-16
   * - abort
     - A burst cut by a new tag and a burst cut by an idle gap. ABORT_COUNT is read at the end of
       the gap, before the next sample is offered.
     - DR-5, DR-18
   * - registers
     - ID, reset values, read-only registers, the bits that each register holds, unmapped addresses
       and record halves in two SRAMs before the enable. In the middle of the stream, a record
       write and read of an unused user, and configuration writes while enabled, which must leave
       the registers unchanged and set write_ignored until CONTROL is written. At the end, a
       configuration write while disabled, and a burst left open when the enable bit is cleared,
       which must be aborted and counted and give nothing.
     - DR-15, DR-17
   * - idle
     - After two bursts the stream stops for 20 us with the clocks running. The records of the
       first two bursts are read before the stream resumes, and the last two bursts and their
       records must come out right.
     - DR-6
   * - scan_mode
     - ``scan_mode`` at 1 and ``scan_en`` at 0 from power-on, so that every domain runs on
       scan_clk. ID, a TRAIN write and read, a record write and read, and CONTROL must be
       acknowledged with the right data. Each reset pin is then pulsed for three cycles. in_ready
       must be 0 while rst_chn_n is low and rise again after it. After rst_core_n, STATUS must show
       the record clear, the record must read 0 and CONTROL and TRAIN must keep their values.
       After rst_cfg_n, the first access must find CONTROL at 0 within four cycles, because no
       synchronizer delays the release, and TRAIN must read 0.
     - DR-8
   * - lone_carrier
     - Seven pi/4-QPSK bursts of 100 symbols from one carrier, all with one tag and each after an
       idle gap. Bursts 1, 3 and 5 are cut in their middle by rst_chn_n, rst_core_n and rst_cfg_n
       alone, applied as in the reset run of each domain, and the carrier still sends their second
       halves. Each second half is framed as a burst of its own, which the idle timeout must abort
       before the next burst. ABORT_COUNT at the end of every gap and the soft values of bursts 2, 4
       and 6 show it.
     - DR-5, DR-7, DR-18

The findings DR-4 and DR-9 to DR-13 are covered by model tests, the crossing check and the
physical checks, not by this testbench. DR-8 is covered by the scan shift simulation, and the
``scan_mode`` run checks only that the reset synchronizers pass their pins.

Directed bursts
---------------

The branch metrics of the trellis reach the ports only through its decisions, because the
traceback forms its own metrics for the soft values. An error of one unit in one metric changes a
decision only where two paths are within one unit, and the expected values of the traceback
saturate at -32768 only near full scale. Neither happens reliably in synthesized bursts, so the
``backpressure`` case starts with two directed pi/4-QPSK bursts of 64 symbols (training at 2),
which ``model/directed.py`` builds and the fill places in channel 0.

The records of both users hold a delay of 0 and a Doppler of -4096, which holds the NCO at phase 0.
The interpolator then returns every even sample, and the derotation turns an input x into
(x * 32767) >> 15, so each received symbol is set exactly by one input sample. The training
symbols are received without noise, and the estimator returns the taps that built them.

The near-tie burst has only a centre tap, of (2,568, 0), so that each decision rests on one received
symbol. The tap's real part, 40 steps of 64 and 8 more, puts two codes whose imaginary parts differ
one metric unit apart when the received symbol lies on the real axis between them. The
add-compare-select takes that decision at the next step, where the received symbol selects the state
that the traced path runs through and the distance of the winning candidate from its expected value.
A one-unit error in the winning candidate reverses the decision, and the decided path then has a
soft-value sum of -1 in one bit, which gives a soft value of 15 or 1 where the model has 0. The
changed decision also changes the frequency measurement and so the user's record.

=========== ============================================================ ==========================
steps       received symbols                                             aimed at
=========== ============================================================ ==========================
31 and 32   codes 3 and 1 one unit apart, then an odd state whose        branch-metric unit 7
            candidate 3 has differences of 8 and 6 steps (energy 100)    (odd states, candidate 3)
39 and 40   codes 2 and 0 one unit apart, then an even state whose       branch-metric unit 2
            candidate 2 has a Q difference of 11 steps and 56            (even states, candidate 2)
50          codes 0 and 1 level on the real part (8, 2,568)              tap-table partial sum of
                                                                         even states
56          codes 0 and 1 level on the real part, with an imaginary part tap-table partial sum of
            8 steps off (-10, 3,080)                                     odd states
=========== ============================================================ ==========================

The saturation burst has taps of (-16,384, 0), (-16,382, 0) and (-1, 0). Every hypothesis whose
three symbols have positive real parts, or positive imaginary parts, then has an expected part of
exactly -32,767, one above the saturation limit. At steps 34, 40, 45 and 51 a received part lies 12
steps of 64 above -32,768, so that an expected part taken as -32,768 moves the difference by one
step and the branch metric by one unit. The real parts of the two steps before each site are moved
by whole steps until the soft-value sum of a nearby bit lies next to a multiple of 256, and the soft
value then changes by one. The four sites cover the decided and the inverted hypotheses of the
traceback's two lanes, on the real and on the imaginary part.

Bursts 6 and 7 of the fill are noisy bursts of 256 symbols (pi/4-QPSK and GMSK) in channel 3, whose
many near decisions catch a large change of one branch metric there. The model tests
``directed_bursts_are_exact`` and ``near_ties_are_one_unit`` check the construction of the directed
bursts.

Figures
-------

================= ======== ===================================================================
figure            run      meaning
================= ======== ===================================================================
msym_per_s        workload symbols taken per microsecond from the first sample of burst 8 to the
                           last sample of burst 40 (the sign-off goal ``bench_msym_per_s``)
steady_start_ns   workload time of the first sample of that window, for the full-load power window
steady_end_ns     workload time of the last sample of that window
idle_start_ns     idle     start of the quiet stretch, 1,000 clk_core cycles after the last output
idle_end_ns       idle     end of the quiet stretch, 20 us later
================= ======== ===================================================================

Results
-------

The runs below are from ``signoff run signoff/brx.toml --only lock,design,bench,coverage,mutants``
on the RTL as it stood when this plan was last updated, and they took 5.1 s of CPU time together.
The CPU time is the one that Verilator reports for each run.

============ ============== ======== ======
run          simulated time CPU time result
============ ============== ======== ======
workload     344 us         0.87 s   pass
gmsk         186 us         0.44 s   pass
mixed        193 us         0.44 s   pass
backpressure 232 us         0.62 s   pass
reset_chn    79 us          0.15 s   pass
reset_core   74 us          0.19 s   pass
reset_cfg    91 us          0.19 s   pass
abort        162 us         0.32 s   pass
registers    204 us         0.72 s   pass
idle         119 us         0.21 s   pass
scan_mode    25 us          0.05 s   pass
lone_carrier 563 us         0.86 s   pass
============ ============== ======== ======

The workload run measured 48.003 Msym/s, so the sample stream was never held back in the window. Of
the six optional bursts, two left before rst_core_n and one before rst_cfg_n, and the others were
lost in the reset as the specification allows. Every run also passes on the RTL from an all-ones
start and from three random starts of the design's registers. The gate-level runs of sign-off have
not been repeated since the ``backpressure`` case and the ``lone_carrier`` run were added.

The runs cover 99.4% of the top's RTL lines (2,125 of 2,138) and 99.1% of its branches (1,009 of
1,018), and 99.6% of the partition's lines (921 of 925) and 99.2% of its branches (382 of 385).

The mutant check draws 30 mutants over all modules and 20 in control logic for each level. At the
top a mutant sits in one instance, such as ``u_channel0`` or ``u_channel3``. At the partition level
the check builds the top with the mutated partition in place of ``eq_channel``, so the mutant
stands in all four channels. The table gives the mutants caught (failed or hung runs) before and
after the directed bursts, the channel fill and the ``lone_carrier`` run were added. Both columns
come from ``signoff run signoff/LEVEL.toml --only lock,design,bench,coverage,mutants -j 2`` on the
same RTL, with the out folders ``m_base_LEVEL`` (before) and ``m_LEVEL`` (after) in the build
folder.

========== ======= ======== ======== =====
level      draw    before   after    bar
========== ======= ======== ======== =====
brx        all     26 of 30 28 of 30 85%
brx        control 20 of 20 20 of 20 70%
eq_channel all     27 of 30 30 of 30 85%
eq_channel control 18 of 20 18 of 20 70%
========== ======= ======== ======== =====

The near-tie burst catches the top's mutants 14 (bit 1 of a tap-table partial sum) and 19 (bit 3 of
the received Q part in branch-metric unit 2) in ``u_channel0``, and the partition's mutants 4 (32
added to the energy of branch-metric unit 7) and 27 (the sign register of unit 2's Q difference
stuck at 1). The saturation burst catches the partition's mutant 8 (the lower bound of ``sat16`` in
the traceback's expected values taken as -32,766). The top's mutant 20 (a row of the square in
branch-metric unit 1 of ``u_channel3``) is caught by the ``gmsk`` run, whose noisy bursts reach that
channel by the timing of the stream, and now also by burst 7, which the fill places in channel 3.
The ``backpressure`` run alone, built as the mutant check builds it with only that mutant on, fails
on the words and the record of burst 7. The partition's mutant 99 (the last-word flag of the
soft-value assembly loaded on every cycle) was caught by the old ``backpressure`` run on the
``mixed`` case, and the new case keeps it caught by making burst 2, whose first word starts the
stall, a GMSK burst of 33 symbols. Its last word then finds the output taken and waits in the
assembly register.

The RTL of commit ``a1b16cc`` writes once the registers that synthesis had merged, which changed
the draw. On it the top catches 27 of 30 and 20 of 20 (out folder ``build/ci/mut_brx`` on commit
``79ad108``), and the partition 30 of 30 and 18 of 20 (run S12). The top's mutant 9 is new, and the
other survivors keep their numbers.

The survivors are listed below. Each passed every run of the mutant check whose out folder the last
column names.

===== ======================================= ================================================ ==============
level mutant                                  reason no run catches it                         run
===== ======================================= ================================================ ==============
brx   9: bit 4 of the estimator's             ``op_count`` takes this value only in the        mut_brx
      ``op_count`` stuck at 1 while the       correlation phase, where ``op_issue`` is low, so
      estimator correlates (in                no operation is decoded or issued from it, and
      ``u_channel3``)                         the phase's last cycle loads ``op_count`` with 0
                                              or ``MAC_OPS`` before the map or square phase
                                              reads it. Equivalent in function.
brx   21: ``last_served`` of the output       Changes only which channel the merge serves      m_brx, and
      merge never reset                       first after a reset, which the specification     ``backpressure``
                                              leaves free. The round-robin check holds,        on this mutant
                                              because burst 0 is the only one ready when the   from random
                                              merge first chooses.                             starts 2 to 5
brx   25: clock of the gate of FIFO word 1    Word 1 is written at the falling clk_chn edge    m_brx
      inverted                                half a cycle before the rising edge that writes
                                              it otherwise. Its data (the port register) and
                                              its enable (the write pointer) change only at
                                              rising edges, and the read side reads the word
                                              only after the write pointer has crossed two
                                              synchronizer stages, so the same word is read.
                                              It is a timing fault (a half-cycle path into
                                              word 1), which zero-delay simulation cannot
                                              show.
eq    90: the estimator's ``lag_tap`` write   A stray write goes to the lag in ``scale_lag``,  m_eq_channel
      enable stuck at 1                       which is either the lag being summed, whose own
                                              write comes later, or between bursts a lag that
                                              the next GMSK burst writes again before its map
                                              reads it. During the map the correlation no
                                              longer changes, so the write repeats the last
                                              lag's value. Equivalent in function.
eq    93: ``survivor_read`` of the traceback  The flag is set only while the traceback is      m_eq_channel,
      never reset                             active. The channel's clock gate is open during  and the probe
                                              a core reset, because its enable resets to 1,    run below
                                              and the reset synchronizer holds the reset for
                                              at least two clk_core edges, so the flag is
                                              cleared in reset as its reset would clear it.
                                              Only a reset with no clock edge, which the
                                              partition never gets inside ``brx``, tells them
                                              apart. Equivalent in function inside ``brx``.
===== ======================================= ================================================ ==============

Probe runs on copies of the RTL, which are not part of the testbench, show the new checks failing
on a faulty design. With an idle timeout that never fires, the ``lone_carrier`` run fails with 44
errors: ABORT_COUNT is one short after the gap behind each cut burst, and bursts 2 and 4 leave with
wrong soft values, because each is framed together with the second half of the burst before it.
With a merge that always serves the lowest-numbered channel, the ``backpressure`` run fails because
the first bursts leave in the order 0, 2, 1, 3.

For mutant 93 a probe run copied the RTL with the reset of ``survivor_read`` removed (the flag then
takes its next value at every clock edge, as the mutant has it) and moved rst_core_n of the
``reset_core`` run to the cycle in which channel 0 reads the survivor word of step 0. The flag was 0
when the reset was released, and the run passed.

Gate-level checks
-----------------

Sign-off runs every testbench run on the synthesized and on the final netlist, from three random
starts and from all ones. Two of the project's own checks run on gate-level netlists as well.

The scan shift check (``tb/scan``, ``make scan-shift-LEVEL``) simulates a netlist in Verilator with
cell models built by Yosys from the kit's Liberty and an own model of ``sg13g2_slgcp_1``, with the
SRAMs as stubs. With ``scan_mode`` and ``scan_en`` at 1 and the functional clocks held low, each
chain gets its own pattern of walking ones with growing gaps and a pseudo-random tail, 2,168 shift
cycles in all. The check finds the delay at which ``scan_out`` repeats ``scan_in`` and compares it
with the chain's length in the flow's chain list, and counts the bit errors at that delay. At the
top, the netlist is flat (the partition's netlist in each of its four copies), and chains 0 to 15
are held to the partition's list. ``make scan-shift-bad`` takes one flop out of chain 2 of a copy of
the partition's netlist and passes only when the check fails on that chain alone, one flop short.
The check does not look at the order of the flops inside a chain, and two-state zero-delay
simulation shows no unknown value and no shift-mode hold fault.

The four-state reset check (``tb/reset``, ``make reset-four-state``) runs ``brx`` in Icarus Verilog
on the gate-level netlists with the kit's cell and SRAM models, because Icarus does not elaborate
several RTL files (concurrent assertions and some statements). Every flop and SRAM word starts
unknown, and each flop's output gets 10 ps of delay in a generated copy of the netlist so that
zero-delay clock buffers cannot race. The three resets are held for eight clk_cfg cycles, and after
71 register accesses four short pi/4-QPSK bursts are sent. The check fails on any unknown control
output (``in_ready``, ``cfg_ack``, ``out_valid`` and the partitions' ready, valid and status outputs)
from four clk_cfg cycles after reset, on any unknown data output while its valid is 1, and on an
unknown enable or address of any SRAM port. ``make reset-four-state-bad`` never asserts
``rst_chn_n`` and passes only when ``out_valid`` is reported unknown. Only the power-on reset is
run, SRAM write data is not checked, and channels 2 and 3 get no burst.

Both checks run in CI on netlists that CI builds: the scan shift check on the placed partition, and
the reset check on the synthesized netlists of both levels.

Limits
------

The record writes of the ``reset_chn`` run meet the tracking update of their user by timing, and
no run forces the write between tracking's read and its write-back.

The order in which the output merge serves the channels after a reset is free, because the
specification does not say which channel counts as served last after a reset. The round-robin check
of the ``backpressure`` run starts from a burst that is the only one ready.

The directed bursts reach channel 0 only, and they aim only at branch-metric units 2 and 7, the
tap-table partial sums and the traceback's saturation on pi/4-QPSK hypotheses. A small error in
another branch-metric unit, in the trellis of channels 1 to 3 or on a GMSK path is caught only
where a synthesized burst happens to bring two paths within one unit.

The ``scan_mode`` run uses ``scan_en`` at 0 only. Shifting with ``scan_en`` at 1 is left to the
scan shift simulation.

Transfers between gated regions are seen only through their results at the ports, and the RTL's
own assertions check them inside. ``out_soft`` and ``out_tag`` are not required to hold while
``out_ready`` is 0, because the interface states this only for ``out_valid``.

Channel mask runs
-----------------

Release 1.2 adds ``CHANNEL_MASK`` as an ECO, so the committed RTL, model and testbench stay those of
release 1.1. ``make mask-sources`` copies them into ``build/brx_mask/src`` and applies the patches
in ``eco``: ``rtl.patch`` for the design, ``model.patch`` for the reference model and the case
generator, and ``tb.patch`` for ``brx_tb``. Every run below is on that patched copy, and the rules
are those of the specification (Channel mask) and the interface (Channel mask).

Two sets of runs are kept. ``designs/brx_mask.json`` holds the main bench of twelve runs, on which
sign-off judges the bench, coverage and mutants of the ECO. ``designs/brx_mask_release11.json``
holds the twelve runs of release 1.1, with the committed ``tb/brx_tb.sv`` unchanged, on the patched
RTL, to show that the block with the mask at 0 behaves as release 1.1. The runs ``abort``,
``idle``, ``lone_carrier`` and the three reset runs without a mask are left out of the main bench
to make room for the mask runs. The reset runs return there with a mask set, and the
``mask_writes`` case carries a burst aborted by a new tag. ``scan_mode`` stays, because it alone
catches a mutant of the reset synchronizer's scan bypass (see Results).

Mask cases
~~~~~~~~~~

The cases ``mask_stuck`` and ``mask_writes`` are written by the patched generator
(``build/brx_mask/src/model/gen_cases.py``), and ``make mask-cases-check`` writes them again and
compares them with ``tests/cases``. ``make mask-cases-check-bad`` changes one soft-value word of a
copy and passes only when the comparison fails. The ``mask_each`` run uses the ``workload`` case,
and the reset runs use the cases of release 1.1, because the soft values do not depend on the
channel and no burst is left in a masked channel.

The model has no timing, so each mask case states which bursts a masked channel holds, from the
model's channel choice (the lowest-numbered channel in service with a free buffer) and the timing
of its steps. Two bits are added to the flags of ``bursts.hex``, and ``mask.hex`` lists the steps.

=== ======= ======================================================================================
bit name    meaning
=== ======= ======================================================================================
1   held    a masked channel holds the burst, which gives no word, and ``soft.hex`` holds none
            for it
2   cut     the burst's words were leaving when its channel was masked. Only the first of its
            words may leave, and it must never leave whole
=== ======= ======================================================================================

``mask.hex`` always has 32 lines of ``{kind[3:0], mask[3:0], sample[23:0]}``, and kind 0 marks an
unused line. Each step is taken before the testbench offers the sample that it names, with
``in_valid`` low, and ends by reading the mask back and setting the enable bit.

==== ======= =====================================================================================
kind step    testbench
==== ======= =====================================================================================
1    drained waits until every burst sent so far has left, clears enable, polls STATUS until
             drained is 1 and writes the mask, which must be acknowledged within 4,000 clk_cfg
             cycles
2    held    waits 10 us after the last sample of the burst before the step, clears enable and
             starts the mask write. After 2 us it releases ``out_ready`` if it was held. The write
             must not be acknowledged while ``out_ready`` is held, nor before every burst of the
             channels in service has left
3    cut     waits until the first word of the burst before the step has been taken, holds
             ``out_ready`` at 0, clears enable and starts the mask write. After 2 us it releases
             ``out_ready``. The write must not be acknowledged before the release, and at most two
             words of the burst may follow it
4    cut and waits until every burst sent so far has left. The burst after the step is loaded alone
     return  into the lowest channel in service, and the step's mask adds that channel. Once the
             burst's third word has entered the port register, with ``out_ready`` at 1, the mask is
             written, held for 200 ns, in which no word may leave, and written back. Every word must
             then leave once and in order
5    measure as kind 4, but ``out_ready`` is held at 0 until 500 ns after the mask write's
     and     request edge, so that the first two words wait in the port and skid registers. The
     return  mask is written 50 to 110 ns after the first word has entered the port register, and
             written back after its acknowledge. Every word must then leave, and the user's record
             must hold the update of the burst's measurement
==== ======= =====================================================================================

The 10 us of a held step follow from the trellis alone. The burst before the step has 256 symbols,
whose 2,048 trellis cycles take 17.1 us, so it is still inside its channel and unmeasured when the
mask takes effect. In ``mask_stuck`` the burst of 37 symbols loaded before it into the same channel
has been equalized by then, so its measurement has been taken and its record is updated, while its
soft values stay in the channel.

The return steps look for a single clk_core edge. A channel is clocked once more after its mask
takes effect, because its gate enable is registered, and the readies into it must then be 0, or it
hands over a word or its measurement that the top does not take. The mask write
reaches the core only from a clk_cfg edge, 2.4 clk_core periods apart, so each step picks the
clk_cfg edge for its request that best fills the gaps left by the steps before it. For kind 4 the
request times are taken modulo the word cycle (8 clk_core cycles for pi/4-QPSK), and for kind 5
within the window after the first word. The measurement of a 37-symbol burst is offered 150 ns after
its first word enters the port register and a mask write takes effect about 80 ns after its request
edge, so the hand-over lies near 78 ns, and the window leaves three clk_core cycles on each side. At
the end of the run every gap must be shorter than a clk_core period (8.333 ns), or the run fails.

Runs
~~~~

.. list-table::
   :header-rows: 1
   :widths: 16 66 18

   * - run
     - events and checks beyond those of every run
     - review findings
   * - mask_each
     - The ``workload`` case in four segments of 12 bursts, with channel 0, 1, 2 and 3 masked in
       turn by a drained step before each. Every burst must match the model. The throughput of each
       segment is taken at the output, as the symbols of the bursts that leave after the third
       over the time from the third burst's last word to the last burst's last word, and must lie
       between 42.75 and 45.0 Msym/s. The lowest is printed as ``three_channel_msym_per_s``.
     - ECO-1
   * - mask_stuck
     - ``out_ready`` is held at 0 from the start. Four bursts of 37 and 256 symbols fill channels
       0 and 1 in pairs, and a held step masks channel 1 while it holds an equalized burst whose
       words wait (``status_busy`` and ``soft_valid`` at 1) and a burst in its trellis. The write
       must wait for the two bursts of channel 0 only. Twelve bursts of mixed formats then run on
       channels 0, 2 and 3, and the two held bursts must never leave. The record of the equalized
       burst's user must show its update and that of the other held burst must not. Then 24
       bursts of 37 symbols, one at a time in channel 0, are each masked when the measurement is
       due and returned (kind 5), and each user's record must show the update.
     - ECO-1
   * - mask_writes
     - Before the enable, the mask reads 0, keeps bits 3 to 0 of 0xFFFFFFF4, and ignores 0xF and
       0x1234567F within four clk_cfg cycles with ``write_ignored`` set until CONTROL is written.
       In traffic, writes of 0x4 and 0xF while enabled are ignored. A 256-symbol burst alone in
       channel 0 is then masked in its trellis (held step), and one alone in channel 1 is masked
       while its words leave (cut step). Four bursts on channels 2 and 3 follow, one of them
       aborted by a new tag. Then 16 bursts of 61 symbols (eight words), one at a time in channel
       2, are each masked while their words leave and returned (kind 4).
     - ECO-1
   * - reset_chn +mask=2, reset_core +mask=4, reset_cfg +mask=8
     - The reset runs of release 1.1 with the mask written after reset, before the configuration.
       The first access after each reset reads ``CHANNEL_MASK``, which must return the mask after
       rst_chn_n and rst_core_n (after the record clear) and 0 after rst_cfg_n. Every other check
       of these runs is unchanged, and the bursts after the reset must match the model.
     - ECO-1, DR-5, DR-7

Every run of the patched testbench also reads ``CHANNEL_MASK`` at the end and compares it with the
last value that took effect. The drained poll at the end of each case shows that a masked channel
holding work does not keep drained low, and BURST_COUNT shows that held and cut bursts are not
counted.

What the ports show
~~~~~~~~~~~~~~~~~~~

The testbench drives the ports only, so it cannot see which channel a burst goes to, nor a gate
enable. It shows instead that every burst that should leave does so with the model's soft values
while one channel is masked, that three channels carry about 45 Msym/s where four carry 48, and
that the bursts of a masked channel neither leave nor hold up the rest. A stuck ``meas_valid`` can
not be made through the ports, because the tracking unit takes every measurement that is offered.
The gate enable of a masked channel is covered by the idle-power measurement on the gate-level
netlist and by the forced testbench below, which may look inside.

Forced testbench
~~~~~~~~~~~~~~~~

``tb/mask/mask_forced_tb.sv`` is a testbench of its own that forces ``status_busy``, ``soft_valid``
and ``meas_valid`` of ``u_channel2`` (``+channel`` selects another) to 1 from before reset, as for
a channel that failed at chip test. The host writes ``CHANNEL_MASK`` first, because every
configuration write waits for drained. The write must be acknowledged within 4,000 clk_cfg cycles.
The configuration of the ``workload`` case follows, and its 48 bursts are sent at one sample every
clk_chn cycle. Every burst must match the model, ABORT_COUNT must read 0, BURST_COUNT 48 and every
record as the model gives it, so no measurement of the stuck channel was taken. From the
acknowledge on, the enable pin of the channel's clock gate (``u_clock_reset.u_gate_channel2``) must
stay 0, and the channel's clock pin must see no rising edge.

``make mask-stuck-forced`` runs it in Verilator on the patched RTL, and with
``MASK_FORCED_NETLIST=build/brx_mask/final.v`` on the ECO netlist with the partitions as their
RTL, the cells from the kit's Liberty and the clock gate model of ``tb/power``.
``make mask-stuck-forced-bad`` writes a mask of 0 and passes only when the mask write is not
acknowledged, which is the hang of release 1.1.

Results
~~~~~~~

The runs below are from the ECO top's sign-off of run M11 (``signoff run signoff/brx_mask.toml
--release``), on the patched copy under ``build/brx_mask/src``. The CPU time is the one that
Verilator reports for each run, and the twelve runs of the main bench took 8.8 s of it together.

================== ============== ======== ======
main bench run     simulated time CPU time result
================== ============== ======== ======
workload           344 us         1.27 s   pass
mask_each          476 us         1.98 s   pass
mask_stuck         348 us         0.80 s   pass
mask_writes        352 us         0.76 s   pass
reset_chn +mask=2  87 us          0.23 s   pass
reset_core +mask=4 75 us          0.28 s   pass
reset_cfg +mask=8  92 us          0.22 s   pass
gmsk               186 us         0.71 s   pass
mixed              193 us         0.71 s   pass
backpressure       232 us         0.96 s   pass
registers          205 us         0.86 s   pass
scan_mode          25 us          0.04 s   pass
================== ============== ======== ======

The twelve runs of ``designs/brx_mask_release11.json`` pass on the patched RTL with the committed
testbench, and the workload run measures 48.003 Msym/s as in release 1.1. In ``mask_each`` each of
the four segments measured 44.283 Msym/s, against 44.3 Msym/s from the count of the specification
(Main sizes and margins). In ``mask_writes`` the cut burst left 3 of its 32 words, 2 of them after
``out_ready`` was released. The 16 cuts and returns of ``mask_writes`` left no gap wider than 6.700
ns in the word cycle of 66.672 ns, and the 24 returns of ``mask_stuck`` none wider than 5.998 ns
between 50 and 110 ns after the first word.

The main bench covers 99.4% of the patched RTL's lines and 99.0% of its branches. The mutant check catches 26 of 30 mutants over all modules and 20 of 20 in control
logic. With ``lone_carrier`` in place of ``scan_mode`` it caught 25 of 30, because mutant 2 (the
clear of the cfg reset synchronizer inverted at its scan bypass multiplexer) then survived. Of the
twelve runs of release 1.1 only ``scan_mode`` fails on it, because only there do the synchronizers
pass their pins. The four survivors of the main bench are listed below. None of them is caught by
``abort``, ``idle`` or ``lone_carrier`` either, and 9, 22 and 26 are the survivors of release 1.1
under new numbers.

===== =============================================== ===========================================
draw  survivor                                        reason no run catches it
===== =============================================== ===========================================
all   9: bit 4 of the estimator's ``op_count`` stuck  as in release 1.1, equivalent in function
      at 1 while it correlates (``u_channel3``)
all   13: ``|meas_in_service`` stuck at 1 in the      holds the dispatch gate open, which
      dispatch gate request                           changes power only, because every transfer
                                                      out of the region is qualified by its
                                                      enable. The idle-power measurement covers
                                                      the gate
all   22: ``last_served`` of the output merge never   as in release 1.1, the order after a reset
      reset                                           is free
all   26: clock of the gate of FIFO word 1 inverted   as in release 1.1, a timing fault that
                                                      zero-delay simulation cannot show
===== =============================================== ===========================================

Probe runs on copies of the patched RTL, which are not part of the testbench, show the mask runs
failing on a faulty design. With the dispatcher choosing among all four channels, ``mask_each``,
``mask_writes`` and the reset runs with a mask fail, because bursts are left in the masked channel
(``mask_each`` then measures 37.1 Msym/s). Without the merge's drop of a masked grant the cut step
of ``mask_writes`` hangs, and with drained counted over every channel the held steps of
``mask_stuck`` and ``mask_writes`` hang. A mask cleared by rst_core_n fails ``reset_core +mask=4``
in its first access. A gate request that ignores the mask fails the forced testbench, on the
RTL's own assertion ``masked_gate_closed``. Two faults pass every run and the forced testbench: the
merge or the tracking unit taking ``soft_valid`` or ``meas_valid`` of a masked channel without the
mask. Both offers are also qualified by the channel's gate enable, which stays 0 for a masked
channel, so neither fault changes what reaches the merge or the tracking unit.

``make mask-stuck-forced`` passes on the patched RTL. The mask write is acknowledged 5.4 us after
reset, all 48 bursts leave with the model's soft values at 43.5 Msym/s taken over the whole stream,
and the records and counters match. The gate enable of channel 2 is 0 in every clk_core cycle
after the acknowledge, and the channel's clock pin sees no edge. ``make mask-stuck-forced-bad``
passes, because with a mask of 0 the write is not acknowledged in 4,000 clk_cfg cycles. The
netlist variant has not been run on the ECO netlist, which did not exist yet. It was built and run
on release 1.1's netlist ``build/brx/final.v`` to check the probes and the forces, and there it
fails as release 1.1 should, with the gate enable of channel 2 at 1 in every cycle and the merge
sending words of the stuck channel.

Limits
~~~~~~

The held and cut steps rest on timing. A held step comes 10 us after the last sample of a
256-symbol burst, whose trellis alone takes 17.1 us, and in ``mask_stuck`` the 37-symbol burst
before it must have been equalized by then (about 7 us after its load, with 10 us to spare in the
runs above). A much slower estimator would move the measured burst into the held one, and the run
would then fail on its record. The bound of two words after a cut is checked from the release of
``out_ready``, not from the cycle in which the mask took effect.

The return steps rest on timing as well. The window of kind 5 holds the hand-over of the
measurement only while it stays within three clk_core cycles of 78 ns after the first word, and a
change of the measurement's latency or of the register port's crossing beyond that leaves the sweep
passing without reaching the hand-over. The sweeps are checked for gaps, but not for where the
hand-over lies.

The return steps allow the write that returns the channel the drain limit (40,000 clk_cfg cycles)
for its acknowledge, and do not check at which of the two times that the specification (Channel
mask, Writes) allows it comes.

Not run through the ports: a stuck ``meas_valid``, a channel that holds a burst in its trellis or a
burst loaded but not yet equalized when it is returned to service, a mask write during the record clear after a core reset, held work of a masked channel
cleared by rst_core_n, and the order in which the merge goes on after a cut burst.
