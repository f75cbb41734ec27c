#!/usr/bin/env python3
# ==============================================================================
# check_spares.py : spare-cell clusters of a final layout
# ==============================================================================
"""Usage: check_spares.py --def DEF --netlist NETLIST [--clusters N]
       [--near-unit PREFIX] [--near-um UM] [--margin N] [--lef LEF]...
       [--used LIST]

DEF and NETLIST are the final layout and the router's flat Verilog of it.
LIST names the spare cells that a metal-only change wired in, one instance
and its role a line. Exits 1 after a FAIL line when a rule is broken, and
when a file is missing or cannot be read.
"""

import argparse
import os
import re
import sys
from collections import Counter, defaultdict

# ------------------------------------------------------------------------------
# Spare clusters
# ------------------------------------------------------------------------------
# Cells of one cluster, by the kind in the instance name
#    kind        cell             count   inputs                                  outputs
GATES = {
    "inv":     ("sg13g2_inv_1",     3,  ("A",),                                 ("Y",)),
    "nand2":   ("sg13g2_nand2_1",   2,  ("A", "B"),                             ("Y",)),
    "nor2":    ("sg13g2_nor2_1",    2,  ("A", "B"),                             ("Y",)),
    "a21oi":   ("sg13g2_a21oi_1",   2,  ("A1", "A2", "B1"),                     ("Y",)),
    "o21ai":   ("sg13g2_o21ai_1",   2,  ("A1", "A2", "B1"),                     ("Y",)),
    "xnor2":   ("sg13g2_xnor2_1",   1,  ("A", "B"),                             ("Y",)),
    "mux2":    ("sg13g2_mux2_1",    1,  ("A0", "A1", "S"),                      ("X",)),
    "sdfrbpq": ("sg13g2_sdfrbpq_1", 1,  ("CLK", "D", "SCD", "SCE", "RESET_B"),  ("Q",)),
}
FLOP = "sdfrbpq"

#    kind        cell             output
TIES = {
    "tielo":   ("sg13g2_tielo",  "L_LO"),
    "tiehi":   ("sg13g2_tiehi",  "L_HI"),
}
HIGH_PIN = "RESET_B"
MAX_TIE_LOADS = 8

# Spare cells the planned metal-only change takes from clusters near the unit
PLANNED_CHANGE_NEEDS = {
    "sg13g2_sdfrbpq_1": 1,
    "sg13g2_nor2_1":    2,
    "sg13g2_a21oi_1":   1,
    "sg13g2_inv_1":     3,
}

DEFAULT_NEAR_UNIT = "u_core.u_echo_path.u_profile_seq."
TIE_CELLS = {cell: pin for cell, pin in TIES.values()}
CONSTANT = re.compile(r"\d*'[bB][01]$")
KIT_LEF = "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef"
SPARE_NAME = re.compile(r"spare_(c\d{2,})_([a-z0-9]+)_(\d+)$")
ROTATED = ("E", "W", "FE", "FW")


class Unreadable(Exception):
    pass


def plain(name):
    return name.replace("\\", "")


def spare_kind(name):
    """(cluster, kind) of a spare instance name, or None."""
    match = SPARE_NAME.match(name)
    if not match or (match.group(2) not in GATES and match.group(2) not in TIES):
        return None
    return match.group(1), match.group(2)


def kind_cell(kind):
    return GATES[kind][0] if kind in GATES else TIES[kind][0]


def read_text(path):
    try:
        with open(path, encoding="utf-8", errors="replace") as handle:
            return handle.read()
    except FileNotFoundError:
        raise Unreadable(f"missing file {path}")
    except OSError as error:
        raise Unreadable(f"cannot read {path} ({error.strerror})")


def read_used(path):
    """{instance: role} of the spare cells that a metal-only change wired in."""
    used = {}
    for number, line in enumerate(read_text(path).splitlines(), 1):
        words = line.split("#", 1)[0].split()
        if not words:
            continue
        if len(words) != 2:
            raise Unreadable(f"{path} line {number}: cannot read '{line.strip()[:60]}', "
                             f"an instance and a role wanted")
        name = plain(words[0])
        if name in used:
            raise Unreadable(f"{path} line {number}: {name} is listed twice")
        used[name] = words[1]
    if not used:
        raise Unreadable(f"{path} lists no cell")
    return used


