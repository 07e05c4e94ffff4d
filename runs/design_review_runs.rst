Runs for design review findings DR-8 to DR-13
=============================================

Each finding of the design review names a test or run. These are their results on the layouts of
runs S2 (partition) and S3 (top).

===== =========================================== =============================================== ======
item  run                                         result                                          state
===== =========================================== =============================================== ======
DR-8  scan shift simulation on the final          24 of 24 chains at the top and 4 of 4 in the    met
      netlists (``make scan-shift-eq_channel      partition shift with their listed lengths and
      scan-shift-brx``)                           no bit error
DR-8  sign-off ``crossings``                      passes at the partition (S2); at the top see    see S3
                                                  ``s2_s3_signoff.rst``
DR-9  clock report, flat, slow corner             clk_core skew 1.042 ns against 0.6 ns; the      open
      (``make clock-report``)                     partitions' own leaves spread from 3.19 to
                                                  4.14 ns and the ungated top leaves start at
                                                  2.97 ns
DR-10 placed timing at the slow corner (P3, P4)   placed: +0.039 ns at both levels. S2: the       open
      and sign-off timing (S2, S3)                partition's worst setup path (-0.962 ns) lies
                                                  inside the estimator, and no SRAM read path
                                                  fails; the burst buffers' read registers break
                                                  their capacitance limit
DR-11 floorplan check in CI                       passes on the placed partition                  met
DR-12 partition global route and the layout       S2's route: no overflow after repair; the       met
      picture                                     picture is ``images/eq_channel_final.png``
DR-13 clock report                                clk_chn leaves 1.04 to 1.62 ns, skew 0.530 ns   open
                                                  against 0.5 ns; clk_cfg 1.08 to 1.26 ns, skew
                                                  0.109 ns
===== =========================================== =============================================== ======

DR-9 and DR-13 are open for the same reason: the tree builder balances each net that it is given,
but not gated branches against free ones. The partition's own tree spreads by 0.41 ns nominally,
0.56 ns once derated, which alone nearly fills the 0.6 ns budget. On clk_chn the leaves behind the
ingress word gates arrive about 0.4 ns after the ungated ones.

The trunk plan with the measured latency at each gate is ``s3_trunk_plan.txt``.
