import sys

import klayout.db as db

# one gate whose poly reaches a Metal3 plate of 100 um2 through a contact and two vias, with no
# contacted diffusion on the net: a ratio of about 1,300 against 200
layout = db.Layout()
layout.dbu = 0.001
cell = layout.create_cell("antenna_bad")


def box(layer, x1, y1, x2, y2):
    cell.shapes(layout.layer(layer, 0)).insert(db.DBox(x1, y1, x2, y2))


box(1, 0.0, 0.0, 1.0, 0.6)        # Activ
box(5, 0.435, -0.4, 0.565, 1.4)   # GatPoly across it
box(5, 0.3, 1.4, 0.7, 1.8)        # poly landing
box(6, 0.42, 1.52, 0.58, 1.68)    # Cont
box(8, 0.3, 1.4, 0.7, 1.8)        # Metal1
box(19, 0.405, 1.505, 0.595, 1.695)  # Via1
box(10, 0.3, 1.4, 0.7, 1.8)       # Metal2
box(29, 0.405, 1.505, 0.595, 1.695)  # Via2
box(30, 0.0, 1.4, 10.0, 11.4)     # Metal3 plate
layout.write(sys.argv[1])
