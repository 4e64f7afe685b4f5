import sys

import klayout.db

layout = klayout.db.Layout()
layout.dbu = 0.001
top = layout.create_cell("ffbr_port")
memory = layout.create_cell("fakeram7_128x64")
top.shapes(layout.layer(19, 0)).insert(klayout.db.Box(0, 0, 10000, 8000))
top.insert(klayout.db.CellInstArray(memory.cell_index(), klayout.db.Trans(1000, 1000)))
layout.write(sys.argv[1])
