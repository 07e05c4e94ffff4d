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
enable bit lets a sample in.

The output monitor takes a word at every rising clk_core edge with ``out_valid`` and
``out_ready`` both 1. ``out_ready`` is held at 1, except in the ``backpressure`` run and around
the core resets of the reset runs. The scoreboard matches each burst to ``bursts.hex`` by the tag of
its first word and then compares every word with ``soft.hex`` in order.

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
bursts whole and in order           a word of another tag arrives inside a burst, or a burst leaves twice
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

Each run is chosen by ``+test=NAME``. The ``backpressure`` and ``registers`` runs use the ``mixed``
case, the ``scan_mode`` run reads the ``mixed`` case only to choose unused users and offers no
sample, and every other run uses the case of its own name.

The cases with records have loop gains of 4096 (1.0 in Q12) or more on timing and frequency, so
every unit of a measured timing or frequency error changes a record that the testbench reads back.
The ``gmsk`` and ``mixed`` cases also hold loud bursts (centre tap of twice the nominal magnitude),
whose received values come near full scale so that expected values, branch-metric differences and
their squares saturate, and noisy bursts at 2 dB, whose soft values are mostly 0 to 3 and whose
decisions contain errors. Both add GMSK bursts of 33 symbols, whose last soft-value word holds a
single value.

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
     - The ``mixed`` case with ``out_ready`` at 1 in 70% of cycles, chosen at random, and held at 0
       for 3,000 cycles from the first word of the third burst in ``bursts.hex``.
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

The findings DR-4 and DR-9 to DR-13 are covered by model tests, the crossing check and the
physical checks, not by this testbench. DR-8 is covered by the scan shift simulation, and the
``scan_mode`` run checks only that the reset synchronizers pass their pins.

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

The runs below are from ``signoff run --only lock,design,bench,mutants`` on the RTL as it stood
when this plan was last updated, and they took 6.1 s of CPU time together. The CPU time is the one
that Verilator reports for each run.

============ ============== ======== ======
run          simulated time CPU time result
============ ============== ======== ======
workload     344 us         1.4 s    pass
gmsk         186 us         0.6 s    pass
mixed        193 us         1.0 s    pass
backpressure 209 us         1.0 s    pass
reset_chn    79 us          0.2 s    pass
reset_core   74 us          0.2 s    pass
reset_cfg    91 us          0.3 s    pass
abort        162 us         0.4 s    pass
registers    204 us         0.7 s    pass
idle         119 us         0.3 s    pass
scan_mode    25 us          0.04 s   pass
============ ============== ======== ======

The workload run measured 48.003 Msym/s, so the sample stream was never held back in the window. Of
the six optional bursts, two left before rst_core_n and one before rst_cfg_n, and the others were
lost in the reset as the specification allows. Every run also passes from an all-ones start and
from random starts of the design's registers.

The runs cover 99.2% of the top's RTL lines and 98.7% of its branches, and 99.6% of the partition's
lines and 98.7% of its branches. These figures were taken before the ``scan_mode`` run and the
loud, noisy and short bursts were added, and coverage has not been run again since.

The mutant check draws 30 mutants over all modules and 20 in control logic for each level. The
partition's mutants sit in ``u_channel0``. The table gives the mutants caught (failed or hung runs)
before and after the loop gains were raised, the loud, noisy and short bursts were added and the
``scan_mode`` run was written.

========== ======= ======== ======== =====
level      draw    before   after    bar
========== ======= ======== ======== =====
brx        all     23 of 30 26 of 30 85%
brx        control 20 of 20 20 of 20 70%
eq_channel all     26 of 30 27 of 30 85%
eq_channel control 17 of 20 18 of 20 70%
========== ======= ======== ======== =====

The ``scan_mode`` run now catches the inverted bypass of the configuration reset synchronizer.
The loop gains bring a changed bit of the frequency correlation and of the estimator's accumulator
into the records, and the loud and noisy bursts catch a changed saturation value in the tap table.
A GMSK burst of 33 symbols that waits at the output merge catches a last-word flag that is loaded
while no value returns. The square of a branch-metric difference in ``u_channel3`` is caught only
because a noisy burst of the ``gmsk`` case is assigned to that channel, so a change of the channel
assignment can lose it. The partition's draw changed between the two checks because the RTL changed, and its
survivors are matched by their text. The survivors are listed below.

===== ======================================================== ===============================================
level mutant                                                   reason no run catches it
===== ======================================================== ===============================================
brx   tap table partial sum, bit 1 inverted (u_channel0)       moves half the expected values of the trellis
                                                               by 2, which changes a decision only where two
                                                               paths on the traced path are within one metric
                                                               unit. The model shows such a change in a few
                                                               percent of noisy bursts, and no burst that
                                                               reaches u_channel0 is among them.
brx   received Q bit 3 inverted in branch unit 2 (u_channel0)  the same, for one unit of eight
brx   output_merge last_served never reset                     changes only which channel the merge serves
                                                               first after a reset, which the specification
                                                               leaves free
brx   clock of the gate of FIFO word 1 inverted                the word is written half a clk_chn cycle early
                                                               with the same data. This is a timing effect,
                                                               and zero-delay simulation shows no difference.
eq    energy adder constant bit 5 in branch unit 7             adds 32 to one unit's squared distance, the
                                                               same near-tie case as the tap table bit
eq    negative[1] stuck at 1 in branch unit 2                  adds 2m + 1 to one unit's squared distance for
                                                               positive Q differences, the same near-tie case
eq    sat16 lower bound in the traceback's expected value      changes only a sum of exactly -32767 into
                                                               -32768, and that changes a metric only when the
                                                               received value lies on a multiple of 64
eq    lag_tap written for pi/4-QPSK bursts                     no effect, because the GMSK map reads lag_tap
                                                               only after all five lags of its own burst are
                                                               written
eq    traceback survivor_read never reset                      keeps its value through a core reset, so one
                                                               survivor read may follow the release. It
                                                               reaches the ports only when the reset falls on
                                                               the read of step 0, a single cycle of a burst
                                                               that no port-level test can aim at.
===== ======================================================== ===============================================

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

The ``abort`` case starts burst 8 with a new tag, which would end burst 7 by itself. The misframing
of a lone carrier is therefore not shown at the output, and the idle abort is seen only through
ABORT_COUNT at the end of the gap.

The record writes of the ``reset_chn`` run meet the tracking update of their user by timing, and
no run forces the write between tracking's read and its write-back.

The order in which the output merge serves the channels after a core reset is free, because the
specification does not say which channel counts as served last after a reset. No run checks it.

The branch metrics of the trellis reach the ports only through its decisions, because the
traceback forms its own metrics for the soft values. A small change of one metric is therefore
seen only where two paths are nearly equal, which the noisy bursts make likely but not certain.

The ``scan_mode`` run uses ``scan_en`` at 0 only. Shifting with ``scan_en`` at 1 is left to the
scan shift simulation.

Transfers between gated regions are seen only through their results at the ports, and the RTL's
own assertions check them inside. ``out_soft`` and ``out_tag`` are not required to hold while
``out_ready`` is 0, because the interface states this only for ``out_valid``.
