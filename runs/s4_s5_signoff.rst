Runs S4 and S5: the second full pass
====================================

S4 is the partition ``eq_channel`` and S5 the top ``brx``, both from the frozen RTL (commit
``2ba858c``) through clock trees, routing, GDS and sign-off, on the flow of commit ``dd2af7c`` and
the changes listed under each run. Each change answers an item of runs S2 and S3
(``s2_s3_signoff.rst``).

Flow changes
------------

Wire parasitics in the flow as sign-off extracts them (``flow/scripts/corner_rc.tcl``)
  Sign-off extracts with the kit's resistance for each cut (20 ohm for Via1 to Via4, 4 for TopVia1,
  2.2 for TopVia2) and scales the extracted capacitance by 1.12 at the slow corner and 0.88 at the
  fast one (the ``*C_UNIT`` of its SPEF files). The platform's estimates took vias at 2 ohm and one
  capacitance for both corners, so repair at the tree and at global route saw shorter delays than
  sign-off: S3's setup miss of -0.631 ns passed the flow's global-route estimate at 0.00 ns. The
  estimates now take sign-off's via resistances and each corner's capacitance factor, the final
  extraction takes the kit's via resistances, and the final stage writes ``final_slow.spef`` and
  ``final_fast.spef`` beside ``final.spef`` with the capacitance scaled. The partition's views and
  the flat clock report and flat timing read the corner's file.

No rebuffer strings at global route (``flow/scripts/route.tcl``, ``rebuffer_strings.tcl``)
  S2's one setup miss (-0.962 ns) ended behind 20 rebuffer cells in series that global-route repair
  had inserted. Strings of four or more go before that repair, which now sizes, swaps, clones and
  splits but inserts no rebuffer cells. The string removal of placement moved into the same file.

Registers off the tree's upper levels (``flow/scripts/cts.tcl``)
  In S2 the builder left 21 registers on nets one level above the leaves; one in the pin channel
  hung 435 um from its driver, with 459 ps of clock slew at the typical corner (limit 150 ps), and
  the others were the partition's earliest clock pins (about 0.12 ns before the bulk). Each moves
  to the nearest leaf buffer's net that has room under the fanout limit of 8.

Antenna rounds (``flow/scripts/route.tcl``)
  After detailed routing, up to three rounds of diode repair and rerouting run while violations
  remain; in S3 a single round mended 18 nets and its rerouting broke 4 others.

The top on the partition's final views (``flow/brx/config.mk``, ``flow/flow.mk``)
  S3's top was floorplanned, given its grid and placed on the partition's placement abstract, and
  took the final abstract only for its tree and routing. Its TopMetal1 supply stripes then shorted
  to the final abstract's obstructions at two partition edges, and its database held both
  abstracts, so sign-off's macro comparison read the wrong one. The top is now built on the final
  views from synthesis on; CI, which does not route the partition, passes
  ``PARTITION_VIEWS=build/eq_channel`` to synthesize the top on the placement views.

Shift-mode balance of the domains (``flow/scripts/shift_balance.tcl``)
  In shift mode ``scan_clk`` reaches each domain's tree through that domain's clock mux. In S3 the
  clk_core leaves sat 4.7 ns behind ``scan_clk`` and those of clk_chn and clk_cfg 1.7 ns: 160 flops
  between domains missed hold by up to 2.4 ns, output ports by 1.4 ns, and the port registers lay
  1.95 ns apart (limit 1.2 ns). A session between the tree and its repair reads the shift
  constraints, gives ``scan_clk``'s input buffer the drive of a ``sg13g2_buf_8`` (it was a
  ``sg13g2_buf_1`` with 0.72 ns of slew), and puts delay cells on the ``scan_clk`` input of the
  clk_chn and clk_cfg muxes until their leaves' mean latency reaches that of the clk_core leaves
  (the partitions' clock pins plus the partitions' own mean latency). Functional mode never selects
  that input. On S3's tree this took 7 cells for clk_chn (1.90 to 4.46 ns, target 4.52 ns) and 5
  for clk_cfg (2.97 to 4.50 ns).

