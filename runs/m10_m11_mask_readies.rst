Channel-mask ECO: runs M10 and M11, the readies into a masked channel
=====================================================================

The patched RTL gated with the mask every valid that leaves a channel, but not the readies that go
back into it: the output merge's ``soft_ready`` (``grant & ~skid_valid``) and tracking's
``meas_ready_seen`` (``meas_ready & dispatch_enable``). The regional gate's enable is registered,
so a channel is clocked for one more edge after its mask takes effect, and a ready of 1 in that
cycle completed a hand-over that the top did not make (review row ECO-9). The bench's two new
return steps (commit ``e4e9438``) failed on the RTL patch of ``8750342``, as they should:

::

  ERROR at 245782.2 ns: burst 921e left 7 of 8 words after its channel returned (masked 47.457 ns into the word cycle)
  ERROR at 769293.9 ns: BURST_COUNT: 0004 reads 0000001a, expected 00000018 (mask ffffffff)
  BENCH FAIL: test mask_writes, 9 errors
  ERROR at 150373.9 ns: channel masked 81.8 ns after the first word and returned, RECORD_LO of user 959: 177e reads 00a8c181, expected 00adc069 (mask ffffffff)
  BENCH FAIL: test mask_stuck, 16 errors

Two of 16 cuts lost a word and 4 of 24 returns lost a measurement, with Verilator seeds 1, 7 and
12345 alike. Commit ``587a7b8`` gates both readies of each channel with its mask bit in
``eco/rtl.patch``, after which ``signoff run signoff/brx_mask.toml --only lock,design,bench``
passes all 18 items and release 1.1's bench passes on the patched RTL.

Release 1.1 rebuilt
-------------------

The build folder was empty at the start of the session. ``make gds-brx`` (4 threads) ran from
18:11 to 20:41 UTC (2 h 30 min). The partition's final database and the top's are identical,
byte for byte, to those of S23 (``8c05d629c86df5fa...``) and S24 (``da14d21565d01216...``), so
release 1.1 still builds from this checkout. ``make signoff-eq_channel RELEASE=1`` on that
partition gave SIGNOFF PASS (31 checks), and the ECO top's sign-off reads that run.

M10: both readies gated at the partition's pins
-----------------------------------------------

``make gds-brx_mask`` at ``587a7b8`` (49 min 39 s) put a ``sg13g2_nor2b_1`` on each channel's
``soft_ready`` and ``meas_ready`` pin, 110 cells of logic in all, and otherwise made what M9 made
(the same chains, clock buffers, fanout moves and pin clearance, 227 nets touched, 3 antenna
diodes, no hold patch). Its record run passed (setup +0.114 ns, hold +0.040 ns), and scan shift,
four-state reset, floorplan, clock report, Liberty budgets and view SDC passed, but flat timing
failed:

::

  clk_core     setup         -0.123      -0.361        5
  boundary     setup         -0.123   worst path across a partition boundary, to u_channel0/u_soft_output/read_address[3]$_DFFE_PP_/D

The path runs from ``u_output_merge/skid_valid`` through its fanout buffer (1.00 ns) and the ready
gate ``u_output_merge/_0949_`` (1.75 ns of slew on the long wire) to channel 0, and the new gate at
the end of that wire added 0.42 ns. Sign-off's ``slack`` check, which times the partition by its
Liberty view, read +0.114 ns on the same database. Through the ready gate's other input, the
grant, the same endpoint had +1.404 ns. The other channels' ``soft_ready`` paths had +0.57 ns and
more, and the ``meas_ready`` paths +3.8 ns and more.

M11: the soft-value ready held off at the grant
-----------------------------------------------

Commit ``5ebd92a`` gates the soft-value ready where the grant enters the merge's ready gate. The
ECO finds, by query, the gate that drives each channel's ``soft_ready`` through buffers and its
input that carries the grant. For channel 0 that is B_N of ``_0949_`` (``sg13g2_nor2b_2``), the
grant itself, which a ``sg13g2_nor2b_1`` now ANDs with the mask's inverse. For channels 1 to 3 it
is an input of a ``sg13g2_nor2`` that the grant's inverse drives, which a ``sg13g2_or2_1`` now ORs
with the mask. Every other load of the grant keeps its net. ``meas_ready`` stays gated at the pin.

``make gds-brx_mask`` (41 min 1 s) made 110 cells of logic again, the same chains (mask registers
in chain 20 ahead of ``out_sample[19]``, ``slot_timing[20]`` and ``cubic_v0[10]``, and in chain 19
ahead of ``history[0][46]``), a clock buffer of its own for each mask register, ``mask_write``
moved 1.44 um clear of a held clk_cfg wire, three fanout moves and 226 nets touched. The router
put 9 diodes in, the repair found no setup violation and changed no cell, and the antenna stage
and the hold patch added nothing. The edit's routing report holds the one Metal2 spacing entry
between two clk_chn nets with a non-default rule that release 1.1 has. The final database's
SHA-256 is ``c9e775e7433331fe...``.