# ------------------------------------------------------------------------------
# Layout
# ------------------------------------------------------------------------------
class Layout:
    def __init__(self, label, path):
        self.label = label
        self.path = path
        self.masters = {}
        self.places = {}                      # instance: (x, y, orientation) in um
        self.spares = {}                      # instance: (cluster, kind)
        self.unread = []                      # names like spare_* that are no spare
        self.pins = defaultdict(dict)         # spare instance: {pin: net or None}
        self.nets = defaultdict(list)         # net: [(instance, pin)]
        self.external = set()                 # nets on a port or an assign
        self.clock_nets = set()

    def add_instance(self, name, master):
        self.masters[name] = master
        if name.startswith("spare_"):
            found = spare_kind(name)
            if found:
                self.spares[name] = found
            else:
                self.unread.append(name)

    def connect(self, instance, pin, net):
        if net is not None:
            self.nets[net].append((instance, pin))
        if instance in self.spares:
            self.pins[instance][pin] = net

    def clusters(self):
        counts = defaultdict(Counter)
        for cluster, kind in self.spares.values():
            counts[cluster][kind] += 1
        return counts


# ------------------------------------------------------------------------------
# DEF
# ------------------------------------------------------------------------------
NET_PIN = re.compile(r"\(\s*(\S+)\s+(\S+)\s*\)")
USE_CLOCK = re.compile(r"\+\s*USE\s+CLOCK\b")
PLACEMENT = ("PLACED", "FIXED", "COVER")


def find_keyword(text, keyword, start=0):
    """Where keyword opens a line, or -1. A plain find is much faster than a
    multi-line regex over the 55 MB of a routed DEF."""
    at = text.find(keyword, start)
    while at >= 0:
        line = text.rfind("\n", 0, at) + 1
        if not text[line:at].strip() and text[at + len(keyword):at + len(keyword) + 1].isspace():
            return at
        at = text.find(keyword, at + 1)
    return -1


def def_section(text, name, path):
    start = find_keyword(text, name)
    header = re.compile(r"[ \t]+\d+[ \t]*;").match(text, start + len(name)) if start >= 0 else None
    if not header:
        raise Unreadable(f"{path} has no {name} section")
    end = find_keyword(text, "END " + name, header.end())
    if end < 0:
        raise Unreadable(f"{path}: {name} has no END")
    return text[header.end():end]


def head_end(statement):
    """Where the first lone + of a net statement stands, or -1."""
    at = statement.find("+")
    while at > 0 and not (statement[at - 1].isspace() and statement[at + 1:at + 2].isspace()):
        at = statement.find("+", at + 1)
    return at


def strip_def_comments(text):
    if "#" not in text:
        return text
    lines = text.split("\n")
    for index, line in enumerate(lines):
        at = line.find("#")
        if at >= 0 and (at == 0 or line[at - 1].isspace()):
            lines[index] = line[:at]
    return "\n".join(lines)


def read_def(path, with_nets=True):
    layout = Layout("DEF", path)
    text = strip_def_comments(read_text(path))
    units = re.search(r"^[ \t]*UNITS[ \t]+DISTANCE[ \t]+MICRONS[ \t]+(\d+)", text, re.M)
    if not units:
        raise Unreadable(f"{path} has no UNITS DISTANCE MICRONS line")
    scale = float(units.group(1))

    for statement in def_section(text, "COMPONENTS", path).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read component '{' '.join(words[:6])}'")
        name = plain(words[1])
        layout.add_instance(name, words[2])
        for index in range(3, len(words)):
            if words[index] in PLACEMENT:
                try:
                    if words[index + 1] != "(" or words[index + 4] != ")":
                        raise ValueError
                    layout.places[name] = (int(words[index + 2]) / scale, int(words[index + 3]) / scale,
                                           words[index + 5])
                except (IndexError, ValueError):
                    raise Unreadable(f"{path}: cannot read the placement of {name}")
                break

    if not with_nets:
        return layout
    for statement in def_section(text, "NETS", path).split(";"):
        plus = head_end(statement)
        head = statement[:plus] if plus >= 0 else statement
        words = head.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 2:
            raise Unreadable(f"{path}: cannot read net '{' '.join(words[:6])}'")
        net = plain(words[1])
        layout.nets.setdefault(net, [])
        for instance, pin in NET_PIN.findall(head):
            if instance == "PIN":
                layout.external.add(net)
            else:
                layout.connect(plain(instance), pin, net)
        if plus >= 0 and USE_CLOCK.search(statement, plus, plus + 300):
            layout.clock_nets.add(net)
    return layout


