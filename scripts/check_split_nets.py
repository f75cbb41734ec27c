#!/usr/bin/env python3
# ==============================================================================
# check_split_nets.py : nets that sign-off's extraction reads in pieces
# ==============================================================================
"""Usage: check_split_nets.py --report REPORT_JSON --spef SPEF

Takes the nets that sign-off's parasitics check names as having no or partial
parasitics, and passes only when sign-off's routing check found no open and
the router's own extraction of the same layout (SPEF) joins every pin of each
such net in one resistor network. Exits 1 otherwise, and when a file is
missing or a line of the report or the SPEF is not understood.
"""

import argparse
import json
import re
import sys


def fail(text):
    print("FAIL split_nets: %s" % text)
    sys.exit(1)


def flagged_nets(report):
    checks = report.get("checks")
    if not isinstance(checks, dict) or "parasitics" not in checks or "routing" not in checks:
        fail("the sign-off report has no parasitics or routing check")
    if checks["routing"].get("status") != "pass":
        fail("sign-off's routing check did not pass (%s)" % checks["routing"].get("status"))
    nets = set()
    for item in checks["parasitics"].get("items", []):
        if item.get("status") == "pass":
            continue
        match = re.search(r"partial parasitics \(unrouted or open\?\): (.+)$", item.get("text", ""))
        if not match or re.search(r"\band \d+ more\b", match.group(1)):
            fail("cannot read the nets of parasitics item %s: %s" % (item.get("name"), item.get("text")))
        nets.update(name.strip() for name in match.group(1).split(","))
    return sorted(nets)


def read_spef(path, wanted):
    """{net: (pins, edges)} for the wanted nets."""
    names = {}
    networks = {}
    net = section = None
    with open(path) as handle:
        for line in handle:
            words = line.split()
            if not words:
                continue
            if words[0] == "*NAME_MAP":
                section = "map"
                continue
            if section == "map" and words[0].startswith("*") and len(words) == 2 and words[0][1:].isdigit():
                names[words[0]] = words[1].replace("\\", "")
                continue
            if words[0] == "*D_NET":
                name = names.get(words[1], words[1].replace("\\", ""))
                net = name if name in wanted else None
                if net:
                    networks[net] = (set(), [])
                section = None
                continue
            if net is None:
                continue
            if words[0] in ("*CONN", "*CAP", "*RES"):
                section = words[0]
            elif words[0] == "*END":
                net = None
            elif section == "*CONN" and words[0] in ("*I", "*P"):
                networks[net][0].add(words[1])
            elif section == "*RES" and len(words) == 4:
                networks[net][1].append((words[1], words[2]))
    return networks


def connected(pins, edges):
    parent = {}

    def root(node):
        parent.setdefault(node, node)
        while parent[node] != node:
            parent[node] = parent[parent[node]]
            node = parent[node]
        return node

    for a, b in edges:
        parent[root(a)] = root(b)
    return len({root(pin) for pin in pins}) == 1


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--report", required=True)
    parser.add_argument("--spef", required=True)
    args = parser.parse_args()
    try:
        report = json.load(open(args.report))
        nets = flagged_nets(report)
        if not nets:
            print("PASS split_nets: sign-off's extraction gives every loaded net whole")
            return
        networks = read_spef(args.spef, set(nets))
    except (OSError, ValueError) as error:
        fail("missing file or unreadable input: %s" % error)

    broken = []
    for net in nets:
        if net not in networks:
            fail("%s is not in %s" % (net, args.spef))
        pins, edges = networks[net]
        whole = len(pins) > 1 and connected(pins, edges)
        print("%-30s %d pins, %d resistors, %s" % (net, len(pins), len(edges), "whole" if whole else "in pieces"))
        if not whole:
            broken.append(net)
    if broken:
        fail("%d of %d nets are in pieces in the router's extraction too: %s" % (len(broken), len(nets), ", ".join(broken)))
    print("PASS split_nets: %d nets that sign-off's extraction reads in pieces are whole in the router's, "
          "and sign-off's routing check finds no open: %s" % (len(nets), ", ".join(nets)))


if __name__ == "__main__":
    main()
