#!/usr/bin/env python3
# ==============================================================================
# topmetal2_wide_case.py : TopMetal2 wide-line cases for the own deck
# ==============================================================================
"""Writes a small GDS of TopMetal2 lines, runs the own deck
signoff/rules/topmetal2_wide.drc on it and prints PASS when it marks
exactly the two gaps that break the rule, else FAIL.

  topmetal2_wide_case.py OUT_DIR"""

import os
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

import klayout.db as db

DECK = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..", "signoff", "rules",
                    "topmetal2_wide.drc")

# Boxes in um (x0, y0, x1, y1), and the centres of the gaps that must be marked
CASES = {
    "wide beside wide, 4 um over 200 um": ([(0, 0, 200, 10), (0, 14, 200, 24)], [(100.0, 12.0)]),
    "narrow beside wide, 4 um over 60 um": ([(0, 100, 60, 110), (0, 114, 60, 117)], [(30.0, 112.0)]),
    "narrow beside narrow, 4.26 um over 60 um": ([(0, 200, 60, 203.33), (0, 207.59, 60, 210.92)], []),
    "wide beside wide, 5 um over 200 um": ([(0, 300, 200, 310), (0, 315, 200, 325)], []),
    "wide beside wide, 4 um over 40 um": ([(0, 400, 40, 410), (0, 414, 40, 424)], []),
    "narrow lines ending on a wide one, 4 um over 60 um":
        ([(0, 500, 200, 510), (50, 510, 53, 570), (57, 510, 60, 570)], []),
}


def fail(message):
    print(f"FAIL topmetal2_wide case: {message}")
    sys.exit(1)


def main():
    if len(sys.argv) != 2:
        fail("usage: topmetal2_wide_case.py OUT_DIR")
    # KLayout takes a relative report path from the layout's folder
    out_dir = os.path.abspath(sys.argv[1])
    os.makedirs(out_dir, exist_ok=True)
    gds = os.path.join(out_dir, "topmetal2_wide.gds")
    report = os.path.join(out_dir, "topmetal2_wide.lyrdb")

    layout = db.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("topmetal2_wide_case")
    top_metal2 = layout.layer(134, 0)
    expected = []
    for boxes, gaps in CASES.values():
        for box in boxes:
            top.shapes(top_metal2).insert(db.DBox(*box))
        expected += gaps
    layout.write(gds)

    if os.path.exists(report):
        os.remove(report)
    run = subprocess.run(["klayout", "-b", "-r", DECK, "-rd", f"input={gds}",
                          "-rd", "top_cell=topmetal2_wide_case", "-rd", f"report={report}"],
                         capture_output=True, text=True)
    if run.returncode != 0 or not os.path.exists(report):
        fail(f"the deck did not run (exit {run.returncode}): {run.stderr.strip()[-300:]}")

    found = []
    for item in ElementTree.parse(report).getroot().iter("item"):
        if item.findtext("category", "").strip("'") != "TM2.bR":
            fail(f"a marker of another category {item.findtext('category')}")
        box = db.DPolygon.from_s(item.find("values").findtext("value").split(":", 1)[1]).bbox()
        found.append((round(box.center().x, 3), round(box.center().y, 3)))
    if sorted(found) != sorted(expected):
        fail(f"markers at {sorted(found)}, expected at {sorted(expected)}")
    print(f"PASS topmetal2_wide case: {len(found)} markers, each at a gap that breaks TM2.bR, none elsewhere")


if __name__ == "__main__":
    main()
