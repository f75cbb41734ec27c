#!/usr/bin/env python3
# ==============================================================================
# floorplan_grade_cases.py : bad floorplan cases of the 100 MHz grade
# ==============================================================================
"""Usage: floorplan_grade_cases.py DEF --lef FILE... --out DIR [--utilization U] [--cell MASTER]

Writes two copies of a placed layout of the five-engine part that keeps
release 2.2's outline, each broken in one way, for make
check-floorplan-grade-cases:

  DIR/floorplan_utilization.def  unconnected cells added until the placed
                                 utilization is U (0.575), above the grade's
                                 57%; they sit on the rows' sites from the
                                 core's south-west corner over placed cells,
                                 since the check judges areas, not overlaps
  DIR/floorplan_outline.def      the die moved north by one row (the height
                                 of the rows' site, 3.78 um)

Nothing else changes. No such copy is committed: the cases need the cell
area of a real placement, which no small DEF carries. The readers and the
core and utilization sums are check_floorplan.py's own.
"""

import argparse
import math
import os
import re
import sys

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import check_floorplan  # noqa: E402


def added_cells(layout, masters, target, cell):
    """Component lines of unconnected cells that raise the utilization to target."""
    core, site = check_floorplan.core_box(layout, masters)
    if core is None:
        raise check_floorplan.NoOutline("no LEF view of site %s" % site)
    core_area = (core[2] - core[0]) * (core[3] - core[1])
    cell_area, macro_area = check_floorplan.placed_areas(layout, masters)
    kind, width, height = masters[cell]
    if not kind.startswith("CORE") or re.match(r"sg13g2_(fill|decap)", cell):
        raise check_floorplan.NoOutline("%s is not a standard cell that counts for utilization" % cell)
    count = int(round((target * core_area - cell_area - macro_area) / (width * height)))
    if count <= 0:
        raise check_floorplan.NoOutline("the layout is at %.2f%% already" % (100 * (cell_area + macro_area) / core_area))
    units = layout["units"]
    per_row = int((core[2] - core[0]) // width)
    lines = []
    for index in range(count):
        x = core[0] + (index % per_row) * width
        y = core[1] + (index // per_row) * height
        lines.append("    - floorplan_case_cell_%d %s + PLACED ( %d %d ) N ;"
                     % (index, cell, round(x * units), round(y * units)))
    utilization = (cell_area + macro_area + count * width * height) / core_area
    return lines, utilization


def main():
    parser = argparse.ArgumentParser(description="Write the grade's bad floorplan cases from a placed layout.")
    parser.add_argument("design", help="placed DEF that keeps release 2.2's outline")
    parser.add_argument("--lef", action="append", required=True, help="technology, cell, pad and macro LEF")
    parser.add_argument("--out", required=True, help="folder for the cases")
    parser.add_argument("--utilization", type=float, default=0.575, help="utilization of the first case")
    parser.add_argument("--cell", default="sg13g2_buf_16", help="master of the added cells")
    arguments = parser.parse_args()

    try:
        for path in [arguments.design] + arguments.lef:
            if not os.path.isfile(path):
                raise check_floorplan.Unreadable("%s: no such file" % path)
        masters, _ = check_floorplan.read_lefs(arguments.lef)
        layout = check_floorplan.read_def(arguments.design)
        if arguments.cell not in masters:
            raise check_floorplan.Unreadable("no LEF view for %s" % arguments.cell)
        lines, utilization = added_cells(layout, masters, arguments.utilization, arguments.cell)
        with open(arguments.design) as handle:
            text = handle.read()

        # The first case: the cells go at the end of COMPONENTS, whose count grows.
        header = re.search(r"^COMPONENTS (\d+) ;\n", text, re.M)
        end = re.search(r"^END COMPONENTS", text, re.M)
        if not header or not end:
            raise check_floorplan.Unreadable("%s: no COMPONENTS section" % arguments.design)
        crowded = (text[:header.start()] + "COMPONENTS %d ;\n" % (int(header.group(1)) + len(lines))
                   + text[header.end():end.start()] + "\n".join(lines) + "\n" + text[end.start():])

        # The second case: the die one row north
        site = layout["rows"][0][0]
        shift = round(masters[site][2] * layout["units"])
        die = re.search(r"^DIEAREA \( (-?\d+) (-?\d+) \) \( (-?\d+) (-?\d+) \) ;", text, re.M)
        if not die:
            raise check_floorplan.Unreadable("%s: DIEAREA is not a box of two points" % arguments.design)
        x1, y1, x2, y2 = [int(value) for value in die.groups()]
        moved = text[:die.start()] + "DIEAREA ( %d %d ) ( %d %d ) ;" % (x1, y1 + shift, x2, y2 + shift) + text[die.end():]
    except (check_floorplan.Unreadable, check_floorplan.NoOutline, ValueError, IndexError, KeyError) as error:
        print("floorplan_grade_cases: %s" % error, file=sys.stderr)
        return 1

    os.makedirs(arguments.out, exist_ok=True)
    note = "# Case made by scripts/floorplan_grade_cases.py from %s: %s\n"
    cases = (("floorplan_utilization.def", crowded,
              "%d unconnected %s added, utilization %.2f%%" % (len(lines), arguments.cell, 100 * utilization)),
             ("floorplan_outline.def", moved,
              "the die moved north by one row, %.2f um" % (shift / layout["units"])))
    for name, content, what in cases:
        with open(os.path.join(arguments.out, name), "w") as handle:
            handle.write(note % (arguments.design, what) + content)
        print("floorplan_grade_cases: %s: %s" % (os.path.join(arguments.out, name), what))
    return 0


if __name__ == "__main__":
    sys.exit(main())
