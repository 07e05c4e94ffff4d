Channel-mask ECO: runs M4 to M7
===============================

These runs follow M3 (``m1_m2_mask_eco.rst``), whose repaired database missed setup by 1.823 ns on
the mask registers' nets. Each ran the ECO's stages on release 1.1's routed top
(``build/brx/final.odb``, the database of S24) on 4 threads with

::

    make -f flow/level.mk -f flow/mask_stages.mk LEVEL=brx BUILD_DIR=build/brx_mask \
      ANTENNA_INPUT=build/brx_mask/mask.odb build/brx_mask/final.gds

Slack below is OpenROAD's on the extracted wires of the stage named (setup at the slow corner, hold
at the fast one, mode ``func``), as the stages print it; it is not sign-off's. For comparison,
OpenROAD reads +0.21 ns and +0.04 ns on release 1.1's own database, where sign-off read +0.240 ns
and +0.040 ns (S24).

Where the mask registers stand
------------------------------

In M3 the four registers stood in the register file, about 2 mm from the gates that hold a masked
partition's ``status_free``, ``status_busy``, ``soft_valid`` and ``meas_valid`` at 0. Those gates
stand in the path of the partition's own outputs, which keep the slack that they had in release 1.1
(0.5 ns on the least, ``status_free`` of channel 3, into the framer's ``head_match``). A probe of
the M3 edit (``mask_edit.odb`` with its extracted wires) gave the gates' positions: the die is
4869 x 2434 um, the partitions lie along the north edge from y = 718 um, and each channel's four
gates lie at y = 578 to 699 um, between x = 732 and 1916 um for channel 0 and x = 3849 to 4057 um
for channel 3, while the registers stood at about (2410, 60) um. From a register the required time
at its gates left about 1.5 ns for the wire, which four ``sg13g2_buf_1`` in a row did not meet.

From M4 on, each register and its hold multiplexer start at the mean of its four gates, so that
the gates' paths are short. An ``sg13g2_buf_8`` beside the register drives the four gates, and an
``sg13g2_buf_4`` drives the register file's read data and the output merge, whose paths have most
of a cycle to spare. The clock follows the tree stage's rule for a register (``cts.tcl``): no leaf
buffer of the ungated clk_core tree with room under the fanout limit stood within 150 um (the
nearest were 492, 203, 449 and 240 um away), so each register has a buffer of its own, of the leaf
buffers' cell, on the net above the nearest leaf buffer (``clknet_4_7__leaf_clk_core_ungated`` for
registers 0 and 1, ``clknet_4_3__leaf`` for 2 and ``clknet_4_14__leaf`` for 3). Each register joins
the clk_core scan chain of its nearest chain register, ahead of it: registers 0, 2 and 3 go into
chain 20 (601 registers, now 604) and register 1 into chain 19 (603, now 604).

M4: registers at their gates
----------------------------

The edit touched 201 nets. On its extracted wires setup and hold read +0.21 ns and +0.04 ns, the
figures of release 1.1's database, so the gates' paths no longer limit. What remained were the nets
that now cross the die from the register file to the registers: the reset from
``u_clock_reset.u_sync_cfg_core.u_bypass`` (4.39 ns of slew against 2.51 ns, 0.69 pF against
0.30 pF), the load enable (3.46 ns, 0.55 pF) and ``record_wdata[0]`` (0.37 pF). The repair stage's
``repair_design`` added 11 buffers in 6 nets, and routed and extracted the two ``sg13g2_buf_1`` that
it put on the reset reached their capacitance limit (0.30 pF against 0.30 pF, slack -0.00). The
run was stopped in the antenna stage.

M5: drivers placed by the script
--------------------------------

The ECO script now drives those nets itself: an ``sg13g2_buf_8`` at the reset synchronizer's output
for the registers' reset, an ``sg13g2_buf_8`` after the load enable and an ``sg13g2_buf_4`` beside
each ``record_wdata`` register. The edit touched 207 nets, and on its extracted wires setup and hold
read +0.21 ns and +0.04 ns with no pin over its slew or capacitance limit. OpenROAD counted the
router's antenna diodes as fanout, so the load-enable net (four multiplexers and six diodes) read 10
against 8, and ``repair_design``, which here judges its repairs on wire-load models (EST-0027),
answered it with a buffer that then drove the whole net at 3.04 ns of slew and 0.48 pF. Setup read
+0.19 ns after it. The run was stopped in the antenna stage.

M6: no repair_design
--------------------

The repair stage no longer runs ``repair_design``; it keeps ``repair_timing -sequence buffer``,
which found no setup violation in M4 to M6. The read-data select, which fed 32 read gates and the
load enable (33 loads), now comes through four ``sg13g2_buf_2`` of eight loads each (commit
``8f1405e``). The edit touched 211 nets, and on its extracted wires setup and hold read +0.20 ns and
+0.04 ns with no pin over its slew or capacitance limit. Three start nets had 9 loads, none of them
a diode: ``u_register_file/addr_q[4]``, which gained the address decode's ``sg13g2_nor4_1``, and
two scan-enable nets (``u_dispatcher/u_interpolator/net22391`` and ``net22752``), which gained the
scan-enable pins of mask registers 1 and 3. The four other nets over 8 in that report have 8 loads
and one or two diodes each, as in release 1.1's database. The run was stopped in the repair stage's
routing.

M7
--

Commit ``15cd96f``: after the logic, clock and scan steps, an ECO load on a start net over the
fanout limit moves to a net of the same signal behind or ahead of a buffer. In the logic step it
moved the decode's pin to ``u_register_file/net21422`` (8 loads) and the two scan-enable pins to
``net22392`` and ``net22753`` (5 loads each). The run was started at 22:51 UTC and wrote
``build/brx_mask/final.gds`` at about 00:21 UTC. On the repaired database's extracted wires setup
and hold read +0.20 ns and +0.04 ns; the repair found no setup violation, and the antenna stage put
2 diodes (release 1.1's diode names skipped, commit ``c145890``); the hold patch found no endpoint
under its margin, and the final stage's wires read +0.20 ns and +0.04 ns again. Sign-off, the
views and the own checks have not run on this database.

Release 1.1 from the same checkout
----------------------------------

A build of ``eq_channel`` and ``brx`` alone (``make gds-eq_channel views-eq_channel gds-brx`` on
4 threads, a clean checkout of ``c145890`` with an empty build folder, ``/var/cache``, started at
19:06 UTC) gave final databases identical, byte for byte, to those of S24's release run
(SHA-256 ``8c05d629...`` for ``eq_channel``, ``da14d215...`` for ``brx``): the antenna stage's
change of ``c145890`` leaves release 1.1's build as it was. That build folder is kept for the
release run of release 1.2, whose record will say so.
