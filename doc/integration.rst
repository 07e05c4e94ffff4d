GIENAH-BRX integration notes
============================

``brx`` is a hard block of 4868.64 x 2434.32 um in IHP SG13G2. It takes samples on clk_chn at its
west edge, returns soft values on clk_core at its east edge and is configured through a register
port on clk_cfg at its south edge. It contains four copies of the hardened partition
``eq_channel`` and four user-state SRAMs, and it is delivered as the views listed below. The
function, ports and registers are described in the GIENAH-BRX specification and the GIENAH-BRX
interface, and the floorplan and clock structure in the GIENAH-BRX physical design document.

Release 1.1 is signed off by its release run on commit ``cb973e9`` (``make signoff RELEASE=1``
from an empty build folder): run S23 for the partition and run S24 for the top, each ``signoff run
--release`` with SIGNOFF PASS. The figures below are taken from that run, from sign-off's reports
and from the project's own checks on the same databases, and each names the run and the report or
check that gave it. The open items are listed at the end.

Views
-----

``make handoff-LEVEL`` writes the views of a level from its final database into
``build/views/LEVEL/``, with a ``MANIFEST.txt`` that gives each file's size and SHA-256, the run
name and the commit. ``make views-commit`` copies the text views (LEF, Liberty and SDC) into
``views/LEVEL/``, where those of the release run are committed.

============================= ======================================================================
file                          contents
============================= ======================================================================
``brx.gds``                   layout, with the partitions', SRAMs' and standard cells' layouts merged
``brx.lef``                   abstract: outline, signal pins with antenna areas, supply pins,
                              obstructions
``brx_CORNER.lib``            timing model of the functional mode for the slow, typ and fast corners
``clock_latency_CORNER.txt``  mean arrival of each functional clock at the top's registers, from
                              the session that wrote the corner's model
``brx.v``                     final netlist, in which each partition is an instance of
                              ``eq_channel``
``brx_CORNER.spef``           parasitics of the top for each corner
``brx_func.sdc``,             constraints of the two modes as plain SDC, written from those that
``brx_shift.sdc``             sign-off reads (see Port budgets)
============================= ======================================================================

The partition's views (``eq_channel.*`` and its own latency files) serve a flat analysis of the
netlist with each partition's netlist and parasitics in its four instances. The corners are the
kit's: slow (1.08 V, 125 C, maximum RC), typ (1.20 V, 25 C, nominal RC) and fast (1.32 V, -40 C,
minimum RC). The SRAM macros have their own views in the kit (``RM_IHPSG13_1P_512x64_c2_bm_bist``
and ``RM_IHPSG13_2P_256x32_c2_bm_bist``).

Outline and pins
----------------

