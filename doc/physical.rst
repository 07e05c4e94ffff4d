GIENAH-BRX physical design
==========================

The top ``brx`` holds four copies of the hardened partition ``eq_channel`` in a row along its
north edge and its own logic with the four user-state SRAMs in the strip below them. Both levels
are synthesized by OpenROAD-flow-scripts and then built by the project's own Tcl stages, which
size every outline from the synthesized area, so the figures below follow the netlist. The
figures quoted are those of the current RTL.

Partition outline
-----------------

The partition core is sized for 52 percent utilization (cells and macros over the core) at the
end of the flow. The standard-cell area is taken after the synthesis buffers are removed and every
flop has been swapped for its scan twin, with one tie cell for each tied pin, and 15 percent is
added for the clock tree, hold buffers and timing repair that follow placement::

    core area = (1.15 x cell area + macro area) / 0.52

The die is a 1:1.5 portrait, and the core adds only its margins of 10.08 um east and west (21
sites) and 11.34 um north and south (3 rows), so that rows and the Metal1 to Metal5 tracks share one
grid.

================================== ==================================
quantity                           value
================================== ==================================
cell area after scan swap          601,365 um2
macro area (three 256x32 SRAMs)    288,800 um2
core                               1118.40 x 1685.88 um
die                                1138.56 x 1708.56 um
================================== ==================================

The SRAMs are stacked at the north edge, flush with the west edge of the core. The north burst
buffer (``u_burst_ram0``) is unmirrored and the middle one (``u_burst_ram1``) is mirrored, so their
pins face each other across a 100 um pin channel. An exclusive region over the channel holds the
cells of their two wrappers (read registers, enable gates, tie cells and the buffers that repair
adds on their nets) and nothing else. The 160 nets that join the two buffers to the rest of the
partition all leave the channel through its east end, whose 100 um give about 320 horizontal
tracks on Metal3 and Metal5 after the global router's adjustments. When the placer was free to
fill the channel, about 900 nets left it and the global route overflowed above the SRAMs.
The survivor RAM (``u_survivor_ram``) stands 4 um below the middle buffer, back to back with it,
and its pins face south into the logic. The stack takes 515 um of the core height, and the column
east of it is about 407 um wide. Rows are cut 8 um around every macro.

All partition ports are on the south edge.

=========================================== ==================================================
ports                                       place
=========================================== ==================================================
``burst_*``, ``status_*``                   west half, from 20 um inside the core to 160 um
                                            west of the centre
``rst_core_n``, ``scan_en``, ``scan_in``    the 150 um west of the centre
``clk_core``                                the centre, on Metal4
``scan_out``                                the 150 um east of the centre
``soft_*``, ``meas_*``                      east half, from 160 um east of the centre
=========================================== ==================================================

Top outline
-----------

The core width is that of the partition row: four partitions, three plain channels of 60 um and a
gap of 60 um at each end. The die is 2:1, and the core height left below the partitions is the
south strip. With the partition in the table above, the die is 4.87 x 2.44 mm and the strip is
707 um tall.
The channels between partitions carry wires only, so a placement blockage fills each of them.

The four user-state SRAMs stand on the south edge of the core and are mirrored, so that their pins
face north into the logic. ``u_ram0`` and ``u_ram1`` stand west of a 400 um zone at the centre of
the south edge, which holds the register file, and ``u_ram2`` and ``u_ram3`` east of it, 20 um
apart within each pair. The ingress takes the strip's west end beside the ``in_`` pins and the
output merge its east end beside the ``out_`` pins. Rows are cut 10 um around every macro.

=============================================== ==============================================
ports                                           place
=============================================== ==============================================
``in_*``, ``clk_chn``                           west edge, within the south strip
``out_*``                                       east edge, within the south strip
``clk_core``                                    south edge, 20 um from the west end of the core
``scan_clk``                                    south edge, 20 um east of ``clk_core``
``scan_mode``, ``scan_en``, ``scan_in``,        south edge, in the west half of the register
``scan_out``, ``rst_*``                         file zone
``clk_cfg``                                     south edge, at the centre
``cfg_*``                                       south edge, in the east half of the register
                                                file zone