# ------------------------------------------------------------------------------
# Verilog
# ------------------------------------------------------------------------------
INSTANCE = re.compile(r"([A-Za-z_][\w$]*)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)", re.S)
CONNECTION = re.compile(r"\.\s*([A-Za-z_][\w$]*)\s*\(([^()]*)\)")
SEPARATORS = re.compile(r"[\s,]*")
DECLARATION = re.compile(r"(?:wire\s+)?(?:\[\s*(\d+)\s*:\s*(\d+)\s*\])?(.*)", re.S)
SKIPPED = ("wire", "supply0", "supply1", "tri", "reg")


def net_name(text):
    return "".join(plain(text).split())


def read_verilog(path):
    layout = Layout("netlist", path)
    text = read_text(path)
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"(^|\s)//[^\n]*", r"\1", text)
    modules = 0
    for statement in text.split(";"):
        statement = statement.strip()
        while statement.startswith("endmodule"):
            statement = statement[len("endmodule"):].strip()
        if not statement:
            continue
        keyword = statement.split(None, 1)[0]

        if keyword in SKIPPED:
            continue
        if keyword == "module":
            modules += 1
            if modules > 1:
                raise Unreadable(f"{path} holds more than one module, so it is not flat")
            continue
        if keyword in ("input", "output", "inout"):
            low, high, names = DECLARATION.fullmatch(statement[len(keyword):].strip()).groups()
            for name in names.split(","):
                name = net_name(name)
                if low is None:
                    layout.external.add(name)
                    continue
                for bit in range(min(int(low), int(high)), max(int(low), int(high)) + 1):
                    layout.external.add(f"{name}[{bit}]")
            continue
        if keyword == "assign":
            left, equals, right = statement[len(keyword):].partition("=")
            if not equals:
                raise Unreadable(f"{path}: cannot read '{statement[:80]}'")
            layout.external.update((net_name(left), net_name(right)))
            continue

        match = INSTANCE.fullmatch(statement)
        if not match:
            raise Unreadable(f"{path}: cannot read '{' '.join(statement.split())[:80]}'")
        master, name, body = match.group(1), net_name(match.group(2)), match.group(3)
        if SEPARATORS.fullmatch(CONNECTION.sub("", body)) is None:
            raise Unreadable(f"{path}: cannot read the pins of instance {name}")
        layout.add_instance(name, master)
        for pin, value in CONNECTION.findall(body):
            value = value.strip()
            if value.startswith("{"):
                bits = [net_name(bit) for bit in value.strip("{}").split(",")]
                for index, net in enumerate(reversed(bits)):
                    layout.connect(name, f"{pin}[{index}]", net)
            else:
                layout.connect(name, pin, net_name(value) or None)
    if modules == 0:
        raise Unreadable(f"{path} holds no module")
    return layout


# ------------------------------------------------------------------------------
# LEF
# ------------------------------------------------------------------------------
def read_sizes(paths):
    """{macro: (width, height)} in um."""
    sizes = {}
    for path in paths:
        macro = None
        for line in read_text(path).splitlines():
            words = line.split()
            if not words:
                continue
            if words[0] == "MACRO" and len(words) > 1:
                macro = words[1]
            elif words[0] == "SIZE" and macro and len(words) >= 4 and words[2] == "BY":
                sizes[macro] = (float(words[1]), float(words[3]))
            elif words[0] == "END" and words[1:2] == [macro]:
                macro = None
    if not sizes:
        raise Unreadable("no MACRO with a SIZE in " + ", ".join(paths))
    return sizes


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
def some(items, limit=3):
    shown = ", ".join(items[:limit])
    return shown + (f" and {len(items) - limit} more" if len(items) > limit else "")


