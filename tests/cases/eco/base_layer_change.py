#!/usr/bin/env python3
"""Copy of a final GDS with a change in the base layers, for the mask comparison's bad inputs.

usage: base_layer_change.py IN.gds OUT.gds gate|moved
  gate   one gate shape (7/0) added in the top cell
  moved  the first standard cell instance of the top cell moved by one site
"""
import sys

import klayout.db as db

if len(sys.argv) != 4 or sys.argv[3] not in ("gate", "moved"):
    sys.exit(__doc__)
source, target, fault = sys.argv[1:]
layout = db.Layout()
layout.read(source)
top = layout.top_cells()[0]
if fault == "gate":
    top.shapes(layout.layer(7, 0)).insert(db.Box(10000, 10000, 10020, 10234))
else:
    for instance in top.each_inst():
        if layout.cell(instance.cell_index).name.endswith("_ASAP7_75t_R"):
            instance.transform(db.Trans(54, 0))
            break
    else:
        sys.exit("no standard cell instance in the top cell")
layout.write(target)
