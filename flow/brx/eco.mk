# Repair on the routed database's extracted wires, with its slew and capacitance margin in percent.
# The flow's estimates had shown no setup miss, and the extracted wires of run S7 missed by
# 1.664 ns at 91 endpoints, with 49 pins over their slew limit and 24 over capacitance.
export ROUTE_ECO = 1
export ECO_REPAIR_MARGIN = 10
# Repair on the first round's new nets takes wire-load estimates, and on S7's database left two
# SRAM data inputs over their slew limit behind a new buffer, so a second round follows.
export ECO_ROUNDS = 2
