#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# check_scan.py : trace and check the stitched scan chains
# ------------------------------------------------------------------------------
"""Usage: check_scan.py [--chains N] [--max-length N] [--lef FILE]... DESIGN

DESIGN is a DEF or a flat Verilog netlist of cocoon_rts after stitching.
Exits 1 on any broken rule, and on a file that cannot be read.
"""

import argparse
import os
import re
import sys
from collections import defaultdict

# ------------------------------------------------------------------------------
# Cell classes
# ------------------------------------------------------------------------------
SCAN_FLOP = re.compile(r"sg13g2_sdf\w+$")
PLAIN_FLOP = re.compile(r"sg13g2_df\w+$")
LATCH = re.compile(r"sg13g2_dl[lh]\w*$")
# A lockup latch opens on the low phase of the launching clock. Latches that
# open on the high phase are storage and never join a chain.
LOCKUP_LATCH = re.compile(r"sg13g2_dll\w*$")
BUFFER = re.compile(r"sg13g2_(buf|dlygate|dlyb)\w*$")
INVERTER = re.compile(r"sg13g2_inv_\d+$")
CLOCK_GATE = re.compile(r"sg13g2_s?lgcp_\d+$")
INPUT_PAD = "sg13g2_IOPadIn"
PAD_OUTPUTS = {"p2c"}
PAD_INPUTS = {"c2p"}
# Spare flops wait, unstitched, for a metal-only change, which stitches any
# that it uses into the nearest chain.
SPARE_FLOP = re.compile(r"spare_c\d+_")
SYNC_FIRST = ".stage_meta"
SYNC_SECOND = ".stage_sync"
DEFAULT_LEFS = [
    "ihp-sg13g2/libs.ref/sg13g2_stdcell/lef/sg13g2_stdcell.lef",
    "ihp-sg13g2/libs.ref/sg13g2_io/lef/sg13g2_io.lef",
]


class Unreadable(Exception):
    pass


# ------------------------------------------------------------------------------
# Readers
# ------------------------------------------------------------------------------
def read_lef_outputs(paths):
    """{master: set of output pins}."""
    outputs = defaultdict(set)
    for path in paths:
        macro = pin = None
        with open(path) as lef:
            for line in lef:
                words = line.split()
                if not words:
                    continue
                if words[0] == "MACRO":
                    macro = words[1]
                elif words[0] == "PIN" and macro:
                    pin = words[1]
                elif words[0] == "DIRECTION" and macro and pin and words[1] == "OUTPUT":
                    outputs[macro].add(pin)
                elif words[0] == "END" and len(words) > 1 and words[1] == macro:
                    macro = pin = None
    if not outputs:
        raise Unreadable("no output pins found in the LEF files")
    return outputs


def plain(name):
    return name.replace("\\", "")


class Design:
    def __init__(self):
        self.masters = {}
        self.pins = {}
        self.by_inst = defaultdict(dict)
        self.loads = defaultdict(list)
        self.ports = {}

    def connect(self, inst, pin, net):
        self.pins[inst, pin] = net
        self.by_inst[inst][pin] = net
        self.loads[net].append((inst, pin))


def read_def(path):
    design = Design()
    text = open(path).read()
    components = re.search(r"^COMPONENTS \d+ ;(.*?)^END COMPONENTS", text, re.S | re.M)
    nets = re.search(r"^NETS \d+ ;(.*?)^END NETS", text, re.S | re.M)
    if not components or not nets:
        raise Unreadable(f"{path} has no COMPONENTS or NETS section")
    for statement in components.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-" or len(words) < 3:
            raise Unreadable(f"{path}: cannot read component '{statement.strip()[:60]}'")
        design.masters[plain(words[1])] = words[2]
    for statement in nets.group(1).split(";"):
        words = statement.split()
        if not words:
            continue
        if words[0] != "-":
            raise Unreadable(f"{path}: cannot read net '{statement.strip()[:60]}'")
        net = plain(words[1])
        head = statement.split("+", 1)[0]
        for inst, pin in re.findall(r"\(\s*(\S+)\s+(\S+)\s*\)", head):
            if inst == "PIN":
                design.ports[plain(pin)] = net
            else:
                design.connect(plain(inst), pin, net)
    return design


def verilog_tokens(text):
    text = re.sub(r"/\*.*?\*/", " ", text, flags=re.S)
    text = re.sub(r"//[^\n]*", " ", text)
    return re.findall(r"\\\S+|[A-Za-z_][\w$]*(?:\[\d+\])?|\[[^\]]*\]|\d+'[bdhoBDHO][0-9a-fA-FxXzZ_]+|\d+|\S", text)


