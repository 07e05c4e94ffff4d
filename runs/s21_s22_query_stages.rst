S21, T2 and S22: antenna and hold stages by query, and the trunk on Metal5 and TopMetal1
========================================================================================

Runs S21 (``eq_channel``) and S22 (``brx``) rebuilt both levels from synthesis in an empty build
folder on 4 threads, with the flow of commit ``2e5a5cb``: the antenna stage and the top's hold
patch find their objects in the database they work on, the ECO reads its constraints after the
parasitics, and the three stages that edit a routed database share their set-up in
``flow/scripts/route_edit.tcl``. T2 is the top's routing stage with the clock nets held to Metal5
and TopMetal1, run on S22's tree database and stopped at global routing.

Antenna diodes from the router's ratios
---------------------------------------

Up to release 1.0 the antenna stage put a diode at each pin of a list copied from the strict deck's
findings of runs S15 and S16. The cause of those findings is known. The router's check passed the
two burst-buffer address nets at 192.5 and 181.3 against 200 and the top's reset net at 197.5. The
two-port SRAM's LEF gives each address pin an ``ANTENNAMAXAREACAR`` of its own (82.4 on ``A_ADDR[7]``
and ``B_ADDR[7]``, 72 to 75 on the others), the cumulative ratio of the metal inside the macro, and
the router leaves it out. The router also credits a driver's diffusion on every layer, where the
kit's rule credits it only from the layer that joins it.

The routing stage's own repair could not be given a margin that covers this. With
``repair_antennas -ratio_margin`` at 35 and at 95 percent on S21's ECO database it found no
violation, so the margin does not reach the kit's cumulative rule, and on a database read afresh
the repair crashed in ``GlobalRouter::mergeSegments`` when nets were held as special wiring.

The antenna stage now writes the router's verbose ratios (``check_antennas -verbose``) and
``flow/scripts/antenna_query.py`` adds each macro pin's own ``ANTENNAMAXAREACAR`` at every metal
layer and keeps every pin that comes within ``ANTENNA_MARGIN`` (10 percent) of the limit. On S21's
ECO database:

============================================== ========= ======== ============ ================
pin                                            router    macro    sum          strict deck (S15)
============================================== ========= ======== ============ ================
``u_burst_ram1/u_macro/B_ADDR[7]`` (Metal3)    192.5     82.4     275.0        275.3
``u_burst_ram0/u_macro/A_ADDR[7]`` (Metal4)    181.3     82.4     263.7        264.0
``u_burst_ram1/u_macro/B_ADDR[6]`` (Metal3)    116.6     72.5     189.2        below 200
``u_burst_ram0/u_macro/B_ADDR[4]`` (Metal4)    109.7     74.3     183.9        below 200
============================================== ========= ======== ============ ================

The sum matches the strict deck within 0.3 on both nets that it failed. Without a margin the query
takes exactly those two pins; with 10 percent it takes 18 (the two above, two more SRAM address
pins and 14 cell inputs between 180.5 and 199.0), and the stage put 18 ``sg13g2_antennanp`` on
them. The partition's timing after the stage: setup +0.47 ns, hold +0.06 ns on the flow's own
extraction; the strict deck found no marker on S21's layout (31 rules run).

The ECO's constraints and the hold patch
----------------------------------------

Up to S20 the ECO read its constraints before the extracted parasitics, so the register that
``at_mean_arrival`` chose as the port budgets' reference was chosen on unannotated wires. The shift
round then read three ingress sample registers' hold at -0.01, 0.00 and +0.03 ns where sign-off
measured -0.062, -0.046 and -0.017 ns. The ECO now reads the parasitics first, as sign-off does
(``read_timing`` in ``route_edit.tcl``). The hold patch stays as the last stage before ``final``,
but it takes its endpoints from its own session: every endpoint under 0.03 ns of hold in shift
mode on the antenna stage's extracted wires, at most 20.

The clk_core trunk on Metal5 and TopMetal1 (T2)
-----------------------------------------------

