#!/usr/bin/env python3
"""Sums the clock arrivals that clock_groups.tcl wrote, by the clock gate above each register."""
import collections
import statistics
import sys


def read(path):
    groups = collections.defaultdict(list)
    delays = {}
    with open(path) as file:
        for number, line in enumerate(file, 1):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != 7:
                sys.exit(f"{path}:{number}: {len(fields)} fields, expected 7")
            name, arrival, gate, _, _, _, cells = fields
            try:
                groups[gate].append(float(arrival))
            except ValueError:
                sys.exit(f"{path}:{number}: arrival {arrival!r} is not a number")
            if gate:
                delays[gate] = sum(1 for cell in cells.split(",") if cell.startswith("gate_delay"))
    if not groups:
        sys.exit(f"{path}: no register")
    return groups, delays


def main():
    if len(sys.argv) != 2:
        sys.exit("usage: clock_groups.py ARRIVALS")
    groups, delays = read(sys.argv[1])
    every = [value for values in groups.values() for value in values]
    print(f"registers {len(every)}: {min(every):.1f} to {max(every):.1f} ps, "
          f"mean {statistics.mean(every):.1f} ps, spread {max(every) - min(every):.1f} ps")
    if "" in groups:
        free = groups[""]
        print(f"ungated {len(free)}: {min(free):.1f} to {max(free):.1f} ps, mean {statistics.mean(free):.1f} ps")
    means = sorted((statistics.mean(values), gate) for gate, values in groups.items() if gate)
    if not means:
        return
    print(f"gated groups {len(means)}: means {means[0][0]:.1f} to {means[-1][0]:.1f} ps")
    by_delay = collections.defaultdict(list)
    for mean, gate in means:
        by_delay[delays[gate]].append(mean)
    for count in sorted(by_delay):
        values = by_delay[count]
        print(f"  {count} delay buffers: {len(values)} groups, means {min(values):.1f} to {max(values):.1f} ps")
    spreads = [max(values) - min(values) for gate, values in groups.items() if gate]
    print(f"  spread inside a group: median {statistics.median(spreads):.1f} ps, at most {max(spreads):.1f} ps")
    for label, part in (("earliest", means[:3]), ("latest", means[-3:])):
        for mean, gate in part:
            print(f"  {label} {gate}: mean {mean:.1f} ps, {len(groups[gate])} registers, "
                  f"{delays[gate]} delay buffers")


if __name__ == "__main__":
    main()