def read_verilog(path):
    """A flat netlist as written after layout: cell instances, port wires and simple assigns."""
    design = Design()
    tokens = verilog_tokens(open(path).read())
    alias = {}
    position = 0

    def name_at(index):
        token = tokens[index]
        name = token[1:] if token.startswith("\\") else token
        if index + 1 < len(tokens) and re.fullmatch(r"\[\d+\]", tokens[index + 1]):
            return name + tokens[index + 1], index + 2
        return name, index + 1

    while position < len(tokens):
        word = tokens[position]
        if word in ("module", "endmodule", "wire", "input", "output", "inout"):
            end = tokens.index(";", position) if word != "endmodule" else position
            if word in ("input", "output"):
                declared = tokens[position + 1:end]
                width = re.fullmatch(r"\[(\d+):(\d+)\]", declared[0]) if declared else None
                for name in (declared[1:] if width else declared):
                    if name == ",":
                        continue
                    bits = range(min(map(int, width.groups())), max(map(int, width.groups())) + 1) if width else [None]
                    for bit in bits:
                        port = name if bit is None else f"{name}[{bit}]"
                        design.ports[port] = port
            position = end + 1
            continue
        if word == "assign":
            left, after = name_at(position + 1)
            if tokens[after] != "=":
                raise Unreadable(f"{path}: cannot read assign to {left}")
            right, after = name_at(after + 1)
            alias[left] = right
            position = tokens.index(";", after) + 1
            continue
        if not re.match(r"sg13g2_|RM_IHPSG13_|bondpad_", word):
            raise Unreadable(f"{path}: cannot read '{' '.join(tokens[position:position + 4])}'")
        master = word
        inst, position = name_at(position + 1)
        if tokens[position] != "(":
            raise Unreadable(f"{path}: cannot read instance {inst}")
        design.masters[inst] = master
        position += 1
        while tokens[position] != ")":
            if tokens[position] == ",":
                position += 1
                continue
            if tokens[position] != "." or tokens[position + 2] != "(":
                raise Unreadable(f"{path}: cannot read the pins of {inst}")
            pin = tokens[position + 1]
            position += 3
            if tokens[position] == "{":
                bits = []
                position += 1
                while tokens[position] != "}":
                    if tokens[position] == ",":
                        position += 1
                        continue
                    net, position = name_at(position)
                    bits.append(net)
                for index, net in enumerate(reversed(bits)):
                    design.connect(inst, f"{pin}[{index}]", net)
                position += 1
            elif tokens[position] != ")":
                net, position = name_at(position)
                design.connect(inst, pin, net)
            position += 1
        position += 2
    for left, right in alias.items():
        for load in design.loads.pop(left, []):
            design.pins[load] = right
            design.by_inst[load[0]][load[1]] = right
            design.loads[right].append(load)
        for port, net in design.ports.items():
            if net == left:
                design.ports[port] = right
    return design


