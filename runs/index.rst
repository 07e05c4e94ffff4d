Runs
====

One row a run that decided something. Timing is setup at the slow corner with 5% derates and 3%
uncertainty, on estimated wires with ideal clocks, in mode ``func``. Utilization is cells and
macros over the core. Overflow is that of a global route of the placed database.

===== ============ ======================= ========= ========== ========== ======== ======== =========== ===========
run   level        commit                  stage     WNS (ns)   TNS (ns)   hold     overflow DRC         utilization
===== ============ ======================= ========= ========== ========== ======== ======== =========== ===========
P1    eq_channel   before ``7ca93c7``      placed    -2.558     -972.9     not run  not run  not run     50.6 %
P2    eq_channel   ``7ca93c7`` and edits   placed    +0.017     0          not run  not run  not run     50.1 %
P3    eq_channel   ``ab61205``             placed    +0.039     0          not run  0        not run     49.3 %
P4    brx          ``ab61205``             placed    +0.039     0          not run  0        not run     78.1 %
S1    eq_channel   ``458a8ea`` and fixes   signed    -0.541     -1.63      +0.005   494 (a)  clean       51.8 %
S2    eq_channel   ``2ba858c``             signed    -0.962     -0.962     -0.002   0        clean       51.8 %
B2    brx          ``2ba858c`` (b)         routed    -0.074 (c) -0.565 (c) +0.154   0        not run     not read
S3    brx          ``2ba858c`` (d)         signed    -0.631     -3.049     +0.022   0        not run     78.6 %
S4    eq_channel   ``dd2af7c``             signed    +0.411     0          +0.040   0        clean       51.8 %
S6    eq_channel   ``64ca0b8``             signed    +0.358     0          +0.031   unread   clean       51.9 %
S7    brx          ``64ca0b8``             signed    -1.664     -54.21     -0.015   unread   clean (e)   not read
S8    eq_channel   ``d37abba``             signed    +0.381     0          +0.061   0        clean       51.7 %
S9    brx          ``4c5b7c9``             signed    +0.224     0          +0.014   0        10 min-area not read
S10   brx          ``b51dbdf`` (f)         signed    +0.151     0          +0.017   0        not run     not read
E1    brx          ``ac19adb`` (g)         eco trial +0.38 (h)  0          +0.04    unread   not run     not read
S11   eq_channel   ``2dd5ede``             signed    +0.459     0          -0.030   0        clean       52.1 %
S12   eq_channel   ``560628c``             signed    +0.459     0          +0.062   0        clean       52.1 %
E2    brx          ``1953ad6`` (i)         eco trial -0.000     -0.000     +0.029   unread   not run     not read
S13   brx          ``7af2ae7``             signed    +0.030     0          +0.045   unread   clean       not read
S14   eq_channel   ``7af2ae7`` (j)         signed    +0.459     0          +0.062   0        clean       52.1 %
S15   eq_channel   ``51cc32f`` (k)         signed    +0.459     0          +0.062   0        clean (l)   52.1 %
S16   brx          ``51cc32f`` (k)         signed    +0.030     0          +0.045   unread   clean (l)   not read
S17   eq_channel   ``8ebabbb`` (m)         signed    +0.459     0          +0.062   0        clean (l)   52.1 %
S18   brx          ``8ebabbb`` (m)         stopped   not read   not read   not read unread   not read    not read
S19   eq_channel   ``8ebabbb`` (n)         signed    +0.459     0          +0.062   0        clean (l)   52.1 %
S20   brx          ``8ebabbb`` (n)         signed    +0.133     0          +0.032   unread   clean (l)   not read
S21   eq_channel   ``2e5a5cb`` (o)         signed    +0.474     0          +0.063   not read clean (q)   not read
T2    brx          ``2e5a5cb`` (p)         stopped   not read   not read   not read not read not run     not read
S22   brx          ``2e5a5cb`` (o)         stopped   not read   not read   not read 0        not ended   not read
T3    brx          ``2e5a5cb`` (r)         gr probe  -0.49 (r)  not read   +0.01    0        not run     not read
D1    brx          ``2e5a5cb`` (s)         drc       not run    not run    not run  not run  clean (s)   not run
D2    eq_channel   ``2e5a5cb`` (s)         drc       not run    not run    not run  not run  clean (s)   not run
S23   eq_channel   ``cb973e9`` (t)         signed    +0.474     0          +0.063   0        clean (l)   52.1 %
S24   brx          ``cb973e9`` (t)         signed    +0.240     0          +0.040   0        clean (l)   not read
M1    brx_mask     ``f265b58`` (u)         logic     not run    not run    not run  not run  not run     not read
M2    brx_mask     ``f265b58`` (u)         routed    -0.566 (v) -61.5 (v)  +0.04    not read 9 (w)       not read
M3    brx_mask     ``f12837d`` (u)         repaired  -1.823 (x) -244.34    +0.04    not read not read    not read
M4    brx_mask     ``c145890``, edits (y)  repaired  +0.21 (z)  0          +0.04    not read not read    not read
M5    brx_mask     ``c145890``, edits (y)  repaired  +0.19 (z)  0          +0.04    not read not read    not read
M6    brx_mask     ``8f1405e`` (y)         routed    +0.20 (z)  0          +0.04    not read not read    not read
M7    brx_mask     ``15cd96f`` (y)         final     +0.20 (z)  0          +0.04    not read not read    not read
M8    brx_mask     ``ec1d7a8`` (aa)        stopped   +0.21 (ab) 0          +0.040   not read 1 short     not read
M9    brx_mask     ``8fc971f`` (aa)        signed    +0.208     0          +0.040   not read clean (l)   not read
M10   brx_mask     ``587a7b8`` (ac)        final     +0.114     0          +0.040   not read not read    not read
M11   brx_mask     ``5ebd92a`` (ac)        signed    +0.300     0          +0.040   not read clean (l)   not read
===== ============ ======================= ========= ========== ========== ======== ======== =========== ===========

