import sys

import klayout.db as db

# Two 10 um straps 4 um apart over 100 um break the rule. Beside them, pairs
# that keep it: 10 um straps 5 um apart, straps 4 um apart over only 40 um,
# and 4 um lines 3 um apart.
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell("jtf_top")
metal = layout.layer(134, 0)


def strap(x, y, width, length):
    top.shapes(metal).insert(db.DBox(x, y, x + length, y + width))


strap(0, 0, 10, 100)
strap(0, 14, 10, 100)
strap(200, 0, 10, 100)
strap(200, 15, 10, 100)
strap(400, 0, 10, 40)
strap(400, 14, 10, 40)
strap(600, 0, 4, 100)
strap(600, 7, 4, 100)
layout.write(sys.argv[1])
