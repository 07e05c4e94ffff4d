P1: first placement of the partition
====================================

The first placement of ``eq_channel`` (RTL before commit ``7ca93c7``, 45,719 placed instances)
missed the clock by far more than the trial target of -0.42 ns.

::

    clock      wns (ns)   tns (ns)  failing endpoints
    clk_core     -2.558   -972.945     1011

      -2.558  u_control/traceback_buffer$_DFFE_PN0P_/Q  u_traceback/expected[1][17]$_SDFF_PN1_/D  76
      -1.800  u_estimator/sample_count[4]$_DFFE_PN0P_/Q  u_estimator/lag_tap[1][20]$_DFFE_PP_/D  66

Two causes were found in the paths. Timing repair had strung dozens of buffers in series on the
worst paths (the repair artefact counts as cells on the path), and two RTL stages were too deep:
the traceback's expected value behind the buffer select, and the estimator's correlation behind
its sample counter.

The flow now runs global placement timing-driven, removes buffer strings of four or more before a
second repair pass without buffering, and the RTL of the traceback and estimator was pipelined
further. On one RTL snapshot the flow changes alone took the worst slack from -2.56 ns to -1.32 ns
and then to -0.63 ns. With the pipelined RTL the next placement (P2) met the clock.

======= ============ ============ ================= =============
run     WNS (ns)     TNS (ns)     failing           utilization
======= ============ ============ ================= =============
P1      -2.558       -972.9       1,011             50.6 %
P2      +0.017       0            0                 50.1 %
======= ============ ============ ================= =============

Hold, the fast corner and clock trees were not looked at in these runs.