clk_chn's register subtree (``flow/scripts/balance_brx.tcl``)
  The builder gives clk_chn's registers a subtree of their own beside the subtree of the sixteen
  word gates, whose leaves came about 0.45 ns later (S3: clk_chn skew 0.530 ns, limit 0.5 ns). The
  register subtree is now delayed to the mean of the gated leaves; on S3's tree three cells took it
  from 1.261 to 1.702 ns against 1.687 ns.

Run S4: the partition
---------------------

The flow of commit ``dd2af7c`` from synthesis to GDS in 46 minutes on 8 threads, then
``signoff run signoff/eq_channel.toml -j 6 --record`` (excerpt ``excerpts/s4_eq_channel_signoff.txt``,
figures in ``signoff.csv``).

- 24 checks pass, among them slack (setup +0.411 ns at the slow corner, hold +0.040 ns at the
  fast one; S2: -0.962 and -0.002), clocks (S2: the pin-channel register's 459 ps of clock slew),
  gatesim from every start, DRC (2,316 s), LVS, mutants, crossings, ir and power (43.96 mW).
- electrical stays open, smaller than in S2: one SRAM address pin over slew (``u_burst_ram1``
  ``B_ADDR[1]``, 0.684 ns for 0.595 at the slow corner; S2: 5 pins, worst 0.823 ns) and four
  read registers of ``u_burst_ram1`` over capacitance (worst ``b_read_data[5]``, 379 fF for 300;
  S2: 2, worst 333 fF). All lie in the pin channel between the burst buffers, where the repair
  at global route worked with 30 percent margins. Commit ``b6346bd`` gives the partition's repair
  at global route 50 percent margins for the next run.
- rtl stays open with S2's figures (393 of 4,177 registers, 22 of 924 SRAM inputs); equiv and
  the gate-level runs pass.
- The pending rows for slack and clocks failed as stale (nothing left under them) and went with
  commit ``b6346bd``; the record row went with commit ``64ca0b8``.

The project's own checks on S4's final netlist: scan shift through all 4 chains passes, and the
utilization from the final database is 51.8 percent (target met).

The partition's clock tree, read from S4's final database at the slow corner without derate:
the bulk of the registers is clocked 1.495 to 1.58 ns after the clock pin, but the pin channel's
read registers 1.86 to 1.91 ns, about 0.35 ns later. The pin channel lies between the burst
buffers (SRAM rows at x 10 to 712 um: survivor memory 1,182 to 1,319, ``u_burst_ram1`` 1,323 to
1,460, the channel 1,460 to 1,560, ``u_burst_ram0`` 1,560 to 1,697 um in y), and the tree's
seventh-level nets, about 0.47 pF each, run round the SRAMs to reach it. This lateness counts
in the top's clk_core skew. A run with the clock nets on Metal4 and Metal5 and the 50 percent
margins (the settings of commit ``b6346bd``) gave the same lateness (latest leaf 1.968 ns), so
routing layers are not its cause; feeding the channel's leaves from a buffer at the channel's
mouth, three levels higher, has not been tried.

Run S5: the top (lost)
----------------------

The top's flow from the tree on, with the tree of commit ``1686a47`` and the routing of commit
``b6346bd``. At global route setup read -0.16 ns. The run stopped in its second antenna round
when the machine was shut down, and its databases were lost with the machine's build folder; it
gave no sign-off figures. The shift balance on its tree took clk_chn's leaves from 1.84 to
4.49 ns (target 4.52 ns) and clk_cfg's from 2.95 to about 4.5 ns.

Runs S6 and S7: both levels on the flow of commit ``64ca0b8``
-------------------------------------------------------------

The machine's build folder was rebuilt from the committed files with ``make gds-brx`` on 8
threads: the partition to its final views in 35 minutes, then the top in about 40.

S6, the partition (excerpt ``excerpts/s6_eq_channel_signoff.txt``, recorded in ``signoff.csv``):
26 checks pass, among them slack (setup +0.358 ns, hold +0.031 ns), electrical (the 50 percent
margins at global route of commit ``b6346bd``; S4 had one SRAM address pin over slew and four read
registers over capacitance), clocks, DRC (1,688 s), LVS, gatesim, mutants and power (43.85 mW).
The pending row for electrical failed as stale and went with commit ``b13c091``. rtl stays open
with S2's figures. The project's own checks: scan shift 4 of 4 chains, utilization 51.9 percent.

S7, the top on S6's views (excerpt ``excerpts/s7_brx_signoff.txt``, every check but drc):

- antenna, routing, macros, clocks and LVS pass for the first time: the top is now built on the
  partition's final views from synthesis on (no supply shorts at the partition edges, one abstract
  in the database), the antenna rounds left no violation, the stray registers have buffers of
  their own (no clock slew over 150 ps) and the shift balance keeps scan_clk's port registers
  within the port skew limit. Their rows went with commit ``9cb8a42``.