The outline is a rectangle with its origin at the south-west corner. No pin is on the north edge.
Positions are the centres of the pin shapes, measured along their edge from the origin (abstract
written from the release run's database, S24).

=================================== ======= ========= ========================= ===========
pins                                edge    layer     position (um)             pitch (um)
=================================== ======= ========= ========================= ===========
``clk_chn``                         west    Metal3    y 634.20
``in_valid``, ``in_ready``,         west    Metal3    y 635.46 to 697.20        1.26
``in_i``, ``in_q``, ``in_tag``
``out_valid``, ``out_ready``,       east    Metal3    y 595.14 to 697.20        1.26
``out_tag``, ``out_soft``
``clk_core``                        south   Metal4    x 30.24
``scan_clk``                        south   Metal4    x 49.92
``scan_in``, ``scan_out``,          south   Metal2    x 2244.48 to 2424.00      0.96
``scan_en``, ``scan_mode``,
``rst_core_n``, ``rst_chn_n``,
``rst_cfg_n``
``clk_cfg``                         south   Metal4    x 2434.56
``cfg_*``                           south   Metal2    x 2445.12 to 2523.84      0.96
=================================== ======= ========= ========================= ===========

Signal pins are 0.20 x 0.72 um on Metal2 and 0.72 x 0.20 um on Metal3, and the clock pins are
0.30 x 2.00 um on Metal4. Every signal pin meets a buffer of the top (sign-off's electrical check,
run S24). The LEF gives each signal pin the gate and diffusion area on its net, for the chip's
antenna check.

Layers and blockages
--------------------

The block uses Metal1 to TopMetal1 for its cells and signals, and TopMetal2 carries only the
supply straps. The
abstract obstructs every layer from Metal1 to TopMetal2 over the whole block up to 10.71 um below
its north edge (y 0 to 2423.61 um), so no chip wire may cross the block. The strip along the north
edge above the obstruction is the top's core margin.

Power grid
----------

The supply pins are 48 VDD and 48 VSS straps on TopMetal2, horizontal, 5.0 um wide and running
from x 10.08 to 4858.56 um. VDD and VSS alternate 25.2 um apart, so each net has a strap every
50.4 um. The chip feeds the block through these straps only. Inside, the top's TopMetal2 straps
join TopMetal1 straps, the partitions' TopMetal1 supply pins and the Metal1 rails, and Metal5 straps
cross each SRAM.

Clocks
------

The three functional clocks are asynchronous to each other and may have any phase relation.
scan_clk is used only in shift mode. Each functional clock enters through a clock mux that selects
scan_clk when ``scan_mode`` is 1.

========== ========== ======= ====================================================
clock      period     pin     contents
========== ========== ======= ====================================================
clk_core   8.333 ns   south   everything not listed below, through five regional
                              gates (one for each partition and one for the
                              dispatcher, tracking and user-state region)
clk_chn    10.416 ns  west    write side of the ingress FIFO
clk_cfg    20 ns      south   register port and configuration
scan_clk   40 ns      south   every register, in shift mode only
========== ========== ======= ====================================================

The port budgets count from the mean clock arrival at the block's registers, so the chip's
registers that exchange data with the block must be balanced against the clock pin plus this mean
arrival. The figures are sign-off's mean arrivals at the top's registers
(``clock_arrival_CLOCK_MODE_CORNER_ns``), from its clocks check in run S24.

========== ============ ============ ============
clock      slow (ns)    typ (ns)     fast (ns)
========== ============ ============ ============
clk_core   3.584        2.277        1.548
clk_chn    1.610        1.013        0.666
clk_cfg    1.287        0.811        0.534
scan_clk   3.956        2.497        1.691
========== ============ ============ ============

The views' ``clock_latency_CORNER.txt`` files hold the same mean, written with each corner's model
from the flow's own extraction. In the release views they read clk_core 3.489, 2.225 and 1.520 ns,
up to 0.095 ns below sign-off's figures. For clk_chn and clk_cfg they are up to 0.097 and 0.271 ns
below (slow corner). Budgets checked against the Liberty model should count from the file that was
written with it.

Latency and skew at the slow corner with the 5 % derate, from the clock report on the release
run's final netlists (``make clock-report`` in the release run, trunk plan
``runs/s24_trunk_plan.txt``):

=============================================== ============= ========= ================
point                                           late (ns)     limit     result
=============================================== ============= ========= ================
clk_core pin to ``u_gate_channel0``, ``1``      1.683, 1.705  2.2       met
clk_core pin to ``u_gate_channel2``, ``3``      1.697, 1.696  2.2       met
clk_core pin to ``u_gate_dispatch``             1.593         2.2       met
spread over the four partition gates            0.052         0.15      met
clk_chn pin to the 16 ingress word gates        1.070         2.2       met
clk_core latency, every flop and SRAM           3.900         5.1       met
clk_core skew, top and partitions               0.471         0.6       met
clk_core skew without the derates               0.243                   reported
clk_chn latency, skew                           1.763, 0.219  2.7, 0.5  met
clk_cfg latency, skew                           1.383, 0.110  2.7, 0.5  met
=============================================== ============= ========= ================

Each regional gate's enable meets its setup at the gate's own clock arrival with at least
3.340 ns (``u_gate_dispatch``; 4.538 ns at the partition gates, 7.148 ns at the ingress word gates),
from the same report. The trunk runs on Metal2 and Metal3 (``make trunk-wires``: 0.10 to 0.14 fF/um
extracted); held alone to Metal5 and TopMetal1 it reached the partition gates 0.22 to 0.28 ns later
at global routing (run T3, ``runs/t3_trunk_upper_layers.rst``). The typical and fast corners were not measured by the clock report. Inside a
partition, sign-off gives a mean arrival of 1.770 ns (slow), 1.133 ns (typ) and 0.785 ns (fast)
from its own ``clk_core`` pin (run S23).

