RTL comparison of the partition
===============================

Sign-off's ``rtl`` check compares the netlist of ``eq_channel`` with its RTL, register by
register. In run S8 it failed after 37 minutes::

    fail registers: 393 of 4177 registers' next states differ from the RTL: u_estimator.op_stage[0],
         u_traceback.request_valid, u_estimator.product[23], u_estimator.product[24], ... and 388 more
    fail macros: 22 of 924 macro inputs differ from the RTL: u_survivor_ram.u_macro/B_MEN, ...
    note: 65 registers of the RTL have no partner: output_read, u_trellis.pick_old[42], ...
    note: 2 registers of the final netlist have no partner: u_traceback.request_valid[0], [1]

Cause
-----

Every one of the 65 RTL registers without a partner is a register that always equals another
register, or a bit that only repeats the sign of its register. Synthesis merges registers whose
inputs are the same (``opt_merge``) and keeps one of them under one name, and the comparison did
not pair the RTL's other register with it. That register then starts free in the comparison, so
everything it feeds counts as different. The two netlist registers without a partner
(``u_traceback.request_valid``) are fed by one of the merged read strobes. In one case the names alone differ: the estimator's operation pipeline
``op_stage[0..2]``, an unpacked array of a 7-bit structure, comes out of synthesis as one 21-bit
register named ``op_stage[0]``.

The 645 points of S8's ``points.txt`` (with the two notes) sort as follows. Points behind two
causes are counted once, under both.

================================================================ ================================================= =======
cause                                                            points                                            count
================================================================ ================================================= =======
``u_estimator.product_low`` is 25 bits, bit 24 equals bit 23     ``product_low[23]`` no partner, ``[24]``          11
(a 16-bit signed operand times an unsigned byte fits 24 bits)    undecided, ``product[23..31]``
``op_stage[0..2]`` written by synthesis as one register          ``op_stage[0]`` differs, ``op_stage[1]`` and      15
                                                                 ``[2]`` no partner
both of the above                                                ``sum_real``, ``sum_imag``, ``tap[0..2]``         164
``u_traceback.survivor_read`` equals ``symbol_read``             ``survivor_read`` and ``request_valid[1:0]``      61
                                                                 no partner (both sides), ``request_valid``
                                                                 differs, ``decision_valid``, ``decision_step``,
                                                                 ``decision_symbol``, ``state``, ``hypothesis``,
                                                                 ``decision_centre``, ``base_hypothesis``,
                                                                 survivor RAM ``B_MEN`` and ``B_REN``
``u_soft_output.read_enable`` equals ``request_tag.valid``       ``output_read`` no partner                        1
both of the above                                                burst RAMs' ``B_ADDR``, ``B_MEN`` and ``B_REN``   20
``u_traceback.hypothesis[2]`` equals ``decision_centre[0]``      ``hypothesis[2]`` no partner                      1
``u_traceback.term_sum_i/q[19:17]`` are copies of one sign bit   ``term_sum`` bits 17 and 19 no partner,           50
                                                                 ``term_sum``, ``partial_sum``, ``base_i/q``
``u_traceback.partial[3][13:10]`` and ``partial[2][13:11]`` are  five ``partial`` bits no partner, nine differ     14
sign copies
34 bits of ``u_trellis.pick_old``, ``pick_new`` and              34 pick bits no partner, ``path_metric``          132
``pick_result`` decode exactly as an earlier pick bit
``u_tap_table.operand[2]`` bit 16 of each part equals bit 15     ``operand[84]``, ``[101]`` no partner,            15
                                                                 ``u_tap_table.partial``
multipliers and squares not decided by the proof, which rest on  branch metrics (80), traceback ``expected``,      161
random runs and do not fail the check                            ``coefficient``, ``energy``, measurement
                                                                 ``cross_sum``
================================================================ ================================================= =======

The points behind each cause were found by following the RTL's fan-out from the unpaired register.
They all cleared together after the fixes, so the split between two causes that meet (the
estimator's sums, the burst RAMs' B ports) was not tested separately.

Fix
---

Each twin is now written once in the RTL, so synthesis has nothing to merge (commits ``4d4036b``
and ``8458d1d``).

======================================= ==================================================================
register                                change
======================================= ==================================================================
``u_estimator.product_low``             24 bits, its exact range
``u_estimator.op_stage[0..2]``          three registers ``op_operand``, ``op_partial``, ``op_product``
``u_traceback.symbol_read``             driven by ``survivor_read``
``u_soft_output.read_enable``           driven by ``request_tag.valid``
``u_traceback.decision_centre``         low bit taken from ``hypothesis[2]``, high bit in ``centre_high``
``u_traceback.term_sum_i/q``            18 bits
``u_traceback.partial[0..3]``           ``partial_first`` to ``partial_fourth``, 13, 13, 12 and 11 bits
                                        (the range of four, three, two and one deltas)