From S1 on, timing is sign-off's on extracted wires with propagated clocks (setup at the slow
corner, hold at the fast one, mode ``func``), and the top's is timed with the partition's views. (a)
the first global route, let through; the routes of S2 and later had none. (b) on the partition of R1
and S1, not signed off. (c) flat timing across the hierarchy. (d) with the layout merge of
``c9f8df9``. (e) the deck ran on its own on S7's layout; see ``s4_s5_signoff.rst``. (f) S9's routed
database with the ECO and final stages of ``b51dbdf``, on 4 threads. (g) S9's routed database
through the ECO of ``ac19adb`` (three rounds) and the final stage, on 6 threads; sign-off ran its
layout and timing checks only. (h) the ECO's own figure after its third round; sign-off's setup and
hold on E1 were not read, and its shift-mode hold failed by 0.151 ns. (i) the top built on S11's
partition through its routing stage, then the ECO of ``1953ad6``; setup is sign-off's, and the one
failing path comes from a partition trim that overshot by 0.21 ns. (j) S12's database signed off
again on S13's commit, so that both levels pass on one commit; its output is
``build/signoff_same/eq_channel``. (k) ``make signoff RELEASE=1`` on the databases of S12 and S13 as
they stood. (l) the kit's main rules only: at a release of over 10,000 cells sign-off leaves out the
kit's extra rules; run alone without ``--release`` on the layouts of S19 and S20, the deck with its
extra rules found no violation in the partition and, at the top, none in the main rules and five of
the six groups of extra rules; the sixth was stopped for lack of memory and is open. (m) after the
antenna stage and the top's rebuild; S17 said SIGNOFF PASS, with the figures of S19, but its report
was lost when the machine was shut down during S18, which stopped before its verdict. (n) the
release run of release 1.0: ``make signoff RELEASE=1`` on a clean checkout of ``8ebabbb`` with an
empty build folder, which rebuilt both levels; the views that it built are identical to those
committed. (o) the flow of release 1.1 as far as ``2e5a5cb`` (antenna diodes and hold patch by
query, the ECO's parasitics ahead of its constraints), from an empty build folder on 4 threads,
outside a release run. S21's sign-off with ``--release`` ran after the views were committed. S22's
started before, failed ``rebuilt`` for that reason, passed 22 checks (slack among them) and was
stopped before its DRC, LVS, power and mutant checks ended, so it has no verdict. (p) S22's tree
database routed with the clock nets held to Metal5 and TopMetal1; global routing did not converge
and was stopped (``s21_s22_query_stages.rst``). (q) the kit's main rules only, as at a release; the
extra rules were not run on the layouts of S21 and S22 in those runs (see D1 and D2). (r) S22's tree
database routed globally with only the trunk's 17 nets held to Metal5 and TopMetal1 and every
non-default rule removed; timing is on global-route wires (``t3_trunk_upper_layers.rst``). (s)
``signoff run --only drc`` without ``--release``, so with the kit's 862 rules, extra rules
included, on the layouts of S22 (D1) and S21 (D2), which are identical to those of S24 and S23:
no marker in any group (``s23_s24_release.rst``). (t) the release run of release 1.1: ``make
signoff RELEASE=1`` on a clean checkout of ``cb973e9`` with an empty build folder; it repeated S21
and S22 exactly. (u) the channel-mask ECO on S24's database (``m1_m2_mask_eco.rst``). (v) sign-off's
figures were not read: this is OpenROAD's on the extracted wires after a trial repair. (w) entries
in the router's report, in two places. (x) OpenROAD's on the extracted wires of the repaired database;
the antenna stage stopped after it. (y) ``m4_m7_mask_eco.rst``; M4 and M5 ran on the working tree
between ``c145890`` and ``8f1405e``. (z) OpenROAD's on the extracted wires of the stage, where it reads
+0.21 ns on S24's database; M4 ended with two buffers at their capacitance limit and M5 with one
over its slew and capacitance limits, M6 with three start nets at 9 loads. (aa) ``m8_m9_mask_signoff.rst``: the
whole build from empty folders, then the ECO top's sign-off; M9's figures are those of its record run
(``--record --only bench,size,placement,routing,power,slack,exceptions``). (ab) the setup and hold of
flat timing on M8; sign-off failed ``routing`` and ``lvs`` on one short and was stopped after LVS. (ac)
``m10_m11_mask_readies.rst``: the readies into a masked channel held at 0, both built in a folder
laid from empty; the figures are sign-off's (record run), and M10 missed flat timing by 0.123 ns.

P4 has +3.321 ns on clk_chn and +8.291 ns on clk_cfg.

P1 and P2 were made while the RTL was being written, so their commits hold only part of what they
ran. The pin-channel runs of ``p2_eq_channel_pin_channel.rst`` were global routes of intermediate
databases and are given there.

Records:

- ``cells.rst``: cell counts at the first synthesis and the choice of eight branch-metric units
- ``p1_eq_channel_repair.rst``: P1, the first placement and the repair strings
- ``p2_eq_channel_pin_channel.rst``: the pin channel between the burst buffers
- ``p3_placement.rst``: P3 and P4, both levels placed at 120 MHz
- ``t1_clock_trees.rst``: T1 and B1, the first trees and the top's trunk
- ``s1_first_signoff.rst``: R1 and S1, the partition's first route and sign-off, and the estimator's
  index fault that the gate-level runs found
- ``b2_top_trial.rst``: B2, the top routed on the first partition, with the first clock report and
  flat timing
- ``s2_s3_signoff.rst``: S2 and S3, both levels to GDS and sign-off
- ``design_review_runs.rst``: the runs for design review findings DR-8 to DR-13
- ``rtl_freeze.rst``: the RTL freeze at ``2ba858c`` and what runs S2 and S3 asked of the RTL
- ``rtl_closure.rst``: the partition's RTL comparison, the causes of S8's unpaired registers and
  the registers written once in the RTL
- ``rtl_closure_brx.rst``: the causes of the top's open ``rtl`` check in S10, the RTL written
  once where synthesis merged or recoded registers, and the check on the new synthesis netlist
- ``s4_s5_signoff.rst``: S4 and later, the second full pass with the flow changes that S2 and S3
  called for, the lost run S5, runs S6 and S7 on a rebuilt build folder, the pin channel's clock
  feed and the top's ECO stage
- ``s11_s13_closure.rst``: E1, E2 and S11 to S13, the closure of both levels by violation class:
  the RTL written once, the trunk out of the ECO's reach, sizing on extracted wires, the ECO's
  renamed nets, shift-mode hold, the clock trim and the partition's own ECO
- ``s15_s20_release.rst``: the release runs S15 to S20, the antenna rule as the kit states it, the
  antenna stage, the rebuilt top and its hold patch, and the release run's results
- ``s21_s22_query_stages.rst``: S21, T2 and S22, the antenna and hold stages by query, the ECO's
  constraints after its parasitics, and the trunk held to Metal5 and TopMetal1
- ``t3_trunk_upper_layers.rst``: T3, the trunk's own nets held alone to Metal5 and TopMetal1 at
  global routing, with their arrivals against release 1.0's trunk
- ``s23_s24_release.rst``: the release run of release 1.1 (S23, S24), the antenna rows tried again,
  and the DRC with the kit's extra rules on both layouts (D1, D2)
- ``m1_m2_mask_eco.rst``: M1 to M3, the channel-mask ECO's logic on release 1.1's top, its
  equivalence before placement, and its routing and repair trials
- ``m4_m7_mask_eco.rst``: M4 to M7, the mask registers beside the gates that they drive, their
  drivers, clock and scan, and the repair stage without ``repair_design``
- ``m8_m9_mask_signoff.rst``: M8 and M9, the build from empty folders, release 1.1 byte for byte,
  the short that M8's sign-off found, the new cells moved clear of held wires, and M9's record and
  own checks
- ``m10_m11_mask_readies.rst``: M10 and M11, the readies into a masked channel held at 0, the
  soft-value ready's gate moved from the partition's pin to the merge's grant after M10 missed flat
  timing, and M11's sign-off and own checks
- ``c1_wire_calibration.rst``: C1, the flow's wire estimates against extraction on S10's top, and
  the fitted wire values that the top's estimates now use
- ``signoff.csv``: the figures of runs made with ``signoff run --record`` (written by ``signoff``).
  Its rows now come from runs with ``--record --only bench,size,placement,routing,power,slack,exceptions``
  on the databases of S23 and S24, and the top's power row from ``--record --only power`` after
  S23's sign-off (``s23_s24_release.rst``). Before release 1.1:
  The rows of the current databases come from runs with ``--only`` on commit ``8ebabbb``: bench,
  size, placement, routing, power, slack and exceptions at each level, and the top's power again
  after the release run, by ``--only power`` in sign-off's own output folder. The first of these
  runs had an output folder of its own, so the top counted its partitions without their reports
  (44.8 mW), and commit ``8ebabbb`` kept S13's 218.701 mW in that row by hand; the run after the
  release wrote 218.818 mW, S20's figure.
- ``s3_trunk_plan.txt``, ``s10_trunk_plan.txt``, ``s13_trunk_plan.txt``, ``s20_trunk_plan.txt``,
  ``s22_trunk_plan.txt``, ``s24_trunk_plan.txt``: the
  trunk plan with the measured latency at each gate, written by ``make clock-report`` (generated)