In shift mode ``scan_mode`` and ``scan_en`` are 1. Each clock mux passes scan_clk, so the
functional clock pins reach no register, every regional gate and ingress word gate is held open by
its test enable, and every reset synchronizer passes its pin. Delay cells on the scan_clk inputs of
the clk_chn and clk_cfg muxes bring those domains to the clk_core leaves. Sign-off's port skew in
shift mode is 0.113 ns at the slow corner against its limit of 1.2 ns (run S24).

Port budgets
------------

The budgets below are the delays outside the block, counted from the mean clock arrival in the
table above. The minimum delay is 0 ns for every port, which is the hold requirement at the
boundary. Inputs are constrained as driven by an ``sg13g2_buf_4`` and outputs with a load of
20 fF, so the chip's drivers must give transitions no slower than that buffer's and its loads must
stay within 20 fF.

======================= ================================== ========== ============ ============
mode                    ports                              clock      input (ns)   output (ns)
======================= ================================== ========== ============ ============
``func``                ``in_*``                           clk_chn    4.2          4.2
``func``                ``out_*``                          clk_core   4.2          4.2
``func``                ``cfg_*``                          clk_cfg    9.0          9.0
``func``                ``scan_in[20:0]``,                 clk_core   4.2          4.2
                        ``scan_out[20:0]``
``func``                ``scan_in[21]``, ``scan_out[21]``  clk_chn    4.2          4.2
``func``                ``scan_in[23:22]``,                clk_cfg    9.0          9.0
                        ``scan_out[23:22]``
``shift``               every port but the clocks          scan_clk   20.0         20.0
======================= ================================== ========== ============ ============

In ``func`` each reset pin is timed on the clock of its own synchronizer, from 0 ns at the clock
pin and within 8.333 ns of it, with no removal requirement, because it is asserted asynchronously
and released through a synchronizer. The sign-off configuration's default budget of 4.2 ns from
the mean arrival applies to them as well. ``scan_mode`` and ``scan_en`` are held at 0 by case
analysis.
In ``shift`` the reset pins reach the registers directly and carry the 20 ns budget of scan_clk in
both directions.

Sign-off times the block with the flow's constraints of each mode, which set these budgets with
the ``at_mean_arrival`` procedure of the sign-off command's helper. A chip's timing tool does not
have that procedure, so the views hold the same constraints as plain SDC, one file for each mode.

========== ================================
mode       file read by the chip's tool
========== ================================
``func``   ``views/brx/brx_func.sdc``
``shift``  ``views/brx/brx_shift.sdc``
========== ================================

The partition's ``eq_channel_func.sdc`` and ``eq_channel_shift.sdc`` are written in the same way.
OpenSTA writes each file (``write_sdc``) in a session on the final netlist with the parasitics of
the slow, typ and fast corners, after reading the flow's constraints of the mode. The helper
chooses, with all three corners loaded, the register clock pin whose arrival lies nearest the mean
arrival of its clock, and each budget is written as an input or output delay with that pin as its
``-reference_pin``. The delay then counts from that register's clock arrival wherever the block's
netlist and parasitics are timed. As in sign-off, the mean leaves out the SRAM and partition clock
pins. The clocks are set as propagated. The reset inputs of the top keep their input delays from
the clock pin, as in the flow. The other constraints are those of the flow in the form that
``write_sdc`` gives them, with one command for each port and the derates written once for cell
and net delays together. At the chip level the Liberty model stands for the block, and the chip's
constraints apply the budgets above.

``make view-sdc-check`` reads each file alone in OpenSTA, with the slow corner's Liberty and the
final netlist and nothing else defined. It fails on a Tcl error or an unknown command, on any
warning (a name that matches nothing, for example), on a reference pin that carries no clock, on an
unconstrained endpoint, and on an input without an input delay unless case analysis keeps that
input from every register, clock and output. ``make view-sdc-check-bad`` shows that it fails on a
constraint that names a missing port and on a call of ``at_mean_arrival`` left in the file.

