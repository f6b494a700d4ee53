#!/usr/bin/env python3
"""Band wire of the snoop and partial groups in a routed top DEF."""

import argparse
import re
import sys


def fail(message):
    print(f"band_wire: ERROR {message}")
    sys.exit(2)


def read_lef_pins(path):
    """Pin centres of the partition's abstract, in um from its origin."""
    text = open(path).read()
    pins = {}
    for match in re.finditer(r"\n  PIN (\S+)\n(.*?)\n  END \1", text, re.S):
        rect = re.search(r"RECT\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)\s+([\d.-]+)", match.group(2))
        if rect:
            x1, y1, x2, y2 = map(float, rect.groups())
            pins[match.group(1)] = ((x1 + x2) / 2, (y1 + y2) / 2)
    if not pins:
        fail(f"no pins in {path}")
    return pins


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("def_file")
    parser.add_argument("partition_lef")
    args = parser.parse_args()

    text = open(args.def_file).read()
    units = int(re.search(r"UNITS DISTANCE MICRONS (\d+)", text).group(1))
    partition_pins = read_lef_pins(args.partition_lef)

    # Place the partitions and the top's pins
    origins = {}
    for match in re.finditer(r"- (u_ring_stop\d) ring_stop \+ (?:PLACED|FIXED) \( (-?\d+) (-?\d+) \) (\S+)", text):
        origins[match.group(1)] = (int(match.group(2)) / units, int(match.group(3)) / units, match.group(4))
    if len(origins) != 4:
        fail(f"found {len(origins)} partitions, expected 4")
    top_pins = {}
    pins_section = text[text.index("\nPINS"):text.index("END PINS")]
    for match in re.finditer(r"- (\S+) \+ NET .*?(?:PLACED|FIXED) \( (-?\d+) (-?\d+) \)", pins_section, re.S):
        top_pins[match.group(1)] = int(match.group(2)) / units

    # Read the cells and the nets
    components = {}
    comp_section = text[text.index("\nCOMPONENTS"):text.index("END COMPONENTS")]
    for match in re.finditer(r"- (\S+) (\S+) \+", comp_section):
        components[match.group(1)] = match.group(2)
    nets_section = text[text.index("\nNETS"):text.index("END NETS")]
    net_pins = {}
    net_length = {}
    driven_by = {}
    for net in nets_section.split("\n    - ")[1:]:
        name = net.split(None, 1)[0]
        head = net.split("+", 1)[0]
        net_pins[name] = re.findall(r"\( (\S+) (\S+) \)", head)
        length = 0
        for segment in re.finditer(r"(?:ROUTED|NEW) (M\d) \( (-?\d+) (-?\d+) (?:\S+ )?\) \( (\S+) (\S+) (?:\S+ )?\)", net):
            x1, y1 = int(segment.group(2)), int(segment.group(3))
            x2 = x1 if segment.group(4) == "*" else int(segment.group(4))
            y2 = y1 if segment.group(5) == "*" else int(segment.group(5))
            length += abs(x2 - x1) + abs(y2 - y1)
        net_length[name] = length / units
        for instance, pin in net_pins[name]:
            driven_by.setdefault(instance, {})[pin] = name

    # Follow each bit from the partition's pin through the top's buffers to
    # the top's pin, and add up the wire
    def is_buffer(instance):
        return re.match(r"(BUF|HB)", components.get(instance, "")) is not None

    groups = {}
    unbuffered = {}
    for name, pins in net_pins.items():
        found = None
        for instance, pin in pins:
            match = re.fullmatch(r"(u_ring_stop(\d))", instance)
            port = re.fullmatch(r"((snoop|partial)_(data|valid|ready))(\[(\d+)\])?", pin)
            if match and port:
                found = (instance, int(match.group(2)), port.group(1), port.group(2), port.group(5))
        if not found:
            continue
        instance, ring, port, group, bit = found
        length = 0.0
        seen = set()
        current = name
        top_pin = None
        while current and current not in seen:
            seen.add(current)
            length += net_length[current]
            pins_here = net_pins[current]
            top = [pin for inst, pin in pins_here if inst == "PIN"]
            if top:
                top_pin = top[0]
                break
            following = None
            for inst, pin in pins_here:
                if inst != instance and is_buffer(inst):
                    for other_pin, other_net in driven_by[inst].items():
                        if other_net not in seen:
                            following = other_net
            current = following
        pin_name = port + (f"[{bit}]" if bit is not None else "")
        if pin_name not in partition_pins:
            fail(f"{pin_name} is not in {args.partition_lef}")
        if top_pin is None:
            unbuffered.setdefault(f"{group}{ring}", []).append(pin_name)
            continue
        if top_pin not in top_pins:
            fail(f"{top_pin} is no top pin")
        groups.setdefault(f"{group}{ring}", []).append(
            (origins[instance][0] + partition_pins[pin_name][0], top_pins[top_pin], length))
    if not groups:
        fail("no net reaches a partition's snoop or partial pin")

    # Count the bit pairs that cross between the partition's edge and the top's edge
    print(f"band_wire: {args.def_file}")
    print(f"{'group':10s} {'bits':>5s} {'wire_um':>10s} {'crossing_pairs':>15s} {'pairs':>6s} {'through_logic':>14s}")
    total = 0.0
    for name in sorted(groups):
        members = groups[name]
        crossing = 0
        for i in range(len(members)):
            for j in range(i + 1, len(members)):
                if (members[i][0] - members[j][0]) * (members[i][1] - members[j][1]) < 0:
                    crossing += 1
        pairs = len(members) * (len(members) - 1) // 2
        wire = sum(member[2] for member in members)
        total += wire
        print(f"{name:10s} {len(members):5d} {wire:10.1f} {crossing:15d} {pairs:6d} {len(unbuffered.get(name, [])):14d}")
    print(f"{'all':10s} {sum(len(m) for m in groups.values()):5d} {total:10.1f}")


if __name__ == "__main__":
    main()
