Runs S15 to S20: release runs and antenna diodes
================================================

S15 (``eq_channel``) and S16 (``brx``) are the first release runs: ``make signoff RELEASE=1`` on
commit ``51cc32f``, the databases of S12 and S13 as they stood. S17 to S20 ran on commit
``8ebabbb``, after the antenna stage described below and a rebuild of the top on the partition that
it changed. S19 and S20 are the release runs of release 1.0.

S15 and S16
-----------

Both levels said SIGNOFF PASS with ``--release`` (31 checks for the partition, 32 for the top), and
every own check passed, in 50 minutes in all. At a release of over 10,000 cells sign-off's DRC runs
the kit's main rules without its extra ones, so the top's DRC took 21 minutes against 87 in S13.
The figures equal those of S12 and S13 (the databases are the same).

========================================= =================== ===================
figure                                    S15 ``eq_channel``  S16 ``brx``
========================================= =================== ===================
verdict                                   SIGNOFF PASS        SIGNOFF PASS
setup slack, slow, ``func``               +0.459 ns           +0.030 ns
hold slack, fast, ``func``                +0.062 ns           +0.045 ns
hold slack, fast, ``shift``               +0.062 ns           +0.016 ns
power, typ, sustained workload            43.50 mW            218.7 mW
static IR drop                            0.024 %             0.036 %
========================================= =================== ===================

The antenna rule as the kit states it
-------------------------------------

The kit's antenna rule bounds the cumulative metal area over the connected gate area at 200 on
each layer, unless a diffusion of over 0.16 um2 is joined by the metals up to that layer. The
router's check and sign-off's antenna check count the driver's diffusion on every layer, and leave
out the wiring that an SRAM's LEF gives inside the macro (``ANTENNAPARTIALMETALAREA``: 13.08 um2 on
Metal2 and 1.52 um2 on Metal3 for each address pin of the two-port SRAM, a ratio of about 73 over
its gate area of 0.20 um2). The kit's deck as shipped counts any diffusion on the net. With its
diode test changed to the layer-by-layer rule (``make antenna-strict-LEVEL``), the deck found on
S16's layout 48 markers at three places, all of which the router's check passed:

=============================================== ======== ======== ====================
pin                                             ratio    layer    router's check
=============================================== ======== ======== ====================
``u_burst_ram1/u_macro/B_ADDR[7]`` (partition)  275.3    Metal3   192.5 of 200
``u_burst_ram0/u_macro/A_ADDR[7]`` (partition)  264.0    Metal4   181.3 of 200
``start_tag[8]`` register ``RESET_B`` (top)     201.1    Metal3   197.5 of 200
=============================================== ======== ======== ====================

The router's check counts the driver's diffusion on these nets only from the next metal up
(its required ratio rises from 200 there), and for the SRAM pins it leaves out the macro's own
wiring, whose ratio of 73 makes up most of the difference to the deck's figure. The partition's
markers stand in each of its four copies.

The antenna stage
-----------------

A stage after the ECO (``flow/scripts/antenna_eco.tcl``) puts an ``sg13g2_antennanp`` next to each
pin that ``flow/LEVEL/antenna.mk`` lists: for an SRAM pin outside the keep-out on the pin's edge,
for a cell's pin beside the cell. The diodes are legalized with every other cell locked, only their
nets lose their wires and are routed again, and the nets with a non-default rule are held as
special wiring during detailed routing, as in the ECO, and compared shape for shape afterwards.