``make liberty-budgets`` holds the Liberty model of each corner to these budgets, with the SDC's
5 % derates applied to the model's clock-to-output arcs and to the mean arrival, as a chip's timing
with the same derates would apply them. On the views of the release run (S24) every port group
meets its budget at every corner, the least by 0.040 ns (the hold of ``out_soft[1]`` at the fast
corner). The model leaves out the derates inside the block (a model written without them is
identical), and a setup or hold arc takes no cell derate at the chip, so at the inputs the model
reads more slack than sign-off. ``make port-slack`` compares the two by port group: it times the
top's final netlist with its parasitics and the ``func`` constraints in OpenSTA, one corner a
session as sign-off does (parasitics first, then constraints), and sets the worst slack of each
group against the model's (``flow/scripts/port_slack.tcl``, ``flow/scripts/port_slack.py``,
``build/budgets/port_slack.txt``). The reset pins are left out, since the netlist bounds them by
``set_max_delay``. The table comes from run S22, whose final database and views are identical,
byte for byte, to those of the release run's top (S24); it was not run again on S24. The chip should keep 0.33 ns of margin on
the setup of ``out_ready``, 0.21 ns on that of ``in_*``, 0.15 ns on that of ``cfg_*``, and 0.17 ns
on the hold of the inputs.

========== ======== ======= ===================== ========== ===================== ========== ===========
group      check    corner  model's worst port    model (ns) netlist's worst port  netlist    difference
========== ======== ======= ===================== ========== ===================== ========== ===========
``in_*``   setup    slow    ``in_valid``          3.823      ``in_valid``          3.614      -0.209
``in_*``   hold     slow    ``in_i[10]``          0.723      ``in_i[10]``          0.628      -0.095
``in_*``   hold     fast    ``in_valid``          0.267      ``in_valid``          0.227      -0.040
``out_*``  setup    slow    ``out_ready``         0.847      ``out_ready``         0.523      -0.324
``out_*``  hold     slow    ``out_soft[0]``       0.152      ``out_soft[0]``       0.429      +0.277
``out_*``  hold     fast    ``out_soft[1]``       0.040      ``out_ready``         0.107      +0.067
``cfg_*``  setup    slow    ``cfg_addr[3]``       9.108      ``cfg_addr[3]``       8.958      -0.150
``cfg_*``  hold     slow    ``cfg_rdata[11]``     0.472      ``cfg_rdata[11]``     0.533      +0.061
``cfg_*``  hold     fast    ``cfg_rdata[11]``     0.161      ``cfg_rdata[10]``     0.185      +0.024
scan       setup    slow    ``scan_out[2]``       0.606      ``scan_out[2]``       1.034      +0.428
scan       hold     slow    ``scan_out[16]``      0.631      ``scan_in[18]``       0.459      -0.172
scan       hold     fast    ``scan_in[18]``       0.167      ``scan_in[18]``       0.084      -0.083
========== ======== ======= ===================== ========== ===================== ========== ===========

The table of release 1.0 came from a probe of sign-off's timing session whose script is not in the
repository, and is replaced by this one. The model describes ``func`` alone. At the slow corner its clk_core clock tree arcs read
3.338 ns (``min_clock_tree_path``) and 3.625 ns (``max_clock_tree_path``) for the rising edge. The
budgets count from the mean arrival, so the chip balances against the mean arrival above and not
against those arcs.

Crossings
---------

Every port is on one clock, so the chip needs no crossing of its own at the boundary. Inside, the
crossings are bounded by ``set_max_delay 8.333 -ignore_clock_latency`` with the hold check left to
the synchronizers.

=============== =====================================================================================
scheme          where
=============== =====================================================================================
synchronizer    Gray pointers of the ingress FIFO between clk_chn and clk_core, and the level flags
                of the register port's four-phase handshake between clk_cfg and clk_core, each
                through two stages
reset           every reset, and every synchronized reset taken into another domain, through a
                two-stage reset synchronizer
qualified       FIFO words, read only where the synchronized write pointer shows them written, and
                the register port's direction, address and data, held from request to acknowledge
static          configuration registers, written only while the block is disabled and drained
=============== =====================================================================================

Resets
------

Each domain has its own active-low reset, asserted asynchronously and released through a
two-stage synchronizer in the domain that uses it. The resets may be asserted and released in any
order. Each must be held low for at least eight clk_cfg cycles (160 ns) with all three functional
clocks running, because the synchronizers that carry a reset into the other domains clear on clock
edges. No port accepts a transfer while the logic behind it is in reset.

