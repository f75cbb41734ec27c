#!/usr/bin/env python3
# ==============================================================================
# antenna_strict.py : stricter antenna check of the final GDS
# ==============================================================================
"""The kit's antenna deck counts a net as protected when a diode sits anywhere
on it, also where only a higher metal joins the diode to the gate. The
stricter run protects a gate at a metal step only when the diode is already
joined at that step. This script writes that variant of the kit's deck into
the build folder, runs it on the GDS and judges the report.

  antenna_strict.py run GDS TOP OUT_DIR    write the deck, run it, judge
  antenna_strict.py judge REPORT           judge an existing report

Exits 1, after a FAIL line, on any marker, on a report that lacks one of the
deck's rules, on a missing or unreadable report, or when the deck cannot be
written. A marker up to a ratio of 220 against the limit of 200 may then
stand after a look at it, which the run record must give."""

import os
import re
import subprocess
import sys
import xml.etree.ElementTree as ElementTree

RULES = ["Ant.a", "Ant.c", "Ant.g", "Ant.h", "Ant.i"] + \
    [f"Ant.{rule}_{layer}" for rule in "be" for layer in
     ("Metal1", "Metal2", "Metal3", "Metal4", "Metal5", "TopMetal1", "TopMetal2")] + \
    [f"Ant.{rule}_{layer}" for rule in "df" for layer in
     ("Via1", "Via2", "Via3", "Via4", "TopVia1", "TopVia2")]
DECK = "libs.tech/klayout/tech/drc/rule_decks/antenna.drc"

# Each edit: the kit's text and what the stricter deck puts in its place
EDITS = [
    # the diode flag no longer passes a net as a whole
    ("put('has_diode', area(d) > 0.16 ? 1 : 0)", "put('has_diode', 0)"),
    # every metal step sees the diodes joined so far
    ("{ var => eval(layer.to_s) }", "{ 'd' => diode, var => eval(layer.to_s) }"),
    # and a gate with a diode joined at that step adds no ratio
    ("put('#{ratio_name}', area(#{var}) / area)",
     "put('#{ratio_name}', area(d) > 0.16 ? 0 : area(#{var}) / area)"),
]


def fail(message):
    print(f"FAIL antenna_strict: {message}")
    sys.exit(1)


def write_deck(out_dir):
    pdk_root = os.environ.get("PDK_ROOT", "/opt/pdk")
    source = os.path.join(pdk_root, "ihp-sg13g2", DECK)
    try:
        text = open(source).read()
    except OSError as error:
        fail(f"cannot read the kit's deck {source}: {error.strerror}")
    for old, new in EDITS:
        if text.count(old) != 1:
            fail(f"the kit's deck holds '{old}' {text.count(old)} times, not once")
        text = text.replace(old, new)

    # The deck finds its rule tables beside itself.
    script_dir = os.path.dirname(source)
    text, count = re.subn(r"^(\s*)script_dir = .*$", rf"\1script_dir = '{script_dir}'", text,
                          count=1, flags=re.M)
    if count != 1:
        fail("the kit's deck sets no script_dir")
    deck = os.path.join(out_dir, "antenna_strict.drc")
    with open(deck, "w") as out:
        out.write(text)
    return deck


def judge(report):
    try:
        root = ElementTree.parse(report).getroot()
    except (OSError, ElementTree.ParseError) as error:
        fail(f"cannot read the report {report}: {error}")
    names = {name.text for name in root.iter("name")}
    missing = [rule for rule in RULES if rule not in names]
    if missing or root.find("items") is None:
        fail(f"the report {report} lacks the rules {', '.join(missing) or 'and items'}")
    counts = {}
    for item in root.find("items").findall("item"):
        category = item.findtext("category", "").strip("'")
        counts[category] = counts.get(category, 0) + 1
    for category in sorted(counts):
        print(f"  {category:24s} {counts[category]:5d} markers")
    total = sum(counts.values())
    if total:
        fail(f"{total} markers in {report}")
    print(f"PASS antenna_strict: 0 markers over {len(RULES)} rules in {report}")


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "judge":
        judge(sys.argv[2])
        return
    if len(sys.argv) != 5 or sys.argv[1] != "run":
        fail("usage: antenna_strict.py run GDS TOP OUT_DIR | judge REPORT")
    # The deck takes a relative path from the GDS's folder, so every path
    # goes to it whole.
    gds, top, out_dir = sys.argv[2:]
    gds = os.path.abspath(gds)
    out_dir = os.path.abspath(out_dir)
    if not os.path.isfile(gds):
        fail(f"missing GDS {gds}")
    os.makedirs(out_dir, exist_ok=True)
    deck = write_deck(out_dir)
    report = os.path.join(out_dir, "antenna_strict.lyrdb")
    if os.path.exists(report):
        os.remove(report)
    klayout = os.environ.get("KLAYOUT", "klayout")
    log = os.path.join(out_dir, "antenna_strict.log")
    with open(log, "w") as out:
        status = subprocess.call([klayout, "-b", "-r", deck, "-rd", f"input={gds}", "-rd", f"topcell={top}",
                                  "-rd", f"report={report}"], stdout=out, stderr=subprocess.STDOUT)
    if status != 0:
        fail(f"the deck ended with exit {status}, see {log}")
    judge(report)


if __name__ == "__main__":
    main()