In the partition the two diodes routed with no violation and timing did not move (setup +0.45 ns,
hold +0.06 ns on the stage's extraction). The strict deck then found no marker on the partition's
layout. The partition's Liberty views moved by up to 0.3 ps, and since the top's stages take the
partition's views as inputs by content, the top was rebuilt from global placement on them.

The rebuilt top
---------------

The top was rebuilt with ``make gds-brx`` on 4 threads, the flow's default, where S13's top had been
built on 8, so its placement is new (54,763 of the 57,343 cells of its placed database stand
elsewhere than in S13's final database). Synthesis gave the same netlist. The ECO's three rounds
took setup on extracted wires from -0.46 ns to +0.13 ns (func) and ended with a shift-mode hold of
-0.00 ns on the flow's own estimate. The failing path of the first round was ``scan_en`` into the
register file's scan enables behind three hold delay cells, a path that the flow times because it
leaves ``scan_en`` free and that neither sign-off mode has, since each holds ``scan_en`` by case
analysis.

The antenna stage put its diode on the reset pin of the S16 list. Sign-off's timing on this
layout, run alone (``--only slack,electrical,clocks``), passed ``func`` (setup +0.133 ns) and
failed shift-mode hold at three ingress sample registers fed straight from their input buffers:

============================== ============ ============ ============
endpoint                       slow (ns)    typ (ns)     fast (ns)
============================== ============ ============ ============
``u_ingress/sample[41]``       -0.062       -0.028       -0.021
``u_ingress/sample[37]``       -0.046
``u_ingress/sample[26]``       -0.017
============================== ============ ============ ============

In shift mode their input delay counts from scan_clk's mean arrival (3.74 ns at the slow corner)
while the clk_chn registers are clocked at 4.21 ns, behind the delay that balances clk_chn's mux to
the partitions' leaves. The flow's own estimate put the three at -0.01, 0.00 and +0.03 ns, inside
the ECO's 0.03 ns margin, and every other ingress register at +0.42 ns or more. A last stage
(``flow/scripts/hold_patch.tcl``, pins in ``flow/brx/patch.mk``) puts an ``sg13g2_dlygate4sd1_1``
ahead of each of the three D pins with ``insert_buffer``, legalizes the three cells with the rest
locked, and routes only their nets, the rule nets held as in the ECO. The input setup budget of
these ports in ``func`` has over 3.7 ns to spare.

Runs S17 and S18
----------------

``make signoff RELEASE=1`` on ``8ebabbb``, on the databases built as above. S17 (partition) said
SIGNOFF PASS with the figures that S19 gives below. The machine was shut down while S18 (top) was
running, before its verdict, and the build folder with S17's report was lost with it.

The release run: S19 and S20
----------------------------

``make signoff RELEASE=1 RUN_eq_channel=S19 RUN_brx=S20`` on a clean checkout of ``8ebabbb`` with an
empty build folder. It rebuilt both levels from synthesis on 4 threads in 1 hour 55 minutes (the
partition in 37), and the rebuild repeated the earlier one exactly: the ECO's rounds gave the same
slack (-0.46, -0.39 and +0.13 ns at the top), the hold patch found its three pins, and every view
that it wrote (LEF, Liberty and SDC of both levels) is identical, byte for byte, to those committed
under ``views/``. Sign-off and the own checks then took about 70 minutes.

============================================== ======================== ========================
figure                                         S19 ``eq_channel``       S20 ``brx``
============================================== ======================== ========================
verdict, ``signoff run --release``             SIGNOFF PASS, 31 checks  SIGNOFF PASS, 32 checks
setup slack, slow, ``func``                    +0.459 ns                +0.133 ns
hold slack, fast, ``func``                     +0.062 ns                +0.032 ns
setup slack, slow, ``shift``                   +15.376 ns               +9.898 ns
hold slack, fast, ``shift``                    +0.062 ns                +0.016 ns
power, typ, sustained workload                 43.50 mW                 218.8 mW
leakage, typ                                   0.0098 mW                0.0127 mW
static IR drop, VDD and VSS                    0.0235 %, 0.0239 %       0.0374 %, 0.0411 %
DRC (main rules), LVS                          0 of 590 rules, pass     0 of 590 rules, pass
mutants, all and control                       30 of 30, 18 of 20       27 of 30, 20 of 20
line and branch coverage                       99.57 %, 99.22 %         99.39 %, 99.12 %
utilization (sign-off's figure)                52.09 %                  78.56 % (macros counted)
wire length                                    2.28 m                   4.12 m
============================================== ======================== ========================

Sign-off's own notes in S20 say that nothing fails under the two antenna rows of
``signoff/pending`` and that the rows may go if the fault is mended. It is not: run on each level's
database from before its diodes (``eco.odb``, with a copy of the configuration that points there,
``--only antenna``), sign-off 1.6d's antenna check found 0 nets at both levels, as before. On a
GDS of the partition's database from before its diodes the strict deck found the two SRAM address
nets again, at 275.3 and 264.0 (18 markers, ``excerpts/s20_antenna_strict_before_diodes.txt``).
The top's database from before its diode was not run through the strict deck.

Own checks of the same run, each with its spoiled input failing as it should:

================================= =========================================================================
check                             result
================================= =========================================================================
``liberty-budgets``               every port group meets its ``func`` budget at every corner, least +0.054 ns
                                  (``out_soft[2]`` hold, fast)
``check-floorplan-eq_channel``    pass: utilization 49.5 % placed, macros, pin channel 100.00 um, 4 chains of
                                  1017
``check-floorplan-brx``           pass: plain channels 60.00, 60.00, 60.00 um with no cell, 8 top chains,
                                  16 through the partitions
``scan-shift-eq_channel``,        4 of 4 and 24 of 24 chains shift at their lengths
``scan-shift-brx``
``reset-four-state``              0 of 23 control outputs and 0 of 27 data outputs unknown
``clock-report``                  clk_core latency 3.904 ns, skew 0.515 ns (0.288 ns without the derates),
                                  gates 1.689 to 1.693 ns and 1.606 ns, spread 0.035 ns, least enable
                                  setup +2.855 ns; clk_chn 1.774 and 0.201 ns; clk_cfg 1.304 and 0.115 ns
``flat-timing``                   setup +0.131 ns (slow, ``func``), hold +0.032 ns (fast, ``func`` and
                                  ``shift``), no failing endpoint in any of the four sessions
``idle-power``                    4.2 % (11.142 mW idle against 264.842 mW at full load); each partition's clock stopped
                                  while idle
``utilization``                   52.1 % of the partition's core (46.0 % to 53.0 % allowed)
``ir-sum`` (run after the run)    VDD 0.0609 %, VSS 0.0650 % against 3 %
``antenna-strict-eq_channel``,    no marker at either level (31 antenna rules); the spoiled layout gives
``brx``                           markers on Metal3 to TopMetal2
================================= =========================================================================

The kit's DRC deck with its extra rules, which a release leaves out, was run without ``--release``
(``signoff run --only drc``) on the two release layouts: 862 rules with no violation in the
partition (14 minutes) and at the top no violation in the main rules and in five of the six groups
of extra rules. The first group was stopped by the kernel for lack of memory, since the run shared
the machine with the release run, and a run of that group alone, with the command that sign-off had
written for it, had not ended at the release commit (``excerpts/s20_brx_drc_extra_rules.txt``).
