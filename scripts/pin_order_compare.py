#!/usr/bin/env python3
"""Compare a pin order file with a reference, pin for pin."""

import sys


def read_pins(path):
    pins = {}
    order = []
    for number, line in enumerate(open(path), 1):
        if line.startswith("#") or not line.strip():
            continue
        fields = line.split()
        if len(fields) != 6:
            print(f"pin_order_compare: ERROR {path}:{number}: cannot read the line: {line.strip()}")
            sys.exit(2)
        pins[fields[0]] = tuple(fields[1:])
        order.append(fields[0])
    if not pins:
        print(f"pin_order_compare: ERROR {path} holds no pin")
        sys.exit(2)
    return pins, order


def main():
    if len(sys.argv) != 3:
        sys.exit("usage: pin_order_compare.py PIN_ORDER REFERENCE")
    pins, order = read_pins(sys.argv[1])
    reference, reference_order = read_pins(sys.argv[2])
    print(f"pin_order_compare: {len(pins)} pins of {sys.argv[1]} against {len(reference)} of {sys.argv[2]}")

    # Every pin as in the reference: direction, edge, layer and position
    faults = []
    for name in reference_order:
        if name not in pins:
            faults.append(f"{name} is missing")
        elif pins[name] != reference[name]:
            faults.append(f"{name} is {' '.join(pins[name])}, was {' '.join(reference[name])}")
    for name in order:
        if name not in reference:
            faults.append(f"{name} is new")
    if order != reference_order and not faults:
        faults.append("the pins are listed in another order")
    if faults:
        print(f"pin_order_compare: FAIL {len(faults)} differences, such as {'; '.join(faults[:3])}")
        sys.exit(1)
    print(f"pin_order_compare: PASS every one of the {len(pins)} pins stands as in the reference")


if __name__ == "__main__":
    main()