# ------------------------------------------------------------------------------
# Tracing
# ------------------------------------------------------------------------------
class Chains:
    def __init__(self, design, outputs):
        self.design = design
        self.outputs = outputs
        self.errors = []
        self.drivers = {}
        for (inst, pin), net in design.pins.items():
            master = design.masters.get(inst, "")
            if pin in outputs.get(master, ()) or (master.startswith("sg13g2_IOPad") and pin in PAD_OUTPUTS):
                self.drivers[net] = (inst, pin)

    def pad_pin(self, port, core_pin):
        net = self.design.ports.get(port)
        for inst, pin in self.design.loads.get(net, []) if net else []:
            if pin == "pad" and self.design.masters.get(inst, "").startswith("sg13g2_IOPad"):
                return inst, core_pin
        return None

    def back(self, net):
        """The cell that drives the net, seen through buffers, and the number of inversions."""
        inverted = 0
        for _ in range(256):
            driver = self.drivers.get(net)
            if not driver:
                return None, inverted
            master = self.design.masters[driver[0]]
            if BUFFER.match(master) or INVERTER.match(master):
                inverted ^= bool(INVERTER.match(master))
                net = self.design.pins.get((driver[0], "A"))
                continue
            return driver, inverted
        return None, inverted

    def clock_root(self, inst, pin):
        """The clock pad behind a clock pin, and whether the pin sees the clock inverted."""
        net = self.design.pins.get((inst, pin))
        inverted = 0
        for _ in range(256):
            if net is None:
                return None, inverted
            if net in self.design.ports.values() and net not in self.drivers:
                return net, inverted
            driver, flips = self.back(net)
            inverted ^= flips
            if not driver:
                return net, inverted
            master = self.design.masters[driver[0]]
            if master == INPUT_PAD:
                return driver[0], inverted
            if CLOCK_GATE.match(master):
                net = self.design.pins.get((driver[0], "CLK"))
                continue
            return None, inverted
        return None, inverted

    def scan_loads(self, net, inverted=0, seen=None):
        """Scan inputs that a net reaches through buffers: (inst, pin, inversions)."""
        seen = seen if seen is not None else set()
        found = []
        for inst, pin in self.design.loads.get(net, []):
            master = self.design.masters.get(inst, "")
            if (BUFFER.match(master) or INVERTER.match(master)) and pin == "A" and inst not in seen:
                seen.add(inst)
                output = next((net for name, net in self.design.by_inst[inst].items() if name in self.outputs[master]), None)
                if output:
                    found += self.scan_loads(output, inverted ^ bool(INVERTER.match(master)), seen)
            elif SCAN_FLOP.match(master) and pin == "SCD" or LOCKUP_LATCH.match(master) and pin == "D" or inst in self.ends:
                found.append((inst, pin, inverted))
        return found

    def output_gates(self, count, test_mode_net):
        self.ends = {}
        for index in range(count):
            port = f"scan_out[{index}]"
            pad = self.pad_pin(port, "c2p")
            driver, inverted = self.back(self.design.pins.get(pad)) if pad else (None, 0)
            if not driver or not re.match(r"sg13g2_and2_\d+$", self.design.masters[driver[0]]) or inverted:
                self.errors.append(f"{port}: not driven by an AND gate of chain end and test_mode")
                continue
            gate = driver[0]
            inputs = {pin: self.back(self.design.pins.get((gate, pin)))[0] for pin in ("A", "B")}
            modes = [pin for pin, source in inputs.items() if source and self.design.pins.get(source) == test_mode_net]
            if len(modes) != 1:
                self.errors.append(f"{port}: gate {gate} is not qualified by test_mode")
                continue
            self.ends[gate] = index

    def trace(self, index):
        """The chain from scan_in[index]: a list of (inst, kind), kind flop or latch."""
        pad = self.pad_pin(f"scan_in[{index}]", "p2c")
        net = self.design.pins.get(pad) if pad else None
        if not net:
            self.errors.append(f"scan_in[{index}]: no pad drives a net")
            return []
        chain, visited = [], set()
        while True:
            loads = self.scan_loads(net)
            where = chain[-1][0] if chain else f"scan_in[{index}]"
            if len(loads) != 1:
                self.errors.append(f"chain {index}: {len(loads)} scan inputs follow {where}" + (" (chain broken)" if not loads else " (chain forks)"))
                return chain
            inst, pin, inverted = loads[0]
            if inverted:
                self.errors.append(f"chain {index}: the path into {inst} is inverted")
            if inst in self.ends:
                if self.ends[inst] != index:
                    self.errors.append(f"chain {index}: ends on scan_out[{self.ends[inst]}]")
                return chain
            if inst in visited:
                self.errors.append(f"chain {index}: loops back to {inst}")
                return chain
            visited.add(inst)
            master = self.design.masters[inst]
            chain.append((inst, "latch" if LATCH.match(master) else "flop"))
            net = self.design.pins.get((inst, "Q"))
            if not net:
                self.errors.append(f"chain {index}: {inst} has no Q net")
                return chain


# ------------------------------------------------------------------------------
# Rules
# ------------------------------------------------------------------------------
def stem(name):
    return name.split("$", 1)[0]


