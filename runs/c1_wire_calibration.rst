C1: wire estimates against extraction at the top
================================================

The flow estimates wires with the platform's per-layer values, with capacitance scaled by 1.12 at
the slow corner and 0.88 at the fast one and the kit's cut resistances. On the top, those estimates
passed paths that sign-off's extracted wires then failed (run S7: setup -1.664 ns at 91
output-merge endpoints), the ECO sized new buffers whose nets came out up to 25 percent over their
capacitance limit, and the tree's balance at placement left the top's ungated leaves about 0.15 ns
early once routed. C1 fits per-layer values to the extracted wires of run S10 and compares the
flow's estimates with extraction on the same database. It is not a build run, so it has no row in
the table of runs.

Method
------

``flow/scripts/fit_rc.py`` reads the routed database and its nominal SPEF. For every signal and
clock net it sums the centreline length of the routed wire on each layer, and the resistance of
its vias from the cut resistances of ``corner_rc.tcl`` (a via of n cuts counts 1/n). From the SPEF
it takes each net's total capacitance, coupling included, and the sum of its resistors. The SPEF
carries no pin capacitance (``PIN_CAP NONE``), so nothing is taken off. Nets shorter than 20 um
are left out, because their capacitance is mostly pin access.

Capacitance is fitted as a sum of per-layer values times the routed length, and resistance less
the vias' as the same kind of sum, by plain least squares over the nets. Plain least squares
weighs long nets by their wire. Weighting each net by its inverse capacitance was tried first and
left nets over 300 um 9 percent low at the median. A fit with a free term for each cut returned
19.8 to 20.1 ohm on Via1 to Via4, the value that extraction is given, so the vias are taken as
known. A layer with less than 10 mm of routed length in a class is not fitted. Signal and clock
nets are fitted apart.

The fit was run on ``build/brx/eco.odb`` (S10 after its ECO) and on ``build/brx/final.odb`` against
``build/brx/final.spef``, with the same result. The final stage renames 41 nets that share a
tree buffer's name (``clk_core_trunk_0`` becomes ``clk_core_trunk_0_net``), and the script matches
either name. ``make fit-rc-brx`` reads the final database and writes the level's line in the table
of ``corner_rc.tcl``. On S9's routed database before the ECO, against the extraction that the ECO
read (``eco_before_1.spef``), every fitted capacitance came within 5 percent of these and every
resistance within 0.1 percent.

Fitted values
-------------

Resistance in ohm/um and capacitance in fF/um, at nominal capacitance. The platform's values have
none for TopMetal1.

========= =========== =========== =========== ============ =========== ========== ============
layer     signal      platform    fitted      platform     fitted      fitted     partition,
          length (mm) resistance  resistance  capacitance  signal cap. clock cap. signal cap.
========= =========== =========== =========== ============ =========== ========== ============
Metal2    537         2.535       0.455       0.1691       0.1327      0.1453     0.1421
Metal3    1,200       1.543       0.442       0.1828       0.1649      0.1349     0.1484
Metal4    460         0.631       0.438       0.1665       0.1183      0.1321     0.1503
Metal5    1,502       0.684       0.441       0.0857       0.2007      0.1796     0.1644
TopMetal1 0.70        none        not fitted  none         not fitted  not fitted not fitted
========= =========== =========== =========== ============ =========== ========== ============

The extraction rules give one resistance, 0.44 ohm/um, for Metal2 to Metal5 at minimum width, and
the fit returns it on every layer. The platform's values are 1.4 to 5.8 times that. Its
capacitance is 10 to 40 percent high on Metal2 to Metal4 and less than half the extracted value on
Metal5, which carries most of the top's long wires.

The single values that the placement estimate uses are the length-weighted fitted values. Their
resistance includes the vias' (total extracted resistance over total routed length), because an
estimate along a Steiner tree has no vias.

