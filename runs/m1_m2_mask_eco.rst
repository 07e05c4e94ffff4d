Channel-mask ECO: runs M1 to M3
===============================

The channel mask of release 1.2 is made on release 1.1's routed top (``build/brx/final.odb``, the
database of S24) by ``flow/scripts/mask_eco.tcl``, then repaired on its own nets by
``flow/scripts/mask_repair.tcl``, and then taken through the top's antenna, hold-patch and final
stages in ``build/brx_mask``.

M1: the logic alone
-------------------

The script's logic, placement, clock and scan steps were run on commit ``f265b58`` and stopped
before routing (``make -f flow/level.mk -f flow/mask_stages.mk LEVEL=brx BUILD_DIR=build/brx_mask
mask-logic``). It added 84 cells: the four mask registers and their multiplexers, the clk_cfg
decode, the held acknowledge, 32 read-data gates, 16 gates on the partitions' outputs and 7 for the
output merge. The registers hang on ``clknet_leaf_56_clk_core_ungated``, 21 to 29 um from its
driver, which then drives 8 sinks, and join scan chain 16 ahead of
``u_clock_reset.u_sync_cfg_core.stage2``, which makes that chain 607 registers long.

A first version substituted BURST_COUNT's outputs ahead of the read multiplexer and stopped:

::

    Error: mask_eco.tcl, 199 u_register_file/_7069_ reaches u_register_file/core_rdata* and other registers

Synthesis had shared one gate between the counter and the read multiplexer, so the read data is
now selected at the read-data registers' D pins instead. On that netlist, against the patched
RTL's synthesis (``make synth-brx_mask``), sign-off's ``equiv`` passed 6 of 6 items, and ``rtl``
and ``structure`` passed 6 of 6 each (``signoff run --only equiv``, ``--only rtl,structure`` on a
copy of ``signoff/brx_mask.toml`` pointing at the unrouted database). These runs do not replace the
ECO top's own sign-off, which has not run.

M2: edit and repair trials
--------------------------

The routed edit (181 nets touched, 63 nets with a non-default rule held) ended with nine
violation entries in two places in ``mask_drc.rpt``, a Metal2 spacing on ``chn_clock_regs`` and a
short of ``u_register_file/write_q`` against ``clknet_2_2_0_cfg_clock``. The repair stage now
routes the nets of such entries again, except a held net with a non-default rule. The session
also stopped after writing its database, on a command that was not in the script, because the
script was edited while the session read it; the stage was run again from the start in M3.

The repair was tried on the extracted wires of that edit:

========================================= ============================================================
trial                                     result
========================================= ============================================================
start cells dont_touch                    ``RSZ-3006`` on ``u_dispatcher/net20927``: repair cannot
                                          buffer a net whose loads it may not reconnect
start nets dont_touch, repair_timing      ``ODB-0372`` on ``meas_valid_seen[0]``
buffering                                 
repair_design on the ECO's nets only      WNS -3.58 ns (mask nets at 2.8 to 5.0 ns of slew against
                                          2.51) became -0.566 ns at 275 endpoints of the output merge
========================================= ============================================================

The 275 endpoints came from the gates on the partitions' ``soft_valid`` outputs: placed at the
mean of the partition pin and the merge's logic, as ``sg13g2_nor2b_1`` they drove half the wire
from the pin. The gates are now ``sg13g2_nor2b_2`` placed beside the logic that they feed, so that
the partition's own driver still drives the long wire. The repair now marks dont_touch only the
nets that have no pin on a new cell, runs repair_design, and buffers with ``repair_timing
-sequence buffer``. A start cell that it resized would be given its size back, and the stage stops
if a start cell has moved.

M3: the ECO's stages
--------------------

``make -f flow/level.mk -f flow/mask_stages.mk LEVEL=brx BUILD_DIR=build/brx_mask
ANTENNA_INPUT=build/brx_mask/mask.odb build/brx_mask/final.gds`` on commit ``f12837d`` with 8
threads. On the edit's extracted wires the worst setup slack was -1.38 ns (the mask nets' slew).
repair_design sized 4 new gates and added 16 buffers on 7 nets, and on its estimates the worst
slack read +0.080 ns, so ``repair_timing -sequence buffer`` added nothing. No start cell was
resized, and 2 nets of the edit's routing violations were routed again with the 32 touched nets.

Routed and extracted, the repair's database misses setup by 1.823 ns (TNS -244.34 ns), read in
OpenROAD with the parasitics first, as sign-off reads them:

::

    u_register_file/channel_mask[3]$_DFFE_PN0P_/Q (sg13g2_sdfrbpq_2)      4.111
    fanout23415/X (sg13g2_buf_1)                                          4.471
    wire23417/X (sg13g2_buf_1)                                            5.330
    wire23416/X (sg13g2_buf_1)                                            6.363
    fanout23414/X (sg13g2_buf_1)                                          7.257
    mask_status_free_3/Y (sg13g2_nor2b_2)                                 7.474
    ...
    u_dispatcher/u_framer/head_match$_DFFE_PP_/D                         13.187
    slack (VIOLATED)                                                     -1.823

The mask register's net runs about 2 mm from the register file to the framer and the partitions'
pins, and repair_design buffered it with four ``sg13g2_buf_1`` in a row, 3.1 ns from the
register's output to the gate, where the partition's own ``status_free`` path had the slack of
release 1.1. The repair's estimate did not see it because the new nets were judged on estimated
wires. The next attempt plans the mask nets' buffers itself (strong buffers at set distances along
the route to each partition and to the framer) instead of leaving them to repair_design, and
judges the repair on the routed wires. A multicycle path is not an option: the mask changes while
the dispatcher may still be sending bursts.

The antenna stage then stopped:

::

    Error: antenna_eco.tcl, 64 invalid command name "NULL"

The stage names its diodes ``antenna_diode_N`` from 0, and release 1.1's antenna stage had already
used those names in the start database, so ``odb::dbInst_create`` returned nothing. The stage needs
names that a second pass cannot repeat. The hold-patch, final and GDS stages, the ECO's sign-off
and the own checks on its database have not run.
