"""Corridor check: the block leaves the monitor corridor and the keep-out open.

Reads the routed DEF and the block's LEF abstract. Fails on any shape of the
block on the corridor's layer over the corridor or the keep-out: a routed wire
or via of a net, a special wire or via, a pin, a routing blockage or a fill.
In the abstract it fails on an obstruction or pin shape there. It also fails
when the open area is narrower than stated or holds fewer tracks of the layer.

Usage: python3 scripts/check_corridor.py DEF LEF TECH_LEF MACRO LAYER
           "CORRIDOR x1 y1 x2 y2" "KEEPOUT x1 y1 x2 y2" WIDTH_UM TRACKS
"""

import re
import sys


class Unread(Exception):
    pass


def overlaps(a, b):
    return a[0] < b[2] and b[0] < a[2] and a[1] < b[3] and b[1] < a[3]


def read_text(path):
    try:
        with open(path) as source:
            return source.read()
    except OSError as error:
        raise Unread(f"cannot read {path}: {error}")


def section(text, name, path):
    match = re.search(rf"^{name}\s+\d+\s*;(.*?)^END {name}\b", text, re.S | re.M)
    if not match:
        raise Unread(f"{path} has no {name} section")
    return match.group(1)


def lef_via_layers(text):
    """Metal layers of each via that a LEF defines"""
    layers = {}
    for match in re.finditer(r"^VIA (\S+).*?^END \1\b", text, re.S | re.M):
        layers[match.group(1)] = set(re.findall(r"^\s*LAYER (\S+)", match.group(0), re.M))
    return layers


def def_via_layers(text, path):
    layers = {}
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);", section(text, "VIAS", path), re.S | re.M):
        found = re.search(r"\+\s*LAYERS\s+(\S+)\s+(\S+)\s+(\S+)", match.group(2))
        if found:
            layers[match.group(1)] = {found.group(1), found.group(3)}
        else:
            layers[match.group(1)] = set(re.findall(r"\+\s*RECT\s+(\S+)", match.group(2)))
    return layers


POINT = r"\(\s*(-?\d+|\*)\s+(-?\d+|\*)(?:\s+-?\d+)?\s*\)"


def route_shapes(body, layer, via_layers, scale, what, default_width, special):
    """Rectangles in um on the layer of the routed statements of one net"""
    shapes = []
    for statement in re.split(r"\b(?:ROUTED|FIXED|COVER|NEW|SHIELD\s+\S+)\b", body)[1:]:
        words = statement.strip()
        match = re.match(r"(\S+)(?:\s+(\d+))?(?:\s+\+\s+SHAPE\s+\S+)?(?:\s+\+\s+MASK\s+\d+)?\s*(.*)", words, re.S)
        if not match:
            raise Unread(f"cannot read the routing of {what}: {words[:60]}")
        wire_layer, width, rest = match.group(1), match.group(2), match.group(3)
        width = int(width) if width else default_width
        points = []
        last = None
        for point in re.finditer(POINT, rest):
            x = last[0] if point.group(1) == "*" else int(point.group(1))
            y = last[1] if point.group(2) == "*" else int(point.group(2))
            points.append((x, y))
            last = (x, y)
        vias = re.findall(r"\)\s*([A-Za-z_][\w\[\]]*)", rest)
        for patch in re.finditer(r"RECT\s*\(\s*(-?\d+)\s+(-?\d+)\s+(-?\d+)\s+(-?\d+)\s*\)", rest):
            if wire_layer == layer and last is not None:
                x, y = last
                dx1, dy1, dx2, dy2 = (int(value) for value in patch.groups())
                shapes.append(((x + dx1) / scale, (y + dy1) / scale, (x + dx2) / scale, (y + dy2) / scale, f"{what} patch"))
        if wire_layer == layer and len(points) >= 2:
            for (x1, y1), (x2, y2) in zip(points, points[1:]):
                # A regular wire extends half its width past its points, and
                # a special wire ends at them
                half = width / 2
                along = half if not special else 0
                dx, dy = (along, half) if y1 == y2 else (half, along)
                shapes.append(((min(x1, x2) - dx) / scale, (min(y1, y2) - dy) / scale,
                               (max(x1, x2) + dx) / scale, (max(y1, y2) + dy) / scale, f"{what} wire"))
        for name in vias:
            if name in ("RECT", "VIRTUAL", "MASK"):
                continue
            if name not in via_layers:
                raise Unread(f"{what} uses the via {name}, which neither the DEF nor the LEF defines")
            if layer in via_layers[name] and last is not None:
                x, y = points[-1]
                shapes.append(((x - 1) / scale, (y - 1) / scale, (x + 1) / scale, (y + 1) / scale, f"{what} via {name}"))
    return shapes


