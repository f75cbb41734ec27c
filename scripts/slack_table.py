#!/usr/bin/env python3
# ==============================================================================
# slack_table.py : setup slack by clock from sign-off's reports
# ==============================================================================
"""Usage: slack_table.py SIGNOFF_DIR NETLIST [--mode MODE]

Reads sign-off's timing facts (timing/MODE/CORNER/sta.tsv and setup.rpt)
and the final netlist, and prints for each corner and clock the worst setup
slack at flops and at output ports, leaving out the paths that a
set_max_delay bounds, and the largest latch borrow in sign-off's report
against its limit. Exits 1 when a report is missing or
cannot be read.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

# Cells that pass a clock on, with the pin that takes it
CLOCK_THROUGH = [
    (re.compile(r"sg13g2_(buf|inv|dlygate)\w*$"), "A"),
    (re.compile(r"sg13g2_s?lgcp_\d+$"), "CLK"),
    (re.compile(r"sg13g2_IOPadIn$"), "pad"),
]
OUTPUTS = {"X", "Y", "GCLK", "p2c", "Q", "Q_N"}
CLOCK_PINS = ["CLK", "GATE", "GATE_N", "A_CLK"]



class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "").strip()


# ------------------------------------------------------------------------------
# Netlist
# ------------------------------------------------------------------------------
def read_netlist(path):
    """Cell, pin nets and net drivers of a flat netlist."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    cells, pins, drivers = {}, defaultdict(dict), {}
    instance = re.compile(r"^\s*(\w+)\s+(\\\S+|\w+)\s*\((.*?)\);", re.M | re.S)
    connection = re.compile(r"\.(\w+)\s*\(\s*(\\\S+\s|[^()\s]*)\s*\)")
    for match in instance.finditer(text):
        cell, name = match.group(1), plain(match.group(2))
        if cell in ("module", "input", "output", "wire", "assign"):
            continue
        cells[name] = cell
        for pin, net in connection.findall(match.group(3)):
            net = plain(net)
            if not net:
                continue
            pins[name][pin] = net
            if pin in OUTPUTS:
                drivers[net] = (name, pin)
    if not cells:
        raise Unreadable(f"{path}: no cell instances")
    return cells, pins, drivers


def clock_port(name, cells, pins, drivers):
    """The top port whose clock reaches the instance's clock pin, or None."""
    pin = next((p for p in CLOCK_PINS if p in pins.get(name, {})), None)
    if pin is None:
        return None
    net = pins[name][pin]
    for _ in range(64):
        if net not in drivers:
            return net
        inst, _ = drivers[net]
        through = next((p for rule, p in CLOCK_THROUGH if rule.match(cells[inst])), None)
        if through is None or through not in pins[inst]:
            return None
        net = pins[inst][through]
    return None


# ------------------------------------------------------------------------------
# Sign-off's reports
# ------------------------------------------------------------------------------
def sdc_objects(fields):
    """Names of the objects in fields such as {cells:a} pins:b/D ports:c."""
    names = set()
    for field in fields:
        for word in field.replace("{", " ").replace("}", " ").split():
            if ":" in word:
                names.add(word.split(":", 1)[1])
    return names


def read_bounds(fields):
    """(from names, to names or None) of one set_max_delay line."""
    if "-from" not in fields:
        return None
    start = fields.index("-from") + 1
    stop = fields.index("-to") if "-to" in fields else len(fields) - 1
    to = sdc_objects(fields[fields.index("-to") + 1:-1]) if "-to" in fields else None
    return sdc_objects(fields[start:stop]), to


def bounded(startpoint, endpoint, bounds):
    """The path lies under a set_max_delay: its start is named in -from and
    its end, if the bound has a -to, in -to."""
    start_names = {startpoint, startpoint.rsplit("/", 1)[0]}
    end_names = {endpoint, endpoint.rsplit("/", 1)[0]}
    for froms, tos in bounds:
        if start_names & froms and (tos is None or end_names & tos):
            return True
    return False