def check_counts(layouts, minimum):
    errors = []
    counts = {layout.label: layout.clusters() for layout in layouts}
    clusters = sorted(set().union(*(found.keys() for found in counts.values())))
    for layout in layouts:
        for name in layout.unread:
            errors.append(f"{name} is not a spare name this check reads ({layout.label})")
        for name, (cluster, kind) in sorted(layout.spares.items()):
            if layout.masters[name] != kind_cell(kind):
                errors.append(f"{name} is a {layout.masters[name]}, not a {kind_cell(kind)} ({layout.label})")
        for cluster in clusters:
            found = counts[layout.label].get(cluster)
            if not found:
                errors.append(f"cluster {cluster} is missing from the {layout.label}")
                continue
            for kind, (cell, count, _, _) in GATES.items():
                if found[kind] != count:
                    errors.append(f"cluster {cluster} has {found[kind]} {cell}, not {count} ({layout.label})")
            if found["tielo"] < 1:
                errors.append(f"cluster {cluster} has no sg13g2_tielo ({layout.label})")
            if found["tiehi"] != 1:
                errors.append(f"cluster {cluster} has {found['tiehi']} sg13g2_tiehi, not 1 ({layout.label})")
    if len(clusters) < minimum:
        errors.append(f"{len(clusters)} clusters, fewer than {minimum}")

    first, second = layouts
    for one, other in ((first, second), (second, first)):
        alone = sorted(set(one.spares) - set(other.spares))
        if alone:
            errors.append(f"{len(alone)} spare cells are in the {one.label} only: {some(alone)}")
    for name in sorted(set(first.spares) & set(second.spares)):
        if first.masters[name] != second.masters[name]:
            errors.append(f"{name} is a {first.masters[name]} in the {first.label} "
                          f"and a {second.masters[name]} in the {second.label}")

    print(f"check_spares: count by kind over {len(clusters)} clusters")
    print(f"check_spares:   {'cell':<18} {'per cluster':<12} {first.label:>8} {second.label:>8}")
    rows = [(cell, str(count), kind) for kind, (cell, count, _, _) in GATES.items()]
    rows += [(TIES["tielo"][0], "1 or more", "tielo"), (TIES["tiehi"][0], "1", "tiehi")]
    for cell, per_cluster, kind in rows:
        totals = [sum(found[kind] for found in counts[layout.label].values()) for layout in layouts]
        print(f"check_spares:   {cell:<18} {per_cluster:<12} {totals[0]:>8} {totals[1]:>8}")
    return (f"{len(clusters)} clusters, at least {minimum} wanted, {len(first.spares)} spare cells in the "
            f"{first.label} and {len(second.spares)} in the {second.label}"), errors


def tie_drivers(layout):
    """{net: [tie instance]} for the nets that spare ties drive."""
    drivers = defaultdict(list)
    for name, (cluster, kind) in layout.spares.items():
        if kind in TIES:
            net = layout.pins[name].get(TIES[kind][1])
            if net is not None:
                drivers[net].append(name)
    return drivers


def is_spare_input(layout, instance, pin):
    found = layout.spares.get(instance)
    return bool(found) and found[1] in GATES and pin in GATES[found[1]][2]


