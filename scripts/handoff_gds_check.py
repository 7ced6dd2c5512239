# ===========================================================================
# handoff_gds_check.py   LEF abstract pins and outline against the GDS
# ===========================================================================

# Run as: $PYTHON_EXE handoff_gds_check.py LEF GDS LAYER_MAP REPORT, where
# LAYER_MAP is the kit's KLayout technology file that the GDS merge reads.

import re
import sys
import time
import xml.etree.ElementTree as ElementTree
from collections import Counter
from decimal import Decimal, InvalidOperation

CHECKS = ("gds_outline", "gds_pins")


class CheckError(Exception):
    pass


def verdict_line(name, ok, detail):
    return "%s  %-14s %s" % ("PASS" if ok else "FAIL", name, detail)


# ---------------------------------------------------------------------------
# Kit layer map
# ---------------------------------------------------------------------------

def read_layer_map(file_name):
    try:
        root = ElementTree.parse(file_name).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError("layer map %s cannot be read: %s" % (file_name, error))
    lefdef = root.find("reader-options/lefdef")
    if lefdef is None:
        raise CheckError("%s has no LEF/DEF reader options" % file_name)

    settings = {}
    for key in ("layer-map", "pins-suffix", "labels-suffix", "cell-outline-layer"):
        value = lefdef.findtext(key)
        if not value or not value.strip():
            raise CheckError("%s has no %s" % (file_name, key))
        settings[key] = value.strip()

    text = settings["layer-map"]
    match = re.fullmatch(r"layer_map\((.*)\)", text)
    if not match:
        raise CheckError("unread layer map in %s: %s" % (file_name, text[:60]))
    layers = {}
    for entry in match.group(1).split(";"):
        fields = re.fullmatch(r"\s*'\s*([\w.]+)\s*:\s*(\d+)/(\d+)\s*'\s*", entry)
        if not fields:
            raise CheckError("unread layer map entry in %s: %s" % (file_name, entry))
        layers[fields.group(1)] = (int(fields.group(2)), int(fields.group(3)))

    return layers, settings["pins-suffix"], settings["labels-suffix"], settings["cell-outline-layer"]


# ---------------------------------------------------------------------------
# LEF abstract
# ---------------------------------------------------------------------------