=============== ===========================================================================
reset alone     effect
=============== ===========================================================================
``rst_chn_n``   The ingress FIFO is emptied on both sides. A burst that is partly read is
                aborted and counted, and its channel frees the buffer. ``in_ready`` is 0 until
                both FIFO sides are out of reset.
``rst_core_n``  Every clk_core register is reset, the four channels included, and an open burst
                is dropped without being counted. ``in_ready`` is 0. After release the
                user records are cleared in 512 clk_core cycles (4.3 us), and ``in_ready``
                then rises if the enable bit is 1. The configuration survives. A register access
                that needs the core waits until the clear has ended.
``rst_cfg_n``   The configuration returns to its reset values (enable 0) and an access in
                flight is abandoned. The core domain is reset as for ``rst_core_n``.
=============== ===========================================================================

At power-on all three resets are asserted with the clocks running, then released. The core is
ready when STATUS bit 2 (``core_ready``) is 1, and samples are taken once the configuration is
written and the enable bit is set. During shift every reset pin must be held at 1, because the
synchronizers pass the pins straight to the registers.

Configuration
-------------

The configuration (enable, 32 burst formats, 8 training cores and the loop gains) is written
through the register port while the enable bit is 0, and is static while it is 1. A configuration
write while enabled is acknowledged without effect and sets ``write_ignored``. A configuration write
while disabled waits until the core reports that it is drained, then takes effect. A write to
CONTROL takes effect at once. The host holds ``cfg_req`` with its fields until ``cfg_ack`` and then
lowers ``cfg_req`` for at least one cycle. Two rules are not checked by the block: a format is
valid only when its training position P and length L give P + 26 at most L, and a training core
must have zero periodic autocorrelation at lags 1 to 4. The registers are listed in the GIENAH-BRX
interface.

Scan
----

Every flop is a scan flop on one of 24 chains, and no chain crosses a clock domain. Shifting runs
at 25 MHz on scan_clk with ``scan_mode`` and ``scan_en`` at 1. Chain lengths are those of the scan
shift simulation on the release run's final netlists (``make scan-shift-brx``), in which every
chain passed.

=========== ====================================== ============ ============
chains      registers                              domain       length
=========== ====================================== ============ ============
0 to 15     ``u_channel0`` to ``u_channel3``,      clk_core     1017
            chains 4k to 4k+3 in channel k
16 to 19    the top's clk_core registers           clk_core     603
20          the top's clk_core registers           clk_core     601
21          the top's clk_chn registers            clk_chn      843
22, 23      the top's clk_cfg registers            clk_cfg      530
=========== ====================================== ============ ============

A full load takes 1017 shift cycles (40.7 us). Capture, with ``scan_mode`` at 1 and ``scan_en`` at
0, is timed by neither mode's constraints.

What the block needs from the chip
----------------------------------

============= ============ ========== ===================================== =========================
mode          scan_mode    scan_en    clocks                                resets
============= ============ ========== ===================================== =========================
``func``      0            0          clk_core 120 MHz, clk_chn 24 MHz to   as described under Resets
                                      96 MHz, clk_cfg up to 50 MHz;
                                      scan_clk may be stopped
``shift``     1            1          scan_clk at 25 MHz; the functional    held at 1
                                      clocks reach no register
============= ============ ========== ===================================== =========================

The lowest clk_chn rate is derived in the specification (Clocks, resets and modes).

The supply is 1.2 V nominal on the TopMetal2 straps, and the block is timed from 1.08 V (slow
corner) to 1.32 V (fast corner).

Power
-----

Power is that of the sustained workload (pi/4-QPSK bursts of the longest format at one sample every
clk_chn cycle) at the typical corner, from gate-level activity of runs without cell delays, so
glitch power is left out.

=================================================== ============= ======================================
figure                                              value         source
=================================================== ============= ======================================
``brx`` at full load, partitions and SRAMs included 218.6 mW      sign-off power, run S24
each ``eq_channel`` at full load                    43.50 mW      sign-off power, run S23
leakage, the top's own cells                        0.0127 mW     sign-off power, run S24
leakage, each ``eq_channel``                        0.0098 mW     sign-off power, run S23
standard-cell power, idle (no bursts, clocks        11.09 mW      ``make idle-power``, release run
running)
standard-cell power, full load                      264.64 mW     ``make idle-power``, release run
=================================================== ============= ======================================

