Runs
====

One row a run that decided something. Timing is setup at the slow corner with 5% derates and 3%
uncertainty, on estimated wires with ideal clocks, in mode ``func``. Utilization is cells and
macros over the core. Overflow is that of a global route of the placed database.

===== ============ ======================= ========= ========== ========== ======== ======= =========== ==========
run   level        commit                  stage     WNS (ns)   TNS (ns)   hold     overflow DRC        utilization
===== ============ ======================= ========= ========== ========== ======== ======= =========== ==========
P1    eq_channel   before ``7ca93c7``      placed    -2.558     -972.9     not run  not run not run     50.6 %
P2    eq_channel   ``7ca93c7`` and edits   placed    +0.017     0          not run  not run not run     50.1 %
P3    eq_channel   ``ab61205``             placed    +0.039     0          not run  0       not run     49.3 %
P4    brx          ``ab61205``             placed    +0.039     0          not run  0       not run     78.1 %
===== ============ ======================= ========= ========== ========== ======== ======= =========== ==========

P4 has +3.321 ns on clk_chn and +8.291 ns on clk_cfg.

P1 and P2 were made while the RTL was being written, so their commits hold only part of what they
ran. The pin-channel runs of ``p2_eq_channel_pin_channel.rst`` were global routes of intermediate
databases and are given there.

Records:

- ``cells.rst``: cell counts at the first synthesis and the choice of eight branch-metric units
- ``p1_eq_channel_repair.rst``: P1, the first placement and the repair strings
- ``p2_eq_channel_pin_channel.rst``: the pin channel between the burst buffers
- ``p3_placement.rst``: P3 and P4, both levels placed at 120 MHz
