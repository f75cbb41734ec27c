#!/usr/bin/env python3
# ==============================================================================
# power_table.py : core power by class and by unit
# ==============================================================================

import argparse
import json
import re
import sys
from collections import Counter, defaultdict
from pathlib import Path

TOLERANCE = 0.02

OUTPUT_PINS = {"X", "Y", "Q", "Q_N", "GCLK", "p2c", "A_DOUT", "L_HI", "L_LO"}
PAD_PINS = {"pad", "padres", "iovdd", "iovss", "vdd", "vss"}
CLOCK_PINS = {"CLK", "GATE", "GATE_N", "A_CLK", "A_BIST_CLK"}
SCAN_PINS = {"SCE", "SCD"}
RESET_PINS = {"RESET_B", "SET_B"}

PAD_CELL = re.compile(r"^(sg13g2_(IOPad\w+|Corner|Filler\d+)|bondpad\w*)$")
REGISTER_CELL = re.compile(r"^sg13g2_(s?df\w+|dl[hl]\w+)$")
GATE_CELL = re.compile(r"^sg13g2_s?lgcp\w*$")
STANDARD_CELL = re.compile(r"^sg13g2_")
ENABLED = re.compile(r"\$_S?DFFE_\w+$")

CLASSES = ["macro", "sequential", "clock", "combinational"]
FIGURES = {"macro": "macro_power_mw", "sequential": "sequential_power_mw",
           "clock": "clock_power_mw", "combinational": "combinational_power_mw",
           "pad": "pad_power_mw", "total": "power_mw"}

ENGINE = r"u_core\.u_echo_path\.g_engine\[(\d)\]\."
UNIT_RULES = [
    (ENGINE + r"u_conv_engine\.u_tap_segment\.", "engine {} tap segment"),
    (ENGINE + r"u_conv_engine\.", "engine {} multiply-accumulate"),
    (ENGINE + r"u_coef_bank\.u_coef_memory\.u_macro$", "engine {} bank macro"),
    (ENGINE + r"u_coef_bank\.", "engine {} bank registers"),
    (r"u_core\.u_echo_path\.u_capture_line\.", "capture line"),
    (r"u_core\.u_echo_path\.u_echo_sum_[iq]\.", "echo_sum"),
    (r"u_core\.u_echo_path\.u_doppler\.", "doppler"),
    (r"u_core\.u_echo_path\.u_tx_lane\.", "tx_lane"),
    (r"u_pad_tx_\w+_(delay|driver)", "tx_lane"),
    (r"u_core\.u_link\.", "link"),
    (r"u_core\.u_(reg_file|ring_if)\.", "register file and ring interface"),
    (r"u_core\.u_echo_path\.coef_", "register file and ring interface"),
    (r"u_core\.u_echo_path\.u_(profile_seq|echo_control)\.", "profile sequencer and echo control"),
    (r"(reset_tree|u_core\.u_reset_sync_)", "reset tree and repeaters"),
    (r"scan_(lockup|out_gate)", "scan"),
]
UNIT_RULES = [(re.compile(pattern), label) for pattern, label in UNIT_RULES]

UNITS = (["capture line"]
         + [f"engine {engine} {part}" for engine in range(5)
            for part in ("tap segment", "multiply-accumulate", "bank macro", "bank registers")]
         + ["echo_sum", "doppler", "tx_lane", "link", "register file and ring interface",
            "profile sequencer and echo control", "clock tree", "reset tree and repeaters",
            "scan", "other"])

# Registers that load once per output sample, or only on a ring access
PER_SAMPLE = re.compile(
    r"(u_conv_engine\.result_[iq]"
    r"|u_capture_line\.(delayed_sample|memory_(address|half|ring|value)|write_location|wrapped|stream_(half|in_range))"
    r"|u_doppler\.(phase|angle|angle_delayed)"
    r"|u_echo_control\.(sample_run|sample_delay|sample_step|shift_sample|shift_delayed|sum_shift|output_run|run_delayed)"
    r"|u_ebuf_read\.(head_entry|read_pointer|read_pointer_gray)"
    r"|u_deskew\.sample_data)[\[$]")
RING_ONLY = re.compile(
    r"(u_core\.u_reg_file\.\w+"
    r"|u_core\.u_ring_if\.(hold_reg|request_flag)"
    r"|u_core\.u_echo_path\.coef_(engine|rdata)"
    r"|u_capture_line\.(ring_write|ring_address|ring_data|ring_pending|cap_rdata)"
    r"|u_coef_bank\.pending"
    r"|u_profile_seq\.(profile|written_value))[\[$]")