Idle power is 4.2 % of full-load standard-cell power against the limit of 15 %. In the idle-power
run 24 of the top's 59,921 nets and one net of each partition had no parasitics. Both figures are
from the release run's databases (S23, S24).

While idle, each partition's regional gate stops its clock and the partition draws leakage only.
The two full-load figures come from different analyses and are not to be added: sign-off counts
each partition with the power of its own run, and ``make idle-power`` measures every partition in
the top's gate-level run, on the release run's netlists. Leakage is given at the typical corner
only.

Static IR drop
--------------

Each level was analysed on its own with ideal supplies at its own supply pins: the partition at
its TopMetal1 pin shapes (44 for VDD and 45 for VSS, run S23) and the top at its TopMetal2 straps
(48 shapes a net, run S24). The drops add, because the top feeds each partition at those pins, and
``make ir-sum`` adds them rail by rail from the two runs' reports against the specification's limit
of 3 % a rail (each level's own limit in sign-off is 1.5 %).

======= ======================= ======================= ======================= =========
rail    eq_channel (S23)        brx (S24)               sum                     limit
======= ======================= ======================= ======================= =========
VDD     0.0235 % (0.282 mV)     0.0328 % (0.394 mV)     0.0563 % (0.676 mV)     3 %
VSS     0.0238 % (0.286 mV)     0.0356 % (0.427 mV)     0.0594 % (0.713 mV)     3 %
======= ======================= ======================= ======================= =========

The chip's own drop to the straps is not included.

The ECO top of release 1.2
--------------------------

Release 1.2 (in progress, not yet signed off) delivers the ECO top ``brx_mask``: release 1.1's
routed top with the channel mask added by an ECO (the GIENAH-BRX specification, Channel mask). The
cell in its views is still ``brx``, and its outline, pins and pin order, supply grid, partitions and
SRAMs are release 1.1's, so everything above this section holds for it, with the figures below in
place of S24's where they differ. Its figures are those of run M11 (commit ``5ebd92a``,
``runs/m10_m11_mask_readies.rst``).

Views. ``make handoff-brx_mask`` writes them into ``build/views/brx_mask/`` with their manifest:
``brx_mask.gds``, ``brx_mask.lef``, ``brx_mask_CORNER.lib``, ``clock_latency_CORNER.txt``,
``brx_mask.v``, ``brx_mask_CORNER.spef``, ``brx_mask_func.sdc`` and ``brx_mask_shift.sdc``. The
LEF, Liberty and SDC are committed under ``views/brx_mask``. The partition's views are release
1.1's, unchanged.