def check_ties(layout, used=()):
    """Every spare input but the flop clock, which the clock rule covers."""
    errors = []
    drivers = tie_drivers(layout)
    low = high = 0
    for name, (cluster, kind) in sorted(layout.spares.items()):
        if kind not in GATES or name in used:
            continue
        for pin in GATES[kind][2]:
            if kind == FLOP and pin == "CLK":
                continue
            wanted = "tiehi" if kind == FLOP and pin == HIGH_PIN else "tielo"
            net = layout.pins[name].get(pin)
            ties = drivers.get(net, [])
            if net is None:
                errors.append(f"{name} {pin} is unconnected ({layout.label})")
            elif not ties:
                errors.append(f"{name} {pin} is on net {net}, which no spare tie drives ({layout.label})")
            elif len(ties) == 1 and layout.spares[ties[0]][0] != cluster:
                errors.append(f"{name} {pin} is tied by {ties[0]} of cluster {layout.spares[ties[0]][0]}"
                              f" ({layout.label})")
            elif len(ties) == 1 and layout.spares[ties[0]][1] != wanted:
                errors.append(f"{name} {pin} is tied by {ties[0]}, not by a {wanted} ({layout.label})")
            elif wanted == "tiehi":
                high += 1
            else:
                low += 1

    worst = 0
    for net, ties in sorted(drivers.items()):
        pins = layout.nets.get(net, [])
        loads = [(instance, pin) for instance, pin in pins if instance not in ties]
        worst = max(worst, len(loads))
        strangers = [f"{instance} {pin}" for instance, pin in loads if not is_spare_input(layout, instance, pin)]
        if len(ties) > 1:
            errors.append(f"tie net {net} is driven by {len(ties)} ties: {some(ties)} ({layout.label})")
        if strangers:
            errors.append(f"tie net {net} also reaches {some(strangers)} ({layout.label})")
        if net in layout.external:
            errors.append(f"tie net {net} reaches a port or an assign ({layout.label})")
        if len(loads) > MAX_TIE_LOADS:
            errors.append(f"tie net {net} has {len(loads)} loads, more than {MAX_TIE_LOADS} ({layout.label})")
    return (f"{low} low and {high} high inputs on ties of their own cluster, {len(drivers)} tie nets "
            f"of at most {worst} loads ({layout.label})"), errors


def output_loads(layout, name, pin):
    """The net on an output pin and what else it reaches."""
    net = layout.pins[name].get(pin)
    others = [f"{instance} {other}" for instance, other in layout.nets.get(net, [])
              if (instance, other) != (name, pin)]
    if net in layout.external:
        others.append("a port or an assign")
    return net, others


def check_outputs(layout, used=()):
    errors = []
    open_count = total = 0
    for name, (cluster, kind) in sorted(layout.spares.items()):
        if kind not in GATES or name in used:
            continue
        for pin in GATES[kind][3]:
            total += 1
            net, others = output_loads(layout, name, pin)
            if net is not None and others:
                errors.append(f"{name} {pin} drives net {net}, which also reaches {some(others)} ({layout.label})")
            else:
                open_count += 1
    return f"{open_count} of {total} spare outputs open ({layout.label})", errors


def check_clocks(layout, clock_nets, used=()):
    errors = []
    drivers = tie_drivers(layout)
    flops = on_tree = tied = 0
    for name, (cluster, kind) in sorted(layout.spares.items()):
        if kind != FLOP or name in used:
            continue
        flops += 1
        net = layout.pins[name].get("CLK")
        ties = drivers.get(net, [])
        if net is None:
            errors.append(f"{name} CLK is unconnected ({layout.label})")
        elif net in clock_nets or net.startswith("clknet_"):
            on_tree += 1
            errors.append(f"{name} CLK is on the clock tree net {net}, not on a tielo of {cluster} "
                          f"({layout.label})")
        elif len(ties) != 1 or layout.spares[ties[0]] != (cluster, "tielo"):
            errors.append(f"{name} CLK is on net {net}, not on a tielo of {cluster} ({layout.label})")
        else:
            tied += 1
    if on_tree:
        return f"{on_tree} of {flops} spare flop clocks on the tree ({layout.label})", errors
    return (f"no spare clock on the tree, {tied} of {flops} flop clocks on a tielo of their own cluster "
            f"({layout.label})"), errors


def tie_nets(layout):
    """Nets that a tie cell of any cluster or of the design drives, and constants."""
    found = set()
    for net, pins in layout.nets.items():
        if CONSTANT.match(net) or any(TIE_CELLS.get(layout.masters.get(instance)) == pin for instance, pin in pins):
            found.add(net)
    return found


