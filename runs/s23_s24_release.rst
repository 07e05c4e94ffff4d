Release 1.1: the release run S23 and S24, and the DRC with the kit's extra rules (D1, D2)
=========================================================================================

The release run
---------------

``make signoff RELEASE=1 RECORD=1 RUN_eq_channel=S23 RUN_brx=S24`` on a clean checkout of
``cb973e9`` with an empty build folder, on 4 threads, started at 23:15 UTC. It built the partition
from synthesis to its final database, GDS and views (S23), then the top on the partition's views
to its final database and GDS (S24), wrote both levels' views, read each view SDC alone in
OpenSTA, ran ``signoff run --release`` on the partition and then on the top, and ran every own
check of the project on the same databases. The partition's GDS was written at 00:42 and the top's at 04:05
UTC, beside the DRC runs D1 and D2 and the global-route probes of T3, so the build took 4 h 50 min
where release 1.0's took 1 h 55 min alone.

The first pass (``RECORD=1`` with ``RELEASE=1``) built everything and then stopped at sign-off:
``signoff`` refuses ``--record`` together with ``--release`` (SIGNOFF ERROR, "CI and releases compare
figures with the record; write it in a run of your own"). The record was then written in runs of
its own (``signoff run --record --only bench,size,placement,routing,power,slack,exceptions`` at each
level, on the same databases), and ``make signoff RELEASE=1 RUN_eq_channel=S23 RUN_brx=S24`` ran
again in the same checkout. Every stage's inputs were unchanged, so it rebuilt nothing: it wrote
the views again and ran sign-off and every own check. In the top's record run the power check
counted each partition by its Liberty view alone (44.656 mW, the note says so), because no full
sign-off report of the partition existed yet; that row was left at release 1.0's 218.818 mW for
the release run and written again afterwards by ``--record --only power`` once S23's report was
there. The manifests therefore name the commit as ``cb973e9...-modified``: the only change in the
checkout was ``runs/signoff.csv``.

The rebuild repeated runs S21 and S22 exactly. The final databases of both levels are identical,
byte for byte, to those of S21 and S22 (``final.odb``), and every view that it wrote (LEF, Liberty
and SDC of both levels) is identical to those committed under ``views/`` at ``cb973e9``. The
antenna stage found the same pins (18 in the partition, 27 at the top), the top's ECO the same
rounds, and the hold patch again found no endpoint under its margin. The GDS files differ from
S21's and S22's only in their time stamps; their SHA-256 are those of the manifests.

============================================== ======================== ========================
figure                                         S23 ``eq_channel``       S24 ``brx``
============================================== ======================== ========================
verdict, ``signoff run --release``             SIGNOFF PASS, 31 checks  SIGNOFF PASS, 32 checks
setup slack, slow, ``func``                    +0.474 ns                +0.240 ns
hold slack, fast, ``func``                     +0.063 ns                +0.040 ns
setup slack, slow, ``shift``                   +15.418 ns               +11.486 ns
hold slack, fast, ``shift``                    +0.063 ns                +0.026 ns
power, typ, sustained workload                 43.50 mW                 218.6 mW
leakage, typ                                   0.0098 mW                0.0127 mW
static IR drop, VDD and VSS                    0.0235 %, 0.0238 %       0.0328 %, 0.0356 %
port skew, ``shift``, slow                     0.092 ns                 0.113 ns
DRC (main rules), LVS                          0 of 590 rules, pass     0 of 590 rules, pass
mutants, all and control                       30 of 30, 18 of 20       27 of 30, 20 of 20
line and branch coverage                       99.57 %, 99.22 %         99.39 %, 99.12 %
utilization (sign-off's figure)                52.09 %                  78.56 % (macros counted)
wire length                                    2.28 m                   4.10 m
record (within 2 % of ``runs/signoff.csv``)    pass, 19 items           pass, 21 items (a)
============================================== ======================== ========================

(a) power against release 1.0's row of 218.818 mW, within its 4.38 mW.

The surviving mutants are those of S19 and S20: in the partition the estimator's lag-tap enable
stuck at 1 and the traceback's ``survivor_read`` left unreset; at the top bit 4 of the estimator's
``op_count`` stuck at 1, the output merge's ``last_served`` left unreset and an ingress word gate's
clock inverted.

Own checks of the same run, each with its spoiled input failing as it should:

================================= =========================================================================
check                             result
================================= =========================================================================
``view-sdc-check``                pass at both levels in both modes; the spoiled copies fail on a missing
                                  port and on a call of ``at_mean_arrival``
``liberty-budgets``               every port group meets its ``func`` budget at every corner, least +0.040 ns
                                  (``out_soft[1]`` hold, fast)
``check-floorplan-eq_channel``    pass: utilization 49.5 % placed, pin channel 100.00 um, 4 chains of 1017
``check-floorplan-brx``           pass: partition channels 60.00 um with no cell in them, 8 top chains
``scan-shift``                    24 of 24 chains at the top, 4 of 4 in the partition
``reset-four-state``              0 of 23 control outputs and 0 of 27 data outputs unknown
``clock-report``                  equal to S22's: clk_core latency 3.900 ns, skew 0.471 ns (0.243 ns
                                  without the derates), partition gates 1.683 to 1.705 ns, spread 0.052
                                  ns, least enable slack +3.340 ns (``s24_trunk_plan.txt``)
``flat-timing``                   setup +0.240 ns (slow, ``func``), hold +0.026 ns (fast, ``shift``) and
                                  +0.040 ns (fast, ``func``)
``idle-power``                    4.2 % (11.092 mW idle against 264.635 mW at full load); each partition's
                                  clock stopped while idle, leakage only (``excerpts/s24_idle_power.txt``)
``utilization``                   52.1 % of the partition core (cells and macros), 46.0 to 53.0 % allowed
``ir-sum``                        VDD 0.0563 % (0.676 mV), VSS 0.0594 % (0.713 mV) over both levels, limit 3 %
``antenna-strict``                no marker at either level (31 rules)
================================= =========================================================================

Each check's spoiled input failed as it should (``-bad`` targets). The release run's idle-power step
was stopped before it ended; the pair was then run alone, in the same checkout on the same
databases (``make HANDOFF_BUILT=1 RESET_STAGE=final idle-power idle-power-bad``), with the machine
otherwise idle: 43 min wall clock at 8 compile jobs, 6.9 GB at most.

The antenna rows
----------------

Both rows of ``signoff/pending`` were tried again with ``signoff`` 1.6d on the databases from before
the antenna diodes (S21's and S22's ``eco.odb``, identical to S23's and S24's, with a copy of each
configuration that points there, ``--only antenna``): the check found 0 nets at both levels, as
before, while the strict deck finds the partition's two SRAM address nets at 275.3 and 264.0 on
that layout (``s15_s20_release.rst``). The rows stay.

DRC with the kit's extra rules: D1 and D2
-----------------------------------------

At a release of over 10,000 cells sign-off's DRC runs the kit's 590 main rules and leaves out its
extra rules. ``signoff run signoff/LEVEL.toml --only drc -j 4`` without ``--release`` runs all 862,
in nine groups (front, back and wells of the main rules, and six groups of extra rules). It ran on
the layouts of S22 (D1) and S21 (D2), which are the layouts of S24 and S23: the databases are
identical, and sign-off first holds the GDS to its database, cell by cell and wire by wire.

D1, the top, started at 23:15 UTC with nothing else running on the machine; a minute later the
release run's rebuild (4 threads) began beside it, and the global-route probes of run T3 (4
threads) ran beside it for about an hour. It passed: 0 markers in every group, 862 rules, 7,599 s
in the check and 2 h 6 min 44 s in all. The first group of extra rules (``extra0``), which the kernel had stopped for lack of memory
in release 1.0's run (``excerpts/s20_brx_drc_extra_rules.txt``), took 1 h 51 min and ended at 01:19; the latch-up group ended at 01:21. The largest process reached 5.19 GB (``/usr/bin/time
-v``), the KLayout processes together at most 10.4 GB, and available memory never fell below 30.4
GB of 47 GB, so the deck runs on this machine beside a build. Release 1.0's run had shared the machine with that release's
run.

D2, the partition, ran beside the release run's top build: it passed, 0 markers in every group,
862 rules, in 34 min 11 s, its largest process at 2.88 GB.

Excerpts: ``excerpts/d1_brx_drc_extra_rules.txt``, ``excerpts/d2_eq_channel_drc_extra_rules.txt``.
Density was not checked, since the layouts carry no fill.