=============================================== ==============================================

Layers and power grid
---------------------

================= ================== ============================== ==============
level             signal layers      grid                           supply pins
================= ================== ============================== ==============
``eq_channel``    Metal1 to Metal5   Metal1, Metal5, TopMetal1      TopMetal1
``brx``           Metal1 to          Metal1, Metal5, TopMetal1,     TopMetal2
                  TopMetal1          TopMetal2
================= ================== ============================== ==============

In the partition the Metal1 rails are joined to TopMetal1 straps of 2.2 um, a VDD and a VSS strap
in every 25.2 um, which are the supply pins. The SRAM supply pins run upright on Metal4, so Metal5
straps of 2.0 um at a pitch of 20 um cross each macro and join the TopMetal1 straps. Metal5 carries
no supply outside the SRAMs and is left to signals. The top has the same rails and TopMetal1
straps, with TopMetal2 straps of 5.0 um at a pitch of 50.4 um across the whole die. The TopMetal2
straps join the partitions' TopMetal1 pins through their own vias, and the user-state SRAMs get
the same Metal5 straps as in the partition.

The static IR drop is at most 3 percent a rail. The top's grid feeds each partition at its
TopMetal1 pins, so the two drops add, and the budget is shared as 1.5 percent (18 mV at 1.2 V)
inside the partition and 1.5 percent from the top's pins to the partition pins and the top's own
cells. The strap pitch follows from the partition's share. With every input toggling at 10 percent
of the clock, the placed partition draws about 185 mW at the slow corner, and OpenROAD's static
analysis then gives a worst VDD drop of 2.0 percent with straps every 50.4 um and 0.67 percent with
straps every 25.2 um. These are estimates from the placed database, with an assumed activity.

Clocks and constraints
----------------------

The constraints stand in ``flow/sdc`` as one file for each level and mode. ``func`` has the three
functional clocks, with ``scan_mode`` and ``scan_en`` held at 0, and ``shift`` has only ``scan_clk``,
with both held at 1. In ``shift`` the partition's ``clk_core`` port carries ``scan_clk``. The clock
muxes are resolved by the case analysis on ``scan_mode``, so no generated clock or clock group is
needed. The clock gates need no constraint either, because the library check of ``sg13g2_slgcp_1``
times each enable at the gate's own clock.

========== ========== ============ ============
clock      period     setup        hold
                      uncertainty  uncertainty
========== ========== ============ ============
clk_core   8.333 ns   0.25 ns      0.05 ns
clk_chn    10.416 ns  0.3125 ns    0.05 ns
clk_cfg    20 ns      0.6 ns       0.05 ns
scan_clk   40 ns      1.2 ns       0.05 ns
========== ========== ============ ============

Cell and net delays are derated by 5 percent, early and late. Every input is driven by
``sg13g2_buf_4``, and every output has a load of 20 fF at the top and 10 fF at the partition. Port
delays count from the mean clock arrival at the port registers.

The top's budgets are those of the requirements (``in_`` 4.2 ns of clk_chn, ``out_`` 4.2 ns of
clk_core, ``cfg_`` 9.0 ns of clk_cfg, in both directions). Each scan port is timed in ``func``
against the clock of its chain's domain with that domain's budget, and in ``shift`` every port has
20 ns of scan_clk.

The partition's ports have 4.2 ns of clk_core outside the partition, in both directions, and
``rst_core_n`` is timed the same way for recovery and removal. Outside, a path runs from a
register in the south strip (about 0.5 ns to its output), through the region's enable gate
(0.2 ns) and up to 2.4 mm of buffered wire to the far partition's pins (about 1.0 ns at the slow
corner), and it must absorb up to 0.6 ns of skew between the top's leaves and the partition's,
which leaves 1.9 ns of margin. Inside, the same budget leaves 8.333 - 0.25 - 4.2 = 3.88 ns from a
pin to a register or from a register to a pin, which suits ports that are registered next to their
pins.

