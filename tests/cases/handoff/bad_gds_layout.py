# ===========================================================================
# bad_gds_layout.py   GDS with a lost label and a moved pin
# ===========================================================================

# Run as: $PYTHON_EXE bad_gds_layout.py GDS BAD_GDS

import sys

import klayout.db as db

LOST_LABEL   = "in_valid"
MOVED_PIN    = "out_data[0]"
PIN_DATATYPE = 251
M5_PITCH_UM  = 0.048

source, target = sys.argv[1:3]
layout = db.Layout()
layout.read(source)
top = layout.top_cell()


def labels_of(name):
    found = []
    for index in layout.layer_indexes():
        found += [(index, shape) for shape in top.shapes(index).each(db.Shapes.STexts) if shape.text_string == name]
    return found


# Lost label
lost = labels_of(LOST_LABEL)
if len(lost) != 1:
    sys.exit("bad_gds_layout: %d labels %s in %s, expected one" % (len(lost), LOST_LABEL, source))
index, shape = lost[0]
top.shapes(index).erase(shape)

# Pin two tracks east, its label left in place
moved = labels_of(MOVED_PIN)
if len(moved) != 1:
    sys.exit("bad_gds_layout: %d labels %s in %s, expected one" % (len(moved), MOVED_PIN, source))
index, label = moved[0]
point = db.Point(label.text.x, label.text.y)
pin_layer = layout.find_layer(layout.get_info(index).layer, PIN_DATATYPE)
pins = [] if pin_layer is None else [shape for shape in top.shapes(pin_layer).each(db.Shapes.SBoxes)
                                     if shape.box.contains(point)]
if len(pins) != 1:
    sys.exit("bad_gds_layout: %d pin boxes under the label %s, expected one" % (len(pins), MOVED_PIN))
pins[0].box = pins[0].box.moved(round(2 * M5_PITCH_UM / layout.dbu), 0)

layout.write(target)
print("bad_gds_layout: %s without the label %s and with %s two tracks east" % (target, LOST_LABEL, MOVED_PIN))