- slack is open and worse than S3's: setup -1.664 ns at 91 endpoints, all in the output merge
  (``grant`` into ``out_tag``). The merge's cells lie along a strip 4.5 mm long under the four
  partitions, and on the extracted wires single-drive cells drove 90 to 190 fF: ``grant[1]``'s
  register had 1.2 ns of output slew, one ``a21oi_1`` took 1.86 ns and one ``nor3_1`` 1.86 ns.
  The flow's last estimate, in the final stage, had shown no setup miss; its repair at global
  route had seen these wires as shorter and lighter. Hold missed by 0.015 ns at one user-state
  SRAM input. In shift, ten paths into clk_chn's registers (the ingress Gray-code synchronizers and
  the ``in_tag`` inputs) missed hold by up to 0.299 ns and ``rst_chn_n`` missed removal at
  ``u_sync_chn`` by 0.180 ns: the shift balance sets clk_chn's leaves about 3 ns later than in
  functional mode.
- electrical: 49 pins over slew (worst 3.209 ns for 2.507) and 24 over capacitance (worst
  393 fF for 300), on the same output-merge wires.
- rtl open as in S3; levels open because the partition's sign-off is not a pass.

The project's own checks on S7: the clock report (``excerpts/s7_clock_report.txt``) passes every
figure but clk_core skew, 0.901 ns for 0.6 (S3: 1.042); clk_chn skew is now 0.183 ns (S3: 0.530,
after the register subtree's delay), the gate arrivals 1.609 to 1.710 ns and their spread
0.046 ns. Flat timing (``excerpts/s7_flat_timing.txt``) agrees with sign-off to the picosecond on
the worst setup path. Scan shift passes on all 24 chains and the four-state reset run on the final
netlists leaves no control output unknown.

Two causes were read from S6 and S7 and changed for the next runs:

- The partition's pin channel: one seventh-level tree net of 0.47 pF ran from 400 um below the
  burst buffers round them into the channel, with 0.58 ns of slew at the eight leaf buffers that
  it fed; 114 registers in the channel were clocked 0.35 to 0.45 ns after the bulk (latest
  2.297 ns against a median of 1.842 ns at the slow corner, without derate). A step after the
  tree (``flow/scripts/balance_eq_channel.tcl``) now feeds the channel's 32 tree buffers from the
  channel's open end: a buffer at the mouth, fed from an upper net of the tree, drives five group
  buffers along the channel, and delay cells ahead of the mouth and of the early groups bring the
  channel's registers to the other registers' mean. On S6's placement, routed to the end, the
  partition's spread fell from 0.498 to 0.203 ns, and sign-off slack read +0.381 ns setup and
  +0.061 ns hold.
- The top's estimates: an ECO stage (``flow/scripts/eco.tcl``) extracts the routed database as
  sign-off does, in a session of its own, repairs slew, capacitance, setup and hold on those
  parasitics, and routes again only the nets that the repair touched. Extraction and routing in one
  session failed: extraction changes the router's patches, and detailed routing then stopped on
  non-orthogonal wires (DRT-1010). On S7's routed database one round took setup from -1.664 to
  +0.01 ns and hold from -0.015 to +0.03 ns (35 buffers, 53 resized cells, 260 nets routed again,
  15 minutes on 4 threads), but left two user-state SRAM data inputs at 1.33 ns of slew behind a
  new buffer, whose net repair had estimated with wire-load models (EST-0027); the top therefore
  runs two rounds.

Runs S8 and S9: the pin channel's clock feed and the top's ECO
--------------------------------------------------------------

S8 is the partition at commit ``d37abba`` (the pin channel's clock feed), rebuilt from its tree
on. Its sign-off (excerpt ``excerpts/s8_eq_channel_signoff.txt``, recorded) passes every check
but rtl, which stays open with S2's figures: setup +0.381 ns, hold +0.061 ns, power 43.63 mW,
DRC, LVS, electrical and clocks pass. The figures equal those of the same change routed on S6's
placement in a working copy, to the last digit. The project's own checks: scan shift 4 of 4
chains, utilization 51.7 percent.

S9 is the top on S8's views, from synthesis, with the ECO stage (commit ``4c5b7c9``: one round,
20 percent slew and capacitance margins, 0.15 ns of setup margin, only new and resized cells
moving in legalization). Global route had no overflow. On the extracted wires of its routed
database setup missed by 0.80 ns (TNS -2.69 ns); the ECO inserted and resized cells on 214 nets
and left setup at +0.38 ns and hold at +0.01 ns in its own session.

Before this, a first S9 ECO with two rounds (10 percent margins, 0.05 ns setup margin) ended its
first round 0.08 ns short at one endpoint, and its second round, reading the first round's
database back, stopped in detailed routing on the clock trunk's nets (DRT-0206, "pin not
visited"). A round in mode shift, tried on S7's database in a working copy, saw hold at -0.68 ns
where sign-off saw -0.30 ns (several corners in one session), inserted 126 hold buffers, moved
clock trunk buffers in legalization and stopped the same way; it was not adopted.

S9's sign-off (``signoff run signoff/brx.toml -j 8 --record``, excerpt
``excerpts/s9_brx_signoff.txt``):

