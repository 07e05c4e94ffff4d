R1 and S1: the partition's first route and sign-off
===================================================

R1 routed the partition's tree database of T1 with ``make gds-eq_channel views-eq_channel`` (10
threads), and S1 is ``signoff run signoff/eq_channel.toml`` on that layout. Both ran on the flow of
commit ``458a8ea`` with the fixes below, and on the RTL before commit ``2ba858c``. The whole log of
S1 is in ``excerpts/s1_eq_channel_signoff.txt``.

Routing
-------

Three attempts stopped before detailed routing:

- The first global route ended with GRT-0116: an overflow of 494 (Metal4 418, Metal2 76), every
  one a single track in gcells of no vertical capacity between the burst buffers' pin rows. It was
  let through with ``-allow_congestion``. The later runs of the same stage had no overflow once the
  regions were gone.
- Repair buffers and then antenna diodes for the wrappers' nets could not be legalized: the pin
  channel's region admits no outsider and was full. The regions are now removed before the tree.

Detailed routing then took 13 min 49 s to no violation, and a second pass after 4 antenna diodes
another 9 minutes. At global route the slack read -0.58 ns, and on the extracted final database
-0.074 ns at one endpoint.

Sign-off
--------

=================== =============================================================================
check               S1
=================== =============================================================================
drc, lvs            clean (DRC 53 minutes); density not checked by the deck
routing, antenna    no router marker, no antenna violation
bench, coverage     pass; 99.6 % of lines, 99.2 % of branches
mutants             27 of 30 and 18 of 20 caught (90 %)
gatesim             2 of 22: every pi/4-QPSK run fails on the synthesized netlist and on the final
                    one, and gmsk from one seed stops on the dispatcher's one-channel assertion
rtl                 393 of 4,177 registers' next states differ from the RTL
slack               setup -0.541 ns at the slow corner (6 endpoints, -1.63 ns in all), from a burst
                    buffer's read register into the estimator; hold +0.005 ns at the fast corner
electrical          22 pins over slew (SRAM address pins, 0.87 ns for 0.595) and 31 over
                    capacitance (the burst buffers' read registers, 398 fF for 300) at the slow
                    corner
clocks              277 ps of clock slew at the typical corner on 54 read registers in the pin
                    channel (limit 150 ps)
structure           ``burst_header`` unread
=================== =============================================================================

The gate-level failure was a real fault of the RTL. The estimator looked up the training symbol at
``core[2 * (read_count[3:0] - 4'(read_count[6:4])) +: 2]``. In the part-select the subtraction
widens to 32 bits, so for a sample before its lag the index left the core. Verilator wrapped it to
four bits, as the model does, and Yosys did not. The GMSK runs passed, and why they were not
affected was not traced. Substituting one
synthesized module at a time into the partition's unit testbench found it: only the estimator's
netlist failed (96 errors on ``+test=qpsk``). The index is now formed at four bits on its own, and
the resynthesized partition passes the unit testbench on ``qpsk``, ``gmsk`` and ``mixed``.

``burst_header`` is listed under ``[[allow]]``, because the channel counts the header words by
position and reads the flag only in the assertion that checks both agree.

The capacitance, slew and clock-slew faults all lie in the pin channel, where the region had pushed
leaf and repair buffers out. The regions are removed before the tree, and global-route repair now
keeps 30 percent of slew and capacitance margin. These fixes and the RTL change went into run S2.