======= ====================== ====================== =============================
class   platform               fitted                 fitted, wire alone
======= ====================== ====================== =============================
signal  2.073 ohm/um, 0.1731   1.638 ohm/um, 0.1690   0.443 ohm/um
clock   2.486 ohm/um, 0.1448   1.980 ohm/um, 0.1412   0.442 ohm/um
======= ====================== ====================== =============================

Fit quality, as the estimate over the extracted value per net, median and 10th to 90th percentile
(20,758 signal nets and 976 clock nets):

=============================== ======================= =======================
figure                          fitted                  platform
=============================== ======================= =======================
signal capacitance              0.987 (0.807 to 1.263)  1.146 (0.769 to 1.466)
signal capacitance, over 300 um 1.004 (0.801 to 1.334)  not computed
signal resistance               0.998 (0.997 to 1.002)  1.401 (1.213 to 1.861)
clock capacitance               0.920 (0.765 to 1.184)  1.151 (0.943 to 1.464)
clock capacitance, over 300 um  1.007 (0.806 to 1.272)  not computed
clock resistance                0.998 (0.997 to 1.002)  1.454 (1.312 to 1.869)
=============================== ======================= =======================

The spread of the capacitance (about 20 percent either way) comes from the neighbourhood of each
wire, which a per-layer value can not see. Resistance has almost none, since extraction itself
uses one value per layer.

Setup at the worst endpoints
----------------------------

``flow/scripts/wire_compare.tcl`` (``make wire-compare-brx``) times ``final.odb`` at the slow
corner in mode ``func``, one corner in each session as sign-off does. The first session reads
``final_slow.spef`` and lists the 20 worst setup endpoints. The second runs ``global_route`` on the
same database, then estimates with the platform's and with the fitted values, each with
``estimate_parasitics -global_routing`` and ``-placement``. Slack in ns:

== ==================================================== ========= ========= ========= ========= =========
#  endpoint                                             platform, platform, fitted,   fitted,   extracted
                                                        placement global    placement global
                                                                  route               route
== ==================================================== ========= ========= ========= ========= =========
1  ``u_output_merge/out_tag[11]$_DFFE_PP_/D``           +0.166    +0.461    +0.352    +0.085    +0.151
2  ``u_output_merge/skid_tag[11]$_DFFE_PP_/D``          +0.291    +0.559    +0.461    +0.173    +0.238
3  ``u_output_merge/out_tag[15]$_DFFE_PP_/D``           +0.312    +0.814    +0.490    +0.629    +0.361
4  ``u_output_merge/out_tag[10]$_DFFE_PP_/D``           +0.184    +0.701    +0.363    +0.527    +0.420
5  ``u_output_merge/skid_tag[4]$_DFFE_PP_/D``           +0.065    +0.699    +0.237    +0.383    +0.458
6  ``u_dispatcher/u_interpolator/farrow[69]$_DFF_P_/D`` +0.571    +0.086    +0.643    +0.292    +0.459
7  ``u_output_merge/skid_soft[59]$_DFFE_PP_/D``         +0.090    +0.703    +0.262    +0.398    +0.469
8  ``u_output_merge/skid_soft[8]$_DFFE_PP_/D``          +0.142    +0.679    +0.302    +0.417    +0.473
9  ``u_output_merge/skid_tag[3]$_DFFE_PP_/D``           +0.110    +0.696    +0.275    +0.414    +0.479
10 ``u_output_merge/skid_soft[40]$_DFFE_PP_/D``         +0.144    +0.733    +0.309    +0.447    +0.479
11 ``u_output_merge/skid_soft[55]$_DFFE_PP_/D``         +0.098    +0.712    +0.269    +0.406    +0.480
12 ``u_output_merge/skid_soft[58]$_DFFE_PP_/D``         +0.117    +0.692    +0.285    +0.430    +0.484
13 ``u_output_merge/skid_soft[56]$_DFFE_PP_/D``         +0.125    +0.701    +0.292    +0.437    +0.485
14 ``u_output_merge/skid_tag[14]$_DFFE_PP_/D``          +0.131    +0.712    +0.296    +0.435    +0.487
15 ``u_output_merge/skid_soft[46]$_DFFE_PP_/D``         +0.143    +0.711    +0.307    +0.436    +0.489
16 ``u_output_merge/skid_tag[13]$_DFFE_PP_/D``          +0.126    +0.716    +0.293    +0.442    +0.491
17 ``u_output_merge/skid_soft[57]$_DFFE_PP_/D``         +0.165    +0.694    +0.325    +0.440    +0.491
18 ``u_output_merge/skid_soft[39]$_DFFE_PP_/D``         +0.187    +0.718    +0.343    +0.446    +0.493
19 ``u_output_merge/skid_soft[9]$_DFFE_PP_/D``          +0.136    +0.737    +0.300    +0.457    +0.496
20 ``u_output_merge/skid_tag[8]$_DFFE_PP_/D``           +0.131    +0.735    +0.298    +0.457    +0.499
== ==================================================== ========= ========= ========= ========= =========

