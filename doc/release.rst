GIENAH-BRX release 1.1
======================

Release 1.1 hands the block ``brx`` and its partition ``eq_channel`` to chip integration as
layouts, abstracts, timing models, netlists, parasitics and constraints, together with the source
that rebuilds them. The views are written from the final database of each level by
``make handoff-LEVEL`` and are listed, with their sizes and SHA-256, in the level's
``MANIFEST.txt``. How the chip uses them is described in the GIENAH-BRX integration notes.

Release 1.2, the channel mask (in progress)
-------------------------------------------

Release 1.2 adds the register ``CHANNEL_MASK`` (0x0005) as an ECO on release 1.1's routed top
(the GIENAH-BRX specification, Channel mask). The partition, the floorplan, the pins and the clock
trunk are release 1.1's; the ECO top is built by ``make gds-brx_mask`` from release 1.1's
``build/brx/final.odb`` and delivered under the name ``brx_mask`` (the cell in its views is
``brx``), with its text views committed under ``views/brx_mask``. It is not released yet: the ECO
top of run M11 (commit ``5ebd92a``, ``runs/m10_m11_mask_readies.rst``) gives SIGNOFF PASS with ``signoff run --release`` (33 checks), and every
own check passes on it, but the one-pass release run of release 1.2 has not been made on it.

============================================ ========================== ==========================
item                                         release 1.1 (S24)          ECO top (M11)
============================================ ========================== ==========================
cells added to release 1.1's top             none                       123: 110 of logic and
                                                                        buffers, 4 clock buffers,
                                                                        9 antenna diodes (sign-off's
                                                                        ``cells_added`` 114)
start cells moved or resized                 none                       none (``frozen`` passed its
                                                                        5 items)
nets touched by the edit and routed again    none                       226, and 1 by the repair
setup slack, slow, ``func`` (sign-off)       +0.240 ns                  +0.300 ns
hold slack, fast (sign-off)                  +0.026 ns                  +0.040 ns
flat timing, setup and hold                  +0.240 ns, +0.026 ns       +0.300 ns, +0.040 ns
clk_core latency, skew                       3.900 ns, 0.471 ns         3.910 ns, 0.474 ns
partition gate arrivals, spread              1.683 to 1.705, 0.052 ns   1.691 to 1.713, 0.053 ns
least gate enable setup slack                +3.340 ns                  +3.214 ns
clk_chn, clk_cfg latency                     1.763 ns, 1.383 ns         1.764 ns, 1.384 ns
power, typ, sustained workload (sign-off)    218.648 mW                 218.793 mW
cell area, wire length                       830,810 um2, 4.099 m       832,541 um2, 4.133 m
clk_core scan chains 19 and 20               603 and 601 flops          604 and 604 flops
sustained throughput, four channels          48.003 Msym/s              48.003 Msym/s
throughput with one channel masked           not applicable             44.283 Msym/s
standard-cell power, channel 3 masked        not applicable             219.379 mW against 264.801
(``make mask-power``)                                                   mW unmasked; ``u_channel3``
                                                                        0.156 mW against 47.042
idle against full-load cell power            4.2 %                      4.2 % (11.236 mW)
strict antenna deck                          no marker                  no marker
summed IR drop, VDD and VSS                  0.0563 %, 0.0594 %         0.0571 %, 0.0595 %
============================================ ========================== ==========================

The figures of S24 are those of its release run. Those of M11 come from its sign-off run with
``--release``, its record run (``signoff run --record --only
bench,size,placement,routing,power,slack,exceptions,constrained``) and the project's own checks on
its database, all in one build folder that was laid from empty in the same session.

Contents
--------

