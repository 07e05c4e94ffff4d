# Repair on the routed database's extracted wires, routing only the nets that it touches. The
# routing stage's hold repair left one survivor RAM address input 0.030 ns short at the fast
# corner (run S11), which the flow's own final report showed too. The partition meets its slew and
# capacitance limits as routed, so the ECO does not run repair_design, whose buffers it sizes on
# wire-load models: a trial with it took setup from +0.45 to -0.71 ns behind a fanout buffer
# that came out at 197 fF.
export ROUTE_ECO = 1
export ECO_MODES = func
export ECO_TRIM_ROUNDS =
export ECO_REPAIR_DESIGN = 0
export ECO_REPAIR_MARGIN = 20
export ECO_SETUP_MARGIN = 0.05
export ECO_HOLD_MARGIN = 0.03
