Channel-mask ECO: runs M8 and M9, the ECO top built from an empty folder and recorded
=====================================================================================

The build folders of M7 and of the release prebuild were gone at the start of the session of
2026-12-24, so both were laid anew from empty folders under ``/var/cache``, on 4 threads each,
side by side:

- the working folder (``build/`` of the working checkout), at ``ec1d7a8``, with
  ``make NUM_CORES=4 gds-eq_channel views-eq_channel gds-brx gds-brx_mask``, from 02:52 UTC;
- the release folder (a clean clone at ``ec1d7a8``, ``build -> /var/cache/gienah-rel12``), with the
  same command, from 02:53 UTC. It holds the build step of the release run of release 1.2, which
  continues in that folder on the release commit.

Both wrote ``brx_mask/final.gds`` at 06:30 UTC, 3 h 36 min after the start (the partition's final
database at 03:49, the top's GDS at 05:40, the ECO's stages 50 min). Each level's final database
is identical, byte for byte, in the two folders, and to release 1.1's:

============ ========================================= ==========================================
level        SHA-256 of ``final.odb``                  against
============ ========================================= ==========================================
eq_channel   ``8c05d629c86df5fa...``                   S23's, identical
brx          ``da14d21565d01216...``                   S24's, identical
brx_mask     ``a53ad218a2ffea6a...`` (M8)              the other folder's M8, identical
============ ========================================= ==========================================

So release 1.1 still builds byte for byte from this checkout, and the ECO repeats exactly at a
fixed thread count. The partition's views written by the build are identical to those committed
under ``views/eq_channel``.

M8: the ECO of ``ec1d7a8``
--------------------------

The ECO's stages made what M7 made: 102 cells of logic and buffers, a clock buffer of its own for
each mask register (no leaf of the ungated clk_core tree with room within 150 um), the registers in
chains 19 and 20, the same three fanout moves, and 211 nets touched. The repair found no setup
violation and resized no start cell, the antenna stage put 2 diodes
(``antenna_diode_27`` on ``u_register_file/addr_q[3]``, ``antenna_diode_28`` on
``u_register_file/core_request``) and the hold patch none. On the final stage's extracted wires
OpenROAD read setup +0.20 ns and hold +0.04 ns, with no slew, capacitance or fanout miss but the
two start nets that release 1.1 already had at 9 and 10 pins counting antenna diodes
(``train_select[0]``, ``place20927``), which sign-off's electrical check passes.

