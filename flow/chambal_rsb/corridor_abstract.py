"""Open the monitor corridor and the keep-out on one layer of the top's abstract.

The abstract writer blocks each routing layer over the whole die, less the
areas that the database blocks for routing. The corridor ECO leaves no
blockage in the corridor, so its holes are cut here: every obstruction
rectangle of the layer loses the corridor and the keep-out.

Usage: python3 flow/chambal_rsb/corridor_abstract.py LEF LAYER "x1 y1 x2 y2" ...
"""

import re
import sys


def subtract(rectangles, hole):
    hx1, hy1, hx2, hy2 = hole
    pieces = []
    for x1, y1, x2, y2 in rectangles:
        if hx1 >= x2 or hx2 <= x1 or hy1 >= y2 or hy2 <= y1:
            pieces.append((x1, y1, x2, y2))
            continue
        low, high = max(y1, hy1), min(y2, hy2)
        for piece in ((x1, y1, x2, hy1), (x1, hy2, x2, y2), (x1, low, hx1, high), (hx2, low, x2, high)):
            if piece[2] > piece[0] and piece[3] > piece[1]:
                pieces.append(piece)
    return pieces


def main(arguments):
    if len(arguments) < 3:
        print("corridor_abstract: ERROR usage: corridor_abstract.py LEF LAYER RECT ...")
        return 2
    path, layer, holes = arguments[0], arguments[1], [tuple(float(v) for v in text.split()) for text in arguments[2:]]
    with open(path) as source:
        lines = source.read().split("\n")
    out = []
    in_obs = False
    current = None
    rectangles = []
    indent = "      "
    cut = 0

    def flush():
        nonlocal rectangles, cut
        if current == layer and rectangles:
            before = len(rectangles)
            for hole in holes:
                rectangles = subtract(rectangles, hole)
            cut += 1
            out.extend(f"{indent}RECT {x1:.3f} {y1:.3f} {x2:.3f} {y2:.3f} ;" for x1, y1, x2, y2 in rectangles)
            print(f"corridor_abstract: {layer} obstruction of {before} rectangles cut into {len(rectangles)}")
        rectangles = []

    for line in lines:
        stripped = line.strip()
        if stripped == "OBS":
            in_obs = True
            out.append(line)
            continue
        if in_obs:
            found = re.match(r"LAYER (\S+) ;", stripped)
            rect = re.match(r"RECT (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;", stripped)
            if found or stripped == "END":
                flush()
                current = found.group(1) if found else None
                if stripped == "END":
                    in_obs = False
                out.append(line)
                continue
            if rect and current == layer:
                rectangles.append(tuple(float(v) for v in rect.groups()))
                continue
        out.append(line)
    if cut == 0:
        print(f"corridor_abstract: ERROR {path} has no {layer} obstruction to open")
        return 1
    with open(path, "w") as target:
        target.write("\n".join(out))
    print(f"corridor_abstract: wrote {path}")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