- slack: setup and hold pass in functional mode at every corner. Open in shift only: hold
  misses on paths into clk_chn's registers (worst -0.758 ns at the slow corner,
  ``u_ingress/read_gray[3]`` into its synchronizer's first stage, 44 to 60 endpoints by corner),
  removal at ``u_sync_chn`` from ``rst_chn_n`` (-0.255 ns) and output hold at four ``out_tag``
  ports by 0.010 ns at the fast corner. These D-pin paths are not used while shifting (scan_en
  selects the scan input), but the shift constraints carry no exception for them.
- routing, parasitics and lvs fail on the six clock trunk nets (double width and spacing by
  their non-default rule): each is open at the input pin of the buffer that it feeds, with
  Metal2 and Metal3 minimum-area violations there. The ECO's detailed routing, on the database
  read back from the routing stage, changed those nets although no repair touched them; nets
  without a non-default rule, and the tree builder's own rule nets, came through whole.
- electrical: six new ECO buffers (``wire24286`` and others) over the capacitance limit (worst
  376 fF for 300): repair sized them on wire-load estimates of their new nets (EST-0027).
- clocks, gatesim, power, ir and the rest pass; rtl open as in S3 and S7; levels open while the
  partition's sign-off is open. Functional setup +0.224 ns at the slow corner and hold
  +0.014 ns at the fast one.
- drc (5,397 s on 8 threads) fails on ten minimum-area violations, two on Metal2 and eight on
  Metal3, all on the trunk nets beside their buffers; the rest of the layout is clean. The
  partition is checked in its own run.