def fail(message):
    print(f"FAIL power_table: {message}", file=sys.stderr)
    sys.exit(1)


def read_text(path):
    if not path.is_file():
        fail(f"{path} is missing")
    return path.read_text()


# ==============================================================================
# Sign-off figures and instance power
# ==============================================================================
def read_figures(path):
    try:
        figures = json.loads(read_text(path))["figures"]
    except (ValueError, KeyError) as error:
        fail(f"{path} holds no figures ({error})")
    missing = [key for key in FIGURES.values() if not isinstance(figures.get(key), (int, float))]
    if missing:
        fail(f"{path} lacks {', '.join(missing)}")
    return figures


def read_instances(path):
    lines = read_text(path).splitlines()
    if not lines or lines[0].split("\t") != ["instance", "cell", "internal_w", "switching_w", "leakage_w", "total_w"]:
        fail(f"{path}:1: unexpected header")
    power = {}
    for number, line in enumerate(lines[1:], 2):
        fields = line.split("\t")
        try:
            if len(fields) != 6:
                raise ValueError
            internal, switching, leakage, total = map(float, fields[2:])
        except ValueError:
            fail(f"{path}:{number}: cannot parse '{line[:80]}'")
        if abs(internal + switching + leakage - total) > 1e-6 * max(abs(total), 1e-12) + 1e-15:
            fail(f"{path}:{number}: parts do not add to the total")
        power[fields[0]] = (fields[1], internal, switching, leakage, total)
    if not power:
        fail(f"{path} lists no instances")
    return power


# ==============================================================================
# Netlist
# ==============================================================================
IDENTIFIER = r"(?:\\\S+|[A-Za-z_][\w$]*(?:\s*\[\d+\])?)"
INSTANCE = re.compile(r"^(\S+)\s+(\\\S+|[A-Za-z_][\w$]*)\s*\((.*)\)$", re.S)
DECLARATION = re.compile(r"^(input|output|inout|wire)\s+(?:\[(\d+):(\d+)\]\s*)?(" + IDENTIFIER + r")$", re.S)
ASSIGN = re.compile(r"^assign\s+(" + IDENTIFIER + r")\s*=\s*(" + IDENTIFIER + r")$", re.S)
NET = re.compile(r"\s*(" + IDENTIFIER + r"|\d+'[bh][0-9a-fA-FxzXZ]+)\s*")


def plain(name):
    name = name.strip()
    if name.startswith("\\"):
        name = name[1:]
    return re.sub(r"\s+", "", name)


def split_nets(expression):
    expression = expression.strip()
    if expression.startswith("{") and expression.endswith("}"):
        expression = expression[1:-1]
    parts, current, index = [], "", 0
    while index < len(expression):
        character = expression[index]
        if character == "\\":
            end = index
            while end < len(expression) and not expression[end].isspace():
                end += 1
            current += expression[index:end] + " "
            index = end
            continue
        if character == ",":
            parts.append(current)
            current = ""
        else:
            current += character
        index += 1
    parts.append(current)
    nets = []
    for part in parts:
        match = NET.fullmatch(part)
        if not match:
            return None if part.strip() or len(parts) > 1 else []
        if "'" not in match[1]:
            nets.append(plain(match[1]))
    return nets


def split_pins(body):
    pins = []
    position = 0
    while True:
        start = re.compile(r"\s*,?\s*\.(\w+)\s*\(").match(body, position)
        if not start:
            break
        depth, index = 1, start.end()
        while index < len(body) and depth:
            character = body[index]
            if character == "\\":
                while index < len(body) and not body[index].isspace():
                    index += 1
                continue
            depth += {"(": 1, ")": -1}.get(character, 0)
            index += 1
        if depth:
            return None
        pins.append((start[1], body[start.end():index - 1]))
        position = index
    return pins if not body[position:].strip() else None


