#!/usr/bin/env python3
"""Partitions' mean clock arrival, flat timing against the flow's own report."""
import re
import sys

FLAT_LIMIT = 3.0
AGREE_LIMIT = 2.0
PARTITIONS = ["u_ring_stop0", "u_ring_stop1", "u_ring_stop2", "u_ring_stop3"]


def stop(message):
    print(f"clock_means_compare: ERROR {message}")
    sys.exit(2)


def read(path):
    try:
        with open(path) as handle:
            return handle.read().splitlines()
    except OSError as error:
        stop(f"cannot read {path}: {error}")


# Read the flat offsets from the top's mean, by corner
def flat_offsets(path):
    offsets = {}
    for line in read(path):
        if not line.startswith("clock_means:"):
            continue
        match = re.match(r"clock_means: (\w+) (late|early), (\S+)\s+\d+ flops, mean [-\d.]+ ps, "
                         r"[-\d.]+ to [-\d.]+ ps, ([-+\d.]+) ps from the top's$", line)
        if not match:
            stop(f"cannot parse {path}: {line}")
        corner, _, group, offset = match.groups()
        if group in PARTITIONS:
            offsets[(corner, group)] = float(offset)
    return offsets


# Read the flow's offsets from its reports at each corner: late at the slow
# and typical corners, early at the fast one
def flow_offsets(paths):
    offsets = {}
    pattern = (r"(u_ring_stop\d)/clk\s+pin late .* mean\s+[-\d.]+ \(\s*([-+\d.]+) from the top's\), "
               r"early mean\s+[-\d.]+ \(\s*([-+\d.]+) from the top's\)$")
    for path, corner, edge in zip(paths, ("slow", "typical", "fast"), (1, 1, 2)):
        found = 0
        for line in read(path):
            if not line.startswith("u_ring_stop"):
                continue
            match = re.match(pattern, line)
            if not match:
                stop(f"cannot parse {path}: {line}")
            offsets[(corner, match.group(1))] = float(match.group(edge + 1))
            found += 1
        if found != len(PARTITIONS):
            stop(f"{path} gives {found} partitions, expected {len(PARTITIONS)}")
    return offsets


def main():
    if len(sys.argv) != 5:
        stop("usage: clock_means_compare.py FLAT_LOG SLOW_REPORT TYPICAL_REPORT FAST_REPORT")
    flat = flat_offsets(sys.argv[1])
    flow = flow_offsets(sys.argv[2:5])
    misses = 0
    print(f"clock_means_compare: {'corner':8} {'partition':13} {'flat':>7} {'flow':>7} {'flow-flat':>9}")
    for corner in ("slow", "typical", "fast"):
        for group in PARTITIONS:
            if (corner, group) not in flat:
                stop(f"flat timing gives no {corner} mean for {group}")
            difference = flow[(corner, group)] - flat[(corner, group)]
            verdict = []
            if abs(flat[(corner, group)]) > FLAT_LIMIT:
                verdict.append(f"flat over {FLAT_LIMIT:.0f} ps")
            if abs(difference) > AGREE_LIMIT:
                verdict.append(f"flow off by over {AGREE_LIMIT:.0f} ps")
            misses += bool(verdict)
            print(f"clock_means_compare: {corner:8} {group:13} {flat[(corner, group)]:+7.1f} "
                  f"{flow[(corner, group)]:+7.1f} {difference:+9.1f} {', '.join(verdict) or 'ok'}")
    if misses:
        print(f"clock_means_compare: FAIL {misses} partition corners")
        sys.exit(1)
    print("clock_means_compare: PASS every partition within 3 ps of the top's mean flat, and the flow within 2 ps")


if __name__ == "__main__":
    main()
