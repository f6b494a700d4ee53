#!/usr/bin/env python3
# Top pin plan cases

import argparse
import os
import re

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.normpath(os.path.join(HERE, "..", "..", ".."))
PLAN = os.path.join(ROOT, "flow", "chambal_rsb", "pin_plan.tcl")
RTL = os.path.join(ROOT, "rtl", "chambal_rsb.v")

DIE = (0, 0, 256088, 160840)
PIN_WIDTH = 32

# M7 straps of the top grid, x ranges in nm
STRAPS = [
    (960, 1504), (2048, 2592), (12922, 13466), (13966, 14510),
    (25594, 26138), (26638, 27182), (38266, 38810), (39310, 39854),
    (50938, 51482), (51982, 52526), (62566, 63110), (63610, 64154),
    (64654, 65198), (65698, 66242), (76282, 76826), (77326, 77870),
    (88954, 89498), (89998, 90542), (101626, 102170), (102670, 103214),
    (114298, 114842), (115342, 115886), (126970, 127514), (128014, 128558),
    (139642, 140186), (140686, 141230), (152314, 152858), (153358, 153902),
    (164986, 165530), (166030, 166574), (177658, 178202), (178702, 179246),
    (189286, 189830), (190330, 190874), (191374, 191918), (192418, 192962),
    (203002, 203546), (204046, 204590), (215674, 216218), (216718, 217262),
    (228346, 228890), (229390, 229934), (241018, 241562), (242062, 242606),
    (253690, 254234), (254734, 255278),
]


def nm(text):
    return int(round(float(text) * 1000))


def tcl_words(text):
    words = []
    index = 0
    while index < len(text):
        if text[index].isspace():
            index += 1
        elif text[index] == "{":
            depth = 1
            start = index + 1
            while depth:
                index += 1
                depth += {"{": 1, "}": -1}.get(text[index], 0)
            words.append(text[start:index])
            index += 1
        else:
            start = index
            while index < len(text) and not text[index].isspace():
                index += 1
            words.append(text[start:index])
    return words


def read_plan(path=PLAN):
    with open(path) as handle:
        text = handle.read()
    settings = dict(re.findall(r"^set (?:::)?(pin_plan_\w+) ([^{\s]\S*)$", text, re.M))
    body = re.search(r"^set (?:::)?pin_plan_groups \{(.*?)^\}", text, re.M | re.S).group(1)
    words = tcl_words(body)
    groups = []
    for start in range(0, len(words), 5):
        group, edge, first, last, entries = words[start:start + 5]
        groups.append((group, edge, nm(first), nm(last), expand(tcl_words(entries))))
    return settings, groups


def expand(entries):
    ports = []
    for entry in entries:
        bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", entry)
        if bus:
            base, first, last = bus.group(1), int(bus.group(2)), int(bus.group(3))
            step = 1 if last >= first else -1
            ports += ["%s[%d]" % (base, bit) for bit in range(first, last + step, step)]
        else:
            ports.append(entry)
    return ports


def read_directions(path=RTL):
    directions = {}
    with open(path) as handle:
        for line in handle:
            port = re.match(r"\s*(input|output)\s+logic\s+(?:\[(\d+):(\d+)\]\s+)?(\w+)", line)
            if not port:
                continue
            direction, high, low, name = port.groups()
            if high is None:
                directions[name] = direction.upper()
            else:
                for bit in range(int(low), int(high) + 1):
                    directions["%s[%d]" % (name, bit)] = direction.upper()
    return directions


def place(settings, groups):
    origin = nm(settings["pin_plan_origin"])
    pitch = nm(settings["pin_plan_pitch"])
    clearance = nm(settings["pin_plan_clearance"])

    def free(x):
        reach = PIN_WIDTH // 2 + clearance
        return all(x + reach <= low or x - reach >= high for low, high in STRAPS)

    pins = {}
    for group, edge, first, last, ports in groups:
        if (first - origin) % pitch:
            raise SystemExit("make_pin_cases: %s starts at %d nm, off the pin grid" % (group, first))
        slot = (first - origin) // pitch
        for name in ports:
            while not free(origin + slot * pitch):
                slot += 1
            pins[name] = (edge, origin + slot * pitch)
            slot += 1
        if origin + (slot - 1) * pitch != last:
            raise SystemExit("make_pin_cases: %s does not end at %d nm, the straps differ from the grid's"
                             % (group, last))
    return pins, origin, pitch, free


def write_def(path, title, pins, settings, directions):
    layer = settings["pin_plan_layer"]
    depth = nm(settings["pin_plan_depth"])
    lines = [
        "# %s" % title,
        "# Generated from flow/chambal_rsb/pin_plan.tcl by",
        "# python3 tests/cases/floorplan/make_pin_cases.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN chambal_rsb ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( %d %d ) ( %d %d ) ;" % DIE,
        "PINS %d ;" % len(pins),
    ]
    for name, (edge, x) in pins.items():
        y = DIE[3] - depth // 2 if edge == "north" else DIE[1] + depth // 2
        lines += [
            "    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, directions[name]),
            "      + PORT",
            "        + LAYER %s ( %d %d ) ( %d %d )" % (layer, -PIN_WIDTH // 2, -depth // 2, PIN_WIDTH // 2, depth // 2),
            "        + PLACED ( %d %d ) N ;" % (x, y),
        ]
    lines.append("END PINS")
    lines.append("NETS %d ;" % len(pins))
    lines += ["    - %s ( PIN %s ) + USE SIGNAL ;" % (name, name) for name in pins]
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("make_pin_cases: wrote %s (%d pins)" % (path, len(pins)))


def main():
    parser = argparse.ArgumentParser(description="Write the top pin plan cases of the floorplan check.")
    parser.add_argument("--good", metavar="DEF", help="also write the layout that follows the plan")
    arguments = parser.parse_args()

    settings, groups = read_plan()
    directions = read_directions()
    pins, origin, pitch, free = place(settings, groups)
    print("make_pin_cases: %d groups, %d pins" % (len(groups), len(pins)))

    # Write the plan as it stands
    if arguments.good:
        write_def(arguments.good, "Top pins as planned", pins, settings, directions)

    # Swap two bits of the write data bus
    swapped = dict(pins)
    swapped["ahb_hwdata[3]"], swapped["ahb_hwdata[4]"] = pins["ahb_hwdata[4]"], pins["ahb_hwdata[3]"]
    write_def(os.path.join(HERE, "top_pin_bit_out_of_order.def"),
              "Top pins with ahb_hwdata[3] and ahb_hwdata[4] swapped", swapped, settings, directions)

    # Move one snoop bit to a free position between the groups
    spans = [(first, last) for _, edge, first, last, _ in groups if edge == "north"]
    used = {x for edge, x in pins.values() if edge == "north"}
    slot = (60000 - origin) // pitch
    while True:
        x = origin + slot * pitch
        if free(x) and x not in used and not any(first <= x <= last for first, last in spans):
            break
        slot += 1
    moved = dict(pins)
    moved["snoop1_data[10]"] = ("north", x)
    write_def(os.path.join(HERE, "top_pin_outside_span.def"),
              "Top pins with snoop1_data[10] at %.3f um, outside its group" % (x / 1000), moved, settings,
              directions)


if __name__ == "__main__":
    main()
