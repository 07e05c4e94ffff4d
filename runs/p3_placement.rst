P3 and P4: placement of both levels at 120 MHz
==============================================

Both levels were built from a clean checkout of commit ``ab61205`` with ``make place-brx``, which
runs the partition through placement and its abstract first (``NUM_CORES = 4``). Timing is at the
slow corner with scan flops, clock gates, 5% derates and 3% setup uncertainty, on estimated wires
with ideal clocks.

The partition (P3) meets the clock with 39 ps to spare. Its worst paths run from the estimator's
shared multiplier into the tap registers (50 cells), and the recovery paths from ``rst_core_n``
keep 151 ps after eight fanout buffers. Global routing of the placed database has no overflow.

::

    path group   wns (ns)   tns (ns)  failing endpoints
    clk_core        0.039      0.000        0
    asynchronous    0.151      0.000        0
    slew, capacitance and fanout violations: 0, 0, 0

.. image:: images/eq_channel_place.png
   :width: 300

The partition's cells are coloured by unit: trellis in cyan in the middle and east, traceback in
olive on the west beside the SRAM stack, estimator in purple and measurement in brown in the south,
the burst-buffer wrappers in the pin channel between the two top SRAMs.

The top (P4) meets every clock. Its worst clk_core endpoints are the partition chains' scan outputs
at the pins, then the dispatcher's NCO behind the synchronized sample-side clear (24 cells). The
crossings keep 0.89 ns of their 8.333 ns bound, and the reset recovery paths 2.77 ns.

::

    path group   wns (ns)   tns (ns)  failing endpoints
    clk_core        0.039      0.000        0
    clk_chn         3.321      0.000        0
    clk_cfg         8.291      0.000        0
    path delay      0.887      0.000        0
    asynchronous    2.765      0.000        0
    slew, capacitance and fanout violations: 0, 0, 0

.. image:: images/brx_place.png
   :width: 600

The partitions are light grey and the user-state SRAMs dark grey. The top's cells are coloured by
unit: ingress red at the west end, output merge purple at the east end, register file brown in the
middle of the south edge, tracking pink, user-state wrappers grey and the dispatcher green, which
spreads along the strip because it drives the burst bus of all four partitions.

Global routing of both placed databases (``make congestion-eq_channel congestion-brx``) has no
overflow: 26.5% of the partition's routing resources and 20.6% of the top's are used. The floorplan
and scan check passes on both databases (``excerpts/p3_p4_floorplan_checks.txt``), and fails on
each level's copy with one SRAM turned, as it must.

What was not checked: hold, the fast and typical corners, clock trees and routing. The partition's
timing views come from the placed database without a clock tree, so the top sees no insertion
delay inside the partitions.