==================================== ==========================================================
exception                            reason
==================================== ==========================================================
crossings between clk_chn or         bounded by ``set_max_delay 8.333 -ignore_clock_latency``,
clk_cfg and clk_core                 so that Gray pointer bits and handshake data settle within
                                     a cycle of the receiver, with ``set_false_path -hold``
                                     because hold is left to the synchronizers
``rst_core_n``, ``rst_chn_n``,       an arrival at 0 ns on the clock of their own synchronizer,
``rst_cfg_n`` in ``func``            bounded by ``set_max_delay 8.333`` with
                                     ``set_false_path -hold``, because they are asserted
                                     asynchronously and reach only synchronizers
loop filters in ``u_tracking``        ``set_multicycle_path`` 4 for setup and 3 for hold between
(``loop_*``, and ``loop_result``,    these registers, because they load on a one-in-four
which the netlist names              enable, which the bench asserts
``write_data``)
==================================== ==========================================================

Scan
----

Every flop is swapped for its scan twin (``sg13g2_sdfrbpq_1`` for the flops that synthesis maps to
``sg13g2_dfrbpq_1``) before the power grid is built, because ``scan_replace`` crashes on IHP once
the grid exists. After global placement the flops of each clock domain are ordered along a
serpentine through horizontal bands of 60 um and cut into chains of equal length. No chain crosses
a domain, and when a chain would end on the first stage of a synchronizer, that flop trades places
with the nearest earlier one that is not.

=========== ================= ========== ============================================
level       chains            domain     scan pins
=========== ================= ========== ============================================
eq_channel  0 to 3            clk_core   ``scan_in[3:0]``, ``scan_out[3:0]``
brx         0 to 15           clk_core   through ``u_channel0`` to ``u_channel3``
brx         16 to 20          clk_core   ``scan_in[20:16]``, ``scan_out[20:16]``
brx         21                clk_chn    ``scan_in[21]``, ``scan_out[21]``
brx         22 and 23         clk_cfg    ``scan_in[23:22]``, ``scan_out[23:22]``
=========== ================= ========== ============================================

Flow
----

Each stage reads the database of the stage before it and writes its own. Every database has a
stamp beside it that holds the hash of its stage's inputs and is rewritten only when that hash
changes, so a stage runs again when the content of an input changes and not when only its date
does.

=========================== ===================================== ==========================================
target                      database                              contents
=========================== ===================================== ==========================================
``synth-LEVEL``             ``build/LEVEL/synth.odb``             ORFS synthesis, hierarchical
``floorplan-LEVEL``         ``build/LEVEL/floorplan.odb``         scan swap, outline, tie cells, macros,
                                                                  keep-outs, pin channel, pins
``grid-LEVEL``              ``build/LEVEL/grid.odb``              power grid
``global_place-LEVEL``      ``build/LEVEL/global_place.odb``      timing-driven global placement, scan
                                                                  chains
``place-LEVEL``             ``build/LEVEL/place.odb``             port buffers, design and setup repair,
                                                                  detailed placement
``abstract-eq_channel``     ``build/eq_channel/eq_channel.lef``   abstract of the placed partition and its
                                                                  Liberty for each corner
``cts-LEVEL``               ``build/LEVEL/cts.odb``               clock trees (``tree.odb``), then in a
                                                                  second session the top's tap balance and
                                                                  setup and hold repair at both corners
``route-LEVEL``             ``build/LEVEL/route.odb``             global route, repair on its wires,
                                                                  antenna diodes (``global_route.odb``),
                                                                  detailed route
(ECO, ahead of ``final``)   ``build/LEVEL/eco.odb``               repair on the routed database's extracted
                                                                  wires, rounds as ``ECO_MODES`` names
(antenna stage)             ``build/LEVEL/antenna.odb``           a diode at each pin whose antenna ratio
                                                                  comes within a margin of the limit, and
                                                                  routing of those nets
