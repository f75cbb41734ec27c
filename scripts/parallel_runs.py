#!/usr/bin/env python3
# ==============================================================================
# parallel_runs.py : wires running beside a net in a routed DEF
# ==============================================================================
"""Usage: parallel_runs.py DEF NET... [--reach UM] [--most N]

For each NET, sums the length over which wires of other nets run parallel
to it on the same layer, within REACH um centre to centre (1.0 by default),
and lists the N neighbours with the longest runs (6 by default). Vias and
pin patches are left out. Exits 1 when the DEF cannot be read or a NET has
no routed wire in it."""

import argparse
import collections
import re
import sys

SEGMENT = re.compile(r"(?:ROUTED|NEW) (\w+)(?: TAPER)? \( (\d+) (\d+)(?: \d+)? \) \( (\S+) (\S+)(?: \d+)? \)")


def read_wires(path):
    wires = collections.defaultdict(list)
    name = None
    inside = False
    with open(path) as handle:
        for line in handle:
            if line.startswith("NETS "):
                inside = True
                continue
            if line.startswith("END NETS"):
                break
            if not inside:
                continue
            text = line.strip()
            if text.startswith("- "):
                name = text.split()[1]
            match = SEGMENT.search(text)
            if match and name:
                layer, x0, y0, x1, y1 = match.groups()
                x0, y0 = int(x0), int(y0)
                x1 = x0 if x1 == "*" else int(x1)
                y1 = y0 if y1 == "*" else int(y1)
                wires[name].append((layer, x0, y0, x1, y1))
    if not inside:
        raise ValueError(f"{path} has no NETS section")
    return wires


def overlap(low0, high0, low1, high1):
    return min(high0, high1) - max(low0, low1)


def runs_beside(wires, victim, reach):
    runs = collections.Counter()
    for layer, x0, y0, x1, y1 in wires[victim]:
        horizontal = y0 == y1
        for other, segments in wires.items():
            if other == victim:
                continue
            for other_layer, u0, v0, u1, v1 in segments:
                if other_layer != layer:
                    continue
                if horizontal and v0 == v1 and 0 < abs(v0 - y0) <= reach:
                    length = overlap(min(x0, x1), max(x0, x1), min(u0, u1), max(u0, u1))
                elif not horizontal and u0 == u1 and 0 < abs(u0 - x0) <= reach:
                    length = overlap(min(y0, y1), max(y0, y1), min(v0, v1), max(v0, v1))
                else:
                    continue
                if length > 0:
                    runs[other] += length
    return runs


def main():
    parser = argparse.ArgumentParser(usage=__doc__)
    parser.add_argument("def_file")
    parser.add_argument("nets", nargs="+")
    parser.add_argument("--reach", type=float, default=1.0)
    parser.add_argument("--most", type=int, default=6)
    options = parser.parse_args()
    try:
        wires = read_wires(options.def_file)
    except (OSError, ValueError) as error:
        print(f"FAIL parallel_runs: {error}")
        return 1
    units = 1000
    status = 0
    for victim in options.nets:
        if not wires.get(victim):
            print(f"FAIL parallel_runs: {victim} has no routed wire in {options.def_file}")
            status = 1
            continue
        runs = runs_beside(wires, victim, options.reach * units)
        length = sum(abs(x1 - x0) + abs(y1 - y0) for _, x0, y0, x1, y1 in wires[victim])
        print(f"{victim}: {length / units:.1f} um of wire, {len(runs)} neighbours within "
              f"{options.reach} um, {sum(runs.values()) / units:.1f} um of parallel run")
        for other, run in runs.most_common(options.most):
            print(f"  {other} {run / units:.1f} um")
    return status


if __name__ == "__main__":
    sys.exit(main())
