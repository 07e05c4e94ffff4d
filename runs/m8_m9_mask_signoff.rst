Channel-mask ECO: runs M8 and M9, the ECO top built from an empty folder and signed off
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
