#!/usr/bin/env python3
# Hand-off timing against sign-off

import hashlib
import json
import re
import sys

LIMIT_PS = 1.0
CODES = {"slow": "SS", "typical": "TT", "fast": "FF"}


def fail(message):
    print(f"handoff_compare: ERROR {message}")
    sys.exit(2)


def digest(path):
    hasher = hashlib.sha256()
    try:
        with open(path, "rb") as stream:
            for block in iter(lambda: stream.read(1 << 20), b""):
                hasher.update(block)
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    return hasher.hexdigest()


def read_result(path, level, mode, corner):
    try:
        with open(path) as stream:
            text = stream.read().strip()
    except OSError as error:
        fail(f"cannot read {path}: {error}")
    match = re.fullmatch(rf"{level} {mode} {corner} setup (-?[0-9.]+) hold (-?[0-9.]+)", text)
    if not match:
        fail(f"cannot read {path}: '{text}'")
    return {"setup": float(match.group(1)) * 1000, "hold": float(match.group(2)) * 1000}


if len(sys.argv) != 6:
    fail("usage: handoff_compare.py RESULTS SIGNOFF_REPORTS HANDOFF_DIR 'LEVELS' 'MODES'")
results, signoff, handoff, levels, modes = sys.argv[1:]

# Check that sign-off judged the layouts of this hand-off
reports = {}
for level in levels.split():
    path = f"{signoff}/{level}/report.json"
    try:
        with open(path) as stream:
            reports[level] = json.load(stream)
    except (OSError, ValueError) as error:
        fail(f"cannot read {path}: {error}")
    judged = {}
    for name, value in reports[level].get("inputs", {}).items():
        found = re.search(r"/results/[^/]+/([^/]+)/[^/]+/6_final\.gds$", name)
        if found:
            judged[found.group(1)] = value
    if level not in judged:
        fail(f"{path} names no routed GDS of {level}")
    for name, value in sorted(judged.items()):
        gds = f"{handoff}/{name}/{name}.gds"
        if digest(gds) != value:
            fail(f"{path} judged another {name} layout than {gds}")
    print(f"handoff_compare: {path}: {reports[level].get('verdict')}, on the GDS of this hand-off ({', '.join(sorted(judged))})")

# Compare each worst slack with sign-off's, on sign-off's parasitics and on
# the hand-off's own, which are sign-off's extraction with its date cleared.
# Both must come within 1 ps.
print("handoff_compare: worst slack in ps; the bar is the written SDC, on sign-off's parasitics and on the hand-off SPEF, within 1 ps")
header = f"{'level':12} {'mode':6} {'corner':8} {'check':6} {'sign-off':>9} {'SDC':>9} {'diff':>7} {'SDC+SPEF':>9} {'diff':>7}"
print(f"handoff_compare: {header}")
misses = 0
largest = {"bar": 0.0, "spef": 0.0}
for level in levels.split():
    figures = reports[level].get("figures", {})
    for mode in modes.split():
        for corner, code in CODES.items():
            base = f"{results}/{level}.{mode}.{corner}"
            own = read_result(f"{base}.signoff_rc.txt", level, mode, corner)
            spef = read_result(f"{base}.handoff_rc.txt", level, mode, corner)
            for check in ("setup", "hold"):
                key = f"{check}_slack_{mode}_{code}_ns"
                if not isinstance(figures.get(key), (int, float)):
                    fail(f"{signoff}/{level}/report.json has no figure {key}")
                reference = figures[key] * 1000
                bar = own[check] - reference
                stated = spef[check] - reference
                largest["bar"] = max(largest["bar"], abs(bar))
                largest["spef"] = max(largest["spef"], abs(stated))
                mark = ""
                if abs(bar) > LIMIT_PS or abs(stated) > LIMIT_PS:
                    misses += 1
                    mark = "  FAIL"
                print(f"handoff_compare: {level:12} {mode:6} {corner:8} {check:6} {reference:9.3f} {own[check]:9.3f} "
                      f"{bar:+7.3f} {spef[check]:9.3f} {stated:+7.3f}{mark}")

print(f"handoff_compare: largest difference {largest['bar']:.3f} ps on sign-off's parasitics, "
      f"{largest['spef']:.3f} ps on the hand-off SPEF")
if misses:
    print(f"handoff_compare: FAIL {misses} slacks differ from sign-off by more than {LIMIT_PS} ps")
    sys.exit(1)
print(f"handoff_compare: PASS every worst slack within {LIMIT_PS} ps of sign-off")
