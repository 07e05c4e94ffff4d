# SRAM address pins whose nets fail the kit's antenna rule when only diffusion that the lower
# metals join counts (run S15, the stricter copy of the kit's antenna deck): the burst buffers' bit
# 7 inputs, at a ratio of 275 (Metal3) and 264 (Metal4) against 200
export ANTENNA_PINS = u_burst_ram1/u_macro/B_ADDR[7] u_burst_ram0/u_macro/A_ADDR[7]
export ANTENNA_DIODE = sg13g2_antennanp
