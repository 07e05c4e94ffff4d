GIENAH-BRX release 1.0
======================

Release 1.0 hands the block ``brx`` and its partition ``eq_channel`` to chip integration as
layouts, abstracts, timing models, netlists, parasitics and constraints, together with the source
that rebuilds them. The views are written from the final database of each level by
``make handoff-LEVEL`` and are listed, with their sizes and SHA-256, in the level's
``MANIFEST.txt``. How the chip uses them is described in the GIENAH-BRX integration notes.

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

which passes ``--release`` to ``signoff run``, and ``RECORD=1`` records the run's figures in
``runs/signoff.csv``. It takes hours and is not part of continuous integration.

Release record
--------------

Release 1.0 is commit ``12004dc``, which adds this record to commit ``8ebabbb`` and signs off the
design of ``8ebabbb`` as the release run built it. The repository holds no tag for it, so the
release is named by these two commits. The release run is ``make signoff RELEASE=1`` on a clean checkout of
``8ebabbb`` with an empty build folder: it built both levels from the committed files, wrote the
views, ran ``signoff run --release`` on the partition (run S19) and then on the top (run S20), and
ran every own check of the project on the same databases. The partition's rebuilt views are
identical, byte for byte, to those committed under ``views/eq_channel/``. The release commit adds to
``8ebabbb`` the documents, the run record (``runs/s15_s20_release.rst``) and the summed IR drop
check (``make ir-sum``, ``flow/scripts/ir_sum.py``), which was run on the reports of S19 and S20
after the release run; nothing that builds a view changed.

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

Changes since the last recorded runs
------------------------------------

The last runs recorded before the release were S12 and S14 (partition) and S13 (top), and the
first release runs S15 and S16 on commit ``51cc32f`` (``runs/s15_s20_release.rst``).

- Antenna stage (``flow/scripts/antenna_eco.tcl``): the kit's antenna deck, with its diode test
  made strict to the kit's rule, found on S16's layout two SRAM address nets in the partition at
  ratios of 275 and 264 and one register reset net at the top at 201, against 200, all of which
  the router's check and sign-off's antenna check pass. A diode now stands on each of them, and
  ``make antenna-strict-eq_channel antenna-strict-brx`` runs that deck on each layout.
- The partition's views moved by up to 0.3 ps with the diodes, so the top was rebuilt from global
  placement on them, on 4 threads (S13's top had been built on 8), with a new placement, clock tree
  and routing, and its ECO ran three rounds.
- Hold patch (``flow/scripts/hold_patch.tcl``): a delay cell ahead of three ingress sample registers
  whose shift-mode hold failed by up to 0.062 ns on the rebuilt top.
- ``signoff/pending`` holds the two antenna rows (``tool:``) of the sign-off command.
- ``make ir-sum`` adds each rail's drop over the two levels against the limit of 3 %.

Known limits
------------

The limits that stand at the release are those of ``signoff/pending`` at the release commit,
restated for the chip in the GIENAH-BRX integration notes:

- Sign-off's antenna check passes nets that the kit's antenna rule fails (``tool:`` rows in
  ``signoff/pending``); the project's strict deck stands in and finds none on the release layouts.
- At a release of over 10,000 cells sign-off's DRC runs the kit's main rules without its extra rules
  and does not check density. The extra rules, run without ``--release`` on the release layouts,
  found no violation in the partition and none at the top in five of their six groups; the first
  group at the top was stopped for lack of memory, and its run alone had not ended at the release
  commit, so it is open.
- The timing models describe the functional mode only and leave out the derates inside each level,
  so the top's model reads up to 0.32 ns more setup slack than sign-off at its inputs.
- The clock trunk runs on Metal2 and Metal3, where the plan puts it on Metal5 and TopMetal1.
- Capture in scan mode is timed by neither mode, and power leaves out glitches.

Changes since release 1.0
-------------------------

These changes are on ``main`` for release 1.1, which is not released yet. Runs S21 and S22 rebuilt
both levels with them from an empty build folder (``runs/s21_s22_query_stages.rst``), outside a
release run, and the views under ``views/`` are theirs.

============================================ ================================ ================================
item                                         release 1.0 (S19, S20)           S21, S22
============================================ ================================ ================================
antenna stage                                diodes at three pins listed      diodes at every pin within 10 %
                                             from the strict deck's findings  of the limit, by the router's
                                                                              ratio plus a macro pin's own:
                                                                              18 in the partition, 27 at the
                                                                              top
strict antenna deck                          no marker at either level        no marker in the partition;
                                                                              top: no marker
top's hold patch                             three ingress registers listed,  every endpoint under 0.03 ns in
                                             patched                          shift mode, from its own
                                                                              session: none
ECO's shift round, worst hold after it       +0.03 ns (ECO), -0.062 ns        +0.03 ns (ECO); sign-off's
                                             (sign-off, before the patch)     slack check passed (its figure
                                                                              was not read before the run
                                                                              was stopped)
SDC views                                    the flow's SDC, which sources    plain SDC from OpenSTA's
                                             sign-off's helper                ``write_sdc``, read alone by
                                                                              ``make view-sdc-check``
port slack against the Liberty model         probe, script not committed      ``make port-slack``
clk_core latency, skew (slow, derated)       3.904 ns, 0.515 ns               3.900 ns, 0.471 ns
gate arrivals, spread                        1.606 to 1.693 ns, 0.035 ns      1.593 to 1.705 ns, 0.052 ns
flat timing, setup and hold                  +0.131 ns, +0.032 ns             +0.240 ns, +0.026 ns
clock trunk                                  Metal2 and Metal3                Metal2 and Metal3 (run T2 on
                                                                              Metal5 and TopMetal1 did not
                                                                              route globally)
============================================ ================================ ================================

``signoff run --release`` passed every check on S21 (31 checks, SIGNOFF PASS: setup +0.474 ns,
hold +0.063 ns, 43.5 mW, IR 0.0235 and 0.0238 %, mutants 30 of 30 and 18 of 20). On S22 it passed
22 checks, slack, clocks, crossings, antenna, electrical, routing and bench among them, and failed
``rebuilt`` because it started before S22's views were committed; its DRC, LVS, power, IR, gate-level
and mutant checks had not ended when the run was stopped, so S22 has no verdict.

Open for release 1.1: the trunk on Metal5 and TopMetal1, the top's DRC with the kit's extra rules
on a 1.1 layout, a sign-off verdict on the top, and the release run.