def check(design, outputs, chain_count, max_length):
    chains = Chains(design, outputs)
    pad = chains.pad_pin("test_mode", "p2c")
    test_mode_net = design.pins.get(pad) if pad else None
    if not test_mode_net:
        chains.errors.append("test_mode: no pad drives a net")
    chains.output_gates(chain_count, test_mode_net)
    flops = {inst for inst, master in design.masters.items() if SCAN_FLOP.match(master)}
    spares = {inst for inst in flops if SPARE_FLOP.match(plain(inst))}
    flops -= spares
    plain_flops = sorted(inst for inst, master in design.masters.items() if PLAIN_FLOP.match(master))
    if plain_flops:
        chains.errors.append(f"{len(plain_flops)} flops have no scan input, such as {plain_flops[0]}")
    on_chains, lengths, lockups = defaultdict(int), [], 0

    for index in range(chain_count):
        chain = chains.trace(index)
        members = [inst for inst, kind in chain if kind == "flop"]
        lengths.append(len(members))
        for inst in members:
            on_chains[inst] += 1
        if len(members) > max_length:
            chains.errors.append(f"chain {index}: {len(members)} flops, more than {max_length}")

        # Clock changes, lockup latches and edges
        previous = latch = None
        seen_rising = False
        for inst, kind in chain:
            if kind == "latch":
                if latch or not previous:
                    chains.errors.append(f"chain {index}: lockup latch {inst} does not sit between two flops")
                latch = inst
                lockups += 1
                continue
            root = chains.clock_root(inst, "CLK")
            if root[0] is None:
                chains.errors.append(f"chain {index}: the clock of {inst} comes from no pad")
            if root[1]:
                if seen_rising:
                    chains.errors.append(f"chain {index}: falling-edge {inst} follows a rising-edge flop and shifts no bit of its own")
            else:
                seen_rising = True
            if previous:
                before = chains.clock_root(previous, "CLK")
                if before[0] != root[0] and not latch:
                    chains.errors.append(f"chain {index}: no lockup latch between {previous} and {inst}")
                if before[0] == root[0] and latch:
                    chains.errors.append(f"chain {index}: lockup latch {latch} inside one clock domain")
                if latch:
                    gate = chains.clock_root(latch, "GATE_N")
                    if gate != before:
                        chains.errors.append(f"chain {index}: lockup latch {latch} is not clocked by {previous}'s clock")
                    tie, _ = chains.back(design.pins.get((latch, "RESET_B")))
                    if not tie or not design.masters[tie[0]].startswith("sg13g2_tiehi"):
                        chains.errors.append(f"chain {index}: lockup latch {latch} has RESET_B not tied high")
            previous, latch = inst, None

        # Synchronizer stages stay consecutive
        for position, (inst, kind) in enumerate(chain):
            if kind != "flop" or SYNC_FIRST not in inst:
                continue
            following = chain[position + 1] if position + 1 < len(chain) else None
            if following is None:
                chains.errors.append(f"chain {index}: ends on the first synchronizer stage {inst}")
            elif stem(following[0]) != stem(inst).replace(SYNC_FIRST, SYNC_SECOND, 1):
                chains.errors.append(f"chain {index}: {inst} is followed by {following[0]}, not by its second stage")

    missing = sorted(flops - on_chains.keys())
    twice = sorted(inst for inst, count in on_chains.items() if count > 1)
    if missing:
        chains.errors.append(f"{len(missing)} scan flops are on no chain, such as {missing[0]}")
    if twice:
        chains.errors.append(f"{len(twice)} flops are on two chains, such as {twice[0]}")
    return chains.errors, lengths, lockups, len(spares - on_chains.keys())


# ------------------------------------------------------------------------------
# Main
# ------------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="Trace and check the scan chains of a stitched design.")
    parser.add_argument("design", help="DEF or flat Verilog netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--max-length", type=int, default=1250)
    parser.add_argument("--lef", action="append", help="cell LEF for pin directions (default: the kit's)")
    options = parser.parse_args()

    try:
        lefs = options.lef
        if not lefs:
            root = os.environ.get("PDK_ROOT")
            if not root:
                raise Unreadable("PDK_ROOT is not set and no --lef is given")
            lefs = [os.path.join(root, path) for path in DEFAULT_LEFS]
        outputs = read_lef_outputs(lefs)
        reader = read_def if options.design.endswith(".def") else read_verilog
        design = reader(options.design)
    except (OSError, Unreadable, IndexError, ValueError) as error:
        print(f"check_scan: FAIL: cannot read: {error}")
        return 1

    errors, lengths, lockups, spares = check(design, outputs, options.chains, options.max_length)
    print(f"check_scan: {options.design}")
    print(f"check_scan: chain lengths {lengths}, {lockups} lockup latches, {spares} spare flops off the chains")
    for error in errors:
        print(f"check_scan: error: {error}")
    print(f"check_scan: {'FAIL' if errors else 'PASS'}")
    return 1 if errors else 0


if __name__ == "__main__":
    sys.exit(main())