def read_lef(file_name):
    try:
        with open(file_name) as file:
            lines = file.read().splitlines()
    except OSError as error:
        raise CheckError("LEF %s cannot be read: %s" % (file_name, error))

    macros = []
    macro = None
    pin = None
    in_port = False
    layer = None
    unparsed = []
    for number, line in enumerate(lines, 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue

        if pin is not None:
            record = macro["pins"][pin]
            if words == ["END", pin]:
                if in_port:
                    unparsed.append("line %d: %s ends inside a PORT" % (number, pin))
                pin = None
            elif words == ["END"] and in_port:
                in_port = False
            elif words == ["PORT"] and not in_port:
                in_port = True
                layer = None
            elif words[0] in ("DIRECTION", "USE", "SHAPE") and len(words) == 3 and words[2] == ";" and not in_port:
                record[words[0].lower()] = words[1]
            elif words[0] == "LAYER" and len(words) == 3 and words[2] == ";" and in_port:
                layer = words[1]
            elif words[0] == "RECT" and len(words) == 6 and words[5] == ";" and in_port and layer:
                record["shapes"].append((layer, tuple(words[1:5]), number))
            else:
                unparsed.append("line %d in PIN %s: %s" % (number, pin, line.strip()))
            continue

        if macro is None:
            if words[0] == "MACRO" and len(words) == 2:
                macro = {"name": words[1], "foreign": None, "origin": None, "size": None, "pins": {}, "in_obs": False}
                macros.append(macro)
            continue

        if macro["in_obs"]:
            if words == ["END"]:
                macro["in_obs"] = False
        elif words == ["END", macro["name"]]:
            macro = None
        elif words[0] == "PIN" and len(words) == 2:
            pin = words[1]
            if pin in macro["pins"]:
                unparsed.append("line %d: PIN %s given twice" % (number, pin))
            macro["pins"].setdefault(pin, {"direction": None, "use": None, "shape": None, "shapes": []})
            in_port = False
        elif words == ["OBS"]:
            macro["in_obs"] = True
        elif words[0] == "SIZE":
            if len(words) != 5 or words[2] != "BY" or words[4] != ";":
                unparsed.append("line %d: %s" % (number, line.strip()))
            else:
                macro["size"] = (words[1], words[3])
        elif words[0] == "ORIGIN":
            if len(words) != 4 or words[3] != ";":
                unparsed.append("line %d: %s" % (number, line.strip()))
            else:
                macro["origin"] = (words[1], words[2])
        elif words[0] == "FOREIGN":
            if words[-1] != ";" or len(words) < 3:
                unparsed.append("line %d: %s" % (number, line.strip()))
            else:
                macro["foreign"] = words[1:-1]

    if pin is not None or macro is not None:
        raise CheckError("LEF %s ends inside a MACRO or PIN" % file_name)
    if len(macros) != 1:
        raise CheckError("LEF %s holds %d macros, not one" % (file_name, len(macros)))
    return macros[0], unparsed


def to_units(value, units_per_micron):
    try:
        scaled = Decimal(value) * units_per_micron
    except InvalidOperation:
        raise CheckError("LEF coordinate %s is not a number" % value)
    if scaled != scaled.to_integral_value():
        raise CheckError("LEF coordinate %s is off the GDS grid of %s um" % (value, 1 / units_per_micron))
    return int(scaled)


# ---------------------------------------------------------------------------
# Check
# ---------------------------------------------------------------------------

def check(lef_name, gds_name, map_name, report):
    started = time.time()
    layers, pin_suffix, label_suffix, outline_name = read_layer_map(map_name)
    macro, unparsed = read_lef(lef_name)
    if unparsed:
        raise CheckError("%d unread LEF lines, first %s" % (len(unparsed), unparsed[0]))
    if not macro["pins"]:
        raise CheckError("no PIN in the LEF's MACRO %s" % macro["name"])
    if macro["size"] is None:
        raise CheckError("no SIZE in the LEF's MACRO %s" % macro["name"])

    # A FOREIGN offset or orientation would need a transform between the
    # abstract and the GDS, which this check does not make, so it is refused.
    foreign = macro["foreign"] or [macro["name"]]
    if foreign[0] != macro["name"] or (len(foreign) > 1 and (len(foreign) != 3 or Decimal(foreign[1]) != 0
                                                                or Decimal(foreign[2]) != 0)):
        raise CheckError("FOREIGN %s is not the macro's own cell at 0 0" % " ".join(foreign))

    # Metals with pins and labels
    metals = sorted(name for name in layers if name + pin_suffix in layers and name + label_suffix in layers)
    if not metals:
        raise CheckError("no layer of %s has both %s and %s entries" % (map_name, pin_suffix, label_suffix))
    if outline_name not in layers:
        raise CheckError("outline layer %s is not in %s" % (outline_name, map_name))
    for name, record in macro["pins"].items():
        for layer, _, number in record["shapes"]:
            if layer not in metals:
                raise CheckError("LEF line %d: %s is on %s, which has no %s and %s layers in %s"
                                 % (number, name, layer, pin_suffix, label_suffix, map_name))

    # GDS, wanted layers only
    try:
        import klayout.db as db
    except ImportError as error:
        raise CheckError("klayout.db cannot be imported: %s" % error)
    wanted = [layers[metal + suffix] for metal in metals for suffix in (pin_suffix, label_suffix)]
    wanted.append(layers[outline_name])
    layer_map = db.LayerMap()
    for index, (number, datatype) in enumerate(wanted):
        layer_map.map(db.LayerInfo(number, datatype), index)
    options = db.LoadLayoutOptions()
    options.set_layer_map(layer_map, False)
    layout = db.Layout()
    try:
        layout.read(gds_name, options)
    except RuntimeError as error:
        raise CheckError("GDS %s cannot be read: %s" % (gds_name, error))
    tops = layout.top_cells()
    if len(tops) != 1 or tops[0].name != macro["name"]:
        raise CheckError("GDS top cells %s, expected %s alone" % (" ".join(cell.name for cell in tops), macro["name"]))
    top = tops[0]
    units_per_micron = Decimal(round(1 / layout.dbu))
    if abs(float(units_per_micron) * layout.dbu - 1) > 1e-9:
        raise CheckError("GDS unit %g um is not a whole fraction of a micron" % layout.dbu)

    def shapes_of(name):
        index = layout.find_layer(*layers[name])
        return [] if index is None else list(top.shapes(index).each())

    def microns(value):
        return format((Decimal(value) / units_per_micron).normalize(), "f")

    def box_text(box):
        return " ".join(microns(value) for value in box)

    def layer_text(name):
        return "%s %d/%d" % (name, *layers[name])

    report.append("LEF        %s (MACRO %s, %d pins)" % (lef_name, macro["name"], len(macro["pins"])))
    report.append("GDS        %s (top cell %s, %s um a unit)" % (gds_name, top.name, layout.dbu))
    report.append("Layer map  %s" % map_name)
    report.append("")
    report.append("Layers read from the layer map:")
    report.append("  %-6s %-10s %-10s" % ("metal", "pin", "label"))
    for metal in metals:
        report.append("  %-6s %-10s %-10s" % (metal, "%d/%d" % layers[metal + pin_suffix],
                                               "%d/%d" % layers[metal + label_suffix]))
    report.append("  outline %s" % layer_text(outline_name))
    report.append("")

    verdicts = {}

    # -----------------------------------------------------------------------
    # Outline
    # -----------------------------------------------------------------------

    width, height = (to_units(value, units_per_micron) for value in macro["size"])
    origin = macro["origin"] or ("0", "0")
    origin_x, origin_y = (to_units(value, units_per_micron) for value in origin)

    # The abstract's SIZE box starts at minus ORIGIN in its own coordinates,
    # which are the GDS's with FOREIGN at 0 0.
    lef_outline = (-origin_x, -origin_y, width - origin_x, height - origin_y)

    outline_shapes = shapes_of(outline_name)
    if outline_shapes:
        boxes = [shape.bbox() for shape in outline_shapes if shape.is_box()]
        if len(boxes) != 1 or len(outline_shapes) != 1:
            gds_outline = None
            source = "%s with %d shapes, not one box" % (layer_text(outline_name), len(outline_shapes))
        else:
            gds_outline = (boxes[0].left, boxes[0].bottom, boxes[0].right, boxes[0].top)
            source = "boundary on %s" % layer_text(outline_name)
    else:
        # The top cell's box needs every layer, so the GDS is read again whole.
        whole = db.Layout()
        whole.read(gds_name)
        bbox = whole.top_cell().bbox()
        gds_outline = (bbox.left, bbox.bottom, bbox.right, bbox.top)
        source = "bounding box (no shape on %s)" % layer_text(outline_name)

    ok = gds_outline is not None and gds_outline == lef_outline
    detail = "LEF SIZE %s by %s um at ORIGIN %s %s, GDS %s %s" % (
        macro["size"][0], macro["size"][1], origin[0], origin[1], source,
        box_text(gds_outline) + " um" if gds_outline else "not usable")
    verdicts["gds_outline"] = verdict_line("gds_outline", ok, detail)
    report.append(verdicts["gds_outline"])
    report.append("")

    # -----------------------------------------------------------------------
    # Pin shapes and labels
    # -----------------------------------------------------------------------

    faults = []

    pin_boxes = {}
    lef_shapes = Counter()
    owners = {}
    for name, record in macro["pins"].items():
        if not record["shapes"]:
            faults.append("%s: no shape in the LEF" % name)
        pin_boxes[name] = []
        for layer, corners, _ in record["shapes"]:
            x1, y1, x2, y2 = (to_units(value, units_per_micron) for value in corners)
            box = (min(x1, x2), min(y1, y2), max(x1, x2), max(y1, y2))
            pin_boxes[name].append((layer, box))
            lef_shapes[(layer, box)] += 1
            owners.setdefault((layer, box), set()).add(name)
    for (layer, box), names in sorted(owners.items()):
        if len(names) > 1:
            faults.append("%s %s: shape of several LEF pins (%s)" % (layer, box_text(box), " ".join(sorted(names))))

    gds_shapes = Counter()
    labels = []
    for metal in metals:
        for shape in shapes_of(metal + pin_suffix):
            polygon = None if shape.is_text() else shape.polygon
            if shape.is_box() or (polygon is not None and polygon.is_box()):
                bbox = shape.bbox()
                gds_shapes[(metal, (bbox.left, bbox.bottom, bbox.right, bbox.top))] += 1
            else:
                faults.append("%s: %s on the pin layer is not a rectangle" % (layer_text(metal + pin_suffix), shape))
        for shape in shapes_of(metal + label_suffix):
            if shape.is_text():
                labels.append((metal, shape.text.string, shape.text.x, shape.text.y))
            else:
                faults.append("%s: %s on the label layer is not a text" % (layer_text(metal + label_suffix), shape))

    # LEF shapes missing from the GDS
    for layer, box in sorted(lef_shapes - gds_shapes):
        for name in sorted(owners[(layer, box)]):
            faults.append("%s %s %s: in the LEF, not a pin shape in the GDS" % (name, layer, box_text(box)))

    # GDS pin shapes of no LEF pin
    for layer, box in sorted(gds_shapes - lef_shapes):
        inside = sorted({text for metal, text, x, y in labels
                         if metal == layer and box[0] <= x <= box[2] and box[1] <= y <= box[3]})
        named = " (label %s)" % " ".join(inside) if inside else ""
        faults.append("%s %s: pin shape in the GDS, in no LEF pin%s" % (layer, box_text(box), named))

    # Labels
    labelled = Counter()
    for metal, text, x, y in labels:
        where = "%s label on %s at %s %s" % (text, metal, microns(x), microns(y))
        if text not in macro["pins"]:
            faults.append("%s: no LEF pin of that name" % where)
            continue
        labelled[text] += 1
        on_shape = any(layer == metal and gds_shapes[(layer, box)] and box[0] <= x <= box[2] and box[1] <= y <= box[3]
                       for layer, box in pin_boxes[text])
        if not on_shape:
            faults.append("%s: on none of the pin's shapes in the GDS" % where)
    for name in sorted(macro["pins"]):
        if not labelled[name]:
            faults.append("%s: no label in the GDS" % name)

    supplies = sorted(name for name, record in macro["pins"].items() if record["use"] in ("POWER", "GROUND"))
    signals = len(macro["pins"]) - len(supplies)
    lef_count = sum(lef_shapes.values())
    found = signals > 0 and len(supplies) > 0 and lef_count > 0 and len(labels) > 0
    ok = found and not faults
    if faults:
        detail = "%d faults, first: %s" % (len(faults), faults[0])
    elif not found:
        detail = "%d signal pins, %d supply pins, %d shapes and %d labels found" % (
            signals, len(supplies), lef_count, len(labels))
    else:
        detail = "%d signal pins, %s: %d shapes and %d labels match the GDS" % (
            signals, " and ".join(supplies), lef_count, len(labels))

    per_layer = Counter(layer for layer, _ in lef_shapes.elements())
    report.append("Pin shapes and labels by layer:")
    report.append("  %-6s %8s %8s %8s" % ("metal", "LEF", "GDS", "labels"))
    for metal in metals:
        gds_count = sum(count for (layer, _), count in gds_shapes.items() if layer == metal)
        label_count = sum(1 for label in labels if label[0] == metal)
        if per_layer[metal] or gds_count or label_count:
            report.append("  %-6s %8d %8d %8d" % (metal, per_layer[metal], gds_count, label_count))
    verdicts["gds_pins"] = verdict_line("gds_pins", ok, detail)
    report.append(verdicts["gds_pins"])
    report.extend("  " + fault for fault in faults)
    report.append("")
    report.append("Run time %.1f s" % (time.time() - started))
    return verdicts


# ---------------------------------------------------------------------------
# Main
# ---------------------------------------------------------------------------

def main():
    if len(sys.argv) != 5:
        for name in CHECKS:
            print(verdict_line(name, False, "usage: handoff_gds_check.py LEF GDS LAYER_MAP REPORT"))
        return 1
    lef_name, gds_name, map_name, report_name = sys.argv[1:]

    report = ["LEF abstract against the GDS", ""]
    try:
        verdicts = check(lef_name, gds_name, map_name, report)
    except CheckError as error:
        verdicts = {name: verdict_line(name, False, str(error)) for name in CHECKS}
        report.extend(verdicts.values())
    except Exception as error:
        verdicts = {name: verdict_line(name, False, "crash: %s: %s" % (type(error).__name__, error)) for name in CHECKS}
        report.extend(verdicts.values())

    try:
        with open(report_name, "w") as file:
            file.write("\n".join(report) + "\n")
    except OSError as error:
        verdicts = {name: verdict_line(name, False, "report %s cannot be written: %s" % (report_name, error))
                    for name in CHECKS}

    for name in CHECKS:
        print(verdicts[name])
    return 0 if all(line.startswith("PASS") for line in verdicts.values()) else 1


sys.exit(main())
