rtl check of the top after run S10
==================================

In run S10 the formal comparison of the top's final netlist with its RTL (``rtl``) left 263 of
4,915 register next states and 6 of 1,320 SRAM inputs unproved, and its notes listed 30 RTL
registers and 10 netlist registers without a partner. The gate-level runs passed from every start.

Cause
-----

Every failing point goes back to a register that synthesis removed or renamed. Synthesis merges
flip-flops whose data, enable, clock and reset are the same cells, and the RTL held 22 such
registers, each equal to another register in every cycle. Yosys also recodes a small state register
to one-hot. The comparison then finds no partner for the RTL register, and every register whose
next state reads it is reported as unproved. Registers further downstream are proved, because they
read only registers that have partners.

The merged pairs were listed by a Yosys run on the top's RTL with the partition as a black box
(``read_slang``, ``proc; flatten``, then ``synth -run coarse:fine; opt -full; techmap; opt -full
-purge``), which maps each register bit of the elaborated RTL to the flip-flop that holds it after
optimization. On the RTL of S10 it finds the 22 merged registers below and two more in the derotator
(``cosine[15]`` with ``cosine_negative``, ``rows_i[270]`` with ``sine_negative``), which the check
already proved. On the RTL after the fix it finds only the derotator's two.

The causes, with the points of S10 that go back to each:

======================= ================================================================ =====
cause                   points in S10                                                    count
======================= ================================================================ =====
ingress Gray top bits   RTL registers without partner                                    2
ingress Gray top bits   next states: ingress (11), framer (70), NCO sample stage (34),   122
                        register file drain flag (6), dispatch gate enable (1)
framer user             RTL registers without partner (``dispatch_record_user``,         15
                        ``command_enable``)
framer user             netlist registers without partner (``command_enable``)           4
framer user             next states: ``u_user_state`` command and stage 1 registers      84
                        (83), ``command_enable`` (1)
framer user             SRAM inputs ``A_MEN``, ``A_REN``, ``A_WEN`` of ``u_ram0`` and    6
                        ``u_ram3``
framer rate             RTL registers without partner (``rate[7:0]``)                    8
framer rate             next states: ``u_nco.increment``                                 24
register file select    RTL register without partner (``core_is_burst``)                 1
register file select    next states: ``core_rdata``                                      32
output merge recoding   RTL registers without partner (``grant``)                        4
output merge recoding   netlist registers without partner (``grant``, two unnamed)       6
output merge recoding   next state: ``grant``                                            1
interpolator products   undecided, left to the random runs (not a failure):              16
                        ``farrow[56..71]``
======================= ================================================================ =====

The causes are these:

- ingress Gray top bits: ``read_gray[4]`` equals ``read_count[4]`` and ``write_gray[4]`` equals
  ``write_count[4]``, because the top bit of a Gray code is that of its count.
- framer user: ``record_user`` of the framer (the top's ``dispatch_record_user``) equals
  ``start_tag[15:5]``.
- framer rate: ``rate[7:0]`` equals ``second_increment[7:0]``, because the record increment's low
  byte is zero.
- register file select: ``core_is_burst`` equals ``core_offset[2]``.
- output merge recoding: synthesis recoded ``last_served`` to one-hot.

The unproved next states add up to 263 (122, 84, 24, 32 and 1), and the registers without a
partner to 30 in the RTL and 10 in the netlist. The ``command_enable`` registers keep their names
in the netlist, but they read ``dispatch_record_user`` and were left unpaired on both sides.

Fix
---

Each duplicate is written once in the RTL (commit "Top RTL: four duplicated registers are written
once"). ``record_user`` is a wire on ``start_tag[15:5]``, the low byte of ``rate`` is read from
``second_increment``, ``core_is_burst`` is a wire on ``core_offset[2]``, and the top bits of the
ingress Gray pointers are taken from the binary counts. The load conditions and reset values of
each pair were the same, so the behaviour is unchanged. The registers without a reset
(``rate``, ``second_increment``, ``core_is_burst``, ``core_offset``) are unknown until their first
load, as before.

``last_served`` carries ``fsm_encoding = "none"``, which stops the recoding in the output merge
only (commit "Output merge: last_served is kept binary in synthesis"). The register file's
``core_state`` and ``host_state`` are still recoded to one-hot. The comparison proved both in S10,
so they are left as they are.

Synthesis already keeps register names through mapping (cells such as ``\rate[10]$_DFFE_PP_``), and
the comparison paired every other register, so the top needs no ``splitnets; rename -wire`` step.
Turning the FSM pass off for the whole top (``synth -nofsm``) would also stop the two register file
recodings. The top's synthesis runs ``synth -run :fine`` without ``SYNTH_ARGS`` before the
hierarchy is chosen, so such a switch needs a change to the synthesis script and is left to the
mechanism chosen for the partition.

Results
-------

The top was synthesized with the fix (``make -f flow/level.mk LEVEL=brx build/brx/synth.odb``, with
``PARTITION_VIEWS`` on a copy of the partition's final views), and ``rtl`` was run once, on that netlist, from a copy
of ``signoff/brx.toml`` whose ``files.odb`` is ``build/brx/synth.odb``
(``signoff run ... --only rtl -j 4``)::

    PASS  rtl          6 of 6 items passed, 35 s
    registers pass 4922 of 4922 registers' next states proved equal to the RTL
    macros pass 1320 of 1320 macro inputs proved equal to the RTL

============================================ ================== ==================
check figure                                 S10 final netlist  fixed synthesis
============================================ ================== ==================
register next states unproved                263 of 4,915       0 of 4,922
SRAM inputs unproved                         6 of 1,320         0 of 1,320
registers without partner, RTL and netlist   30 and 10          0 and 0
undecided points (random runs)               16                 0
time of the check                            809 s              35 s
============================================ ================== ==================

============================================ ================== ==================
synthesis figure                             before the fix     fixed synthesis
============================================ ================== ==================
top flip-flops                               4,919              4,916
top cells                                    47,521             47,362
output merge cells                           1,208              1,117
output merge area                            18,079 um2         17,709 um2
============================================ ================== ==================

The output merge alone, mapped outside the flow with its area script at 8,333 ps, gives 1,382 cells
with the recoding and 1,116 without, so keeping ``last_served`` binary costs no cells here.

The bench (``signoff run signoff/brx.toml --only lock,design,bench -j 4``, 17 of 17 items,
48.003 Msym/s as before), ``make unit`` and ``make model-test`` pass on the fixed RTL. Coverage
and mutants (``make function-brx``) pass as in S10, with the same four survivors (26 of 30 mutants
caught). The four-state reset run (``make reset-four-state``) passes on the new synthesis netlist
of the top, with the partition's present synthesis netlist.

The crossings were checked on the synthesis netlists too (``--only crossings``). The Gray pointers'
synchroniser entry passes with 16 crossings, as in S10. The reset entry fails in mode ``shift`` on
the new netlist and in the same way on the netlist before the fix, because a synthesis netlist has
no scan yet, so that failure is not one of this change.

Not checked
-----------

The comparison ran on the synthesis netlist and not on a routed one. Scan insertion, repair and the
ECO come after synthesis, so the comparison of the final netlist waits for the next full run. In
S10, ``equiv`` proved that final netlist equal to its synthesis netlist. Gatesim and the crossings
of a final netlist were not run on the fixed RTL.