(top's hold patch)          ``build/brx/patch.odb``               a delay cell ahead of each endpoint
                                                                  under 0.03 ns of shift-mode hold
``final-LEVEL``             ``build/LEVEL/final.odb``             fill, DEF, netlist, extracted parasitics
``gds-LEVEL``               ``build/LEVEL/final.gds``             layout merged from the DEF and the cells'
                                                                  and macros' layouts
``views-eq_channel``        ``build/eq_channel/final/``           abstract and Liberty of the routed
                                                                  partition, one session a corner, and its
                                                                  mean clock arrival
=========================== ===================================== ==========================================

Every stage from the floorplan on reads the ``func`` constraints, with ``scan_en`` released from its
case analysis and timed from the start of a clk_core cycle, so that repair buffers the enable tree
and sees the shift paths. Placement and repair use the slow corner alone. A constraint that names
nothing, an endpoint left unconstrained, a macro off the core or over another, and a supply pin off
its net each stop the flow.

The top reads the partition as a hard macro through these views. ``make congestion-LEVEL`` routes
the placed database globally and reports its overflow. ``make check-floorplan-LEVEL`` holds the
placed database to the plan, and ``make check-floorplan-bad-LEVEL`` turns one macro in a copy and
passes only when the check fails on it.

========================== ===================================================================
check item                 rule
========================== ===================================================================
utilization                partition: 52 percent and a 15 percent allowance in the settings, and
                           placed between 52 percent scaled by (cells + macros) / (1.15 cells +
                           macros) and 52 percent, within one point
outline                    die height over width 1.5 for the partition and 0.5 for the top,
                           within 1 percent
keep-outs                  no cell and no row within the halo of a macro
macro orientation          partition SRAMs R0, MX, R0 from north; partitions R0; user-state
                           SRAMs MX
macro stack, pin channel,  partition SRAMs flush north and west, channel of 100 +/- 2 um,
back to back               back-to-back gap of at most two halos
channel contents           every cell of the two burst-buffer wrappers inside the pin channel,
                           and no other cell in it
partition row, plain       partitions west to east in name order, flush north, 60 +/- 1 um
channels                   apart, no cell between them
user-state SRAMs           two on each side of the centre, flush south
pin sides                  as in the tables above, ``clk_core`` of the partition within 5 um of
                           the centre
layers                     settings as in the table above, no signal pin or wire above the top
                           signal layer, supply wires only on grid layers
scan                       every chain from its ``scan_in`` to its ``scan_out``, every scan flop
                           on exactly one chain and on ``scan_en``, one domain a chain, no chain
                           ending on a synchronizer's first stage, the partition chains through
                           the partitions
========================== ===================================================================

Clock trees
-----------

The partition's tree is the stock tree builder's, from the ``clk_core`` pin, with leaves clustered
by eight (the library's fanout limit), buffers every 100 um and ``sg13g2_buf_16`` at the root. The
builder would give the three SRAMs a tree of their own, clocked well over 1 ns ahead of the
registers, so their clock pins are taken off the net while the tree is built. Each is then driven by
a buffer of its own beside the pin, fed from the net above the nearest leaf buffer whose net is
under the fanout limit. The partition's mean leaf latency is written with its views, and the top
balances against it.

The top's clk_core trunk is built by ``flow/scripts/trunk_brx.tcl`` before the builder runs. From
the clock mux at the south-west pin, ``sg13g2_buf_16`` repeaters run north past the user-state SRAMs
and east along the partitions' south edge to the middle of the die, about 600 um apart. The middle
node drives the two H nodes, each midway between a pair of partition clock pins, and each H node the
two partition gates, which stand under the partitions' pins. A ``sg13g2_buf_8`` beside each pin
drives the partition's root, because ``sg13g2_slgcp_1`` alone gave 0.9 ns of slew there. The
dispatch gate and the ungated tree take their taps from the middle node, and the trunk nets have
double width and spacing. The stock builder then builds below the taps, and the trees of clk_chn,
clk_cfg and the ingress word gates, with buffers every 300 um. The trunk is not held to Metal5 and
TopMetal1, so the router chooses its layers, Metal2 and Metal3. Holding the clock nets to Metal5
and TopMetal1 held the tree's upper nets there too, and global routing did not converge (run T2,
``runs/s21_s22_query_stages.rst``). Held alone there, with timing disabled below the taps during
global routing so that the router counts only the trunk's 17 nets as clock nets, the trunk routed
globally only once every non-default rule was removed, and on the fitted wire values it reached the
partition gates 0.22 to 0.28 ns later, 2.119 to 2.178 ns against the 2.2 ns limit (run T3,
``runs/t3_trunk_upper_layers.rst``). In the kit Metal5 has the sheet resistance of Metal2 to Metal4,
so only TopMetal1 would lower the trunk's resistance, and the trunk's repeaters make its delay
follow the wire's capacitance more than its resistance. The trunk therefore stays where the router
puts it.

The top's own leaves are delayed to the partitions' leaves in a second session on the tree's
database (``flow/scripts/balance_brx.tcl``), because timing read in the session that built the tree
did not match a fresh one. The target is the mean arrival at the four partition clock pins plus the
partition's own mean leaf latency. Delay cells go below the ungated tap and below the dispatch gate,
never ahead of a gate, one at a time until the mean leaf latency is within 60 ps of the target.

ECO on extracted wires
----------------------

The routing stage's estimates do not bound what extraction finds, so at both levels a scripted ECO
repairs the routed database on its extracted wires (``flow/scripts/eco.tcl``, settings in
``flow/LEVEL/eco.mk``). Each round extracts the last round's database in a session of its own, as
sign-off extracts, after renaming every net that shares a name with an instance, since such a net's
parasitics are not found when the SPEF is read back. The round reads the parasitics before the constraints, as
sign-off does, because the port budgets' reference register is chosen by its clock arrival when the
constraints are read. The round then sizes up every driver over a
slew or capacitance limit with a tenth more capacitance at the slow corner, and at the top trims
the clock regions (``flow/scripts/eco_clock.tcl``) and runs ``repair_design``. Setup repair with a
margin and hold repair follow. Unchanged cells are locked while the new and resized ones are
legalized, the touched nets lose their wires, and global and detailed routing run incrementally.

Nets with a non-default rule are routed once, in the routing stage. During the ECO's detailed
routing their wires stand as special wiring, without their instance pins, so that the router
treats them as an obstacle, and afterwards the nets get their pins and their own wires back. Their
geometry is compared with that of the round's input, and a change on an untouched net stops the
stage. The top runs three rounds: ``func`` with the clk_core trim, ``func`` again to size what the
first round added on its real wires, and ``shift``, which trims the delay ahead of clk_chn's and
clk_cfg's muxes to the partitions' leaves and repairs shift-mode hold. The partition runs one
``func`` round without ``repair_design``.

At the top a last stage before ``final`` (``flow/scripts/hold_patch.tcl``, settings in
``flow/brx/patch.mk``) reads the antenna stage's extracted wires in the same order, lists every
endpoint under 0.03 ns of hold in shift mode, and puts an ``sg13g2_dlygate4sd1_1`` ahead of each.
More than 20 such endpoints stop the stage. The ECO, the antenna stage and the patch share their
set-up and the handling of the held nets in ``flow/scripts/route_edit.tcl``.

Routing and layout
------------------

Signals use Metal2 to Metal5 in the partition and Metal2 to TopMetal1 at the top. Global routing
holds back 65 percent of Metal2, 50 percent of Metal3 and 15 percent above, so that detailed
routing finds room for pin access. Repair on global-route wires uses slew and capacitance margins of
30 percent, because a first pass at 10 percent left the burst buffers' read registers 30 percent over
their capacitance limit once extracted at the maximum RC. Antenna diodes are added after global
routing, and again after detailed routing where it leaves a violation.

The router's antenna check, and sign-off's, count the driver's diffusion as protection on every
layer and leave out the wiring that an SRAM's LEF gives inside the macro (``ANTENNAMAXAREACAR`` on
each input pin, 72 to 82 on the address pins of the two-port SRAM). The kit's antenna rule counts
only diffusion that the metals up to the layer in question already join. ``make
antenna-strict-LEVEL`` runs the kit's antenna deck with that rule on the level's layout (the deck is
changed by ``flow/scripts/antenna_strict.sed`` at run time), and every marker fails. On the layouts
of runs S15 and S16 it found two SRAM address nets in the partition at cumulative ratios of 275
(Metal3) and 264 (Metal4) and one register reset pin at the top at 201 (Metal3), against 200, all
of which the router's check had passed at 192.5, 181.3 and 197.5.

