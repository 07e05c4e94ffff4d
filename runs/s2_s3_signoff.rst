S2 and S3: both levels to GDS and sign-off
==========================================

S2 is the partition built from synthesis with ``make gds-eq_channel views-eq_channel`` (8 to 12
threads) on the flow and RTL of commit ``2ba858c``, and ``signoff run signoff/eq_channel.toml`` on
it. S3 is the top built with ``make gds-brx`` on S2's views (8 threads), with the layout merge of
the commit that records this run, and ``signoff run signoff/brx.toml`` with every check but
``drc``, which was left out because the deck took 53 minutes on one partition and the top holds
four of them and more. The project's own checks ran on the final netlists of S2 and S3. The logs
are in ``excerpts/s2_eq_channel_signoff.txt`` and ``excerpts/s3_brx_signoff.txt``.

The partition
-------------

Placement met the clock with +0.014 ns. After the tree (273 hold buffers) the slack read 0 ns. At
global route, which had no overflow, repair left -1.44 ns: it had strung 20 ``rebuffer`` cells one
after another on an estimator path, the fault that placement already removes
(``p1_eq_channel_repair.rst``) but global-route repair does not. Detailed routing ended with no
violation and no antenna fault.

=================== ========================================= ==================================
check               S1                                        S2
=================== ========================================= ==================================
gatesim             every pi/4-QPSK run fails                 passes but for one random start
rtl                 393 of 4,177 registers differ             the same
setup, slow         -0.541 ns, 6 endpoints                    -0.962 ns, 1 endpoint
hold, fast          +0.005 ns                                 -0.002 ns, 1 endpoint
slew over           22 pins                                   5 pins
capacitance over    31 pins                                   2 pins
clock slew, typical 277 ps, 54 pins                           459 ps, 1 pin
DRC, LVS            clean                                     clean
power, IR           not run (workload failed)                 43.9 mW; 0.035 % with ideal supplies
                                                              at the pins
utilization         51.8 %                                    51.8 %
=================== ========================================= ==================================

The remaining gatesim failure is a start-up artefact of one of sign-off's three random starts. The
core reset synchronizer's input can start low, so the resets that fall at 1 ns make no edge there,
and its output keeps the random value until the first clock edge. The dispatcher's one-channel
assertion, disabled only by that output, then fires at 4 ns. The assertion needs a guard that does
not depend on a synchronizer's start state. That is an RTL change, which was not made because the
top's layout had already been built from this RTL.

The formal RTL comparison fails with the same counts as in S1, although the gate-level runs pass on
both netlists. The failing points are the estimator's multiplier pipeline, the traceback's request
flags and the burst buffers' B ports, and 65 RTL registers have no partner. The cause was not
traced.

The top
-------

The balance put the ungated tree 0.095 ns past its target and the dispatch tree 0.021 ns short of
it. Global routing had no overflow, repair on its wires reached 0 ns of setup slack and +0.04 ns
of hold, and detailed routing ended without violation after 781 diodes at the partitions' edges and
41 more from antenna repair.

=================== ==============================================================================
check               S3
=================== ==============================================================================
bench, coverage,    pass; 99.3 % of lines and 99.0 % of branches; 26 of 30 and 20 of 20 mutants
mutants
gatesim             passes on the synthesized and the final netlist from every start
equiv, crossings    pass (crossings once the synchronizers, resets, held data and static
                    configuration were declared)
rtl                 262 of 4,915 registers and 6 of 1,320 SRAM inputs differ from the RTL
slack               setup -0.631 ns (14 endpoints, partition soft_tag into the output merge); hold
                    +0.022 ns in ``func``; in ``shift`` hold -2.421 ns at 160 endpoints, output hold
                    -1.423 ns, removal -0.193 ns
electrical          11 pins over slew, 20 over capacitance
clocks              218 ps of clock slew at 3 pins; scan_clk port skew 1.949 ns in ``shift``
antenna             4 nets over the ratio after repair
routing             no router marker; 2 shorts of top supply wires to partition obstructions
lvs                 the top's own items pass; the partition is taken as clean only once its own
                    sign-off passes
power, IR           220.1 mW, each partition counted with its own 43.9 mW; 0.042 %
drc                 not run
=================== ==============================================================================

The project's own checks on the final netlists:

=============================== ======================================================= ======
check                           S3                                                      result
=============================== ======================================================= ======
scan shift                      24 of 24 chains at the top, 4 of 4 in the partition     pass
four-state reset                no control output unknown, no data unknown while valid  pass
clock report                    clk_core skew 1.042 ns, clk_chn skew 0.530 ns           fail
flat timing                     ``func`` slow setup -0.732 ns; ``shift`` hold -2.326 ns fail
idle power                      10.602 mW idle against 266.566 mW at full load, 4.0 %   pass
partition utilization           51.8 %                                                  pass
=============================== ======================================================= ======

The items left open are listed with their figures in ``signoff/pending``. The clock report and flat timing are in
``excerpts/s3_clock_report.txt`` and ``excerpts/s3_flat_timing.txt``, the trunk plan in
``s3_trunk_plan.txt``.

Two faults of the flow were found at the top. KLayout read the partition's final abstract twice in
the layout merge, once from the copy beside the DEF that the tree stage reads, so the merge now
leaves the placement abstract off its list. And the database keeps the placement abstract as a
library beside the final one, whose size differs by 0.48 um because the partition's outline
follows its cell area, so sign-off's macro check compares the layout with the older view. The
tree stage should replace the master in place in the next run.

.. image:: images/eq_channel_final.png
   :width: 300
