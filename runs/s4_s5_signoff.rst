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