def check_def(path, layer, via_layers, areas, layer_width):
    text = read_text(path)
    found = re.search(r"UNITS DISTANCE MICRONS (\d+)", text)
    if not found:
        raise Unread(f"{path} has no units")
    scale = int(found.group(1))
    via_layers = dict(via_layers)
    if re.search(r"^VIAS\s+\d+", text, re.M):
        via_layers.update(def_via_layers(text, path))
    shapes = []
    for name in ("NETS", "SPECIALNETS"):
        for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, name, path), re.S | re.M):
            shapes += route_shapes(match.group(2), layer, via_layers, scale, f"{name[:-1].lower()} {match.group(1)}",
                                   round(layer_width * scale), name == "SPECIALNETS")
    if re.search(r"^BLOCKAGES\s+\d+", text, re.M):
        for match in re.finditer(r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+" + POINT + r"\s*" + POINT, section(text, "BLOCKAGES", path)):
            if match.group(1) == layer:
                box = [int(match.group(index)) / scale for index in (2, 3, 4, 5)]
                shapes.append((*box, "routing blockage"))
    if re.search(r"^FILLS\s+\d+", text, re.M):
        for match in re.finditer(r"-\s+LAYER\s+(\S+)[^;]*?RECT\s+" + POINT + r"\s*" + POINT, section(text, "FILLS", path)):
            if match.group(1) == layer:
                box = [int(match.group(index)) / scale for index in (2, 3, 4, 5)]
                shapes.append((*box, "fill"))
    for match in re.finditer(r"^\s*-\s+(\S+)(.*?);\s*$", section(text, "PINS", path), re.S | re.M):
        body = match.group(2)
        for pin_layer, x1, y1, x2, y2 in re.findall(r"LAYER\s+(\S+)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)\s*\(\s*(-?\d+)\s+(-?\d+)\s*\)", body):
            placed = re.search(r"(?:PLACED|FIXED)\s+\(\s*(-?\d+)\s+(-?\d+)\s*\)", body)
            if pin_layer == layer and placed:
                ox, oy = int(placed.group(1)), int(placed.group(2))
                shapes.append(((ox + int(x1)) / scale, (oy + int(y1)) / scale, (ox + int(x2)) / scale,
                               (oy + int(y2)) / scale, f"pin {match.group(1)}"))
    tracks = []
    for start, count, step, track_layer in re.findall(r"^TRACKS\s+Y\s+(-?\d+)\s+DO\s+(\d+)\s+STEP\s+(\d+)\s+LAYER\s+(\S+)", text, re.M):
        if track_layer == layer:
            tracks += [(int(start) + index * int(step)) / scale for index in range(int(count))]
    hits = [shape for shape in shapes if any(overlaps(shape, area) for area in areas)]
    return hits, tracks, len(shapes)


def check_lef(path, macro, layer, areas):
    text = read_text(path)
    found = re.search(rf"^MACRO {re.escape(macro)}\b(.*?)^END {re.escape(macro)}\b", text, re.S | re.M)
    if not found:
        raise Unread(f"{path} holds no macro {macro}")
    hits = []
    count = 0
    for block in re.finditer(r"^\s*(PIN \S+|OBS)\b(.*?)^\s*END\b", found.group(1), re.S | re.M):
        current = None
        for line in block.group(2).splitlines():
            layer_match = re.match(r"\s*LAYER\s+(\S+)", line)
            if layer_match:
                current = layer_match.group(1)
                continue
            rect = re.match(r"\s*RECT\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)", line)
            if rect and current == layer:
                box = [float(value) for value in rect.groups()]
                count += 1
                if any(overlaps(box, area) for area in areas):
                    hits.append((*box, block.group(1).split()[0].lower()))
    if count == 0:
        raise Unread(f"{path} has no {layer} shape at all, so its abstract cannot be judged")
    return hits


def main(arguments):
    if len(arguments) != 9:
        print("check_corridor: ERROR usage: check_corridor.py DEF LEF TECH_LEF MACRO LAYER CORRIDOR KEEPOUT WIDTH TRACKS")
        return 2
    def_path, lef_path, tech_lef, macro, layer, corridor_text, keepout_text, width_text, tracks_text = arguments
    try:
        corridor = [float(value) for value in corridor_text.split()]
        keepout = [float(value) for value in keepout_text.split()]
        width = float(width_text)
        wanted_tracks = int(tracks_text)
        if len(corridor) != 4 or len(keepout) != 4:
            raise ValueError("a rectangle takes four numbers")
    except ValueError as error:
        print(f"check_corridor: ERROR {error}")
        return 2
    areas = [corridor, keepout]
    failures = 0
    try:
        tech_text = read_text(tech_lef)
        via_layers = lef_via_layers(tech_text)
        found = re.search(rf"^LAYER {re.escape(layer)}\b.*?^\s*WIDTH\s+([\d.]+)\s*;", tech_text, re.S | re.M)
        if not found:
            raise Unread(f"{tech_lef} gives no width of {layer}")
        hits, tracks, shapes = check_def(def_path, layer, via_layers, areas, float(found.group(1)))
        print(f"check_corridor: {def_path.split('/')[-1]}: {shapes} shapes on {layer}, {len(hits)} of them in the corridor or over the keep-out")
        for hit in hits[:10]:
            print(f"check_corridor: FAIL {hit[4]} at ({hit[0]:.3f}, {hit[1]:.3f}) to ({hit[2]:.3f}, {hit[3]:.3f}) um")
        failures += len(hits)
        lef_hits = check_lef(lef_path, macro, layer, areas)
        print(f"check_corridor: {lef_path.split('/')[-1]}: {len(lef_hits)} {layer} shapes of the abstract in the corridor or over the keep-out")
        for hit in lef_hits[:10]:
            print(f"check_corridor: FAIL abstract {hit[4]} at ({hit[0]:.3f}, {hit[1]:.3f}) to ({hit[2]:.3f}, {hit[3]:.3f}) um")
        failures += len(lef_hits)
    except Unread as error:
        print(f"check_corridor: ERROR {error}")
        return 2
    open_width = corridor[3] - corridor[1]
    inside = [track for track in tracks if corridor[1] < track < corridor[3]]
    print(f"check_corridor: corridor {open_width:.3f} um wide with {len(inside)} {layer} tracks; stated {width:.3f} um and {wanted_tracks} tracks")
    if not tracks:
        print(f"check_corridor: ERROR the DEF has no {layer} tracks")
        return 2
    if open_width + 1e-9 < width or len(inside) < wanted_tracks:
        print("check_corridor: FAIL the corridor is narrower than stated")
        failures += 1
    if failures:
        print(f"check_corridor: FAIL {failures} faults")
        return 1
    print("check_corridor: PASS the corridor and the keep-out are open")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
