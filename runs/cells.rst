Cell counts and the number of branch-metric units
=================================================

The cells were counted at the first synthesis of each level by the project's flow (Yosys through
OpenROAD-flow-scripts, hierarchical, ``ABC_AREA = 1``, slow library), with ``BRANCH_UNITS = 8``,
and again on the RTL of commit ``2471032``.

================================ ============= ============= =========================================
level                            first         commit        remark
                                 synthesis     2471032
================================ ============= ============= =========================================
``eq_channel``                   42,135        40,848        3 SRAMs, 4,078 flops, about 2,600 buffers
``brx`` (own cells)              57,750        47,513        4 SRAMs, 4,919 flops, about 3,060 buffers
whole block (4 partitions + top) 226,300       210,900       plan: about 84,000
================================ ============= ============= =========================================

The first synthesis of the partition still held the stored tap table (64 entries in flops), which
the trellis later replaced by computing eight entries a cycle (design review DR-19).

With 12 branch-metric units each partition gains four branch-metric units (about 610 cells each),
one ACS unit (about 1,240 cells) and half again of the tap-table datapath (about 2,800 cells),
about 6,500 cells, so the block would grow to about 237,000 cells. 8 units give the total nearer
84,000 and stay at 8, which the specification's throughput needs (59 Msym/s over four channels
against 48 Msym/s).

Both levels are about 2.5 times the plan's cell estimate. In area the gap is smaller: the
partition's logic is about 538,000 um2 against the plan's 440,000 um2, because the mapped netlist
averages about 8 um2 a logic cell where the plan assumed 11. The top's own logic is larger than the
plan by more, mainly the dispatcher's derotator and interpolator (about 12,400 cells with their
Booth multipliers) and the clk_cfg configuration registers (about 1,200 flops). Both levels stay
within sign-off's size bound (1.5 times the locked planned cells: 51,000 and 48,000 logic cells,
buffers and ties aside), the top with little margin. The miss against the plan's 84,000 is listed
as open in the README.