======================================= ===================================================================
item                                    files
======================================= ===================================================================
layout                                  ``brx.gds``, ``eq_channel.gds``
abstract                                ``brx.lef``, ``eq_channel.lef``
timing models (slow, typ, fast)         ``brx_CORNER.lib``, ``eq_channel_CORNER.lib``
mean clock arrival (slow, typ, fast)    ``clock_latency_CORNER.txt`` of each level
netlists                                ``brx.v``, ``eq_channel.v``
parasitics (slow, typ, fast)            ``brx_CORNER.spef``, ``eq_channel_CORNER.spef``
constraints                             ``brx_func.sdc``, ``brx_shift.sdc``, ``eq_channel_func.sdc``,
                                        ``eq_channel_shift.sdc``
committed text views                    ``views/brx/`` and ``views/eq_channel/`` (LEF, Liberty, SDC)
source                                  ``rtl/``, ``flow/``, ``signoff/``, ``designs/``, ``tb/``,
                                        ``model/``, ``tests/``
documents                               ``doc/``, ``runs/``, ``README.md``
======================================= ===================================================================

GDS, netlists and parasitics are not committed. They are delivered from ``build/views/LEVEL/`` of
the release run and identified by the SHA-256 in its manifest, which is committed as
``views/LEVEL/MANIFEST.txt``.

Rebuilding the views
--------------------

Every view is rebuilt from a clean checkout of the release commit with the tools named in the
README (OpenROAD-flow-scripts, OpenROAD, OpenSTA, Yosys, KLayout, Verilator, Icarus Verilog, the
``signoff`` command and the IHP SG13G2 kit)::

    make handoff RUN=NAME

This builds the partition from synthesis to its final database, GDS and views, then the top on
the partition's views to its final database and GDS, the ECO on its extracted wires included, and
writes both levels' views and manifests. ``make views-commit`` copies the LEF, Liberty and SDC of
both levels into ``views/``, and sign-off's rebuilt check then holds the committed files to those
just built (Liberty figures within 1 %). ``make liberty-budgets`` holds the top's Liberty model to
its port budgets, and ``make liberty-budgets-bad`` shows that the check fails on a model with one
arc made 5 ns slower.

The whole sign-off, with the build, the views, ``signoff run`` at both levels and the project's
own checks, is::

    make signoff RELEASE=1

which passes ``--release`` to ``signoff run``. ``RECORD=1`` in place of ``RELEASE=1`` records the
run's figures in ``runs/signoff.csv``; sign-off refuses the two in one run, since a release compares
its figures with the record, so the record is written first and committed. It takes hours and is not part of continuous integration.

Release record
--------------

Release 1.1 is the design of commit ``cb973e9`` as its release run built it, with this record
added in the commits that follow it on ``main``. The repository holds no tag for it. The release
run is ``make signoff RELEASE=1`` on a clean checkout of ``cb973e9`` with an empty build folder
(its first pass, with ``RECORD=1`` as well, stopped at sign-off, which refuses the two together; the
record was then written in runs of its own and the pass repeated in the same checkout): it built both levels from the committed files on 4 threads, wrote the views, ran ``signoff
run --release`` on the partition (run S23) and then on the top (run S24), and ran the project's own
checks on the same databases (``runs/s23_s24_release.rst``); the idle-power check, stopped in that
run before it ended, was run alone in the same checkout. Every view that it wrote (LEF,
Liberty and SDC of both levels) is identical to those committed under ``views/`` at ``cb973e9``,
which S21 and S22 had written, and the final databases of both levels are identical, byte for
byte, to those of S21 and S22. The commits after ``cb973e9`` add the documents, the run records,
the manifests of S23 and S24 and the layout pictures; nothing that builds a view changed.

======================================== ======================== ========================
item                                     eq_channel               brx
======================================== ======================== ========================
run                                      S23                      S24
commit                                   ``cb973e9``              ``cb973e9``
``signoff run --release`` verdict        SIGNOFF PASS (31 checks) SIGNOFF PASS (32 checks)
setup slack, slow, ``func``              +0.474 ns                +0.240 ns
hold slack, fast, ``func``               +0.063 ns                +0.040 ns
setup slack, slow, ``shift``             +15.418 ns               +11.486 ns
hold slack, fast, ``shift``              +0.063 ns                +0.026 ns
flat timing (``make flat-timing``)       not applicable           setup +0.240 ns, hold
                                                                  +0.026 ns
