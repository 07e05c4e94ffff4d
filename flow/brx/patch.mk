# ingress sample registers whose shift-mode hold sign-off measured at -0.062, -0.046 and -0.017 ns
# at the slow corner on the layout of the rebuilt top (run S18's build), with no hold buffer on
# their input nets
export PATCH_HOLD_PINS = u_ingress/sample\[41\]$$_DFF_P_/D u_ingress/sample\[37\]$$_DFF_P_/D u_ingress/sample\[26\]$$_DFF_P_/D
export PATCH_HOLD_CELL = sg13g2_dlygate4sd1_1