Estimate less extracted slack over the 20 endpoints:

===================== ======== ================
estimate              mean     range
===================== ======== ================
platform, placement   -0.272   -0.393 to +0.112
platform, global      +0.219   -0.373 to +0.453
fitted, placement     -0.109   -0.221 to +0.223
fitted, global        -0.037   -0.167 to +0.268
===================== ======== ================

At global route, which the flow's repair uses, the platform's values were optimistic by 0.22 ns on
average at these endpoints, and by up to 0.45 ns. The fitted values bring the mean to 0.04 ns on
the safe side. The worst slack over the whole design reads -0.022 ns with the platform's values
and +0.085 ns with the fitted ones, against +0.151 ns extracted.

The same comparison on S9's routed database before the ECO (``make wire-compare-brx
COMPARE_ODB=build/brx/route.odb COMPARE_SPEF=build/brx/eco_before_1_slow.spef
COMPARE_DIR=build/brx/wire_compare_route``) shows what the ECO had to repair. Extracted setup was
-0.803 ns (TNS -2.694 ns), at ``u_output_merge/skid_tag[1]``, where the fitted global-route
estimate read +0.098 ns and the platform's +0.929 ns. On that path the extracted capacitance of the
three long nets is 20 to 33 percent above the fitted estimate (0.290 against 0.240 pF on
``u_channel1/soft_tag[1]``, 0.149 against 0.112 pF and 0.078 against 0.065 pF after it), which is
the upper tail of the fit's spread. The calibration centres the estimates, so such nets still need
the ECO stage on extracted wires. This database has 32 partly annotated drivers (the six trunk nets
that S9's routing left open), so its clock arrivals are short and its slacks are given only as a
second case.

Clock latency
-------------

Mean arrival of clk_core at the 379 leaves below ``clk_core_tap_ungated``, with its range, and at
the partition clock pins, on ``final.odb`` at the slow corner (mean of early and late arrival), in
ns:

===================== ==================== ========= ========= ========= ========= ==============
estimate              ungated leaves       u_channel u_channel u_channel u_channel leaves less
                                           0         1         2         3         mean pin
===================== ==================== ========= ========= ========= ========= ==============
platform, placement   3.940 (3.739-4.308)  2.415     2.410     2.449     2.448     1.510
platform, global      3.973 (3.839-4.303)  2.545     2.544     2.605     2.605     1.398
fitted, placement     3.756 (3.591-4.074)  2.298     2.293     2.327     2.326     1.445
fitted, global        3.632 (3.550-3.805)  2.185     2.184     2.264     2.266     1.407
extracted             3.306 (3.224-3.500)  1.900     1.895     2.032     2.033     1.341
===================== ==================== ========= ========= ========= ========= ==============

The balance sets the ungated leaves to the partition pins' mean plus the partition's own latency,
on the placement estimate. The last column is what it sees. With the platform's values it read
1.510 ns where extraction gives 1.341 ns, so the leaves came out 0.17 ns early, close to the
0.15 ns seen after routing. With
the fitted values the error is 0.10 ns at placement and 0.07 ns at global route.

Every estimate puts the whole tree late, by 0.23 to 0.65 ns at the partition pins. Most of that is
on the trunk. Tracing ``u_channel0/clk_core`` back to the pin, the gate ``u_gate_channel0`` is
reached at 1.499 ns extracted, and at 1.767 ns and 2.104 ns with the fitted and the platform's
global-route estimates. The trunk nets of the final database run on Metal2 and Metal3
(``clk_core_trunk_1`` to ``3`` and ``clk_core_h_west`` on Metal3 alone), where the plan puts the
trunk on Metal5 and TopMetal1. They carry the trunk's non-default rule and are extracted at 0.099
to 0.126 fF/um, where the fitted Metal3 value is 0.165. A per-layer value can not tell a net of
that rule from others, so the estimates keep this offset. Most of it is shared by every leaf, so it
matters less to the balance than to absolute latencies and gate arrivals, which read about 0.3 ns
high on the fitted estimates.

Where the values apply
----------------------

``corner_rc.tcl`` keeps a table of fitted values by level, and ``corner_rc`` puts a level's values
over the platform's before the corner factors are applied. ``set_layer_rc`` has one value a layer
for both classes of net, so the layers take the signal nets' values, which cover 94 percent of the
top's routed length. The clock nets' values serve ``set_wire_rc -clock``. Layers and classes that the table does
not name (Metal1, TopMetal1, the via resistances) keep their former values. ``corner_rc platform``
gives the platform's values alone, which ``wire_compare.tcl`` uses for its first estimate.

The table holds the top alone. The partition's fit differs from the top's by up to 27 percent on
a layer (Metal4 0.150 against 0.118 fF/um, Metal5 0.164 against 0.201), because its wiring mix is
denser and shorter, so one set can not serve both levels. The partition signs off with the
platform's values and with repair margins chosen on them (50 percent at global route, from run
S4), and no miss of its estimates is on record. Its values are given in the table above, and
``make fit-rc-eq_channel`` would write its line, which then applies to the partition.