``signoff run signoff/brx_mask.toml --record`` (``make signoff-brx_mask RECORD=1``) on M8, with
the partition's sign-off report of the same folder (``make signoff-eq_channel``: SIGNOFF PASS, 31
checks, 27 min 45 s), passed 24 checks, among them ``frozen`` (5 of 5 items: ports, pins, pin
order, outline and placement as release 1.1's top), ``electrical``, ``slack``, ``equiv`` on the ECO's
netlist against the patched RTL, ``bench``, ``coverage``, ``crossings``, ``structure``, ``power``
and ``ir``. It failed ``routing`` and ``lvs`` on one short: the new write gate ``mask_write``
(``sg13g2_and2_1``) stood with its pin B under a Metal2 wire of ``clknet_2_2_0_cfg_clock``, a leaf
net of the clk_cfg tree that has a non-default rule and which the ECO's routing holds as special
wiring, so the router could not reach the pin without crossing it. The edit stage's own DRC report
already held that short, and the repair stage's reroute of the nets in it could not remove it,
since the clock wire stays where it is. The run was stopped after LVS, so ``drc``, ``gatesim``,
``rtl``, ``mutants`` and ``record`` have no verdict on M8, and nothing was recorded.

Own checks on M8, run one by one (``make mask-check-NAME``): ``scan-shift`` (chain 19 at 604, 603
before, +1; chain 20 at 604, 601 before, +3; 24 of 24 chains pass), ``reset-four-state`` (0 of 23
control outputs unknown), ``check-floorplan``, ``liberty-budgets``, ``view-sdc-check``,
``clock-report`` and ``flat-timing`` passed. ``idle-power``, ``mask-power`` and ``antenna-strict``
were stopped when M8 was found faulty. The forced bench on M8's netlist
(``MASK_FORCED_NETLIST=build/brx_mask/final.v make mask-stuck-forced``) passed: the mask write was
acknowledged at 5353.9 ns with channel 2's outputs forced to 1, the 48 bursts left at 43.535 Msym/s,
and channel 2's gate enable was 0 in every clk_core cycle after it.

The fix (commit ``8fc971f``): after the new cells are legalized, the ECO script reads the Metal1
and Metal2 shapes and the lower vias of every net with a non-default rule whose pins the ECO leaves
alone (the nets that the routing holds), and a new cell whose signal pin comes within the Metal2
spacing (0.21 um) of one moves along its row to the nearest free site where none does. Run on
M8's own final database it finds ``mask_write`` alone, with both pins A and B against the clock
wire at x = 2433.98 to 2434.18 um, and moves it 1.44 um (three sites); a second pass finds nothing.

M9: the ECO of ``8fc971f``
--------------------------

Both folders ran ``make NUM_CORES=4 gds-brx_mask`` again from 06:52 UTC; only the ECO's stages ran,
since the partition's and the top's inputs were unchanged, and both wrote ``final.gds`` at 07:39 UTC
with identical final databases (SHA-256 ``e1c67d87aad9da01...``). The edit moved ``mask_write``
1.44 um along its row, its pin A having met ``clknet_2_2_0_cfg_clock``, and no other cell; its
routing report no longer holds the short (one Metal2 spacing entry between two clk_chn nets with a
non-default rule remains, as in M8, which sign-off's routing check passed). The repair routed one
net again and changed no cell, the antenna stage put 3 diodes (``antenna_diode_27`` to ``29``, on
``u_register_file/addr_q[3]``, ``addr_q[0]`` and ``core_request``) and the hold patch none. On the
final wires OpenROAD read setup +0.21 ns and hold +0.04 ns. The pin-clearance pass run on M9's
final database finds no new cell against a held wire. The ECO top holds 124 cells more than
release 1.1's: 102 of logic and buffers, 4 clock buffers (``sg13g2_buf_16``), and 18 antenna diodes
(3 from the antenna stage and 15 that the detailed router put in).

``make handoff-brx_mask HANDOFF_BUILT=1 RUN_brx_mask=M9`` wrote the views, which are committed under
``views/brx_mask`` (commit ``41408a1``). ``signoff run signoff/brx_mask.toml --record --only
bench,size,placement,routing,power,slack,exceptions`` passed all seven groups (routing 6 of 6, the
short gone) and wrote the ECO top's rows of ``runs/signoff.csv``:

================================== =============== ===============
figure                             S24 (``brx``)   M9 (``brx_mask``)
================================== =============== ===============
setup slack, slow, ``func``        +0.240 ns       +0.208 ns
hold slack, fast                   +0.026 ns       +0.040 ns
power, typ, sustained workload     218.648 mW      218.789 mW
cell area                          830,810 um2     832,517 um2
wire length                        4.099 m         4.129 m
synthesis cells                    47,354          47,958
sustained throughput               48.003 Msym/s   48.003 Msym/s
throughput with one channel masked                 44.283 Msym/s
================================== =============== ===============

Own checks on M9 (``make mask-check-NAME``, one by one):

================== ====== ===================================================================
check              result figures
================== ====== ===================================================================
scan-shift         pass   24 of 24 chains; chain 19 at 604 (+1), chain 20 at 604 (+3), every
                          other chain as before the ECO
reset-four-state   pass   0 of 23 control outputs and 0 of 27 data outputs unknown
check-floorplan    pass   4,920 scan flops on scan_en, 16 chains through the partitions
liberty-budgets    pass   every port group meets its budget at every corner
view-sdc-check     pass   both modes
clock-report       pass   clk_core latency 3.919 ns (S24 3.900), skew 0.482 ns (0.471), 0.253 ns
                          without the derates; gates 1.692 to 1.716 ns, spread 0.054 ns;
                          ``u_gate_dispatch`` 1.601 ns; least enable slack +3.255 ns
                          (``u_gate_dispatch``; S24 +3.340 ns) and +4.331 ns at the partition
                          gates; clk_chn 1.764 ns and 0.220 ns; clk_cfg 1.384 ns and 0.111 ns
flat-timing        pass   setup +0.208 ns (slow, ``func``); hold +0.040 ns (fast, ``func`` and
                          ``shift``)
idle-power         pass   11.235 mW idle against 264.797 mW at full load, 4.2 % (26 min 34 s)
mask-power         pass   channel 3 masked: 219.375 mW against 264.797 mW; ``u_channel3``
                          0.156 mW against 47.042 mW, its clock stopped (10 min 17 s)
antenna-strict     pass   no marker on the ECO top's layout (37 min 53 s)
================== ====== ===================================================================

The forced bench on M9's netlist passed (``make mask-stuck-forced`` with
``MASK_FORCED_NETLIST=build/brx_mask/final.v``), and its spoiled run with the mask left at 0
failed on the unacknowledged write, as ``mask-stuck-forced-bad`` requires.

``make mask-power-bad``, which gives the masked run the masked partition's activity from the
unmasked run, failed on that partition's clock alone, as it should.

M9's sign-off
-------------

After the timed endpoints were recorded (``signoff run --record --only constrained``: 24,198, commit
``08a6544``), ``make signoff-brx_mask RELEASE=1`` in the working checkout at ``08a6544`` gave
**SIGNOFF PASS** on M9: 33 checks passed, ``faults`` not applicable. Among them ``frozen`` (5 of 5),
the goals (``cells_added`` 106 against at most 200, ``cells_moved`` 0, 48.003 Msym/s, die area),
``drc`` and ``lvs`` (the kit's main rules, as at a release), ``equiv``, ``gatesim``, ``mutants``,
``coverage`` and ``record`` (20 of 20). Sign-off's ``cells_added`` leaves out the antenna diodes
that this record counts among the 124. ``make signoff-brx_mask-release11`` (release 1.1's twelve
runs on the patched RTL, and gate simulation on the ECO netlist) passed ``design``, ``bench`` and
``gatesim``. ``make mask-check-ir-sum`` on the partition's and M9's reports: VDD 0.0572 %
(0.686 mV), VSS 0.0594 % (0.713 mV) against 3 %.

The release run, first pass
---------------------------

``make signoff RELEASE=1 RUN_eq_channel=S25 RUN_brx=S26 RUN_brx_mask=S27`` on the release clone at
``41408a1``, whose build folder the same build commands had filled from empty at ``ec1d7a8`` and
whose ECO stages had run again at ``8fc971f``, started at 08:04 UTC and ended at 10:05 UTC (1 h 51
min of wall clock, the middle groups side by side). Its build step rebuilt nothing. Each step's
times are in its ``build/signoff/steps.txt``; the partition's sign-off took 16 min 54 s, the top's
29 min 26 s, the ECO top's 29 min 9 s, idle power 25 min 51 s and the ECO's own checks 48 min 7 s.
S25 (``eq_channel``) and S26 (release 1.1's top) gave SIGNOFF PASS with ``--release``, and every
own check passed, the ECO top's among them, and the strict antenna deck with its spoiled input.
S27 failed ``record`` alone (32 passed), since the timed endpoints of the ECO top were not in the
record, and the step of release 1.1's bench was refused by sign-off (``--release`` with
``--only``). Both are fixed in ``08a6544``, so this pass does not sign off release 1.2, and the
release run is to be made again in one pass on the release commit.