``u_tap_table.operand[2]``              ``middle``, the 16-bit GMSK coefficient; ``operand[3..4]`` are
                                        ``tail[3..4]``
``u_trellis.pick_old/new/result``       one register ``pick_held[h]`` for each distinct decode (17 for
                                        eight branch-metric units); which pick bits share one is computed
                                        from the decode at elaboration
======================================= ==================================================================

All of these keep the RTL's behaviour bit for bit. The two top bits of ``partial_first`` and
``partial_second``, which synthesis had not merged, went with the rest. The fetch mux that the
pick bits drive is unchanged.

Synthesis
---------

ORFS's synthesis script already renames every register after its output wire (``renames -wire``)
before ``dfflibmap``, so register names survive mapping, as the S8 netlist shows
(``product_low[0]$_DFF_P_``). The merging of equal registers happens in ``opt_merge``, which has no
option that spares flip-flops, and a ``keep`` attribute on the registers would also keep the 222
constant pick bits. The script takes a project step only through ``SYNTH_CANONICALIZE_TCL`` (after
reading the sources, before ``proc``), ``SYNTH_ARGS`` (options of ``synth``) or a whole
replacement script (``SYNTH_SCRIPT``). With the twins gone from the RTL no step is needed, and the
synthesis settings are unchanged.

Results
-------

The ``rtl`` check ran on the synthesis netlist of ``8458d1d`` through a copy of
``signoff/eq_channel.toml`` whose ``odb`` and ``synth`` name that netlist (``signoff run
build/rtl_closure/eq_channel_synth.toml --only rtl -j 4 --out build/rtl_closure/rtl_check``)::

    PASS  rtl          7 of 7 items passed, 160 s
          note: not a full proof: 80 of 12979 compare points rest on 20000 random cycles
                (u_trellis.g_branch[0].u_branch.metric[0], ... and 77 more)

Cells are from ``make synth-eq_channel`` in this build folder.

=================================== ======================== ===================
figure                              before (S8, ``d37abba``) after (``8458d1d``)
=================================== ======================== ===================
netlist compared                    final layout             synthesis
registers differing                 393 of 4,177             0 of 3,969
SRAM inputs differing               22 of 924                0 of 924
RTL registers without a partner     65                       0
netlist registers without a partner 2                        0
points the proof left undecided     163                      80 (branch metrics)
check time                          2,205 s                  160 s
synthesis cells                     40,795                   41,036
flip-flops                          4,070                    4,068
synthesis area (um2)                826,485                  823,057
=================================== ======================== ===================

The cell count rises by 0.6 percent and the area falls by 0.4 percent. Most of the added cells
are in the trellis (3,191 to 3,415 of its own, at the same area), where the pick decode now
reaches the fetch mux through the shared registers.

A timing estimate without wires (OpenROAD on each synthesis database, with the clock, setup
uncertainty and 5 percent cell derate of the functional SDC, slow corner) gives a worst setup
slack of +1.90 ns before and +2.02 ns after, both at the estimator's taps. The worst path into
``path_metric`` has +6.53 ns before and +6.50 ns after.

Also run on ``8458d1d``: ``make unit`` (every unit bench passes, the trellis bench with 71 runs
and no mismatch against the model), ``make model-test`` (13 passed), ``signoff run
signoff/eq_channel.toml --only lock,design,bench`` (14 of 14 items, 48.003 Msym/s as before) and
``--only coverage,mutants`` (lines 99.57 percent, branches 99.22 percent, mutants 27 of 30 and 18 of
20 in control logic, with the same five survivors as S8). Sign-off's gate-level runs passed on the
new synthesis netlist through the same configuration copy (``--only gatesim``, 22 of 22 items, the
eleven runs twice because both netlist entries name that netlist).

Not run
-------

The final netlist of the new RTL is not compared yet, because the partition has not been rebuilt
through layout. The row ``eq_channel:rtl`` stays in ``signoff/pending`` until a full run passes.
``equiv`` was not run, since it needs the final netlist. The 80 branch-metric points
are squared distances that the proof leaves open; they rest on the random runs, which found no
difference, and no pending row is needed for them because the check passes. No point was found
that the tool calls different while it is equal.