def read_facts(path):
    clocks, outputs, setups, bounds = {}, {}, [], []
    try:
        lines = open(path).read().splitlines()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    for line in lines:
        fields = line.split("\t")
        if fields[:2] == ["sdc", "create_clock"]:
            clocks[fields[-1].removeprefix("ports:")] = fields[fields.index("-name") + 1]
        elif fields[:2] == ["sdc", "create_generated_clock"]:
            clocks[fields[-1].removeprefix("ports:")] = fields[fields.index("-name") + 1]
        elif fields[:2] == ["sdc", "set_output_delay"] and "-clock" in fields:
            outputs[fields[-1].removeprefix("ports:")] = fields[fields.index("-clock") + 1].removeprefix("clocks:")
        elif fields[:2] == ["sdc", "set_max_delay"]:
            bound = read_bounds(fields)
            if bound:
                bounds.append(bound)
        elif fields[:3] in (["slack", "max", "setup"], ["slack", "max", "output setup"]):
            if len(fields) < 7:
                raise Unreadable(f"{path}: short slack line: {line}")
            setups.append((float(fields[4]), fields[5], fields[6]))
    if not setups or not clocks:
        raise Unreadable(f"{path}: no setup slack or no clock")
    return clocks, outputs, setups, bounds


def read_borrow(path):
    """(borrow, limit, endpoint) of the first latch path in the report."""
    try:
        text = open(path).read()
    except OSError as error:
        raise Unreadable(f"{path}: {error.strerror}")
    best = None
    for block in text.split("Startpoint:")[1:]:
        actual = re.search(r"actual time borrow\s+(-?[\d.]+)", block)
        limit = re.search(r"max time borrow\s+(-?[\d.]+)", block)
        endpoint = re.search(r"Endpoint:\s*(\S+)", block)
        if actual and limit and endpoint:
            entry = (float(actual.group(1)), float(limit.group(1)), endpoint.group(1))
            if best is None or entry[0] > best[0]:
                best = entry
    return best


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Setup slack by clock from sign-off's reports.")
    parser.add_argument("signoff_dir")
    parser.add_argument("netlist")
    parser.add_argument("--mode", default="func")
    options = parser.parse_args()

    mode_dir = os.path.join(options.signoff_dir, "timing", options.mode)
    try:
        cells, pins, drivers = read_netlist(options.netlist)
        corners = sorted(os.listdir(mode_dir))
    except (Unreadable, OSError) as error:
        print(f"FAIL slack_table: cannot read: {error}")
        return 1
    if not corners:
        print(f"FAIL slack_table: no corner in {mode_dir}")
        return 1

    print(f"Setup slack by clock, mode {options.mode}, from {mode_dir}")
    rows = [("Corner", "Clock", "Flops ns", "Worst flop endpoint", "Ports ns", "Worst port")]
    borrows = []
    for corner in corners:
        try:
            clocks, outputs, setups, bounds = read_facts(os.path.join(mode_dir, corner, "sta.tsv"))
            borrow = read_borrow(os.path.join(mode_dir, corner, "setup.rpt"))
        except Unreadable as error:
            print(f"FAIL slack_table: cannot read: {error}")
            return 1
        worst_flop, worst_port, unknown = {}, {}, []
        for slack, endpoint, startpoint in setups:
            if bounded(startpoint, endpoint, bounds):
                continue
            if "/" not in endpoint:
                clock = outputs.get(endpoint)
                table = worst_port
            else:
                instance = endpoint.rsplit("/", 1)[0]
                cell = cells.get(instance, "")
                if not re.match(r"sg13g2_s?df", cell):
                    continue
                clock = clocks.get(clock_port(instance, cells, pins, drivers) or "")
                table = worst_flop
            if clock is None:
                unknown.append(endpoint)
                continue
            if clock not in table or slack < table[clock][0]:
                table[clock] = (slack, endpoint)
        if unknown:
            print(f"FAIL slack_table: {len(unknown)} endpoints with no clock at {corner}, such as {unknown[0]}")
            return 1
        for clock in sorted(set(worst_flop) | set(worst_port), key=lambda name: (name != "CORE_CLK", name)):
            flop = worst_flop.get(clock, ("-", "-"))
            port = worst_port.get(clock, ("-", "-"))
            rows.append((corner, clock, f"{flop[0]:.3f}" if flop[0] != "-" else "-", flop[1],
                         f"{port[0]:.3f}" if port[0] != "-" else "-", port[1]))
        if borrow:
            borrows.append((corner, borrow))

    widths = [max(len(row[column]) for row in rows) for column in range(len(rows[0]))]
    rule = "  ".join("=" * width for width in widths)
    print()
    for index, row in enumerate(rows):
        if index < 2:
            print(rule)
        print("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    print(rule)
    print()
    for corner, (actual, limit, endpoint) in borrows:
        print(f"Largest latch borrow in sign-off's report at {corner}: {actual:.3f} ns of {limit:.3f} ns at {endpoint}")
    print("PASS slack_table: every endpoint's clock found")
    return 0


if __name__ == "__main__":
    sys.exit(main())
