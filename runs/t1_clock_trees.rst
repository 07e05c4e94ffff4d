T1 and B1: the first clock trees
================================

T1 is the partition's tree on the placed database of commit ``ab61205``, built by
``make cts-eq_channel`` with the stock builder from the ``clk_core`` pin (leaves clustered by 8,
buffers every 100 um). B1 is the top's trunk and trees on the placed top of the same commit, built
before the partition was routed, with views written from the partition's tree database in place of
its final views. Latencies are at the slow corner, the mean of early and late arrival.

T1: SRAM clocks on a tree of their own
--------------------------------------

The builder split the clock into a net for the six SRAM clock pins and a net for the 4,078 registers,
and built the first two levels deep and the second 12 to 13 levels deep. The SRAMs were clocked
1.45 ns ahead of the registers that take their read data::

   0.84         network latency u_survivor_ram/u_macro/A_CLK
           2.30 network latency u_burst_ram0/a_read_data[22]$_DFF_P_/CLK
   0.84    2.30 latency
           1.45 skew

The SRAM clock pins are now taken off the net while the tree is built, and each is then driven by a
buffer of its own beside the pin, fed from the net above the nearest leaf buffer whose net is under
the fanout limit of 8. Two legalization failures followed: the first pass also moved the tied-off
BIST clock pins onto the tree (only ``A_CLK`` and ``B_CLK`` are taken now), and buffers placed
inside the pin channel's exclusive region could not be legalized.

=============================== ============= =============
figure                          T1, stock     T1, SRAMs on
                                              the register
                                              tree
=============================== ============= =============
SRAM clock pins                 0.84 ns       1.9 to 2.2 ns
register leaves                 1.79-2.30 ns  1.77-2.18 ns
leaves within 1.9 to 2.1 ns     not read      3,809 of 4,084
=============================== ============= =============

The outliers above 2.1 ns are the burst buffers' read registers in the pin channel, whose leaf
buffers the legalizer had pushed out of the region. The regions are now removed once placement is
done (run S1 showed those registers' clock pins at 277 ps of slew at the typical corner).

B1: the top's trunk
-------------------

``flow/scripts/trunk_brx.tcl`` places the trunk by script and the stock builder builds below the
taps. Four faults were found and fixed in scratch runs on the placed top:

- The partition gate ``sg13g2_slgcp_1`` drove the partition's clock pin with 0.9 ns of slew at the
  slow corner, so a ``sg13g2_buf_8`` now stands beside each partition pin.
- With the placement views, whose clock pin carries the whole ideal clock net (8 pF), the partition
  pins read 52 ns of arrival. The tree stages read the partition's views of its tree or final
  database, and the recipes pass those libraries in place of the placement views.
- The dispatch region's tree, tapped from the east H node with buffers every 150 um, was 18 to 19
  levels deep and its leaves arrived at 5.10 ns against the partitions' 4.07 ns. The dispatch gate
  now takes its tap from the middle node and the top's trees have buffers every 300 um (9 to 10
  levels). The ungated tree is 7 to 8 levels deep.
- Timing read in the session that had built the tree showed the partition pins at 8.4 ns, which a
  fresh session on the same database did not. Balancing and repair now run in a second session.

The balance then converged in four steps on the dispatch tree and two on the ungated tree::

    partition clock pins at 2.300 2.306 2.347 2.346 ns, partition leaves 1.515 ns inside, target 3.839 ns
    ungated: leaf mean 3.232 ns, target 3.839 ns, 0.608 ns short
    ungated: leaf mean 3.938 ns, target 3.839 ns, -0.099 ns short
    dispatch: leaf mean 3.504 ns, target 3.839 ns, 0.335 ns short
    dispatch: leaf mean 3.822 ns, target 3.839 ns, 0.017 ns short

The partition gates' clock pins arrive at about 2.0 ns against the limit of 2.2 ns. The ungated
tree ends 0.1 ns late because one delay cell adds 0.7 ns. The skew over the whole block is measured
flat by the clock report on the routed top (run S3), not here.
