# Repair on the routed database's extracted wires. The flow's estimates had shown no setup miss,
# and the extracted wires of run S7 missed by 1.664 ns at 91 endpoints, with 49 pins over their slew
# limit and 24 over capacitance.
export ROUTE_ECO = 1

# One mode a round, each on the last round's extracted wires. The first round trims the clock
# regions and repairs; the second sizes again what the first round added, since the repair sizes
# new nets on wire-load models (EST-0027) and six of its buffers came out up to 25 percent over
# their capacitance limit once routed (run S10); the third trims the shift-mode delay chains and
# repairs hold in shift mode, where the clk_chn leaves came 0.8 ns after the clk_core leaves
# (run S10).
export ECO_MODES = func func shift
export ECO_TRIM_ROUNDS = 1 3
export ECO_REPAIR_DESIGN = 1

# The margins cover what a round's own routing and antenna diodes add: in S9, with 10 percent and
# 0.05 ns, one endpoint ended 0.08 ns short, one SRAM data input 0.03 ns over its slew limit and
# one buffer at its capacitance limit.
export ECO_REPAIR_MARGIN = 20
export ECO_SETUP_MARGIN = 0.15
export ECO_HOLD_MARGIN = 0.03
