#!/usr/bin/env python3
# Sign-off margins by pin group

import re
import sys


def read_plan(path):
    text = open(path).read()
    body = re.search(r"^set (?:::)?pin_plan_groups \{(.*?)^\}", text, re.M | re.S)
    if not body:
        sys.exit("group_margins: no group list in %s" % path)
    groups = []
    for line in body.group(1).strip().splitlines():
        match = re.match(r"\s*(\S+)\s+(north|south)\s+\S+\s+\S+\s+\{(.*)\}\s*$", line)
        if not match:
            sys.exit("group_margins: cannot read the plan line: %s" % line.strip())
        ports = []
        for entry in match.group(3).split():
            bus = re.match(r"^(\w+)\[(\d+):(\d+)\]$", entry)
            if bus:
                first, last = int(bus.group(2)), int(bus.group(3))
                step = 1 if last >= first else -1
                ports += ["%s[%d]" % (bus.group(1), bit) for bit in range(first, last + step, step)]
            else:
                ports.append(entry)
        groups.append((match.group(1), match.group(2), set(ports)))
    # The partition's plan names the ports of its other edges, the top's
    # rings stand on its west and east edges
    if re.search(r"^set (?:::)?pin_plan_other_edges", text, re.M):
        for name, edge in (("ring_in", "west"), ("feedthrough_in", "west"), ("ring_out", "east"),
                           ("feedthrough_out", "east")):
            groups.append((name, edge, re.compile(r"^%s_" % name)))
        return groups
    for ring in range(4):
        groups.append(("ring%d_in" % ring, "west", re.compile(r"^ring%d_in_" % ring)))
        groups.append(("ring%d_out" % ring, "east", re.compile(r"^ring%d_out_" % ring)))
    return groups


def read_slacks(path, kind):
    # Worst slack of each port, from the paths that start or end at it
    worst = {}
    lines = 0
    for line in open(path):
        fields = line.rstrip("\n").split("\t")
        if fields[0] != "slack":
            continue
        if len(fields) < 7:
            sys.exit("group_margins: cannot read the line: %s" % line.strip())
        lines += 1
        if fields[1] != kind:
            continue
        slack = float(fields[4]) * 1000.0
        for name in (fields[5], fields[6]):
            if "/" not in name:
                worst[name] = min(slack, worst.get(name, slack))
    if lines == 0:
        sys.exit("group_margins: no slack lines in %s" % path)
    return worst


def member(group, port):
    members = group[2]
    return members.match(port) is not None if hasattr(members, "match") else port in members


def main():
    if len(sys.argv) != 4:
        sys.exit("usage: group_margins.py PIN_PLAN SETUP_STA_TSV HOLD_STA_TSV")
    groups = read_plan(sys.argv[1])
    setup = read_slacks(sys.argv[2], "max")
    hold = read_slacks(sys.argv[3], "min")
    print("%-14s %-6s %10s %10s" % ("group", "edge", "setup_ps", "hold_ps"))
    for group in groups:
        figures = []
        for slacks in (setup, hold):
            values = [value for port, value in slacks.items() if member(group, port)]
            figures.append("%.1f" % min(values) if values else "none")
        print("%-14s %-6s %10s %10s" % (group[0], group[1], figures[0], figures[1]))


if __name__ == "__main__":
    main()