class Netlist:
    def __init__(self, path):
        self.cells = {}
        self.pins = defaultdict(list)
        self.driver = {}
        self.sinks = defaultdict(list)
        self.pads = defaultdict(list)
        self.inputs, self.outputs = set(), set()
        alias = {}
        text = read_text(path)
        for statement in self.statements(text, path):
            if statement.startswith("module ") or statement == "endmodule":
                continue
            declaration = DECLARATION.match(statement)
            if declaration:
                names = [plain(declaration[4])]
                if declaration[2] is not None:
                    low, high = sorted((int(declaration[2]), int(declaration[3])))
                    names = [f"{names[0]}[{bit}]" for bit in range(low, high + 1)]
                {"input": self.inputs, "output": self.outputs}.get(declaration[1], set()).update(names)
                continue
            assign = ASSIGN.match(statement)
            if assign:
                alias[plain(assign[1])] = plain(assign[2])
                continue
            instance = INSTANCE.match(statement)
            pins = split_pins(instance[3]) if instance else None
            if pins is None:
                self.unparsed(path, text, statement)
            name = plain(instance[2])
            self.cells[name] = instance[1]
            for pin, expression in pins:
                nets = split_nets(expression)
                if nets is None:
                    self.unparsed(path, text, statement)
                for net in nets:
                    self.pins[name].append((pin, net))
        resolve = lambda net: resolve(alias[net]) if net in alias else net
        for name, connections in self.pins.items():
            connections[:] = [(pin, resolve(net)) for pin, net in connections]
            for pin, net in connections:
                if pin in PAD_PINS:
                    self.pads[net].append(name)
                    continue
                if pin in OUTPUT_PINS:
                    self.driver[net] = name
                else:
                    self.sinks[net].append((name, pin))

    @staticmethod
    def statements(text, path):
        body = text.strip()
        if not body.endswith("endmodule"):
            fail(f"{path} does not end with endmodule")
        for statement in body[:-len("endmodule")].split(";"):
            statement = statement.strip()
            if statement:
                yield statement
        yield "endmodule"

    @staticmethod
    def unparsed(path, text, statement):
        line = text[:text.find(statement)].count("\n") + 1
        fail(f"{path}:{line}: cannot parse '{statement[:80]}'")

    def outputs_of(self, name):
        return [net for pin, net in self.pins[name] if pin in OUTPUT_PINS]


# ==============================================================================
# Classes
# ==============================================================================
def kind_of(cell):
    if PAD_CELL.match(cell):
        return "pad"
    if GATE_CELL.match(cell):
        return "gate"
    if REGISTER_CELL.match(cell):
        return "register"
    if not STANDARD_CELL.match(cell):
        return "macro"
    return "logic"


def clock_roots(netlist, kinds):
    """Nets from input ports that reach a clock pin through buffers and inverters alone."""
    roots = {}
    for port in netlist.inputs:
        start = port
        for name in netlist.pads.get(port, []):
            if kinds.get(name) == "pad" and netlist.outputs_of(name):
                start = netlist.outputs_of(name)[0]
        stack, seen = [start], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in netlist.sinks.get(net, []):
                if pin in CLOCK_PINS and kinds[name] != "logic":
                    roots[start] = port
                    stack = []
                    break
                inputs = [other for other, _ in netlist.pins[name] if other not in OUTPUT_PINS | PAD_PINS]
                if kinds[name] == "logic" and len(inputs) == 1:
                    stack.extend(netlist.outputs_of(name))
    return roots


def trace_clocks(netlist, kinds, roots):
    """Cells whose output carries a clock, and the clock that reaches each register clock pin."""
    clock_cells, domain = set(), {}
    for start, port in roots.items():
        stack, seen = [start], set()
        while stack:
            net = stack.pop()
            if net in seen:
                continue
            seen.add(net)
            for name, pin in netlist.sinks.get(net, []):
                kind = kinds[name]
                if kind == "logic" or (kind == "gate" and pin == "CLK"):
                    clock_cells.add(name)
                    stack.extend(netlist.outputs_of(name))
                elif pin in CLOCK_PINS:
                    domain.setdefault(name, port)
    return clock_cells, domain


def classify(power, netlist):
    kinds = {name: kind_of(row[0]) for name, row in power.items()}
    roots = clock_roots(netlist, kinds)
    if not roots:
        fail("no input port reaches a register clock pin")
    clock_cells, domain = trace_clocks(netlist, kinds, roots)
    classes = {}
    for name, kind in kinds.items():
        if kind in ("pad", "macro"):
            classes[name] = kind
        elif name in clock_cells or kind == "gate":
            classes[name] = "clock"
        elif kind == "register":
            classes[name] = "sequential"
        else:
            classes[name] = "combinational"
    return kinds, classes, domain, sorted(set(roots.values()))


# ==============================================================================
# Units
# ==============================================================================
def named_unit(name):
    for pattern, label in UNIT_RULES:
        match = pattern.match(name)
        if match:
            return label.format(*match.groups())
    return None


