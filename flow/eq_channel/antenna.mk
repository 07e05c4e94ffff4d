# Antenna diodes after the ECO where the router's ratio, with an SRAM pin's own, comes within 10
# percent of the kit's limit. The margin covers the driver's diffusion, which the router credits
# from the first layer: it read a top reset net at 197.5 that the strict antenna deck found at 201
# (run S16). On the partition's database of run S21 it takes 18 pins, and 2 without the margin,
# the burst buffers' bit 7 address pins at 275.0 and 263.7 (the strict deck: 275.3 and 264.0 in
# run S15).
export ANTENNA_MARGIN = 10
export ANTENNA_DIODE = sg13g2_antennanp