def check_used(layout, used):
    """Listed cells wired in, unlisted ones not, all of one cluster."""
    errors = []
    ties = tie_nets(layout)
    clusters = Counter()
    wired = 0
    for name, role in sorted(used.items()):
        found = layout.spares.get(name)
        if name not in layout.masters:
            errors.append(f"{name} ({role}) is not in the {layout.label}")
            continue
        if not found:
            errors.append(f"{name} ({role}) is no spare cell ({layout.label})")
            continue
        cluster, kind = found
        if kind not in GATES:
            errors.append(f"{name} ({role}) is a tie cell, not a spare gate or flop ({layout.label})")
            continue
        clusters[cluster] += 1
        faults = []
        for pin in GATES[kind][2]:
            net = layout.pins[name].get(pin)
            if net is None:
                faults.append(f"{pin} unconnected")
            elif net in ties:
                faults.append(f"{pin} on tie net {net}")
        for pin in GATES[kind][3]:
            net, others = output_loads(layout, name, pin)
            if net is None or not others:
                faults.append(f"{pin} drives nothing")
        if faults:
            errors.append(f"{name} ({role}) is listed as used but not wired in: {', '.join(faults)} ({layout.label})")
        else:
            wired += 1

    for name, (cluster, kind) in sorted(layout.spares.items()):
        if kind not in GATES or name in used:
            continue
        for pin in GATES[kind][3]:
            net, others = output_loads(layout, name, pin)
            if net is not None and others:
                errors.append(f"{name} is a used cell still counted as spare: {pin} drives net {net}, "
                              f"which reaches {some(others)} ({layout.label})")

    if len(clusters) > 1:
        errors.append("the used cells lie in " + ", ".join(f"{count} of cluster {cluster}" for cluster, count
                                                           in sorted(clusters.items())) + f" ({layout.label})")
    where = f"clusters {', '.join(sorted(clusters))}" if len(clusters) > 1 else f"cluster {next(iter(clusters), 'none')}"
    return f"{wired} of {len(used)} listed cells wired in, {where} ({layout.label})", errors


def centre(place, size):
    x, y, orientation = place
    width, height = size
    if orientation in ROTATED:
        width, height = height, width
    return x + width / 2, y + height / 2


def check_near(layout, sizes, prefix, reach, margin, used=None):
    """Without a used list, the planned change's kinds near the unit against
    its need and margin. With one, the intact spare gates near the unit."""
    errors = []
    missing = sorted({master for name, master in layout.masters.items()
                      if (name.startswith(prefix) or name in layout.spares) and master not in sizes})
    if missing:
        errors.append(f"no LEF size for {some(missing)}")
        return "not judged", errors
    unit = [centre(layout.places[name], sizes[layout.masters[name]])
            for name in layout.masters if name.startswith(prefix) and name in layout.places]
    if not unit:
        errors.append(f"no placed cell of {prefix} in the DEF")
        return "not judged", errors
    unplaced = sorted(name for name in layout.spares if name not in layout.places)
    if unplaced:
        errors.append(f"{len(unplaced)} spare cells are not placed: {some(unplaced)}")

    near = Counter()
    clusters = set()
    for name, (cluster, kind) in layout.spares.items():
        if name not in layout.places or (used is not None and (name in used or kind not in GATES)):
            continue
        x, y = centre(layout.places[name], sizes[layout.masters[name]])
        if min(abs(x - unit_x) + abs(y - unit_y) for unit_x, unit_y in unit) <= reach:
            near[layout.masters[name]] += 1
            clusters.add(cluster)

    if used is not None:
        print(f"check_spares: {len(clusters)} clusters have intact spare gates within {reach:g} um of the "
              f"{len(unit)} placed cells of {prefix}")
        print(f"check_spares:   {'cell':<18} {'near':>5}")
        for cell, _, _, _ in GATES.values():
            print(f"check_spares:   {cell:<18} {near[cell]:>5}")
        return (f"{sum(near.values())} intact spare gates in {len(clusters)} clusters within {reach:g} um "
                f"of {prefix}"), errors

    print(f"check_spares: {len(clusters)} clusters have cells within {reach:g} um of the {len(unit)} "
          f"placed cells of {prefix}")
    print(f"check_spares:   {'cell':<18} {'near':>5}   need + margin")
    for cell, need in PLANNED_CHANGE_NEEDS.items():
        print(f"check_spares:   {cell:<18} {near[cell]:>5}   {need} + {margin}")
        if near[cell] < need + margin:
            errors.append(f"{near[cell]} {cell} within {reach:g} um of {prefix}, fewer than {need} + {margin}")
    return f"{len(clusters)} clusters within {reach:g} um of {prefix}", errors


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
class Parser(argparse.ArgumentParser):
    def error(self, message):
        print(f"FAIL check_spares: {message}")
        sys.exit(1)


