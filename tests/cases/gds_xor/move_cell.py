# ===========================================================================
# move_cell.py   GDS with one standard cell moved
# ===========================================================================

# Run as: $PYTHON_EXE move_cell.py GDS BAD_GDS
# The first logic cell of the top cell, not a filler, decap or tap, moves
# by four sites east.

import re
import sys

import klayout.db as db

SITE_UM = 0.054
SKIPPED = re.compile(r"^(FILLER|DECAP|TAPCELL)")

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()

moved = None
for instance in top.each_inst():
    name = instance.cell.name
    if name.endswith("_ASAP7_75t_L") and not SKIPPED.match(name) and not instance.is_regular_array():
        moved = instance
        break
if moved is None:
    sys.exit("move_cell: no standard cell in the top cell of %s" % source)

before = moved.trans
moved.transform(db.Trans(round(4 * SITE_UM / layout.dbu), 0))
layout.write(target)
print("move_cell: %s at %s moved to %s in %s" % (moved.cell.name, before, moved.trans, target))
