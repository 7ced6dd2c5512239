# ===========================================================================
# gds_xor_base_layers.py   XOR of two layouts below M1
# ===========================================================================

# Run as: $PYTHON_EXE gds_xor_base_layers.py BASE_GDS REVISION_GDS LAYER_PROPERTIES
# LAYER_PROPERTIES is the kit's KLayout layer file (asap7.lyp), which must
# give every layer below its number here. The top cells are compared
# flat, in KLayout's deep mode, which keeps the hierarchy while it works
# and gives the flat result.

import re
import sys
import time
import xml.etree.ElementTree as ElementTree

import klayout.db as db

# Layers below M1 by the kit's names: GDS layer, datatype, and whether
# every layout of the design must hold shapes on it. A design can be
# without SLVT cells, dummy gates or SRAM cells.
BASE_LAYERS = (
    ("well",      1, 0, True),
    ("fin",       2, 0, True),
    ("Gate",      7, 0, True),
    ("Dummy",     8, 0, False),
    ("GCut",     10, 0, True),
    ("Active",   11, 0, True),
    ("Nselect",  12, 0, True),
    ("Pselect",  13, 0, True),
    ("LIG",      16, 0, True),
    ("LISD",     17, 0, True),
    ("V0",       18, 0, True),
    ("SDT",      88, 0, True),
    ("SLVT",     97, 0, False),
    ("LVT",      98, 0, True),
    ("SRAMVT",  110, 0, False),
)

# Pin, label and other purposes of these layers, and the substrate pin,
# are compared too wherever either layout has them.
SUBSTRATE = 3

THREADS = 4


class CheckError(Exception):
    pass


def verdict(ok, name, detail):
    print("%s  gds_xor  %-10s %s" % ("PASS" if ok else "FAIL", name, detail))
    return ok


# ---------------------------------------------------------------------------
# Kit layer properties
# ---------------------------------------------------------------------------

def read_layer_names(file_name):
    try:
        root = ElementTree.parse(file_name).getroot()
    except (OSError, ElementTree.ParseError) as error:
        raise CheckError("layer properties %s cannot be read: %s" % (file_name, error))
    names = {}
    for properties in root.iter("properties"):
        text = properties.findtext("name") or ""
        match = re.fullmatch(r"\s*(\d+)\s*/\s*(\d+)\s+(.+?)\s*", text)
        if match:
            names[(int(match.group(1)), int(match.group(2)))] = match.group(3)
    if not names:
        raise CheckError("no layer names in %s" % file_name)
    return names


def read_layout(file_name):
    layout = db.Layout()
    try:
        layout.read(file_name)
    except RuntimeError as error:
        raise CheckError("%s cannot be read: %s" % (file_name, error))
    tops = layout.top_cells()
    if len(tops) != 1:
        raise CheckError("%s has %d top cells" % (file_name, len(tops)))
    return layout, tops[0]


# ---------------------------------------------------------------------------
# Comparison
# ---------------------------------------------------------------------------

def region(layout, top, layer, datatype, store):
    index = layout.find_layer(layer, datatype)
    if index is None:
        return db.Region()
    return db.Region(top.begin_shapes_rec(index), store)


def main():
    if len(sys.argv) != 4:
        raise CheckError("usage: gds_xor_base_layers.py BASE_GDS REVISION_GDS LAYER_PROPERTIES")
    base_file, revision_file, properties_file = sys.argv[1:4]

    names = read_layer_names(properties_file)
    for name, layer, datatype, required in BASE_LAYERS:
        found = names.get((layer, datatype))
        if found != name + " drawing":
            raise CheckError("%s names %d/%d '%s', not '%s drawing'" % (properties_file, layer, datatype, found, name))

    start = time.time()
    base, base_top = read_layout(base_file)
    revision, revision_top = read_layout(revision_file)
    if abs(base.dbu - revision.dbu) > 1e-9:
        raise CheckError("database units differ: %g and %g um" % (base.dbu, revision.dbu))
    print("read %s and %s in %.0f s" % (base_file, revision_file, time.time() - start))

    numbers = {layer for name, layer, datatype, required in BASE_LAYERS} | {SUBSTRATE}
    listed = {(layer, datatype) for name, layer, datatype, required in BASE_LAYERS}
    others = set()
    for layout in (base, revision):
        for index in layout.layer_indexes():
            info = layout.get_info(index)
            if info.layer in numbers and (info.layer, info.datatype) not in listed:
                others.add((info.layer, info.datatype))
    layers = [(name, layer, datatype, required) for name, layer, datatype, required in BASE_LAYERS]
    for layer, datatype in sorted(others):
        name = names.get((layer, datatype), "layer %d" % layer).replace(" ", "_")
        layers.append((name, layer, datatype, False))

    store = db.DeepShapeStore()
    store.threads = THREADS
    failed = 0
    for name, layer, datatype, required in layers:
        start = time.time()
        base_shapes = region(base, base_top, layer, datatype, store)
        revision_shapes = region(revision, revision_top, layer, datatype, store)
        base_count = base_shapes.count()
        revision_count = revision_shapes.count()
        difference = base_shapes ^ revision_shapes
        counts = "%-6s %9d base %9d revision" % ("%d/%d" % (layer, datatype), base_count, revision_count)
        if base_count == 0 and revision_count == 0:
            ok = verdict(not required, name, "%s  no polygons in either%s" % (counts, ", expected some" if required else ""))
        elif difference.is_empty():
            ok = verdict(True, name, "%s  XOR empty, %.0f s" % (counts, time.time() - start))
        else:
            box = difference.bbox()
            ok = verdict(False, name, "%s  XOR %d shapes within (%.3f %.3f) (%.3f %.3f) um" % (
                counts, difference.count(), box.left * base.dbu, box.bottom * base.dbu,
                box.right * base.dbu, box.top * base.dbu))
        failed += not ok

    if failed:
        print("GDS-XOR FAIL: %d of %d layers below M1 differ or are missing" % (failed, len(layers)))
        return 1
    print("GDS-XOR PASS: %d layers below M1 equal" % len(layers))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except CheckError as error:
        print("FAIL  gds_xor  %s" % error)
        print("GDS-XOR FAIL")
        sys.exit(1)
