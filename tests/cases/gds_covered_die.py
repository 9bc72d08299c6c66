"""Writes a small die whose TopMetal2 covers it whole, so that no TopMetal2 fill fits."""

import sys

import klayout.db as db

output, top_name = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(top_name)
die = db.DBox(0, 0, 300, 300)
top.shapes(layout.layer(189, 4)).insert(die)
top.shapes(layout.layer(134, 0)).insert(die.enlarged(-20, -20))
top.shapes(layout.layer(8, 0)).insert(db.DBox(100, 100, 110, 200))
layout.write(output)
