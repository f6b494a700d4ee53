#!/usr/bin/env python3
"""Clock arrivals of a layout against those of the layout it was made from

Reads the files of scripts/clock_arrivals.tcl for a layout BEFORE and a layout
AFTER at the corners given, and reports how much later each group of the
registers that both have arrives, the registers that only AFTER has, and the
clock nets that gained or lost a pin with the arrival at their drivers.

Usage: python3 scripts/clock_shift.py BEFORE_PREFIX AFTER_PREFIX "CORNERS"
(files PREFIX.CORNER.txt)
"""

import sys


def fail(message):
    print(f"clock_shift: ERROR {message}")
    sys.exit(2)


def load(path):
    registers, nets = {}, {}
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    for number, line in enumerate(lines, 1):
        words = line.split()
        try:
            if words[0] == "register" and len(words) == 4:
                registers[words[1]] = (float(words[2]), float(words[3]))
            elif words[0] == "net" and len(words) in (5, 6):
                loads = words[5].split(",") if len(words) == 6 else []
                nets[words[1]] = (words[2], words[3], float(words[4]), loads)
            else:
                raise ValueError
        except (ValueError, IndexError):
            fail(f"{path} line {number} is not a register or net line")
    if not registers or not nets:
        fail(f"{path} has no register or no clock net")
    return registers, nets


def fab_registers(nets):
    """Register clock pins below the fab_clk port"""
    outputs = {}
    for name, (driver, _, _, _) in nets.items():
        if driver != "port":
            outputs.setdefault(driver.rsplit("/", 1)[0], []).append(name)
    found, todo, seen = set(), ["fab_clk"], set()
    while todo:
        net = todo.pop()
        if net in seen or net not in nets:
            continue
        seen.add(net)
        for load in nets[net][3]:
            cell = load.rsplit("/", 1)[0]
            if cell in outputs:
                todo += outputs[cell]
            else:
                found.add(load)
    return found


def main(arguments):
    if len(arguments) != 3:
        fail("usage: clock_shift.py BEFORE_PREFIX AFTER_PREFIX CORNERS")
    before_prefix, after_prefix, corners = arguments[0], arguments[1], arguments[2].split()
    print("clock_shift: late arrivals in ps, AFTER less BEFORE, at registers that both layouts have")
    print(f"clock_shift: {'corner':8} {'registers':16} {'count':>6} {'min':>7} {'max':>7} {'mean':>7}"
          f"   mean before -> after")
    for corner in corners:
        before, before_nets = load(f"{before_prefix}.{corner}.txt")
        after, after_nets = load(f"{after_prefix}.{corner}.txt")
        fab = fab_registers(before_nets)
        common = [pin for pin in before if pin in after]
        groups = (("top, ring_clk", lambda pin: not pin.startswith("u_ring_stop") and pin not in fab),
                  ("top, fab_clk", lambda pin: pin in fab),
                  ("partitions", lambda pin: pin.startswith("u_ring_stop")))
        for label, member in groups:
            pins = [pin for pin in common if member(pin)]
            if not pins:
                fail(f"no register of {label} at the {corner} corner")
            shifts = [after[pin][0] - before[pin][0] for pin in pins]
            mean_before = sum(before[pin][0] for pin in pins) / len(pins)
            mean_after = sum(after[pin][0] for pin in pins) / len(pins)
            print(f"clock_shift: {corner:8} {label:16} {len(pins):6} {min(shifts):+7.2f} {max(shifts):+7.2f}"
                  f" {sum(shifts) / len(shifts):+7.2f}   {mean_before:7.2f} -> {mean_after:7.2f}")
        added = [after[pin][0] for pin in after if pin not in before]
        if added:
            print(f"clock_shift: {corner:8} {'top, added':16} {len(added):6} {'':7} {'':7} {'':7}   "
                  f"{'':7}    {sum(added) / len(added):7.2f} ({min(added):.2f} to {max(added):.2f})")
        for name, (driver, cell, arrival, loads) in sorted(before_nets.items()):
            if name not in after_nets or driver == "port":
                continue
            gained = sorted(set(after_nets[name][3]) - set(loads))
            lost = sorted(set(loads) - set(after_nets[name][3]))
            if gained or lost:
                print(f"clock_shift: {corner:8} net {name} ({cell}) gained {', '.join(gained) or 'none'},"
                      f" lost {', '.join(lost) or 'none'}: driver {arrival:.2f} -> {after_nets[name][2]:.2f} ps")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
