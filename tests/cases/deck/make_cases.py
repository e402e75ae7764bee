import sys

import pya

# bad.gds holds an M4 wire and, 1 um east of it, an M4 stub 40 nm long and
# 24 nm tall, a via enclosure on its own (M4.W.5, 44 nm). good.gds holds the
# wire only.
out = sys.argv[1]
for name, stub in (("good", False), ("bad", True)):
    layout = pya.Layout()
    layout.dbu = 0.001
    cell = layout.create_cell("deck_case")
    m4 = layout.layer(40, 0)
    cell.shapes(m4).insert(pya.Box(0, 12, 2000, 36))
    if stub:
        cell.shapes(m4).insert(pya.Box(3000, 12, 3040, 36))
    layout.write(f"{out}/{name}.gds")
