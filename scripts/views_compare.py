"""Compare the top timed on the partition's timing views with flat timing.

Reads the pin tables that scripts/views_compare.tcl writes, one for each
method (views, flat), mode and corner: a row for each partition pin with its
group and the worst setup and hold slack of the paths through it. For each
mode, corner, check and pin group it reports the group's worst pin in flat
timing with the slack that the views give the same pin, and the pin where
the views are kindest. It fails where the views give a pin more than BAR ps
more slack than flat timing, unless flat timing leaves that pin more than
EXEMPT ps; and it fails on any table that is missing, cut short or unread.

Usage: python3 scripts/views_compare.py FOLDER "MODES" "CORNERS" [BAR EXEMPT]
"""

import os
import sys

GROUPS = ("ring", "feedthrough", "local", "completion", "test")
CHECKS = (("setup", 4), ("hold", 5))


class Unread(Exception):
    pass


def load(path):
    if not os.path.isfile(path):
        raise Unread(f"{path} is missing")
    rows = {}
    with open(path) as table:
        for number, line in enumerate(table, 1):
            if line.startswith("#") or not line.strip():
                continue
            words = line.split()
            if len(words) != 6 or words[2] not in GROUPS or words[3] not in ("input", "output"):
                raise Unread(f"{path} line {number} cannot be read: {line.strip()}")
            values = []
            for word in words[4:]:
                if word == "none":
                    values.append(None)
                    continue
                try:
                    values.append(float(word))
                except ValueError:
                    raise Unread(f"{path} line {number} has no slack: {word}")
            rows[(words[0], words[1])] = (words[2], words[3], *values)
    if not rows:
        raise Unread(f"{path} has no pin")
    return rows


def compare(views, flat, bar, exempt, label, out, extremes):
    if set(views) != set(flat):
        only = sorted(set(views) ^ set(flat))[:3]
        raise Unread(f"{label}: the views and flat timing list different pins, such as {only}")
    misses = 0
    for check, column in CHECKS:
        # Kindest pin on each side of the exemption, for the summary
        for pin, row in flat.items():
            flat_slack = row[column - 2]
            views_slack = views[pin][column - 2]
            if flat_slack is None or views_slack is None:
                continue
            side = "judged" if flat_slack <= exempt else "exempt"
            key = (side, check)
            if key not in extremes or views_slack - flat_slack > extremes[key][0]:
                extremes[key] = (views_slack - flat_slack, pin, label.split()[1], flat_slack)
        for group in GROUPS:
            for direction in ("input", "output"):
                pins = [pin for pin, row in flat.items() if row[0] == group and row[1] == direction]
                if not pins:
                    continue
                timed = [pin for pin in pins if flat[pin][column - 2] is not None]
                if not timed:
                    out(f"views_compare: {label} {check:5} {group:11} {direction:6} no path in flat timing")
                    continue
                worst = min(timed, key=lambda pin: flat[pin][column - 2])
                flat_worst = flat[worst][column - 2]
                views_worst = views[worst][column - 2]
                # The views' kindness at each pin that flat timing finds
                kindest = None
                for pin in timed:
                    flat_slack = flat[pin][column - 2]
                    views_slack = views[pin][column - 2]
                    kindness = float("inf") if views_slack is None else views_slack - flat_slack
                    judged = flat_slack <= exempt
                    if judged and (kindest is None or kindness > kindest[0]):
                        kindest = (kindness, pin, views_slack, flat_slack)
                    if judged and kindness > bar:
                        misses += 1
                views_text = "none" if views_worst is None else f"{views_worst:8.1f}"
                line = (f"views_compare: {label} {check:5} {group:11} {direction:6} worst {worst[0]}/{worst[1]}:"
                        f" views {views_text} flat {flat_worst:8.1f}")
                if kindest is None:
                    line += f"; every pin above {exempt:.0f} ps in flat timing"
                else:
                    kindness, pin, views_slack, flat_slack = kindest
                    verdict = "FAIL" if kindness > bar else "ok"
                    line += f"; kindest {pin[0]}/{pin[1]} {kindness:+.1f} ps {verdict}"
                out(line)
    return misses


def main(arguments):
    if len(arguments) not in (3, 5):
        print("views_compare: ERROR usage: views_compare.py FOLDER MODES CORNERS [BAR EXEMPT]")
        return 2
    folder, modes, corners = arguments[0], arguments[1].split(), arguments[2].split()
    bar, exempt = (float(arguments[3]), float(arguments[4])) if len(arguments) == 5 else (2.0, 50.0)
    if not modes or not corners:
        print("views_compare: ERROR no mode or no corner given")
        return 2
    misses = 0
    extremes = {}
    try:
        for mode in modes:
            for corner in corners:
                views = load(os.path.join(folder, f"views.{mode}.{corner}.txt"))
                flat = load(os.path.join(folder, f"flat.{mode}.{corner}.txt"))
                misses += compare(views, flat, bar, exempt, f"{mode:5} {corner:7}", print, extremes)
    except Unread as error:
        print(f"views_compare: ERROR {error}")
        return 2
    for side, text in (("judged", f"{exempt:.0f} ps or less"), ("exempt", f"above {exempt:.0f} ps")):
        for check, _ in CHECKS:
            if (side, check) in extremes:
                kindness, pin, corner, flat_slack = extremes[(side, check)]
                print(f"views_compare: kindest {check:5} at {text} of flat slack: {kindness:+.2f} ps at"
                      f" {pin[0]}/{pin[1]}, {corner} corner, flat {flat_slack:.1f} ps")
    if misses:
        print(f"views_compare: FAIL the views are more than {bar:.0f} ps kinder than flat timing"
              f" at {misses} pin checks with {exempt:.0f} ps or less of flat slack")
        return 1
    print(f"views_compare: PASS the views are nowhere more than {bar:.0f} ps kinder than flat timing"
          f" where flat timing leaves {exempt:.0f} ps or less")
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