``fit_rc.py`` stops on a SPEF line that it can not read and on a SPEF that leaves more than 0.1
percent of the routed nets without parasitics. Both were seen: a copy of ``final.spef`` with one
resistor line damaged failed with "line 354140 not understood", and the partition's SPEF against
the top's database failed with "55445 routed nets have no parasitics".

Not checked
-----------

- No flow stage was run with the fitted values. Their effect on the top's tree, on repair at
  global route and on the ECO's buffer sizing is expected from the comparison above and is not
  measured.
- Hold, the fast corner and mode ``shift`` were not compared.
- TopMetal1 carries 0.70 mm of signal wire and 14 um of clock wire at the top, too little to fit,
  and keeps the value that the estimate already had. Metal1 carries none.
- The fitted resistance follows the extraction rules. Whether their 0.44 ohm/um is right for the
  kit was not judged (the technology LEF's sheet resistance of 0.103 ohm/sq gives 0.515 ohm/um at
  minimum width). Sign-off extracts with the same rules.
- The estimates were taken on the final database with a global route of its own. The flow's own
  global route ran on the database before the ECO, and its balance ran at placement, before the
  tree was routed.
- ``clk_core_trunk_4`` is still open at the input of ``clk_core_trunk_5`` in the final database
  (one partly annotated driver), so the extracted arrivals below ``clk_core_trunk_5`` miss that
  net's wire delay.
- Wide and double-spaced nets are not told apart in the fit or in the estimates.
- The partition's outputs drive the long nets to the output merge directly, with 1.2 to 1.5 ns of
  slew on ``u_channel1/soft_tag[1]``. This was seen in the path report and not followed further.
