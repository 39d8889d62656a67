"""Write a small GDS whose top cell places the withdrawn 256x128 view, as a bad input for macro_list.py --gds.

Usage: $PYTHON_EXE tests/cases/withdrawn_layout.py OUT.gds
"""

import sys

import klayout.db as kdb

layout = kdb.Layout()
layout.dbu = 0.001
top = layout.create_cell("issue_unit")
macro = layout.create_cell("fakeram_256x128")
macro.shapes(layout.layer(235, 0)).insert(kdb.Box(0, 0, 50000, 80000))
top.insert(kdb.CellInstArray(macro.cell_index(), kdb.Trans(kdb.Point(10000, 10000))))
layout.write(sys.argv[1])
