#!/usr/bin/env python3
"""Clock balance swaps for the routed top."""
import itertools
import sys

CORNERS = ("slow", "typical", "fast")


def stop(message):
    print(f"clock choose: ERROR {message}")
    sys.exit(1)


def read_table(path):
    base = None
    options = {}
    with open(path) as handle:
        for line in handle:
            if line.startswith("#") or not line.strip():
                continue
            fields = line.split()
            offsets = [float(value) for value in fields[2:]]
            if fields[0] == "base":
                base = offsets
            else:
                options[(fields[0], fields[1])] = offsets
    if base is None:
        stop(f"{path} has no base line")
    return base, options


def main():
    if len(sys.argv) != 6:
        stop("usage: clock_choose.py CANDIDATES SLOW_TABLE TYPICAL_TABLE FAST_TABLE SWAPS")
    candidates = []
    with open(sys.argv[1]) as handle:
        for line in handle:
            fields = line.split()
            if not fields:
                continue
            if ":" not in fields:
                stop(f"cannot read this candidate: {line.strip()}")
            split = fields.index(":")
            candidates.append((fields[0], fields[1], fields[2:split], fields[split + 1:]))
    tables = [read_table(path) for path in sys.argv[2:5]]
    base = [value for table in tables for value in table[0]]
    partitions = len(tables[0][0])

    # Each choice of a cell shifts the offsets by what its swap alone gave
    choices = []
    for name, master, others, _ in candidates:
        options = [(master, [0.0] * len(base))]
        for other in others:
            shifted = []
            for table in tables:
                if (name, other) not in table[1]:
                    stop(f"no timing of {name} as {other}")
                shifted.extend(table[1][(name, other)])
            options.append((other, [after - before for after, before in zip(shifted, base)]))
        choices.append(options)

    # Try every combination, scored by the worst offset at any corner, then by
    # the sum of each partition's worst, then by the fewest swaps
    def cost(offsets):
        return sum(max(abs(offsets[corner * partitions + partition]) for corner in range(len(CORNERS)))
                   for partition in range(partitions))

    def rate(combination):
        offsets = list(base)
        for options, index in zip(choices, combination):
            if index:
                offsets = [value + shift for value, shift in zip(offsets, options[index][1])]
        key = (round(max(abs(value) for value in offsets), 1), round(cost(offsets), 1),
               sum(1 for index in combination if index))
        return key, tuple(combination), offsets

    # Up to 12 candidates, every combination; above that, from none, the
    # best single change at a time while the score falls
    best = None
    if len(choices) <= 12:
        for combination in itertools.product(*[range(len(options)) for options in choices]):
            trial = rate(combination)
            if best is None or trial[0] < best[0]:
                best = trial
    else:
        best = rate([0] * len(choices))
        improved = True
        while improved:
            improved = False
            current = best
            for position, options in enumerate(choices):
                for index in range(len(options)):
                    combination = list(current[1])
                    combination[position] = index
                    trial = rate(combination)
                    if trial[0] < best[0]:
                        best = trial
                        improved = True

    (worst, score, count), combination, offsets = best
    print(f"clock choose: before, worst {max(abs(value) for value in base):.1f} ps, cost {cost(base):.1f} ps, "
          f"offsets {format_offsets(base, partitions)}")
    print(f"clock choose: {count} swaps, worst {worst:.1f} ps, cost {score:.1f} ps, "
          f"predicted offsets {format_offsets(offsets, partitions)}")
    with open(sys.argv[5], "w") as handle:
        handle.write(f"# candidate, threshold voltage, new one : cells; predicted worst {worst:.1f} ps, cost {score:.1f} ps, "
                     f"offsets {format_offsets(offsets, partitions)}\n")
        for (name, master, _, cells), options, index in zip(candidates, choices, combination):
            if index:
                handle.write(f"{name} {master} {options[index][0]} : {' '.join(cells)}\n")
                print(f"clock choose: {name} from {master} to {options[index][0]}")


def format_offsets(offsets, partitions):
    groups = []
    for corner, name in enumerate(CORNERS):
        values = offsets[corner * partitions:(corner + 1) * partitions]
        groups.append(name + " " + "/".join(f"{value:+.1f}" for value in values))
    return ", ".join(groups)


if __name__ == "__main__":
    main()
