#!/usr/bin/env python3
# Partition pin plan cases

import argparse
import os
import sys

# Keep the case folder free of bytecode
sys.dont_write_bytecode = True

from make_pin_cases import ROOT, HERE, nm, read_plan, read_directions

PLAN = os.path.join(ROOT, "flow", "ring_stop", "pin_plan.tcl")
RTL = os.path.join(ROOT, "rtl", "ring_stop.v")

DIE = (0, 0, 120744, 58320)
PIN_WIDTH = 24
ROW_SITES = 2196

# M5 supply straps, two every 5.4 um, x ranges in nm
STRAPS = [(low + offset, low + offset + 120) for low in range(1320, DIE[2], 5400) for offset in (0, 192)]

# Register files on the band-facing edge, lower-left corners in nm
MACROS = [
    ("u_bank0", "fakeregfile_64x64", 19580, 1104, "N"),
    ("u_bank1", "fakeregfile_64x64", 27940, 1104, "FN"),
    ("u_address_sram", "fakeregfile_32x46", 54800, 1104, "N"),
    ("u_request_sram", "fakeregfile_32x46", 60880, 1104, "FN"),
]

# One ring and one feedthrough bit on each side edge, as the flow puts them
SIDE_PINS = {
    "ring_in_req[0]": ("west", 16956),
    "feedthrough_in_req[0]": ("west", 17148),
    "ring_out_req[0]": ("east", 17148),
    "feedthrough_out_req[0]": ("east", 16956),
}


def place(settings, groups):
    origin = nm(settings["pin_plan_origin"])
    pitch = nm(settings["pin_plan_pitch"])
    clearance = nm(settings["pin_plan_clearance"])

    def free(x):
        reach = PIN_WIDTH // 2 + clearance
        return all(x + reach <= low or x - reach >= high for low, high in STRAPS)

    pins = {}
    for group, edge, first, last, ports in groups:
        if edge != "south" or (first - origin) % pitch:
            raise SystemExit("make_partition_pin_cases: %s is not on the south edge's pin grid" % group)
        slot = (first - origin) // pitch
        for name in ports:
            while not free(origin + slot * pitch):
                slot += 1
            pins[name] = (edge, origin + slot * pitch)
            slot += 1
        if origin + (slot - 1) * pitch != last:
            raise SystemExit("make_partition_pin_cases: %s does not end at %d nm, the straps differ from the grid's"
                             % (group, last))
    return pins, origin, pitch, free


def write_def(path, title, pins, macros, settings, directions):
    layer = settings["pin_plan_layer"]
    depth = nm(settings["pin_plan_depth"])
    all_pins = dict(pins)
    all_pins.update(SIDE_PINS)
    lines = [
        "# %s" % title,
        "# Generated from flow/ring_stop/pin_plan.tcl by",
        "# python3 tests/cases/floorplan/make_partition_pin_cases.py",
        "VERSION 5.8 ;",
        'DIVIDERCHAR "/" ;',
        'BUSBITCHARS "[]" ;',
        "DESIGN ring_stop ;",
        "UNITS DISTANCE MICRONS 1000 ;",
        "DIEAREA ( %d %d ) ( %d %d ) ;" % DIE,
        "ROW ROW_0 asap7sc7p5t 1080 1080 N DO %d BY 1 STEP 54 0 ;" % ROW_SITES,
        "ROW ROW_1 asap7sc7p5t 1080 56970 FS DO %d BY 1 STEP 54 0 ;" % ROW_SITES,
        "COMPONENTS %d ;" % len(macros),
    ]
    lines += ["    - %s %s + FIXED ( %d %d ) %s ;" % macro for macro in macros]
    lines += ["END COMPONENTS", "PINS %d ;" % len(all_pins)]
    for name, (edge, position) in all_pins.items():
        if edge == "south":
            shape = (layer, -PIN_WIDTH // 2, -depth // 2, PIN_WIDTH // 2, depth // 2)
            location = (position, DIE[1] + depth // 2)
        else:
            shape = ("M4", -depth // 2, -PIN_WIDTH // 2, depth // 2, PIN_WIDTH // 2)
            location = (DIE[0] + depth // 2 if edge == "west" else DIE[2] - depth // 2, position)
        lines += [
            "    - %s + NET %s + DIRECTION %s + USE SIGNAL" % (name, name, directions[name]),
            "      + PORT",
            "        + LAYER %s ( %d %d ) ( %d %d )" % shape,
            "        + FIXED ( %d %d ) N ;" % location,
        ]
    lines.append("END PINS")
    lines.append("NETS %d ;" % len(all_pins))
    lines += ["    - %s ( PIN %s ) + USE SIGNAL ;" % (name, name) for name in all_pins]
    lines += ["END NETS", "END DESIGN", ""]
    with open(path, "w") as handle:
        handle.write("\n".join(lines))
    print("make_partition_pin_cases: wrote %s (%d pins)" % (path, len(all_pins)))


def main():
    parser = argparse.ArgumentParser(description="Write the partition pin plan cases of the floorplan check.")
    parser.add_argument("--good", metavar="DEF", help="write only the layout that follows the plan, to DEF")
    arguments = parser.parse_args()

    settings, groups = read_plan(PLAN)
    directions = read_directions(RTL)
    pins, origin, pitch, free = place(settings, groups)
    print("make_partition_pin_cases: %d groups, %d pins" % (len(groups), len(pins)))

    # Write the plan as it stands
    if arguments.good:
        write_def(arguments.good, "Partition pins as planned", pins, MACROS, settings, directions)
        return

    # Swap two bits of the snoop copy
    swapped = dict(pins)
    swapped["snoop_data[3]"], swapped["snoop_data[4]"] = pins["snoop_data[4]"], pins["snoop_data[3]"]
    write_def(os.path.join(HERE, "partition_pin_bit_out_of_order.def"),
              "Partition pins with snoop_data[3] and snoop_data[4] swapped", swapped, MACROS, settings, directions)

    # Move one status pin to a free position between the west span's groups
    spans = [(first, last) for _, _, first, last, _ in groups]
    used = {x for _, x in pins.values()}
    slot = (9000 - origin) // pitch
    while True:
        x = origin + slot * pitch
        if free(x) and x not in used and not any(first <= x <= last for first, last in spans):
            break
        slot += 1
    moved = dict(pins)
    moved["table_empty"] = ("south", x)
    write_def(os.path.join(HERE, "partition_pin_outside_span.def"),
              "Partition pins with table_empty at %.3f um, outside its group" % (x / 1000), moved, MACROS,
              settings, directions)

    # Move the address SRAM west until its front reaches scan_chain1
    shifted = [macro if macro[0] != "u_address_sram" else macro[:2] + (51600,) + macro[3:] for macro in MACROS]
    write_def(os.path.join(HERE, "partition_pin_before_macro.def"),
              "Partition pins as planned, with the address SRAM at 51.6 um in front of scan_chain1", pins, shifted,
              settings, directions)


if __name__ == "__main__":
    main()
