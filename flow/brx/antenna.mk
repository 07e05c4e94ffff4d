# antenna diodes after the ECO, with the partition's margin
export ANTENNA_MARGIN = 10
export ANTENNA_DIODE = sg13g2_antennanp