def pad_unit(name):
    for word, unit in (("tx_", "tx_lane"), ("scan", "scan"), ("ring", "register file and ring interface"),
                       ("rx", "link")):
        if word in name:
            return unit
    return "other"


def endpoint_key(name, pin, kinds, classes):
    """Unit that a cell input stands for, or None where tracing goes on through it."""
    kind = kinds[name]
    if kind == "logic" and classes[name] != "clock":
        return None
    if kind == "pad":
        return pad_unit(name)
    if pin in SCAN_PINS:
        return "scan"
    if pin in RESET_PINS:
        return "reset tree and repeaters"
    if classes[name] == "clock" and kind == "logic":
        return "clock tree"
    return named_unit(name) or "other"


def trace_units(netlist, kinds, classes, flat):
    """Majority unit of the endpoints first reached from each flat cell, forward and then backward."""
    keys, key_unit = {}, []

    def key(label):
        if label not in keys:
            keys[label] = len(key_unit)
            key_unit.append(label[1])
        return keys[label]

    forward = {}

    def reach_forward(start):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in forward and not done:
                continue
            nets = netlist.outputs_of(name)
            following = [(sink, pin) for net in nets for sink, pin in netlist.sinks.get(net, [])]
            if not done:
                forward[name] = 0
                stack.append((name, True))
                stack.extend((sink, False) for sink, pin in following
                             if endpoint_key(sink, pin, kinds, classes) is None and sink not in forward)
                continue
            bits = 0
            for sink, pin in following:
                label = endpoint_key(sink, pin, kinds, classes)
                bits |= (1 << key((sink, label))) if label else forward.get(sink, 0)
            forward[name] = bits

    backward = {}

    def reach_backward(start):
        stack = [(start, False)]
        while stack:
            name, done = stack.pop()
            if name in backward and not done:
                continue
            sources = [netlist.driver.get(net) for pin, net in netlist.pins[name]
                       if pin not in OUTPUT_PINS | PAD_PINS]
            sources = [source for source in sources if source]
            if not done:
                backward[name] = 0
                stack.append((name, True))
                stack.extend((source, False) for source in sources
                             if kinds[source] == "logic" and classes[source] != "clock" and source not in backward)
                continue
            bits = 0
            for source in sources:
                if kinds[source] == "logic" and classes[source] != "clock":
                    bits |= backward.get(source, 0)
                else:
                    label = pad_unit(source) if kinds[source] == "pad" else named_unit(source) or "other"
                    bits |= 1 << key((source, label))
            backward[name] = bits

    def majority(bits):
        votes = Counter(key_unit[index] for index in range(bits.bit_length()) if bits >> index & 1)
        return max(sorted(votes), key=votes.get) if votes else None

    units = {}
    for name in flat:
        reach_forward(name)
        unit = majority(forward[name])
        if unit is None:
            reach_backward(name)
            unit = majority(backward[name])
        units[name] = unit
    return units


def assign_units(power, netlist, kinds, classes):
    units, flat = {}, []
    for name in power:
        if classes[name] == "pad":
            units[name] = "pads"
        elif classes[name] == "clock":
            units[name] = "clock tree"
        elif named_unit(name):
            units[name] = named_unit(name)
        elif name not in netlist.pins:
            units[name] = "other"
        else:
            flat.append(name)
    traced = trace_units(netlist, kinds, classes, flat)
    unattributed = [name for name in flat if traced[name] is None]
    for name in flat:
        units[name] = traced[name] or "other"
    return units, unattributed


# ==============================================================================
# Tables
# ==============================================================================
def table(title, header, rows, note=None):
    rows = [[str(cell) for cell in row] for row in rows]
    widths = [max(len(row[column]) for row in rows + [header]) for column in range(len(header))]
    rule = "  ".join("=" * width for width in widths)
    line = lambda row: "  ".join(cell.ljust(width) if column == 0 else cell.rjust(width)
                                 for column, (cell, width) in enumerate(zip(row, widths))).rstrip()
    print(title)
    print("-" * len(title))
    print()
    print(rule)
    print(line(header))
    print(rule)
    for row in rows:
        print(line(row))
    print(rule)
    print()
    if note:
        print(note)
        print()


def mw(watts):
    return f"{watts * 1e3:.3f}"