The antenna stage after the ECO (``flow/scripts/antenna_eco.tcl``) takes the router's ratio at every
pin from ``check_antennas -verbose``, adds the macro pin's own ratio, and puts a
``sg13g2_antennanp`` at every pin within ``ANTENNA_MARGIN`` (``flow/LEVEL/antenna.mk``, 10 percent)
of the limit (``flow/scripts/antenna_query.py``). The margin covers the driver's diffusion, which
differed by 1.8 percent on the top's reset net. A macro's diode stands outside the keep-out on the
pin's edge and a cell's beside the cell. The diodes are legalized with every other cell locked, and
only their nets are routed again, with the nets of a non-default rule held as in the ECO. On the
partition of run S21 the stage placed 18 diodes, and the strict deck found no marker.
``make antenna-strict-bad`` shows that the check fails on an unprotected gate under a Metal3 plate.

The partition's abstract carries antenna values on each signal pin, written from its final
database by ``flow/scripts/antenna_pins.py``: ``ANTENNAGATEAREA`` sums the gate area of the loads
inside the partition and ``ANTENNADIFFAREA`` the diffusion area of its drivers and diodes, so that
the top's antenna check and repair cover the wires into every partition pin. A
``sg13g2_antennanp`` also stands beside each partition input pin and beside each gate that a
partition output drives (``flow/scripts/route_brx.tcl``). Fill is ``sg13g2_fill_1`` to ``sg13g2_fill_8`` only, because decap
cells break Metal1 spacing. Nets that share a name with an instance, as the tree's own buffers do,
are renamed, because Verilog has one name space for both. The layout is merged by KLayout from the
final DEF with the standard cells', SRAMs' and, at the top, the partition's layouts.

