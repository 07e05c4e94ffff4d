RTL freeze
==========

The RTL is frozen at commit ``2ba858c``: ``rtl/`` and ``designs/`` are those of runs S2 and S3, and
of S4 and S5. From the freeze on, a change to the RTL needs a reason from a report, a design review
finding or a failing test, named in its commit. Coverage runs in continuous integration at both
levels (``make function-eq_channel function-brx``, part of ``make ci``).

What the runs of the first full pass asked of the RTL
-----------------------------------------------------

Each failing or open item of S2 and S3 was read for whether it needs the RTL to change.

gatesim, ``eq_channel`` (S2)
  From sign-off's second random start, every run stopped at 4 ns on the dispatcher's assertion
  ``one_channel``. The core reset synchronizer's input is ``rst_core_n`` ANDed with the
  configuration reset's synchronized output; from a random start that output can already be low,
  so the bench's power-on reset at 1 ns makes no falling edge, the synchronizer's stages keep their
  start values until the first clock edge, and the dispatcher's registers run unreset for that
  edge. In hardware the synchronizer's clear acts on the level, so this is a simulation effect and
  not a design fault. The bench now turns the design's assertions off until the power-on reset has
  been held over several edges of every clock (commit ``19c7b1e``). Sign-off's gatesim on the S2
  netlists then passed from all four starts (``signoff run signoff/eq_channel.toml --only
  gatesim``, 22 of 23 items, the 23rd being the stale pending row). No RTL change.

rtl, both levels (S2, S3)
  The formal comparison of the final netlist with the RTL finds next-state differences at 393 of
  4,177 registers in the partition and 262 of 4,915 at the top. Its notes list RTL registers
  without a partner in the netlist: 65 in the partition (``u_trellis.pick_old``, ``pick_new``,
  ``pick_result``, ``u_estimator.op_stage``, ``u_traceback.request_valid`` and others) and 30 at the
  top. A Yosys run on the partition's RTL alone
  (``proc; opt; fsm_detect; opt_dff -sat``) sets constant bits of ``pick_new`` and
  ``pick_result`` in ``opt``, which the comparison's own reading of the RTL also runs, so that does
  not explain the missing partners. One chain was traced: ``u_estimator.product_low`` is 25 bits
  wide, but a 16-bit signed operand times an unsigned byte fits in 24, so bits 23 and 24 are always
  equal; the netlist keeps one register for both, and the comparison, which would have to prove
  that equality through the multiplier, lists ``product_low[23]`` without a partner and
  ``product_low[24]`` as undecided. ``product[23..31]``, and the estimator's sums and taps that
  follow them, are among the differing registers. The other missing partners are not traced. The
  RTL's behaviour is the same either way; narrowing ``product_low`` to 24 bits is a change that
  this report gives a reason for, left for a later run. The netlist and the synthesized
  netlist are equivalent (equiv), and the gate-level runs pass from every start on both netlists
  at both levels, so nothing found points at the
  RTL. The item stays open in ``signoff/pending``. No RTL change.

slack, electrical, clocks, antenna, routing, macros (S2, S3)
  Placement, tree, repair and routing matters; their causes and the flow changes for them are in
  ``s4_s5_signoff.rst``. No RTL change.

levels, lvs, drc, record (S3)
  Follow from the partition's sign-off and from runs not yet made. No RTL change.

Cell count
  The block synthesizes to about 210,900 cells against the plan's 84,000 (``cells.rst``). This is
  a miss against the plan that the RTL would have to answer, and it is not answered by the frozen
  RTL. Sign-off's size bound (1.5 times the locked planned cells at each level) passes. It stays
  open in the README and in ``signoff/pending`` as ``block_cells``.
