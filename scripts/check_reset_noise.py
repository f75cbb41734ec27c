#!/usr/bin/env python3
# ==============================================================================
# check_reset_noise.py : flagged reset nets in the router's crosstalk report
# ==============================================================================
"""Usage: check_reset_noise.py [--uncoupled] REPORT

REPORT is the router's list, written by the flow, of the nets ahead of set
and reset pins that switching neighbours could flip:

  layout  PATH
  flagged COUNT
  net NAME SHARE total_ff TOTAL coupled_ff COUPLED wire_um LENGTH
  end

Exits 1 after a FAIL line when any net is flagged, and when the report is
missing, cut short or holds a line that cannot be read. With --uncoupled it
passes flagged nets that have no coupled capacitance and no routed wire, so
that no neighbour can reach them, and fails on any other."""

import sys


class Unreadable(Exception):
    pass


def read_report(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except OSError as error:
        raise Unreadable(f"missing file {path} ({error.strerror})")
    layout = None
    count = None
    nets = []
    ended = False
    for number, line in enumerate(lines, 1):
        fields = line.split()
        if not fields:
            continue
        if ended:
            raise Unreadable(f"{path} line {number}: text after the end line")
        try:
            if fields[0] == "layout" and len(fields) == 2:
                layout = fields[1]
            elif fields[0] == "flagged" and len(fields) == 2:
                count = int(fields[1])
            elif fields[0] == "net" and len(fields) == 9 and fields[3::2] == ["total_ff", "coupled_ff", "wire_um"]:
                nets.append({"name": fields[1], "share": float(fields[2]), "total": float(fields[4]),
                             "coupled": float(fields[6]), "wire": float(fields[8])})
            elif fields == ["end"]:
                ended = True
            else:
                raise ValueError
        except ValueError:
            raise Unreadable(f"{path} line {number} cannot be read: {line.strip()}")
    if not ended:
        raise Unreadable(f"{path} has no end line, so the report was cut short")
    if layout is None or count is None:
        raise Unreadable(f"{path} lacks its layout or flagged line")
    if count != len(nets):
        raise Unreadable(f"{path} counts {count} flagged nets and lists {len(nets)}")
    return layout, nets


def main():
    arguments = sys.argv[1:]
    uncoupled = "--uncoupled" in arguments
    arguments = [argument for argument in arguments if argument != "--uncoupled"]
    if len(arguments) != 1:
        print(__doc__)
        return 2
    check = "reset_noise_uncoupled" if uncoupled else "reset_noise"
    try:
        layout, nets = read_report(arguments[0])
    except Unreadable as error:
        print(f"FAIL {check}: {error}")
        return 1
    if uncoupled:
        coupled = [net["name"] for net in nets if net["coupled"] > 0.0 or net["wire"] > 0.0]
        if coupled:
            print(f"FAIL {check}: {len(coupled)} flagged nets have coupled capacitance or routed wire: "
                  + ", ".join(coupled))
            return 1
        print(f"PASS {check}: {len(nets)} flagged nets in {layout}, none with coupled capacitance or routed wire")
        return 0
    for net in nets:
        print(f"flagged {net['name']}: {net['share']:.2f} of the supply, {net['coupled']:.1f} of "
              f"{net['total']:.1f} fF coupled, {net['wire']:.1f} um of routed wire")
    if nets:
        names = ", ".join(net["name"] for net in nets)
        print(f"FAIL reset_noise: {len(nets)} nets ahead of set or reset pins flagged in {layout}: {names}")
        return 1
    print(f"PASS reset_noise: no net ahead of a set or reset pin flagged in {layout}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
