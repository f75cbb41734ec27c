#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# chain_lengths.py : flops and shift cycles of each scan chain
# ------------------------------------------------------------------------------
"""Usage: chain_lengths.py [--chains N] [--show INSTANCE] NETLIST

Prints one line per chain: its index, its flops and the shift cycles after
which scan_out must return scan_in. With --show, a last line gives the
chain of INSTANCE, its place among the chain's flops and its stage, the
shift cycles after which it holds a bit driven on scan_in. Exits 1 when the
chains do not trace or INSTANCE is on no chain.
"""

import argparse
import math
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_scan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Count the flops and shift cycles of each scan chain.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
    parser.add_argument("--show", metavar="INSTANCE", help="flop whose chain and stage are wanted")
    options = parser.parse_args()

    try:
        root = os.environ.get("PDK_ROOT")
        if not root:
            raise check_scan.Unreadable("PDK_ROOT is not set")
        outputs = check_scan.read_lef_outputs([os.path.join(root, path) for path in check_scan.DEFAULT_LEFS])
        design = check_scan.read_verilog(options.netlist)
    except (OSError, check_scan.Unreadable, IndexError, ValueError) as error:
        print(f"chain_lengths: cannot read: {error}")
        return 1

    errors, lengths, _, _ = check_scan.check(design, outputs, options.chains, 1 << 30)
    for error in errors:
        print(f"chain_lengths: error: {error}")
    if errors:
        return 1

    # A chain that starts on falling-edge flops and ends on rising-edge ones
    # returns the pattern one cycle before its flop count, because its first
    # flop takes scan_in half a cycle after the tester drives it and its last
    # falling-edge flop hands over in another half cycle.
    chains = check_scan.Chains(design, outputs)
    chains.output_gates(options.chains, design.pins.get(chains.pad_pin("test_mode", "p2c")))
    shown = None
    for index in range(options.chains):
        chain = chains.trace(index)
        flops = [inst for inst, kind in chain if kind == "flop"]
        early = bool(flops) and chains.clock_root(flops[0], "CLK")[1] and not chains.clock_root(flops[-1], "CLK")[1]
        print(f"chain {index} {lengths[index]} {lengths[index] - int(early)}")
        if options.show and options.show in flops:
            shown = index, flops, flops.index(options.show)

    if not options.show:
        return 0
    if options.show not in design.masters:
        print(f"chain_lengths: error: {options.show} is not in the netlist")
        return 1
    if not shown:
        print(f"chain_lengths: error: {options.show} is on no chain")
        return 1

    # A flop takes a bit a whole cycle after a flop on its own edge and half
    # a cycle after one on the other edge. The bench drives and samples a
    # fifth of a cycle after the rising edge, so a bit taken at a falling
    # edge is first seen at the next sample, hence the ceiling.
    index, flops, place = shown
    taken = 0.0
    falling_before = None
    for inst in flops[:place + 1]:
        falling = bool(chains.clock_root(inst, "CLK")[1])
        if falling_before is None:
            taken = 0.5 if falling else 1.0
        else:
            taken += 1.0 if falling == falling_before else 0.5
        falling_before = falling
    print(f"show {options.show} chain {index} flop {place + 1} of {len(flops)} stage {math.ceil(taken)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
