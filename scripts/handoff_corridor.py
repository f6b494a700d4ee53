"""Hand-off check of the monitor corridor: the top's abstract and GDS leave it open.

Reads LEVEL_corridor.txt of the hand-off folder (layer, corridor, keep-out,
width, tracks), the top's LEF abstract and its GDS with the kit's layer map,
and fails on any shape of the layer over the corridor or the keep-out.

Usage: python3 scripts/handoff_corridor.py CORRIDOR_TXT LEF GDS LYT MACRO
"""

import re
import sys

import klayout.db


def fail_read(message):
    print(f"handoff_check: ERROR {message}")
    sys.exit(2)


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def main(arguments):
    if len(arguments) != 5:
        fail_read("usage: handoff_corridor.py CORRIDOR_TXT LEF GDS LYT MACRO")
    text_path, lef_path, gds_path, lyt_path, macro = arguments
    settings = {}
    try:
        for line in open(text_path):
            if line.startswith("#") or not line.strip():
                continue
            key, *values = line.split()
            settings[key] = values
        layer = settings["layer"][0]
        areas = [[float(v) for v in settings[name]] for name in ("corridor", "keepout")]
        width = float(settings["width"][0])
        lef = open(lef_path).read()
        lyt = open(lyt_path).read()
    except (OSError, KeyError, IndexError, ValueError) as error:
        fail_read(f"cannot read the corridor description or its views: {error}")
    if any(len(area) != 4 for area in areas) or areas[0][3] - areas[0][1] + 1e-9 < width:
        print(f"handoff_check: FAIL {text_path} states a corridor narrower than {width} um")
        return 1

    # Shapes of the layer in the abstract, pins and obstructions
    found = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", lef, re.S | re.M)
    if not found:
        fail_read(f"{lef_path} holds no macro {macro}")
    lef_hits = []
    for block in re.finditer(r"^\s*(PIN \S+|OBS)\b(.*?)^\s*END\b", found.group(1), re.S | re.M):
        current = None
        for line in block.group(2).splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer_match:
                current = layer_match.group(1)
            rect = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if rect and current == layer:
                box = [float(v) for v in rect.groups()]
                if any(overlaps(box, area) for area in areas):
                    lef_hits.append((block.group(1).split()[0].lower(), box))

    # Shapes of the layer in the GDS, through the whole hierarchy
    mapped = re.search(rf"'{re.escape(layer)} : (\d+)/(\d+)'", lyt)
    if not mapped:
        fail_read(f"{lyt_path} maps no layer {layer}")
    number = int(mapped.group(1))
    layout = klayout.db.Layout()
    try:
        layout.read(gds_path)
    except RuntimeError as error:
        fail_read(f"cannot read {gds_path}: {error}")
    top = layout.top_cell()
    gds_hits = 0
    for index in layout.layer_indexes():
        info = layout.get_info(index)
        if info.layer != number:
            continue
        for area in areas:
            box = klayout.db.DBox(*area)
            shapes = klayout.db.RecursiveShapeIterator(layout, top, index, klayout.db.Box(box.to_itype(layout.dbu)), False)
            while not shapes.at_end():
                gds_hits += 1
                shapes.next()
    print(f"handoff_check: corridor {layer} {areas[0]} and keep-out {areas[1]}: {len(lef_hits)} abstract shapes, {gds_hits} GDS shapes on {layer}/{number} there")
    for kind, box in lef_hits[:5]:
        print(f"handoff_check: FAIL the abstract's {kind} on {layer} at {box} covers the corridor or the keep-out")
    if lef_hits or gds_hits:
        print("handoff_check: FAIL the corridor is not open in the hand-off views")
        return 1
    print("handoff_check: the corridor and the keep-out are open in the top's abstract and GDS")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
