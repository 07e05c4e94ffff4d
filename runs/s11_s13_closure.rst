Runs E1, E2 and S11 to S13: closure by violation class
======================================================

S11 and S12 are the partition ``eq_channel`` and S13 the top ``brx``, rebuilt from the RTL of
commit ``a1b16cc`` (the registers that synthesis merged written once) on the flow changes below.
E1 and E2 are trial ECOs on routed top databases that were already there, made to try the ECO's
changes before the rebuild reached its own ECO: E1 on S9's routing stage (old RTL, S8's partition),
E2 on the routing stage of the top built on S11's partition. Neither has a full sign-off; each ran
the layout and timing checks named below, with ``--only`` and an ``--out`` of its own.

rtl at both levels
------------------

Every point that S8 and S10 left unproved goes back to a register that always equals another
register or repeats a sign bit, which synthesis merged or dropped while the comparison found no
partner for the RTL's copy, and at the top to one state register that Yosys recoded to one-hot.
The causes are sorted point by point in ``rtl_closure.rst`` (the partition, 645 points) and
``rtl_closure_brx.rst`` (the top, 263 registers and 6 SRAM inputs). Each duplicate is now one
register in the RTL and the other name a wire on it, and the top's ``last_served`` keeps its binary
encoding (``fsm_encoding = "none"``). ORFS already names each flip-flop after its output wire before
mapping, so no synthesis setting changed; the cost is 241 cells more in the partition (40,795 to
41,036) and 159 fewer at the top (47,521 to 47,362). The bench, unit benches, model tests,
coverage and mutants pass on the new RTL.

========== ============================================ ==========================================
level      before                                       after
========== ============================================ ==========================================
eq_channel S8: 393 of 4,177 registers, 22 of 924 SRAM   S11 and S12: 7 of 7 items, 80 branch-metric
           inputs differ; 65 registers without partner  points rest on the random runs
brx        S10: 263 of 4,915 registers, 6 of 1,320      S13: see below
           SRAM inputs differ; 30 without partner
========== ============================================ ==========================================

The clock trunk out of the ECO's reach
--------------------------------------