- The run was made with ``--record``; its figures are in ``signoff.csv``.

The project's own checks on S9: clk_core skew 0.698 ns (limit 0.6; S7 0.901), latency 3.535 ns,
gate arrivals 1.204 to 1.344 ns with a spread of 0.121 ns over the partition gates, clk_chn
skew 0.196 ns and clk_cfg 0.116 ns (``excerpts/s9_clock_report.txt``). Flat timing
(``excerpts/s9_flat_timing.txt``): functional setup +0.238 ns and hold +0.014 ns across the
hierarchy; shift hold -0.758 ns at 56 endpoints and removal -0.323 ns at the slow corner. Both
scripts also fail, as they must, on the six trunk nets that have only part of their parasitics.

Run S10: the ECO without the trunk's rule in its routing
--------------------------------------------------------

S9's routed database with the ECO and final stages of commit ``b51dbdf``, run in a separate working
copy on 4 threads: the nets with a non-default rule (the six trunk nets and 57 nets of the tree
builder's own rule) are routed without it in the ECO's detailed routing and get it back before the
database is written. The ECO's repair was the same as S9's (214 nets touched; setup +0.38 ns and
hold +0.02 ns in its own session).

Sign-off without DRC (excerpt ``excerpts/s10_brx_signoff.txt``): 22 checks pass, among them slack
in functional mode (setup +0.151 ns at the slow corner, on ``u_channel3/soft_tag[11]`` into
``out_tag[11]``; hold +0.017 ns at the fast corner), clocks, gatesim, power (219.4 mW), IR
(0.036 %), coverage (99.3 % of lines, 99.0 % of branches) and mutants (26 of 30, 20 of 20).
Five of the six trunk nets now come through whole; ``clk_core_trunk_4``, whose buffer is the one
placed in the other row orientation, is still open at the input of ``clk_core_trunk_5``, with a
Metal3 minimum-area violation beside its driver, so routing, parasitics and LVS fail on that one
net. electrical keeps S9's six capacitance misses on new ECO buffers. In shift mode, hold misses
by 0.435 ns at 12 endpoints and removal by 0.080 ns at ``u_sync_chn``: with the trunk's
parasitics whole, shift latencies read closer together than in S9.

The project's own checks on S10: clk_core skew 0.701 ns (limit 0.6), latency 3.884 ns, gate
arrivals 1.483 to 1.685 ns with a spread of 0.143 ns over the partition gates, clk_chn skew
0.198 ns, clk_cfg skew 0.116 ns (``excerpts/s10_clock_report.txt``, trunk plan
``s10_trunk_plan.txt``); flat timing in functional mode +0.170 ns setup and +0.017 ns hold, in
shift mode hold -0.435 ns at 11 endpoints and removal -0.047 ns (``excerpts/s10_flat_timing.txt``);
scan shift passes on all 24 chains (``excerpts/s10_scan_shift.txt``); the four-state reset run
leaves no control output unknown (``excerpts/s10_reset_four_state.txt``). Idle power was measured
on S9's netlists: 4.2 percent of full-load standard-cell power (11.10 mW against 265.48 mW,
``excerpts/s9_idle_power.txt``).

What the clk_core skew still holds, after three changes (S3 1.042 ns, S7 0.901 ns, S10
0.701 ns): the H's east branch reaches ``u_gate_channel2`` and ``u_gate_channel3`` about 0.11 ns
after the west branch reaches ``u_gate_channel0`` and ``u_gate_channel1``, so the east partitions'
leaves run to 3.884 ns late, while the top's ungated leaves start at 3.062 ns early.

Open after S10, for the next runs: the remaining trunk net through the ECO's routing; the ECO's
new buffers sized on wire-load estimates; the shift-mode hold and removal misses on clk_chn's
inputs; the H's east-west imbalance; the formal comparison with the RTL at both levels.
