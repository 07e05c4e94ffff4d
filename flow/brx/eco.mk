# Repair on the routed database's extracted wires. The flow's estimates had shown no setup miss,
# and the extracted wires of run S7 missed by 1.664 ns at 91 endpoints, with 49 pins over their slew
# limit and 24 over capacitance.
export ROUTE_ECO = 1

# One round. A second round, on the first round's database read back, stopped in detailed routing
# with open clock trunk nets (DRT-0206, run S9). The margins cover what the first round's own
# routing and antenna diodes add: in S9, with 10 percent and 0.05 ns, one endpoint ended 0.08 ns
# short, one SRAM data input 0.03 ns over its slew limit and one buffer at its capacitance limit.
export ECO_ROUNDS = 1
export ECO_REPAIR_MARGIN = 20
export ECO_SETUP_MARGIN = 0.15