Checks of the project's own
---------------------------

``signoff`` times each level alone, with the partition by its views at the top. The project's own
scripts read both final netlists flat, the partition's netlist and parasitics in each of its four
copies, one corner and mode to a session.

============================ ================================================================
target                       measures
============================ ================================================================
``make clock-report``        at the slow corner with the 5 % derate, in ``func``: clk_core
                             latency to every flop and SRAM clock pin (at most 5.1 ns) and
                             skew over top and partitions (0.6 ns), the arrival at each
                             regional gate (2.2 ns, spread over the partition gates 0.15 ns),
                             clk_chn and clk_cfg latency (2.7 ns) and skew (0.5 ns), and each
                             gate enable's setup at the gate's own clock; writes the trunk plan
``make flat-timing``         setup, hold, recovery and removal in ``func`` and ``shift`` at the
                             slow and fast corners, with the worst path across a partition
                             boundary
``make idle-power``          standard-cell power at the typical corner in an idle window and in
                             the sustained workload, from gate-level activity of the final
                             netlists (idle at most 15 % of full load)
``make utilization``         cells and macros over the core of the partition's final database
``make liberty-budgets``     the top's Liberty model of each corner against the port budgets
                             of the sign-off configuration and the ``func`` constraints
``make antenna-strict-*``    the kit's antenna rule with only the diffusion that the metals up
                             to each layer join counted, on the layout of ``eq_channel`` or
                             ``brx`` (the top's run covers the partitions in place)
============================ ================================================================

Skew is the latest late leaf arrival less the earliest early one, less the early-late difference
on the part of the tree that every leaf shares. Each target has a ``-bad`` twin that passes only
when the check fails on a spoiled input: netlists without a tree, a tightened slack limit, a trace
cut down to the ports, a partition grown by a tenth of its core in buffers, a model with one
clock-to-output arc made 5 ns slower, and a gate under a Metal3 plate.