def class_table(power, classes, figures):
    sums = defaultdict(float)
    for name, row in power.items():
        sums[classes[name]] += row[4]
    coefficient = sum(row[4] for name, row in power.items() if classes[name] == "macro" and "u_coef_bank" in name)
    rows, worst = [], 0.0
    labels = {"macro": "macro reads", "sequential": "flops and latches", "clock": "clock tree",
              "combinational": "combinational"}
    for part in CLASSES:
        figure = figures[FIGURES[part]] / 1e3
        off = (sums[part] - figure) / figure if figure else float("inf")
        worst = max(worst, abs(off))
        rows.append([labels[part], mw(sums[part]), f"{figure * 1e3:.3f}", f"{off * 100:+.3f}"])
        if part == "macro":
            rows.append(["   coefficient banks", mw(coefficient), "", ""])
            rows.append(["   capture memory", mw(sums[part] - coefficient), "", ""])
    core = sum(sums[part] for part in CLASSES)
    figure = (figures["power_mw"] - figures["pad_power_mw"]) / 1e3
    rows.append(["core", mw(core), f"{figure * 1e3:.3f}", f"{(core - figure) / figure * 100:+.3f}"])
    pad = figures["pad_power_mw"] / 1e3
    rows.append(["pads", mw(sums["pad"]), f"{pad * 1e3:.3f}", f"{(sums['pad'] - pad) / pad * 100:+.3f}"])
    worst = max(worst, abs(sums["pad"] - pad) / pad)
    table("Core power by class", ["class", "mW", "sign-off mW", "off %"], rows)
    return worst


def unit_table(power, classes, units, unattributed):
    sums = defaultdict(float)
    counts = Counter()
    for name, row in power.items():
        if classes[name] == "pad":
            continue
        sums[units[name], classes[name]] += row[4]
        counts[units[name]] += 1
    rows = []
    for unit in UNITS:
        total = sum(sums[unit, part] for part in CLASSES)
        rows.append([unit, counts[unit]] + [mw(sums[unit, part]) for part in CLASSES] + [mw(total)])
    total = [sum(sums[unit, part] for unit in UNITS) for part in CLASSES]
    rows.append(["core", sum(counts.values())] + [mw(value) for value in total] + [mw(sum(total))])
    lost = sum(power[name][4] for name in unattributed)
    note = (f"{len(unattributed)} flat cells reach no register forward or backward and stand in other "
            f"({lost * 1e3:.3f} mW). Other also holds the filler, tie and antenna cells.")
    table("Core power by unit and class (mW)", ["unit", "cells", "macro", "sequential", "clock", "combinational", "total"],
          rows, note)


def enable_table(power, classes, units):
    sums = defaultdict(float)
    counts = Counter()
    for name, row in power.items():
        if classes[name] != "sequential" or not ENABLED.search(name):
            continue
        group = "per sample" if PER_SAMPLE.search(name) else "ring" if RING_ONLY.search(name) else "rest"
        sums[units[name], group] += row[4]
        counts[units[name], group] += 1
    groups = ["per sample", "ring", "rest"]
    rows = []
    for unit in UNITS:
        if any(counts[unit, group] for group in groups):
            rows.append([unit] + [cell for group in groups for cell in (counts[unit, group], mw(sums[unit, group]))])
    rows.append(["all"] + [cell for group in groups
                           for cell in (sum(counts[unit, group] for unit in UNITS),
                                        mw(sum(sums[unit, group] for unit in UNITS)))])
    table("Flops with a load enable by unit",
          ["unit", "per sample", "mW", "ring only", "mW", "rest", "mW"], rows,
          "Names ending in $_DFFE_ or $_SDFFE_ are counted. Per sample and ring only are the candidates for gating.")


def main():
    parser = argparse.ArgumentParser(description="Core power tables of a sign-off run folder.")
    parser.add_argument("folder", type=Path)
    folder = parser.parse_args().folder

    figures = read_figures(folder / "report.json")
    power = read_instances(folder / "power" / "instances.tsv")
    netlist = Netlist(folder / "layout" / "final.v")
    missing = [name for name in netlist.cells if name not in power]
    if missing:
        fail(f"{len(missing)} netlist cells have no power, such as {missing[0]}")

    kinds, classes, domain, clocks = classify(power, netlist)
    worst = class_table(power, classes, figures)
    units, unattributed = assign_units(power, netlist, kinds, classes)
    unit_table(power, classes, units, unattributed)
    enable_table(power, classes, units)
    print(f"Clock ports traced: {', '.join(clocks)}. Largest class difference from sign-off: {worst * 100:.3f} %.")
    if worst > TOLERANCE:
        fail(f"a class sum is {worst * 100:.2f} % off the sign-off figure (at most {TOLERANCE * 100:.0f} %)")


if __name__ == "__main__":
    main()
