#!/usr/bin/env python3
# ------------------------------------------------------------------------------
# chain_lengths.py : flops and shift cycles of each scan chain
# ------------------------------------------------------------------------------
"""Usage: chain_lengths.py [--chains N] NETLIST

Prints one line per chain: its index, its flops and the shift cycles after
which scan_out must return scan_in. Exits 1 when the chains do not trace.
"""

import argparse
import os
import sys

sys.path.insert(0, os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "scripts"))
import check_scan  # noqa: E402


def main():
    parser = argparse.ArgumentParser(description="Count the flops and shift cycles of each scan chain.")
    parser.add_argument("netlist")
    parser.add_argument("--chains", type=int, default=4)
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
    for index in range(options.chains):
        chain = chains.trace(index)
        flops = [inst for inst, kind in chain if kind == "flop"]
        early = bool(flops) and chains.clock_root(flops[0], "CLK")[1] and not chains.clock_root(flops[-1], "CLK")[1]
        print(f"chain {index} {lengths[index]} {lengths[index] - int(early)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
