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

GDS, netlists, parasitics and the manifests are not committed. They are delivered from
``build/views/LEVEL/`` of the release run and identified by the SHA-256 in its manifest.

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

The table is filled from the final runs, S12 for the partition and S13 for the top, each a
``signoff run --record`` on its own level and not yet one ``make signoff RELEASE=1`` run. The
partition's database was signed off again on the top's commit as run S14.

======================================== ======================== ========================
item                                     eq_channel               brx
======================================== ======================== ========================
run                                      S12                      S13
commit                                   ``560628c``              ``7af2ae7``
``signoff run`` verdict                  SIGNOFF PASS             SIGNOFF PASS
own checks                               floorplan, scan and      clock report, flat
                                         utilization pass         timing, scan shift,
                                                                  reset and Liberty
                                                                  budgets and idle
                                                                  power pass
setup slack, slow, ``func``              +0.459 ns                +0.030 ns
hold slack, fast, ``func``               +0.062 ns                +0.045 ns
hold slack, ``shift``                    +0.062 ns (fast)         +0.016 ns (fast)
clk_core skew (``make clock-report``)    not applicable           0.510 ns
power, typ, sustained workload           43.50 mW                 218.7 mW
static IR drop, VDD and VSS              0.0235 %, 0.0239 %       0.0365 %, 0.0359 %
DRC, LVS                                 0 violations, pass       0 violations, pass
``make liberty-budgets``                 not applicable           pass
======================================== ======================== ========================

The GDS of each level is identified by the SHA-256 in its manifest, written from the final
database at commit ``7af2ae7``. The partition's is the GDS that S12 signed off.

================ ==================================================================
level            SHA-256 of the GDS
================ ==================================================================
``eq_channel``   ``38b343dbcb9b7537ea28f86efd04e70d8c36db3954315470edfd0a3b864a9867``
``brx``          ``5976cff6c0f362faf2fc385761ab63c2ade8b6c93af63c21440ee9ee23b737ba``
================ ==================================================================

Known limits
------------

The limits that stand at the release are those of ``signoff/pending`` at the release commit,
restated for the chip in the GIENAH-BRX integration notes. The timing models describe the
functional mode only and leave out the derates inside each level, so the top's model reads up to
0.33 ns more setup slack than sign-off at its inputs (views written from run S13's database).
Capture in scan mode is timed by neither mode, and power leaves out glitches. Until both levels
give SIGNOFF PASS in one ``make signoff`` run, the release is not signed off and the README says
so.
