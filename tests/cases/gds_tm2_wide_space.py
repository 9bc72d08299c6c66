"""Writes a small die with TopMetal2 lines that break TM2.bR.

Each pair of lines is 3 um apart. A 10 um line beside a 5 um line over 100 um
breaks the rule (5 um of space beside a line wider than 5 um over a parallel
run of more than 50 um), and the kit's deck reports it. Two 10 um lines over
100 um break it too, but only the unshielded check reports them. Two lines
over only 40 um keep the rule. So the check must print one marker from the
kit's deck and two unshielded ones.
"""

import sys

import klayout.db as db

output, top_name = sys.argv[1], sys.argv[2]
layout = db.Layout()
layout.dbu = 0.001
top = layout.create_cell(top_name)
top.shapes(layout.layer(189, 4)).insert(db.DBox(0, 0, 400, 400))
topmetal2 = layout.layer(134, 0)
for box in (db.DBox(50, 50, 60, 150), db.DBox(63, 50, 68, 150),      # wide and narrow, 100 um run
            db.DBox(120, 50, 130, 150), db.DBox(133, 50, 143, 150),  # two wide, 100 um run
            db.DBox(200, 50, 210, 90), db.DBox(213, 50, 218, 90)):   # 40 um run
    top.shapes(topmetal2).insert(box)
layout.write(output)