Read back from the routed database, the ECO's detailed router rewired the nets with a non-default
rule, although no repair touched them: all six double-width trunk nets were left open at their
buffers' inputs in S9, and ``clk_core_trunk_4`` still, with a Metal3 minimum-area violation, when
they were routed without the rule in S10. The ECO now takes the wires off every untouched net with
a rule (the trunk, the H and the tree's upper nets, 63 nets at the top), lays them as special wiring,
which the router treats as an obstacle and does not route, and takes the nets' instance pins off
for that time: with its pins on, a special signal net stopped the router with DRT-0053. After
detailed routing the pins and the original wires go back, and the geometry of every rule net is
compared with that of the round's input (``eco_N_rule_nets.txt``); a difference on an untouched net
stops the stage. A net with a port stays out of the special wiring, since the router stops on a
port whose net it does not route (DRT-0222, seen on the partition's ``clk_core``); the comparison
still covers it.

In E1 each of three rounds kept the 63 nets' wires shape for shape and routed with no violation,
and sign-off found every net routed and annotated::

    FAIL  routing      6 of 7 items passed
            fail pending/*: nothing fails under the pending row brx:routing: remove the row
    FAIL  parasitics   3 of 4 items passed
            fail pending/*: nothing fails under the pending row brx:parasitics: remove the row

Sizing on extracted wires
-------------------------

The six buffers over their capacitance limit in S9 and S10 were inserted by ``repair_design`` in
the ECO. With the parasitics read from SPEF, the resizer has no estimate for a net it changes and
falls back to wire-load models (EST-0027), so it judges its own buffers and sizes as if their new
nets had no wire. In E1's shift round it counted 24 nets as mended and changed none, and one
untouched inverter (``u_tracking/_3758_``, driving ``meas_ready[0]`` to a partition) stayed at
300.9 fF for 300. Each round now first sizes up every driver over a slew or capacitance limit, with
the slow corner's capacitance raised by a tenth for what the new routing adds, one size at a time
until none is over and then one size more (``upsize_overloaded`` in ``flow/scripts/eco.tcl``). The
second of the three rounds does this on the first round's extracted wires, so that what the first
round added is sized on its real nets. In E2 the first round left two ``wire`` buffers at 0.35 and
0.32 pF, the second sized them up, and sign-off's electrical check passed with no violation.

At the partition the ECO runs without ``repair_design``, which is not needed there: in a first
trial it took setup from +0.45 to -0.71 ns behind a fanout buffer that came out at 197 fF.

Estimates against extraction
----------------------------

The fitted wire values of run C1 (``c1_wire_calibration.rst``) replace the platform's at the top:
at global route the estimate at the 20 worst endpoints moved from 0.22 ns optimistic to 0.04 ns
pessimistic on average, and before the ECO the rebuilt top missed setup by -0.54 ns on extracted
wires, against -0.80 ns for S9's routing.

The ECO's own timing had a fault of its own. A net named like an instance (the trunk's nets, which
share their buffers' names until the final stage renames them, and every delay cell's net) is not
found when its SPEF is read back, so those nets went unannotated in the ECO's sessions. On E1's
result the ECO's view of the path ``u_ingress/write_count[4]`` to ``g_write_sync[4].stage1`` in
shift mode was +0.07 ns, where sign-off read -0.15 ns; with the nets renamed first, a session with
the fast corner alone and one with both corners both read -0.15 ns. This, not the mixing of two
corners in one session, was behind the -0.68 ns that S10's shift-mode ECO saw where sign-off saw
-0.30 ns. Each round's extraction session now renames such nets as the final stage does and writes
the renamed database that the round works on.

Shift-mode hold
---------------

In S10 clk_chn's leaves came 0.8 ns after the clk_core leaves in shift mode: the shift balance had
set the delay ahead of clk_chn's mux on placement estimates that put the partitions' clock pins at
2.95 ns, where the routed trunk has them about 0.85 ns earlier. Launch and capture both run on
scan_clk, through different domains' trees, and the derate on those long paths is not shared. The
third ECO round reads the shift constraints, shortens the delay cells ahead of clk_chn's and
clk_cfg's muxes (one ``sg13g2_dlygate4sd3_1`` to ``sg13g2_dlygate4sd1_1``, then to ``sg13g2_buf_2``)
or adds to them until each domain's leaf mean is within 0.1 ns of the partitions' leaves, and then
repairs hold in shift mode on the extracted wires. In E1, on unannotated trunk nets, the chain
trim took clk_chn from 4.167 to 3.330 ns and 7 hold buffers followed; sign-off still found
-0.15 ns at the fast corner, where the delay cells are relatively faster than the trunk's
buffers. In E2, with the nets annotated, the trim moved clk_cfg by two cells, 18 hold buffers
mended 20 endpoints (worst -0.232 ns at ``u_ingress/sample[30]``), and sign-off's shift-mode hold
passed at every corner.

clk_core skew
-------------

The first ECO round trims the clk_core regions on extracted wires: each partition, the ungated
tree and the dispatch region get delay cells until their mean leaf latency is within 0.06 ns of
the latest partition's. A partition's delay goes ahead of the buffer that drives its clock pin,
where the cell sees a light load; in E2 one cell behind that buffer, on the pin, added 0.28 ns for
0.06. E1's clock report, with the trims made on unannotated trunk nets, gave 0.557 ns against
0.701 ns in S10.

Antenna values on the partition pins
------------------------------------

``flow/scripts/antenna_pins.py`` writes ``ANTENNAGATEAREA`` (the gate area of the loads inside the
partition) and ``ANTENNADIFFAREA`` (the diffusion area of its drivers and diodes) on each of the
partition abstract's 198 signal pins, from the database that the abstract is written from, and
stops on a pin that it cannot find. Before it, the top's antenna check said::

    note: not checked, for want of ANTENNAGATEAREA in the LEF: the inputs of eq_channel

The partition's own ECO
-----------------------

S11, the partition rebuilt on the new RTL, passed every check but slack: one survivor RAM address
input, ``u_traceback/survivor_address[5]`` to ``u_survivor_ram/u_macro/B_ADDR[5]``, missed hold by
0.030 ns at the fast corner in both modes, as the flow's own final report had shown. The partition
now has the ECO stage too, one functional round without ``repair_design``: it inserted one hold
buffer, rerouted two nets and left setup at +0.459 ns and hold at +0.062 ns. S12 is that partition,
with SIGNOFF PASS.

The top, run S13
----------------

S13 is the top built from synthesis on S12's partition, with every change above. Before its ECO,
on extracted wires, setup missed by -0.54 ns (TNS -2.59 ns) and hold passed at +0.01 ns. The first
round found the four partitions' leaves within 0.004 ns of each other (3.555 to 3.559 ns) and gave
the ungated tree one delay cell (3.447 to 3.536 ns); 56 nets were rerouted. Its detailed routing
reached three Metal2 spacing markers by the fourth pass and kept them: each lies between an ECO net
and a net with a non-default rule, 0.275 and 0.280 um apart where the LEF asks 0.21 um, so they
break the rule's double spacing while the nets stand as special wiring, not the LEF's. The first
attempt let the router run its default 64 passes on them, and it was stopped and the ECO started
again with 8 passes at most. The second round mended four setup endpoints (one resize, two pin
swaps), and the third shortened one delay cell ahead of clk_chn's mux (4.234 to 3.860 ns against
3.933 ns) and inserted 8 hold buffers for 10 shift-mode endpoints. The ECO's own view after the
third round was setup +0.03 ns and hold +0.04 ns; sign-off then read setup +0.030 ns and
functional hold +0.045 ns at the fast corner, and shift-mode hold +0.016 ns.

S13 says SIGNOFF PASS with all 31 checks that apply (DRC 862 rules clean in 87 minutes, LVS,
rtl 6 of 6, gatesim, mutants 27 of 30 and 20 of 20, IR 0.037 percent, power 218.7 mW), and S14,
S12's partition signed off again on S13's commit, says SIGNOFF PASS too, so both levels pass on
commit ``7af2ae7``.

Results
-------

=========================== ===================== ===================== =====================
figure                      before                E2 (trial)            final
=========================== ===================== ===================== =====================
eq_channel verdict          S8: open on rtl       \-                    S12: SIGNOFF PASS
eq_channel setup, hold      S8: +0.381, +0.061 ns \-                    S12: +0.459, +0.062 ns
brx verdict                 S10: open (8 rows)    \-                    S13: SIGNOFF PASS
brx rtl                     S10: 263 registers    \-                    S13: 6 of 6 items
brx routing, parasitics     S10: trunk net open   pass                  S13: pass
brx electrical              S10: 6 pins over      pass                  S13: pass
brx setup, hold (func)      S10: +0.151, +0.017   -0.000, +0.029        S13: +0.030, +0.045
brx shift-mode hold         S10: -0.435 ns        pass                  S13: +0.016 ns
brx DRC                     S9: 10 min-area       not run               S13: clean
clk_core skew               S10: 0.701 ns         0.849 ns (a)          S13: 0.510 ns
gate spread                 S10: 0.143 ns         \-                    S13: 0.040 ns
flat timing, both modes     S10: shift -0.435 ns  \-                    S13: pass, +0.029 ns
=========================== ===================== ===================== =====================

(a) E2's first round put a delay cell on two partitions' clock pins that added 0.28 ns for 0.06,
the fault that the trim's change removed. S13's figures are sign-off's (``signoff run --record``),
the clock report's (``make clock-report``) and flat timing's (``make flat-timing``); excerpts are in
``excerpts/s12_eq_channel_signoff.txt`` and ``excerpts/s13_*.txt``, the trunk plan in
``s13_trunk_plan.txt``.

What was not run or stays open
------------------------------

E1 and E2 had no DRC, mutant, bench or formal check; only the checks named above. The partition's
database of S12 was made by the ECO of ``1953ad6``; the committed ECO script differs from it in the
cap of 8 detailed-routing passes, which that round did not reach (its routing had no violation
after its fourth pass), so a rebuild from the committed files gives the same partition. The clock
trunk runs on Metal2 and Metal3 where the plan puts it on Metal5 and TopMetal1, since the router
chooses its layers (``doc/physical.rst``).
