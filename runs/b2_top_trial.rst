B2: the top routed on the partition of R1
=========================================

B2 took the placed top of commit ``ab61205`` through ``make gds-brx`` (8 threads) on the partition's
final views of R1, before the estimator fix, and stopped in the layout merge. Its final netlist and
parasitics, with those of R1's partition, were then read flat by the project's clock report and flat
timing (``make clock-report flat-timing``). The run was not signed off, because its partition was
replaced by run S2.

Routing
-------

781 diodes stand at the partitions' edges. Global routing used 22.3 percent of the resources with no
overflow, and after repair the slack on global-route wires was -0.01 ns for setup and +0.04 ns for
hold. Detailed routing took 23 min 42 s to no violation, and 29 more diodes after it a second pass.

Clocks
------

The clock report reads every clk_core, clk_chn and clk_cfg leaf through the muxes and gates:
19,356 clk_core pins (28 of them SRAM clock pins), 843 on clk_chn and 1,060 on clk_cfg. Latencies
are at the slow corner with the 5% derate, and skew is the latest late arrival less the earliest
early one, less the part of the tree that every leaf shares.

========================================= ========= ======= ======
figure                                    B2        limit   result
========================================= ========= ======= ======
clk_core latency, latest                  3.985 ns  5.1 ns  pass
clk_core skew                             0.906 ns  0.6 ns  fail
partition gate arrival                    1.621 to  2.2 ns  pass
                                          1.658 ns
dispatch gate arrival                     1.536 ns  2.2 ns  pass
spread over the four partition gates      0.069 ns  0.15 ns pass
clk_chn latency and skew                  1.612 ns, 2.7 ns,  fail
                                          0.534 ns  0.5 ns
clk_cfg latency and skew                  1.255 ns, 2.7 ns,  pass
                                          0.113 ns  0.5 ns
gate enable setup, worst (dispatch gate)  +2.549 ns 0       pass
========================================= ========= ======= ======

The clk_core skew comes from the ungated tree. Its 379 leaves spread over the whole south strip,
and the earliest arrives at 2.955 ns while the partitions' latest leaves arrive at 3.985 ns, with
only 0.124 ns of shared trunk credited. The balance moved the ungated tree's mean to the target,
but not its spread. On clk_chn the leaves behind the ingress word gates arrive at 1.39 to 1.59 ns
and the ungated ones at about 1.03 ns, because the builder does not balance gated branches against
free ones.

Flat timing
-----------

============= ===================================================================================
session       result
============= ===================================================================================
func, slow    setup -0.074 ns (13 endpoints, -0.565 ns in all): inside each partition from a burst
              buffer's read register into the estimator, and at the top into the output merge;
              hold +0.154 ns; worst path across a partition boundary +0.204 ns setup
func, fast    clean, hold +0.010 ns
shift, slow   hold -2.317 ns at 199 endpoints
shift, fast   hold -1.180 ns at 208 endpoints, removal -0.058 ns
============= ===================================================================================

In ``shift`` scan_clk drives all three trees, whose latencies differ by about 2.3 ns, so the paths
between domains (Gray pointers into synchronizers) miss hold at their D pins, which take nothing
while ``scan_en`` is 1. The output hold misses of ``in_ready``, ``cfg_ack``, ``cfg_rdata`` and
``scan_out[23:21]`` come from budgets counted from the mean scan_clk arrival, which the clk_core
tree sets at about 3.5 ns, while those registers are clocked at about 1.2 ns. The scan_clk input
buffer is a ``sg13g2_buf_1`` with 0.64 ns of slew. These were not changed for run S3.