clk_core latency, skew                   not applicable           3.900 ns, 0.471 ns
(``make clock-report``)
power, typ, sustained workload           43.50 mW                 218.6 mW
idle against full-load cell power        not applicable           4.2 %
static IR drop, VDD and VSS              0.0235 %, 0.0238 %       0.0328 %, 0.0356 %
DRC (main rules), LVS                    0 violations, pass       0 violations, pass
DRC with the extra rules (D2, D1)        0 violations, 862 rules  0 violations, 862 rules
scan shift                               4 of 4 chains            24 of 24 chains
four-state reset                         not applicable           0 of 23 control outputs
                                                                  unknown
``make liberty-budgets``                 not applicable           pass, least +0.040 ns
======================================== ======================== ========================

The GDS of each level is identified by the SHA-256 in its manifest, written from the release run's
final databases (``views/LEVEL/MANIFEST.txt`` gives every view's).

================ ==================================================================
level            SHA-256 of the GDS
================ ==================================================================
``eq_channel``   ``30c36b3d1ab2156096d228dd00e3e1232318bd9dbc5aea9a4e930e995595cf32``
``brx``          ``77080027e570551797de4bc1db867c08959d20420342d7764fcb18792f4394c1``
================ ==================================================================

Changes since release 1.0
-------------------------

============================================ ================================ ================================
item                                         release 1.0 (S19, S20)           release 1.1 (S23, S24)
============================================ ================================ ================================
antenna stage                                diodes at three pins listed      diodes at every pin within 10 %
                                             from the strict deck's findings  of the limit, by the router's
                                                                              ratio plus a macro pin's own:
                                                                              18 in the partition, 27 at the
                                                                              top
strict antenna deck                          no marker at either level        no marker at either level
top's hold patch                             three ingress registers listed,  every endpoint under 0.03 ns in
                                             patched                          shift mode, from its own
                                                                              session: none
ECO                                          constraints read before the      parasitics read before the
                                             parasitics                       constraints, as in sign-off
worst hold, ``shift``, top (sign-off)        +0.016 ns                        +0.026 ns
SDC views                                    the flow's SDC, which sources    plain SDC from OpenSTA's
                                             sign-off's helper                ``write_sdc``, read alone by
                                                                              ``make view-sdc-check``
port slack against the Liberty model         probe, script not committed      ``make port-slack``
setup, hold, ``func``, top (sign-off)        +0.133 ns, +0.032 ns             +0.240 ns, +0.040 ns
setup, hold, partition (sign-off)            +0.459 ns, +0.062 ns             +0.474 ns, +0.063 ns
clk_core latency, skew (slow, derated)       3.904 ns, 0.515 ns               3.900 ns, 0.471 ns
gate arrivals, spread                        1.606 to 1.693 ns, 0.035 ns      1.593 to 1.705 ns, 0.052 ns
flat timing, setup and hold                  +0.131 ns, +0.032 ns             +0.240 ns, +0.026 ns
power, top, sustained workload               218.8 mW                         218.6 mW
clock trunk                                  Metal2 and Metal3                Metal2 and Metal3; held alone
                                                                              to Metal5 and TopMetal1 it
                                                                              routed globally only without
                                                                              its NDR and came 0.22 to 0.28
                                                                              ns later to the gates (T2, T3)
top's DRC with the kit's extra rules         five of six groups clean, the    all 862 rules, no marker in any
                                             first stopped for lack of        group (D1, 2 h 7 min, at most
                                             memory                           5.2 GB in one process)
============================================ ================================ ================================

The antenna stage and the hold patch now find their objects in the database they work on
(``flow/scripts/antenna_eco.tcl``, ``flow/scripts/antenna_query.py``,
``flow/scripts/hold_patch.tcl``), and the three stages that edit a routed database share their
set-up in ``flow/scripts/route_edit.tcl``. Release 1.0 named itself as tag ``v1.0``, which the
repository does not hold; it is now named by its commits below. The record of these changes is
``runs/s21_s22_query_stages.rst`` and ``runs/t3_trunk_upper_layers.rst``.

Known limits
------------

The limits that stand at the release are those of ``signoff/pending`` at the release commit,
restated for the chip in the GIENAH-BRX integration notes:

- Sign-off's antenna check passes nets that the kit's antenna rule fails (``tool:`` rows in
  ``signoff/pending``); the project's strict deck stands in and finds none on the release layouts.
  Tried again with ``signoff`` 1.6d on each level's database from before its diodes, the check
  still finds no net.
- At a release of over 10,000 cells sign-off's DRC runs the kit's main rules without its extra rules
  and does not check density. The extra rules, run without ``--release`` on the release layouts, found
  no violation at either level: all 862 rules and nine groups, the top's in 2 h 7 min with at most
  5.2 GB in one process (runs D1 and D2, ``runs/s23_s24_release.rst``). Density is not checked, since
  the layouts carry no fill.
- The timing models describe the functional mode only and leave out the derates inside each level,
  so the top's model reads up to 0.32 ns more setup slack than the netlist at its ports
  (``make port-slack``).
- The clock trunk runs on Metal2 and Metal3, where the plan puts it on Metal5 and TopMetal1
  (``runs/t3_trunk_upper_layers.rst``).
- Capture in scan mode is timed by neither mode, and power leaves out glitches.

Release 1.0
-----------

Release 1.0 is commit ``12004dc``, which signs off the design of ``8ebabbb`` as its release run
(S19, S20) built it; its record is ``runs/s15_s20_release.rst``. It stays buildable at that commit.

======================================== ======================== ========================
item                                     eq_channel               brx
======================================== ======================== ========================
run                                      S19                      S20
commit                                   ``8ebabbb``              ``8ebabbb``
``signoff run --release`` verdict        SIGNOFF PASS (31 checks) SIGNOFF PASS (32 checks)
setup slack, slow, ``func``              +0.459 ns                +0.133 ns
hold slack, fast, ``func``               +0.062 ns                +0.032 ns
setup slack, slow, ``shift``             +15.376 ns               +9.898 ns
hold slack, fast, ``shift``              +0.062 ns                +0.016 ns
flat timing (``make flat-timing``)       not applicable           setup +0.131 ns, hold
                                                                  +0.032 ns
clk_core latency, skew                   not applicable           3.904 ns, 0.515 ns
(``make clock-report``)
power, typ, sustained workload           43.50 mW                 218.8 mW
idle against full-load cell power        not applicable           4.2 %
static IR drop, VDD and VSS              0.0235 %, 0.0239 %       0.0374 %, 0.0411 %
IR drop of each rail, both levels        not applicable           VDD 0.0609 %, VSS
(``make ir-sum``)                                                  0.0650 %
DRC (main rules), LVS                    0 violations, pass       0 violations, pass
strict antenna deck                      no marker                no marker
scan shift                               4 of 4 chains            24 of 24 chains
four-state reset                         not applicable           0 of 23 control outputs
                                                                  unknown
``make liberty-budgets``                 not applicable           pass, least +0.054 ns
======================================== ======================== ========================

The GDS of each level is identified by the SHA-256 in its manifest, written from the release run's
final databases (``views/LEVEL/MANIFEST.txt`` gives every view's).

================ ==================================================================
level            SHA-256 of the GDS
================ ==================================================================
``eq_channel``   ``70263680d32f5c83bc95e457561176acd78ddcff1ec494742e64adb945f8a6a3``
``brx``          ``7de1d87b9a275e468bf00dd4c2038cfaa75017ea1641e1bea7309a923a9a4c33``
================ ==================================================================

