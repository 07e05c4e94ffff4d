Run T3: the clk_core trunk held alone to Metal5 and TopMetal1
=============================================================

The second attempt at the plan's trunk layers (the first is T2 in ``s21_s22_query_stages.rst``).
T2 set ``CLOCK_ROUTING_LAYERS = Metal5-TopMetal1`` and found that the global router applies the clock
layer range to every clock net that drives more than registers, 1030 nets at the top, so the stock
trees below the taps went up with the trunk and global routing did not converge. T3 holds only the
trunk there and judges the result at global routing, as the plan for release 1.1 asked.

Method
------

The probe ``excerpts/t3_global_route_probe.tcl`` loads S22's tree database (``build/brx/cts.odb``,
the flow of ``2e5a5cb``) as the route stage does, places the partition-edge diodes of
``flow/scripts/route_brx.tcl``, and runs ``global_route`` as ``flow/scripts/route.tcl`` does. With
``STOPS=1`` it first disables timing through the cells at which the trunk ends (the ungated tap, the
four partition root drivers and the dispatch gate) and through the clk_chn and clk_cfg muxes. The
router takes its clock nets from the timing graph, so it then finds 17 clock nets in place of 1030:
the clk_core port net, the six trunk nets, the two H nets, the four gated nets to the partition
root drivers, the dispatch and ungated tap nets, and the clk_chn and clk_cfg port nets. The
disabled arcs are restored after routing. All variants ran on 4 threads on the same database.

Results
-------

=============================================== ============ =========== ================================
variant                                         clock nets   extra       result
                                                held         iterations
=============================================== ============ =========== ================================
control: release 1.0's setting, every NDR kept  none         6           0 overflow; TopMetal1 carries
                                                                         nothing
trunk held, every NDR kept (double width and    17           105         not converged; the router then
spacing on the trunk, the tree builder's root                            dropped the NDR of 9 nets, four
NDRs)                                                                    of them trunk nets; stopped
the same, 3 iterations a cycle                  17           36          0 overflow only after the NDR of
                                                                         37 nets was dropped, the trunk's
                                                                         8 among them
trunk held, the trunk's NDR removed, the tree   17           77          not converged; the NDR of four
builder's root NDRs kept                                                 ingress word-gate roots dropped;
                                                                         stopped
trunk held, the trunk's NDR at TopMetal1's      17           10          the router stopped with
minimum width and spacing                                                GRT-0229 (vertical edge usage
                                                                         65439 over a limit of 3100)
trunk held, every NDR removed (63 nets)         17           2           0 overflow; TopMetal1 demand
                                                                         3375 of 117513
=============================================== ============ =========== ================================

With every NDR removed the trunk does run on the upper layers: each trunk, H, gated and tap net
has guides on Metal5 and TopMetal1 and on the lower layers only for the via stacks to its pins.

Arrivals at global routing
--------------------------

``estimate_parasitics -global_routing`` after each route, in mode ``func`` with the sign-off
constraints, latest late and earliest early arrival at the slow corner's worst (ns):

============================================ ===================== =====================
pin                                          control (1.0 trunk)   trunk held, no NDR
============================================ ===================== =====================
clock mux output                             0.410 / 0.142         0.444 / 0.152
partition gates ``u_gate_channel0`` to ``3`` 1.897 to 1.901        2.119 to 2.178
dispatch gate                                1.804                 1.932
ungated tap input                            1.596                 1.739
partition clock pins ``u_channel0`` to ``3`` 2.333 to 2.340        2.568 to 2.636
spread over the partition gates, late        0.004                 0.059
worst setup slack (estimated wires)          -0.35                 -0.49
worst hold slack (estimated wires)           +0.01                 +0.01
============================================ ===================== =====================

The trunk on the upper layers arrives 0.22 to 0.28 ns later at the partition gates, within 0.022 ns
of the 2.2 ns gate arrival limit, and its spread grows from 0.004 to 0.059 ns. The cause is in the
wire values: in the kit's technology LEF, Metal2 to Metal5 have the same sheet resistance (0.103
ohm per square), so Metal5 gives no lower resistance per micron than Metal3, and the values fitted
to the top's extraction (run C1, ``flow/scripts/corner_rc.tcl``) give Metal5 more capacitance per
micron than Metal3 (0.201 against 0.165 fF/um) at the same 0.44 ohm/um. Only TopMetal1 is lower in
resistance (0.021 ohm per square), and the platform's wire table has no value for it, so the
estimate takes the technology LEF's. Each pin of a trunk net also gains a stack of cuts to reach the
upper layers: four to Metal5 (80 ohm by the kit's cut values) and five to TopMetal1 (84 ohm). The trunk's 600 um segments are driven by
``sg13g2_buf_16`` repeaters, so their delay follows the wire's capacitance more than its
resistance.

Decision
--------

Release 1.1 keeps release 1.0's trunk on Metal2 and Metal3. The trunk held alone to Metal5 and
TopMetal1 routes globally only without the plan's double width and spacing (and without the tree
builder's root NDRs), and on the fitted wire values it comes later to every gate, with a spread of
0.059 ns in place of 0.004 ns, and within 0.022 ns of the gate arrival limit. Carrying it further would need the
wire values fitted again for the new layers, the tree and the region trims built again on them, and
a full top rebuild; that was not done for this release. The attempt and its figures are in
``excerpts/t3_global_route.txt``.