def main():
    parser = Parser(description="Check the spare-cell clusters of a final layout.")
    parser.add_argument("--def", dest="def_path", required=True, help="final DEF")
    parser.add_argument("--netlist", required=True, help="flat Verilog netlist of the same layout")
    parser.add_argument("--clusters", type=int, default=36, help="fewest clusters")
    parser.add_argument("--near-unit", default=DEFAULT_NEAR_UNIT, help="instance prefix of the unit")
    parser.add_argument("--near-um", type=float, default=150.0, help="Manhattan reach from the unit's cells")
    parser.add_argument("--margin", type=int, default=2, help="spares near the unit beyond the planned need")
    parser.add_argument("--lef", action="append", help="cell LEF for sizes (default: the kit's)")
    parser.add_argument("--used", help="spare cells that a metal-only change wired in, instance and role a line")
    options = parser.parse_args()

    try:
        lefs = options.lef
        if not lefs:
            root = os.environ.get("PDK_ROOT")
            if not root:
                raise Unreadable("PDK_ROOT is not set and no --lef is given")
            lefs = [os.path.join(root, KIT_LEF)]
        sizes = read_sizes(lefs)
        used = read_used(options.used) if options.used else None
        design = read_def(options.def_path)
        netlist = read_verilog(options.netlist)
    except Unreadable as error:
        print(f"FAIL check_spares: {error}")
        return 1

    print(f"check_spares: DEF {design.path}, {len(design.spares)} spare cells")
    print(f"check_spares: netlist {netlist.path}, {len(netlist.spares)} spare cells")
    if used is not None:
        print(f"check_spares: used list {options.used}, {len(used)} cells")
    errors = []
    for layout in (design, netlist):
        if not layout.spares:
            errors.append(f"no spare cell in the {layout.label} {layout.path}")
    if errors:
        for error in errors:
            print(f"check_spares: error: {error}")
        print(f"FAIL check_spares: {errors[0]}")
        return 1

    def report(name, summary, found):
        state = "ok" if not found else f"{len(found)} error{'s' if len(found) > 1 else ''}"
        print(f"check_spares: {name}: {state}, {summary}")
        for error in found:
            print(f"check_spares: error: {name}: {error}")
        errors.extend(f"{name}: {error}" for error in found)

    report("count", *check_counts((design, netlist), options.clusters))
    if used is not None:
        print(f"check_spares:   {'instance':<22} {'role':<16} {'cell':<18} {'output net':<24} loads")
        for name, role in sorted(used.items()):
            found = design.spares.get(name)
            pin = GATES[found[1]][3][0] if found and found[1] in GATES else None
            net, others = output_loads(design, name, pin) if pin else (None, [])
            print(f"check_spares:   {name:<22} {role:<16} {design.masters.get(name, 'missing'):<18} "
                  f"{net or '-':<24} {len(others)}")
        for layout in (design, netlist):
            report("used", *check_used(layout, used))
    skipped = used or ()
    for layout in (design, netlist):
        report("ties", *check_ties(layout, skipped))
    for layout in (design, netlist):
        report("outputs", *check_outputs(layout, skipped))
    for layout in (design, netlist):
        report("clocks", *check_clocks(layout, design.clock_nets, skipped))
    near = check_near(design, sizes, options.near_unit, options.near_um, options.margin, used)
    report("near", *near)

    if errors:
        print(f"FAIL check_spares: {errors[0]}")
        return 1
    if used is not None:
        clusters = design.clusters()
        cluster = design.spares[next(iter(used))][0]
        print(f"PASS check_spares: {len(clusters) - 1} intact clusters and the used cluster {cluster}, "
              f"{len(used)} used cells wired in, ties, outputs and clocks of the other spare cells clean, {near[0]}")
        return 0
    print(f"PASS check_spares: {len(design.clusters())} clusters of {len(design.spares)} spare cells, "
          f"ties, outputs and clocks clean, {near[0]}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
