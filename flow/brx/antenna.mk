# a register's reset pin whose net fails the kit's antenna rule when only diffusion that the lower
# metals join counts (run S16, the stricter copy of the kit's antenna deck), at 201 on Metal3
export ANTENNA_PINS = u_dispatcher/u_framer/start_tag\[8\]$$_DFFE_PN0P_/RESET_B
export ANTENNA_DIODE = sg13g2_antennanp