Register. ``CHANNEL_MASK`` at 0x0005 holds one bit per channel in bits 3 to 0; a 1 takes the
channel out of service. It is reset to 0 by ``rst_cfg_n`` only and survives ``rst_core_n`` and
``rst_chn_n``. The host writes it with the enable bit at 0: a write while enabled, or of 0xF, is
acknowledged without effect and sets ``write_ignored``; any other value takes effect in the core
and is acknowledged once STATUS.drained is 1 over the channels still in service (the GIENAH-BRX
interface, Channel mask). A masked channel is offered no burst, its outputs are ignored, the
readies into it are held at 0, and its regional clock gate stays closed in ``func``; in ``shift``
its gate is open, so its chains shift. With one channel masked the block carries 44.283 Msym/s of
the sustained workload (run M11's bench), against 48.003 Msym/s with all four.

Scan. Each of the four mask registers is a scan flop in the clk_core chain of its nearest
register: chain 19 is 604 flops long (603 in release 1.1) and chain 20 is 604 (601); every other
chain keeps the length given under Scan. ``make mask-check-scan-shift`` shifts every chain of the
ECO top at these lengths.

Clocks. The mask registers hang on clock buffers of their own on the ungated clk_core tree. From
the clock report on M11 (``make mask-check-clock-report``), at the slow corner with the derates:
clk_core latency 3.910 ns and skew 0.474 ns (0.246 ns without the derates), partition gates 1.691
to 1.713 ns with a spread of 0.053 ns, ``u_gate_dispatch`` 1.599 ns, least gate enable setup slack
+3.214 ns (``u_gate_dispatch``; +4.329 ns at the partition gates), clk_chn 1.764 ns and 0.220 ns,
clk_cfg 1.384 ns and 0.110 ns, all within the limits above. Sign-off's mean arrivals at the ECO top's
registers (slow, typ and fast, from its sign-off with ``--release``) are clk_core 3.592, 2.281 and
1.551 ns, clk_chn 1.610, 1.013 and 0.666 ns, clk_cfg 1.289, 0.812 and 0.535 ns, and scan_clk 3.962,
2.500 and 1.693 ns.

Timing and power. Flat timing on M11 gives setup +0.300 ns (slow, ``func``) and hold +0.040 ns
(fast, ``func`` and ``shift``). Sign-off's power at the typical corner under the sustained workload
is 218.793 mW (M11's record). ``make mask-power`` on M11 runs the same workload on the ECO's netlist with
channel 3 masked and without a mask, at the typical corner on the final parasitics:

=============================== ================ ==================
standard-cell power, typ        no mask          channel 3 masked
=============================== ================ ==================
whole block                     264.801 mW       219.379 mW
top's own cells                 54.813 mW        52.888 mW
``u_channel0`` to ``2``         54.099 to        55.228 to
                                54.425 mW        55.585 mW
``u_channel3``                  47.042 mW        0.156 mW (leakage
                                                 0.009 mW, clock
                                                 stopped)
throughput over the window      48.003 Msym/s    43.080 Msym/s
=============================== ================ ==================

The masked partition's share falls from 17.8 % of the block's standard-cell power to 0.07 %; the
other three carry the traffic at a little more power each. The masked run's window is longer and
counts the bursts' start and end, so its throughput reads lower than the bench's 44.283 Msym/s in
steady state. Idle power on the ECO top (``make mask-check-idle-power``) is 11.236 mW against
264.801 mW at full load, 4.2 % against the limit of 15 %. These are gate-level figures without cell
delays, so glitch power is left out, and they are not to be added to sign-off's figure.

Known limits and open items
---------------------------

Both levels sign off in the release run, S23 and S24, so nothing of sign-off is open beyond the two
rows of ``signoff/pending``. The project's own checks pass on the release databases: the clock
report gives clk_core skew of 0.471 ns, and flat timing passes in both modes with a worst slack of
+0.240 ns (setup, slow corner) and +0.026 ns (hold, fast corner, ``shift``; +0.040 ns in
``func``).

- Sign-off's antenna check passes nets that the kit's antenna rule fails, since it credits a
  driver that only a higher metal joins and leaves out the wiring that an SRAM's LEF states inside
  the macro (``tool:`` rows ``eq_channel:antenna`` and ``brx:antenna``). A diode stands at every pin
  whose ratio, as the router reads it plus an SRAM pin's own, comes within 10 % of the limit, and
  ``make antenna-strict-eq_channel antenna-strict-brx`` (the kit's deck made strict to the rule)
  finds no marker on the release layouts. The chip should run its own antenna
  check across the block's pins with the areas that the LEF gives.
- At a release of over 10,000 cells sign-off's DRC runs the kit's 590 main rules without its extra
  rules. Run without ``--release`` on the release layouts, the deck with all its
  862 rules, extra rules included, found no violation at either level (runs D1 and D2; the top's run
  took 2 h 7 min with at most 5.2 GB in one process). The layouts carry no metal or
  active fill, density is not checked, and the chip's fill must meet the density rules. DRC and LVS
  treat the SRAM macros as the kit's black boxes.
- The formal comparison of each level's netlist with its RTL holds ``scan_en`` (and at the top
  ``scan_mode``) at 0 and does not compare ``scan_out``. In the partition, 80 of 12,979 compare
  points (branch metric registers) rest on 20,000 random cycles and are not proved (run S23).
- The block is about 211,000 cells at synthesis (41,033 in each partition, run S23) against the
  plan's first estimate of 84,000.
- The Liberty model leaves out the derates inside the block and reads up to 0.32 ns more setup slack
  than the netlist at the slow corner (``out_ready``; see Port budgets).
- The clock trunk runs on Metal2 and Metal3, where the physical design document's plan puts it on
  Metal5 and TopMetal1. Held alone to those layers it routed globally only without its non-default
  rule and reached the partition gates 0.22 to 0.28 ns later on the fitted wire values (run T3).
- The parasitics of the maximum and minimum RC corners are the kit's nominal extraction with its
  capacitance scaled by 1.12 and 0.88.
- Capture in scan mode is not timed, and glitch power is not counted.
