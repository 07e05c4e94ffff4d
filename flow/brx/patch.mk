# Shift-mode hold on the antenna stage's extracted wires: a delay cell ahead of every endpoint
# left under 0.03 ns, the ECO's own hold margin. More than 20 such endpoints would mean that the
# ECO itself went wrong, so the stage stops there.
export PATCH_HOLD_MODE = shift
export PATCH_HOLD_MARGIN = 0.03
export PATCH_HOLD_LIMIT = 20
export PATCH_HOLD_CELL = sg13g2_dlygate4sd1_1