``make signoff-brx_mask RELEASE=1`` (``signoff run signoff/brx_mask.toml --release``) after the
record run (``--record --only bench,size,placement,routing,power,slack,exceptions,constrained``,
commit ``4888c45``) and with the views committed (``fa44927``) gave **SIGNOFF PASS** on M11: 33
checks passed, ``faults`` not applicable, in 28 min. Among them ``frozen`` (5 of 5), the goals
(``cells_added`` 114 against at most 200, ``cells_moved`` 0, ``cells_resized`` 0), ``equiv`` on the
ECO netlist against the patched RTL, ``drc`` and ``lvs`` (the kit's main rules, as at a release),
``gatesim``, ``coverage``, ``mutants`` (26 of 30, 20 of 20 in control logic; the survivors 9, 13, 22
and 26 of M9) and ``record`` (20 of 20). ``make signoff-brx_mask-release11`` (release 1.1's twelve
runs on the patched RTL and through gate simulation on the ECO netlist) passed ``design``,
``bench`` and ``gatesim``. Sign-off's ``cells_added`` counts the 110 cells of logic and the 4 clock
buffers and leaves out the router's 9 diodes.


================================== =============== =============== ===============
figure                             S24 (``brx``)   M9              M11
================================== =============== =============== ===============
setup slack, slow, ``func``        +0.240 ns       +0.208 ns       +0.300 ns
hold slack, fast                   +0.026 ns       +0.040 ns       +0.040 ns
flat timing, setup (slow ``func``) +0.240 ns       +0.208 ns       +0.300 ns
power, typ, sustained workload     218.648 mW      218.789 mW      218.793 mW
cell area                          830,810 um2     832,517 um2     832,541 um2
wire length                        4.099 m         4.129 m         4.133 m
================================== =============== =============== ===============

Own checks on M11 (``make mask-check-NAME``):

================== ====== ===================================================================
check              result figures
================== ====== ===================================================================
scan-shift         pass   24 of 24 chains; chain 19 at 604 (+1), chain 20 at 604 (+3)
reset-four-state   pass   no control output unknown
check-floorplan    pass
liberty-budgets    pass   every port group meets its budget at every corner
view-sdc-check     pass   both modes
clock-report       pass   clk_core latency 3.910 ns, skew 0.474 ns (0.246 ns without the
                          derates); partition gates 1.691 to 1.713 ns, spread 0.053 ns;
                          ``u_gate_dispatch`` 1.599 ns; least enable slack +3.214 ns
                          (``u_gate_dispatch``) and +4.329 ns at the partition gates; clk_chn
                          1.764 ns and 0.220 ns; clk_cfg 1.384 ns and 0.110 ns
flat-timing        pass   setup +0.300 ns (slow, ``func``), hold +0.040 ns (fast, ``func`` and
                          ``shift``); worst path across a partition boundary +0.304 ns
idle-power         pass   11.236 mW idle against 264.801 mW at full load, 4.2 % (27 min 31 s)
mask-power         pass   channel 3 masked: 219.379 mW against 264.801 mW; ``u_channel3``
                          0.156 mW against 47.042 mW, its clock stopped (9 min 21 s)
antenna-strict     pass   no marker on the ECO top's layout, 31 rules (36 min 19 s)
ir-sum             pass   VDD 0.0571 % (0.685 mV), VSS 0.0595 % (0.714 mV) against 3 %
================== ====== ===================================================================

The forced bench on M11's netlist (``make mask-stuck-forced`` with
``MASK_FORCED_NETLIST=build/brx_mask/final.v``) passed: the write of 0x4 was acknowledged at
5353.9 ns with channel 2's outputs forced to 1, 48 bursts left at 43.535 Msym/s, and channel 2's
gate enable was high in no clk_core cycle after it. Its spoiled run with the mask left at 0
failed on the unacknowledged write, as ``mask-stuck-forced-bad`` requires.
``make mask-power-bad``, which gives the masked run the masked partition's activity from the
unmasked run, failed on that partition's clock alone, as it should.

The own checks and the sign-off ran in the working checkout at ``fa44927`` with the documents
being edited, so ``mask-power`` names its run ``fa44927...-modified``; no file that builds or
checks the design differed from the commit. The antenna rows of ``signoff/pending`` were tried
again with ``--only antenna`` on copies of the configurations pointed at each level's database
from before its diodes (``build/eq_channel/eco.odb``, ``build/brx/eco.odb``,
``build/brx_mask/mask.odb``): 0 nets at each, so the rows stay.

Not made: the one-pass release run of release 1.2 (``make signoff RELEASE=1`` on a clean checkout
with an empty build folder). M11's figures come from the steps above, each made once in the same
folder.
