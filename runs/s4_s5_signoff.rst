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