``CLOCK_ROUTING_LAYERS = Metal5-TopMetal1`` at the top holds every clock net that drives no register
to those layers. The global router counts its clock nets from the timing graph, so marking the
tree's other nets as signals, or stopping clk_core's propagation below the trunk with
``set_clock_sense -stop_propagation``, did not change its count of 1,030 clock nets, and the tree's
upper nets were held with the trunk.

Global routing did not converge. The routing stage ran its 50 extra iterations and began another
50 before it was stopped, and two sessions of their own on S22's tree database ran 105 and 222
extra iterations (30 and 37 minutes) without removing the overflow. On the way the router dropped
the non-default rule of 45 nets to make room, among them ``clk_core_trunk_0`` and ``2`` to ``5``,
``clk_core_h_west``, ``clk_core_h_east``, the clock mux's output net and the root nets of all 16
ingress word gates. With the release 1.0 setting the same database routed globally after 6 extra
iterations with no overflow, and TopMetal1 carried no wire at all (0 of 117,513 tracks), so the
overflow is not a shortage of TopMetal1 as a whole. It comes from the nets held there: each needs a
via stack from Metal1 at every pin, and at double width and spacing (3.28 um each) a TopMetal1 wire
takes three of the layer's 2.28 um tracks, of which a 23 um gap between the 2.2 um supply stripes
holds about ten. The nets whose rule was dropped gather at the clock pins on the south-west edge and
at the ingress word gates, which points there, but that is a reading of the warnings and not a
measurement: no session ended its global routing, so no congestion report was written.

Run S22 keeps release 1.0's trunk. The next attempt holds only the trunk's own nets (the nets of
``trunk_brx.tcl``, not the tree's), routed before the other nets or as special wiring, and gives
TopMetal1 a non-default rule at its minimum width and spacing (1.64 um, eight times Metal5's 0.20
um).

Results
-------

The partition's sign-off with ``--release`` on S21, after its views were committed, said SIGNOFF
PASS (31 checks): setup +0.474 ns, hold +0.063 ns at the fast corner in both modes, 43.5 mW, static
IR drop 0.0235 % and 0.0238 %, mutants 30 of 30 and 18 of 20, coverage 99.57 and 99.22 %. S19 had
+0.459 ns and +0.062 ns.

At the top the antenna query took 27 pins (``excerpts/s22_antenna_query.txt``), the ECO's shift
round left its worst hold at +0.03 ns on its own extraction (-0.35 ns before the round), and the
hold patch found no endpoint under its margin and added nothing. The strict deck found no marker
on either layout. The project's own checks on S22:

================================================ ===================== =====================
figure                                           S20 (release 1.0)     S22
================================================ ===================== =====================
clk_core latency, skew (slow, derated)           3.904, 0.515 ns       3.900, 0.471 ns
clk_core skew without the derates                0.288 ns              0.243 ns
partition gate arrivals, spread                  1.689 to 1.693 ns,    1.683 to 1.705 ns,
                                                 0.035 ns              0.052 ns
dispatch gate arrival, least enable slack        1.606 ns, +2.855 ns   1.593 ns, +3.340 ns
clk_chn latency, skew                            1.774, 0.201 ns       1.763, 0.219 ns
clk_cfg latency, skew                            1.304, 0.115 ns       1.383, 0.110 ns
flat timing, setup (slow) and hold (fast)        +0.131, +0.032 ns     +0.240, +0.026 ns
view SDC read alone in OpenSTA                   not checked           pass, both levels and
                                                                       modes
================================================ ===================== =====================

Sign-off on S22 (``signoff run --release``) started before S22's views were committed and so
failed ``rebuilt``. It passed 22 checks, among them slack, corners, clocks, crossings, antenna,
electrical, routing, bench and coverage, and was stopped before its DRC, LVS, power, IR, gate-level
and mutant checks ended, so S22 has no verdict. The trunk's wires on S22 are in
``excerpts/s22_trunk_wires.txt``: Metal2 and Metal3, 0.10 to 0.14 fF/um extracted.
